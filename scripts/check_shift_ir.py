# ============================================================================
# check_shift_ir.py  Static IR drop of the core rails in scan shift
# ============================================================================
# Run inside OpenROAD:
#   openroad -exit -no_init -python scripts/check_shift_ir.py -- --odb 6_final.odb

import argparse
import fnmatch
import os
import pathlib
import re
import struct
import sys
import zlib

import numpy
import odb
import openroad

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "noni_demod" / "base"

NOMINAL_V = 1.2
LIMIT_PCT = 2.0
POWER_MARGIN = 1.25
TOGGLES_PER_CYCLE = 0.5

# Corners by their sign-off names, with the SRAM and pad views and the core supply of each
CORNERS = {
    "typ_1p20V_25C":   ("typ_1p20V_25C",   "typ_1p2V_3p3V_25C",    1.20),
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", 1.08),
}
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# Pad ring bus of each core rail, as the pad cells draw it
BUS_PINS = {"VDD": "vdd", "VSS": "vss"}
BUS_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal2"


class CheckError(Exception):
    pass


def parse_power(text):
    """Group rows of report_power in mW: internal, switching, leakage, total."""
    groups = {}
    number = r"([-+0-9.eE]+|inf|-?nan)"
    for group in POWER_GROUPS:
        match = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}", text, re.M)
        if not match:
            raise CheckError(f"report_power has no {group} row")
        values = [float(value) * 1e3 for value in match.groups()]
        if any(value != value or value in (float("inf"), float("-inf")) for value in values):
            raise CheckError(f"report_power gives {group} as {match.group(0).split()[1:]}")
        groups[group] = values
    return groups


def parse_ir(text, net):
    """Rail power (W) and worst drop (V) from the IR report of one net."""
    fields = {}
    for key in ("Total power", "Worstcase IR drop"):
        match = re.search(rf"^{key}\s*:\s*([-+0-9.eE]+)\s", text, re.M)
        if not match:
            raise CheckError(f"IR report of {net} has no '{key}' line")
        fields[key] = float(match.group(1))
    return fields["Total power"], fields["Worstcase IR drop"]


def ring_boxes(net, dbu):
    """The core ring of a net as (x0, y0, x1, y1) in um."""
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or str(box.getWireShapeType()) != "RING":
                continue
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


def pad_stubs(net, dbu, ring):
    """Centres of the net's wires from the ring out to the pad ring, by side, in um along the side."""
    left = min(box[0] for box in ring)
    bottom = min(box[1] for box in ring)
    right = max(box[2] for box in ring)
    top = max(box[3] for box in ring)
    stubs = {"west": [], "south": [], "east": [], "north": []}
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or str(box.getWireShapeType()) == "RING":
                continue
            x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
            if x0 < left:
                stubs["west"].append((y0 + y1) / 2)
            elif x1 > right:
                stubs["east"].append((y0 + y1) / 2)
            elif y0 < bottom:
                stubs["south"].append((x0 + x1) / 2)
            elif y1 > top:
                stubs["north"].append((x0 + x1) / 2)
    return stubs


def pad_side(box, die):
    """Die edge nearest to a pad."""
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1],
            "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def ring_sources(pad_box, side, ring):
    """Points on the ring segment facing a pad, one a ring width along the pad's span."""
    vertical = side in ("west", "east")
    facing = [box for box in ring if (box[3] - box[1] > box[2] - box[0]) == vertical]
    if vertical:
        segment = min(facing, key=lambda box: box[0]) if side == "west" else max(facing, key=lambda box: box[2])
        width = segment[2] - segment[0]
        centre = (segment[0] + segment[2]) / 2
        low, high = pad_box[1], pad_box[3]
    else:
        segment = min(facing, key=lambda box: box[1]) if side == "south" else max(facing, key=lambda box: box[3])
        width = segment[3] - segment[1]
        centre = (segment[1] + segment[3]) / 2
        low, high = pad_box[0], pad_box[2]
    count = max(1, int((high - low) // width))
    step = (high - low) / count
    along = [low + step * (index + 0.5) for index in range(count)]
    points = [(centre, position) if vertical else (position, centre) for position in along]
    return points, width


def nearest_stub(pad_box, side, stubs):
    """Distance along the pad row from a pad's centre to the nearest stub on its side, in um."""
    if side in ("west", "east"):
        centre = (pad_box[1] + pad_box[3]) / 2
    else:
        centre = (pad_box[0] + pad_box[2]) / 2
    distances = [abs(position - centre) for position in stubs[side]]
    return min(distances) if distances else None


# Orientations as maps of a master point, before the offset
ORIENTS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MX": lambda x, y: (x, -y), "MY": lambda x, y: (-x, y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def placement(inst):
    """Map from a box of the master to the die, found from the instance's orientation and bounding box."""
    turn = ORIENTS[str(inst.getOrient())]
    master = inst.getMaster()
    corners = [turn(x, y) for x in (0, master.getWidth()) for y in (0, master.getHeight())]
    cell = inst.getBBox()
    dx = cell.xMin() - min(x for x, _ in corners)
    dy = cell.yMin() - min(y for _, y in corners)

    def place(x0, y0, x1, y1):
        points = [turn(x, y) for x in (x0, x1) for y in (y0, y1)]
        xs = [x + dx for x, _ in points]
        ys = [y + dy for _, y in points]
        return min(xs), min(ys), max(xs), max(ys)
    return place


def bus_bands(block, net_name, dbu):
    """The pad ring's bus of a net on its top layer, one band a side, from the pins of the ring's cells."""
    pin = BUS_PINS[net_name]
    die = block.getDieArea()
    die = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
    pieces = {"west": [], "south": [], "east": [], "north": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not str(master.getType()).startswith("PAD") and not master.getName().startswith("sg13g2_Corner"):
            continue
        mterm = master.findMTerm(pin)
        if mterm is None:
            continue
        cell = inst.getBBox()
        side = pad_side((cell.xMin() / dbu, cell.yMin() / dbu, cell.xMax() / dbu, cell.yMax() / dbu), die)
        place = placement(inst)
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is None or shape.getTechLayer().getName() != BUS_LAYER:
                    continue
                x0, y0, x1, y1 = place(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                pieces[side].append((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    bands = {}
    for side, boxes in pieces.items():
        vertical = side in ("west", "east")
        # the band is the cross-section that the pads of this side share
        across = [(box[0], box[2]) if vertical else (box[1], box[3]) for box in boxes]
        if not across:
            raise CheckError(f"no {BUS_LAYER} {pin} bus on the {side} side")
        low, high = max(set(across), key=across.count)
        along = sorted((box[1], box[3]) if vertical else (box[0], box[2])
                       for box, cross in zip(boxes, across) if cross == (low, high))
        start, end = along[0]
        for first, last in along[1:]:
            if first > end + 0.01:
                raise CheckError(f"{net_name} bus breaks on the {side} side between {end:.2f} and {first:.2f} um")
            end = max(end, last)
        bands[side] = (low, high, start, end)
    return bands


def bus_wires(net, bands, dbu):
    """Draw the bus as special wires on the top layer, of equal resistance, closed at the corners."""
    tech = net.getBlock().getTech()
    bus_layer = tech.findLayer(BUS_LAYER)
    top_layer = tech.findLayer(TOP_LAYER)
    scale = top_layer.getResistance() / bus_layer.getResistance()
    lines = {side: ((low + high) / 2, (high - low) * scale) for side, (low, high, _, _) in bands.items()}
    west, east = lines["west"][0], lines["east"][0]
    south, north = lines["south"][0], lines["north"][0]
    wire = odb.dbSWire_create(net, "ROUTED")
    for side, (centre, width) in lines.items():
        half = width / 2
        if side in ("west", "east"):
            box = (centre - half, south - half, centre + half, north + half)
        else:
            box = (west - half, centre - half, east + half, centre + half)
        odb.dbSBox_create(wire, top_layer, *(int(round(value * dbu)) for value in box), "STRIPE")

    # The net's own TopMetal1 straps onto the bus join it on that layer in
    # the layout. Here they get a TopVia2 array to the drawn bus instead.
    template = None
    for via in net.getBlock().getVias():
        if via.hasParams() and via.getViaParams().getCutLayer().getName() == "TopVia2":
            template = via.getViaParams()
            break
    joins = 0
    for other in list(net.getSWires()):
        if other == wire:
            continue
        for box in other.getWires():
            if box.isVia() or box.getTechLayer() != bus_layer:
                continue
            for side, (low, high, start, end) in bands.items():
                if side in ("west", "east"):
                    overlap = (max(box.xMin(), low * dbu), box.yMin(), min(box.xMax(), high * dbu), box.yMax())
                else:
                    overlap = (box.xMin(), max(box.yMin(), low * dbu), box.xMax(), min(box.yMax(), high * dbu))
                if overlap[2] <= overlap[0] or overlap[3] <= overlap[1] or box.getDX() > 1000 * dbu \
                        or box.getDY() > 1000 * dbu:
                    continue
                if template is None:
                    raise CheckError(f"no TopVia2 via to copy for the {net.getName()} straps onto the bus")
                pitch_x = template.getXCutSize() + template.getXCutSpacing()
                pitch_y = template.getYCutSize() + template.getYCutSpacing()
                columns = max(1, (overlap[2] - overlap[0] - 2 * template.getXTopEnclosure()) // pitch_x)
                rows = max(1, (overlap[3] - overlap[1] - 2 * template.getYTopEnclosure()) // pitch_y)
                name = f"bus_join_{net.getName()}_{joins}"
                via = odb.dbVia_create(net.getBlock(), name)
                template.setNumCutCols(int(columns))
                template.setNumCutRows(int(rows))
                via.setViaParams(template)
                odb.dbSBox_create(wire, via, int(overlap[0] + overlap[2]) // 2, int(overlap[1] + overlap[3]) // 2,
                                  "STRIPE")
                joins += 1
    return wire, lines, joins


def bus_sources(pad, side, lines):
    """Squares on the bus along the pad's bond connection, which enters 5 um in from each edge."""
    centre, width = lines[side]
    vertical = side in ("west", "east")
    low, high = (pad[1], pad[3]) if vertical else (pad[0], pad[2])
    low, high = low + 5.0, high - 5.0
    count = max(1, int((high - low) // width))
    step = (high - low) / count
    along = [low + step * (index + 0.5) for index in range(count)]
    points = [(centre, position) if vertical else (position, centre) for position in along]
    return points, step


def drop_map(voltage_files, path, title):
    """Side-by-side drop maps of the rails as a PNG, blue to red over 0 to the worst drop."""
    panels = []
    worst = 0.0
    for voltage_file, ground in voltage_files:
        data = numpy.genfromtxt(voltage_file, delimiter=",", skip_header=1, usecols=(3, 4, 5))
        drop = data[:, 2] if ground else NOMINAL_V - data[:, 2]
        panels.append((data[:, 0], data[:, 1], drop))
        worst = max(worst, float(drop.max()))
    size, margin = 320, 8
    low = min(float(x.min()) for x, _, _ in panels)
    high = max(float(x.max()) for x, _, _ in panels)
    image = numpy.full((size + 2 * margin, len(panels) * (size + margin) + margin, 3), 255, dtype=numpy.uint8)
    for index, (x, y, drop) in enumerate(panels):
        grid = numpy.zeros((size, size))
        columns = numpy.clip(((x - low) / (high - low) * (size - 1)).astype(int), 0, size - 1)
        rows = numpy.clip(((high - y) / (high - low) * (size - 1)).astype(int), 0, size - 1)
        numpy.maximum.at(grid, (rows, columns), drop / worst)
        stops = [0.0, 0.25, 0.5, 0.75, 1.0]
        colour = numpy.stack([numpy.interp(grid, stops, [0, 0, 0, 255, 255]),
                              numpy.interp(grid, stops, [0, 255, 255, 255, 0]),
                              numpy.interp(grid, stops, [255, 255, 0, 0, 0])], axis=-1)
        empty = grid == 0
        colour[empty] = (235, 235, 235)
        left = margin + index * (size + margin)
        image[margin:margin + size, left:left + size] = colour.astype(numpy.uint8)
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = image.shape[:2]
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"tEXt", b"Title\x00" + title.encode()))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))
    return worst


def worst_instance(voltage_file, ground):
    """Instance pin with the largest drop in the analyzer's voltage file."""
    worst = None
    with open(voltage_file) as rows:
        next(rows)
        for row in rows:
            instance, _, _, x, y, voltage = row.rstrip("\n").rsplit(",", 5)
            voltage = float(voltage)
            drop = voltage if ground else -voltage
            if worst is None or drop > worst[0]:
                worst = (drop, instance, float(x), float(y))
    if worst is None:
        raise CheckError(f"{voltage_file} lists no instance pins")
    return worst[1], worst[2], worst[3]


def shift_timing(tcl, sdc, spef):
    """Shift constraints, propagated clocks and wires; returns how the wires were found."""
    tcl(f"read_sdc {sdc}")
    tcl("set_propagated_clock [all_clocks]")
    for line in (PLATFORM / "setRC.tcl").read_text().splitlines():
        if line.startswith("set_wire_rc"):
            tcl(line)
    if spef:
        tcl(f"read_spef {spef}")
        return "extracted"
    tcl("estimate_parasitics -placement")
    return "estimated from placement"


def shift_activity(design):
    """Activity of a shift cycle with random patterns; returns the scan flop count and the period in ns."""
    def tcl(command):
        return design.evalTclString(command)

    # The flop outputs and data inputs toggle with probability one half in
    # every shift cycle, the logic between them follows by propagation, and
    # the clock nets run at the group clocks. The macros are held off in test
    # mode, so their inputs are quiet.
    # -density, since -activity reads the clock period before timing is updated
    tcl('set shift_period [get_property [get_clocks scan_clk] period]')
    tcl(f'set shift_density [expr {{{TOGGLES_PER_CYCLE} / $shift_period}}]')
    tcl('set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]')
    tcl('set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]')
    flops = int(tcl("llength $scan_flops"))
    period = float(tcl("set shift_period"))
    if flops == 0:
        raise CheckError("no scan flops")
    tcl("set_power_activity -input -density $shift_density")
    tcl('set_power_activity -pins [get_pins -of_objects $scan_flops -filter "name == Q || name == D"] '
        "-density $shift_density")
    tcl('set_power_activity -pins [get_pins -of_objects $macros -filter "direction == input"] -density 0.0')
    return flops, period


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"))
    parser.add_argument("--corner", default="typ_1p20V_25C", choices=sorted(CORNERS))
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "shift.sdc"))
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated from placement")
    parser.add_argument("--pads", default="*", help="comma-separated patterns of the core supply pads that feed the ring")
    parser.add_argument("--feed", default="bus", choices=("bus", "ring"),
                        help="sources on the pad ring's bus at each core supply pad, or on the core ring beside it")
    parser.add_argument("--picture", help="PNG of the drop map of both rails")
    parser.add_argument("--work", default=str(ROOT / "build" / "shift_ir"))
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    sys.stdout.reconfigure(line_buffering=True)
    try:
        return check(args)
    except CheckError as fault:
        print(f"check_shift_ir: FAIL {fault}")
        return 1
    except Exception as fault:
        print(f"check_shift_ir: FAIL {type(fault).__name__}: {fault}")
        return 1


def check(args):
    sram_corner, pad_corner, supply = CORNERS[args.corner]
    libraries = [PLATFORM / "lib" / f"sg13g2_stdcell_{args.corner}.lib",
                 KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{pad_corner}.lib"]
    libraries += [KIT / "sg13g2_sram" / "lib" / f"{sram}_{sram_corner}.lib" for sram in SRAMS]
    inputs = libraries + [pathlib.Path(args.odb), pathlib.Path(args.sdc), PLATFORM / "setRC.tcl"]
    inputs += [pathlib.Path(args.spef)] if args.spef else []
    for path in inputs:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    tech = openroad.Tech()
    for path in libraries:
        tech.readLiberty(str(path))
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def tcl(command):
        design.evalTclString(command)

    def captured(command, log):
        design.evalTclString(f"tee -quiet -file {{{log}}} {{{command}}}")
        return log.read_text()

    # ------------------------------------------------------------------------
    # Shift power
    # ------------------------------------------------------------------------
    wires = shift_timing(tcl, args.sdc, args.spef)
    flops, period = shift_activity(design)
    power = parse_power(captured("report_power -digits 6", work / "power.rpt"))

    print()
    print(f"shift power at {args.corner}, scan_clk {period:.1f} ns, wires {wires}")
    print(f"{flops} scan flops, Q and D at {TOGGLES_PER_CYCLE} toggles a cycle, macros held")
    print(f"{'group':<14} {'internal_mW':>12} {'switching_mW':>13} {'leakage_mW':>11} {'total_mW':>9}")
    for group, (internal, switching, leakage, total) in power.items():
        print(f"{group:<14} {internal:>12.3f} {switching:>13.3f} {leakage:>11.4f} {total:>9.3f}")

    # ------------------------------------------------------------------------
    # Sources at the core supply pads
    # ------------------------------------------------------------------------
    # Every pad cell carries the core supply bus, which joins the core ring
    # only where the ring has straps to it. With the bus feed, the bus is
    # drawn from the pad cells' own TopMetal1 pins and each pad feeds it over
    # its bond connection, so that current reaches the ring as in the layout.
    # The bus's Metal3 to Metal5 pins are left out, because the cells' vias
    # between them are not in the abstract, so the bus is modelled high.
    die = block.getDieArea()
    die = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
    faults = []
    results = {}
    voltage_files = []
    for net_name, master in SUPPLY_PADS.items():
        net = block.findNet(net_name)
        if net is None:
            raise CheckError(f"no net {net_name}")
        ring = ring_boxes(net, dbu)
        if not ring:
            raise CheckError(f"{net_name} has no core ring")
        stubs = pad_stubs(net, dbu, ring)
        patterns = args.pads.split(",")
        pads = sorted((inst for inst in block.getInsts()
                       if inst.getMaster().getName() == master
                       and any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in patterns)),
                      key=lambda inst: inst.getName())
        if not pads:
            raise CheckError(f"no {master} pad feeds {net_name}")

        bus = None
        print()
        if args.feed == "bus":
            bands = bus_bands(block, net_name, dbu)
            bus, lines, joins = bus_wires(net, bands, dbu)
            print(f"{net_name} pad ring bus on {BUS_LAYER}, drawn on {TOP_LAYER} at equal resistance, "
                  f"{joins} {BUS_LAYER} straps joined to it")
            print(f"{'side':<6} {'from_um':>9} {'to_um':>9} {'along_from':>11} {'along_to':>9} {'drawn_um':>9}")
            for side, (low, high, start, end) in bands.items():
                print(f"{side:<6} {low:>9.2f} {high:>9.2f} {start:>11.2f} {end:>9.2f} {lines[side][1]:>9.2f}")
            print(f"{net_name} sources: the bus along the bond connection of each pad")
        else:
            print(f"{net_name} sources: the ring's top-layer nodes in squares of the ring width, "
                  "along the span of each pad")
        print(f"{'pad':<16} {'side':<6} {'points':>6} {'x_um':>9} {'y_um':>9} {'nearest_strap_um':>17}")
        voltage = supply if net_name == "VDD" else 0.0
        source_file = work / f"{net_name}.vsrc"
        with open(source_file, "w") as sources:
            for pad in pads:
                box = pad.getBBox()
                box = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                side = pad_side(box, die)
                if args.feed == "bus":
                    points, width = bus_sources(box, side, lines)
                else:
                    points, width = ring_sources(box, side, ring)
                for x, y in points:
                    sources.write(f"{x:.3f},{y:.3f},{width:.3f},{voltage}\n")
                middle = points[len(points) // 2]
                stub = nearest_stub(box, side, stubs)
                stub = "none" if stub is None else f"{stub:.0f}"
                print(f"{pad.getName():<16} {side:<6} {len(points):>6} {middle[0]:>9.2f} {middle[1]:>9.2f} {stub:>17}")

        # --------------------------------------------------------------------
        # Static drop
        # --------------------------------------------------------------------
        voltage_file = work / f"{net_name}.voltage.csv"
        report = captured(f"analyze_power_grid -net {net_name} -vsrc {source_file} -voltage_file {voltage_file}",
                          work / f"{net_name}.ir.rpt")
        if bus is not None:
            odb.dbSWire_destroy(bus)
        rail_power, drop = parse_ir(report, net_name)
        instance, x, y = worst_instance(voltage_file, net_name == "VSS")
        results[net_name] = (rail_power * 1e3, drop * 1e3, instance, x, y)
        voltage_files.append((voltage_file, net_name == "VSS"))

    # ------------------------------------------------------------------------
    # Judgement at 1.25 times shift power
    # ------------------------------------------------------------------------
    # The grid is linear, so the drop at 1.25 times the power is 1.25 times
    # the drop solved at the estimated power.
    print()
    print(f"static drop in shift at {args.corner}, {args.feed} feed, limit {LIMIT_PCT}% of {NOMINAL_V} V "
          f"at {POWER_MARGIN} times shift power")
    print(f"{'net':<4} {'rail_mW':>8} {'drop_mV':>8} {'drop_pct':>9} {'x1.25_mV':>9} {'x1.25_pct':>10}  worst pin")
    for net_name, (rail_power, drop, instance, x, y) in results.items():
        scaled = drop * POWER_MARGIN
        percent = 100 * drop / (NOMINAL_V * 1e3)
        scaled_percent = 100 * scaled / (NOMINAL_V * 1e3)
        print(f"{net_name:<4} {rail_power:>8.2f} {drop:>8.2f} {percent:>9.3f} {scaled:>9.2f} {scaled_percent:>10.3f}  "
              f"{instance} ({x:.1f}, {y:.1f})")
        if rail_power <= 0:
            faults.append(f"{net_name} carries no power")
        if scaled_percent > LIMIT_PCT:
            faults.append(f"{net_name} drop {scaled_percent:.3f}% at {POWER_MARGIN} times shift power "
                          f"is above {LIMIT_PCT}%")

    if args.picture:
        worst = drop_map(voltage_files, args.picture,
                         f"Static drop in scan shift, VDD left and VSS right, {args.feed} feed, {pathlib.Path(args.odb).name}")
        print(f"drop map of VDD (left) and VSS (right), 0 to {worst * 1e3:.2f} mV, in {args.picture}")

    for fault in faults:
        print(f"check_shift_ir: FAIL {fault}")
    if not faults:
        worst = max(drop for _, drop, _, _, _ in results.values()) * POWER_MARGIN
        print(f"check_shift_ir: PASS worst rail {100 * worst / (NOMINAL_V * 1e3):.3f}% "
              f"at {POWER_MARGIN} times shift power, limit {LIMIT_PCT}%")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
