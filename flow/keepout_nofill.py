# ============================================================================
# keepout_nofill.py  No-fill markers over the process-control keep-out
# ============================================================================
# Run in KLayout: klayout -zz -r keepout_nofill.py -rd input=X.gds
#   -rd output=Y.gds -rd box="x0 y0 x1 y1" (um)

import pya

# Fill layers and their no-fill markers (datatype 23), as the kit's fill
# scripts read them. GFil.i allows a GatPoly no-fill marker of at most
# 400 x 400 um, which the box exceeds, so GatPoly gets no marker and the
# project's fill keeps its GatPoly fill out of the box by itself.
NOFILL = {
    "Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}

layout = pya.Layout()
layout.read(input)  # noqa: F821 (given by -rd)
top = layout.top_cell()
x0, y0, x1, y1 = (float(value) for value in box.split())  # noqa: F821
keep = pya.DBox(x0, y0, x1, y1)
for name, layer in NOFILL.items():
    top.shapes(layout.layer(layer, 23)).insert(keep)
layout.write(output)  # noqa: F821
print(f"keepout_nofill: {len(NOFILL)} no-fill markers over {keep}")
