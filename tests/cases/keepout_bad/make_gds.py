# ============================================================================
# make_gds.py  Small die with a keep-out box, with and without fill in it
# ============================================================================
# python3 make_gds.py GOOD.gds BAD.gds

import sys

import klayout.db as db

DIE  = (0.0, 0.0, 100.0, 100.0)
BOX  = (60.0, 60.0, 90.0, 90.0)
FILL = (70.0, 70.0, 72.0, 72.0)


def write(path, with_fill):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("noni_demod")
    top.shapes(layout.layer(189, 4)).insert(db.DBox(*DIE))
    for number in (1, 8, 10, 30, 50, 67, 126, 134):
        top.shapes(layout.layer(number, 23)).insert(db.DBox(*BOX))
    top.shapes(layout.layer(10, 0)).insert(db.DBox(10.0, 10.0, 60.0, 12.0))
    top.shapes(layout.layer(10, 22)).insert(db.DBox(20.0, 20.0, 22.0, 22.0))
    if with_fill:
        top.shapes(layout.layer(10, 22)).insert(db.DBox(*FILL))
    layout.write(path)


write(sys.argv[1], False)
write(sys.argv[2], True)
print(f"make_gds: keep-out {BOX}, Metal2 fill square {FILL} in the bad die")
