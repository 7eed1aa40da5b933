# ============================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ============================================================================
# Run inside OpenROAD:
#   openroad -exit -no_init -python scripts/check_floorplan.py -- --odb X.odb
#     --config flow/config.mk --cells cells.json

import argparse
import json
import pathlib
import re
import sys

import odb

UTILIZATION = 0.53
UTILIZATION_ROOM = 0.01
PENDING = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "pending"
PLACED_UTILIZATION_MAX = 0.75
CHANNEL_UM = 80.0
ROUTING = ("Metal2", "Metal5")
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
ALL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# ----------------------------------------------------------------------------
# Pads by side, from the chip port table
# ----------------------------------------------------------------------------
BITS = lambda bus, count: [f"{bus}[{k}]" for k in range(count)]
SIDES = {
    "N": ["clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "test_mode", "scan_en",
          "scan_clk", "u_pad_vdd_n", "u_pad_vss_n0", "u_pad_vss_n1", "u_pad_iovdd_n", "u_pad_iovss_n"],
    "W": ["adc_a_clk"] + BITS("adc_a_data", 10) + ["u_pad_vdd_w", "u_pad_vss_w", "u_pad_iovdd_w", "u_pad_iovss_w"],
    "S": ["adc_b_clk"] + BITS("adc_b_data", 10) + ["u_pad_vdd_s", "u_pad_vss_s", "u_pad_iovdd_s", "u_pad_iovss_s"],
    "E": ["out_clk", "out_valid"] + BITS("out_data", 8) + ["u_pad_vdd_e0", "u_pad_vdd_e1", "u_pad_vss_e",
                                                          "u_pad_iovdd_e", "u_pad_iovss_e"],
}
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": 5, "sg13g2_IOPadVss": 5, "sg13g2_IOPadIOVdd": 4, "sg13g2_IOPadIOVss": 4}

# ----------------------------------------------------------------------------
# Macro rows, south to north, and their orientation
# ----------------------------------------------------------------------------
MACROS = {
    "u_corr_b/u_delay_ram/u_macro": ("S", "MX"),
    "u_chest_b/u_hist0_ram/u_macro": (1, "MX"),
    "u_chest_b/u_hist1_ram/u_macro": (1, "MX"),
    "u_cap_b/u_ram/u_macro": (2, "R0"),
    "u_fft/u_work_ram/u_macro": (2, "R0"),
    "u_chest_a/u_hist0_ram/u_macro": (3, "R0"),
    "u_chest_a/u_hist1_ram/u_macro": (3, "R0"),
    "u_cap_a/u_ram/u_macro": (4, "R0"),
    "u_corr_a/u_delay_ram/u_macro": (4, "R0"),
}

# Shift groups by clock root: the core clock muxes and the domain muxes
ROOTS = {
    "u_clkrst/u_mux_g0/u_cell": 0, "u_clkrst/u_mux_out/u_cell": 0, "u_clkrst/u_mux_spi_out/u_cell": 0,
    "u_clkrst/u_mux_g1/u_cell": 1,
    "u_clkrst/u_mux_g2/u_cell": 2, "u_clkrst/u_mux_adc_b_rise/u_cell": 2, "u_clkrst/u_mux_adc_b_fall/u_cell": 2,
    "u_clkrst/u_mux_g3/u_cell": 3, "u_clkrst/u_mux_adc_a_rise/u_cell": 3, "u_clkrst/u_mux_adc_a_fall/u_cell": 3,
    "u_clkrst/u_mux_spi/u_cell": 3,
}
CHAINS = 8
DELAY_CELLS = 25
GROUP_ROOM = 0.05


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, fault):
        if condition:
            self.passed += 1
        else:
            self.faults.append(fault)
            print(f"FAIL {fault}")
        return condition


def listed_utilization():
    """Starting utilizations in percent that signoff/pending lists as a miss."""
    for line in PENDING.read_text().splitlines():
        if line.startswith("starting_utilization "):
            return {float(value) for value in re.findall(r"(\d+\.\d)% of the core", line)}
    return set()


def starting_faults(figure, stage):
    """Faults of a starting utilization: off the target and not listed as this
    figure, or listed while it meets the target."""
    listed = listed_utilization()
    shown = round(100 * figure, 1)
    text = f"starting utilization {shown:.1f}%{stage}, the target is {100 * UTILIZATION:.0f}% within " \
           f"{100 * UTILIZATION_ROOM:.0f} point"
    if abs(figure - UTILIZATION) <= UTILIZATION_ROOM:
        return [f"{text}, but signoff/pending still lists row starting_utilization"] if listed else []
    if shown in listed:
        print(f"LISTED {text} (signoff/pending row starting_utilization)")
        return []
    return [text]


def utilization(block):
    """Cell, macro and usable area in um2: the core less the north-east keep-out."""
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    side = (core.xMax() - core.xMin()) / scale
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale ** 2
        if master.isBlock():
            macro_area += area
        elif master.isCore() and not master.isFiller():
            cell_area += area
    return cell_area, macro_area, side * side - (side / 4) ** 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--cells", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    check = Checker()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    um = lambda value: value / scale
    box_of = lambda box: tuple(round(um(value), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    side = core[2] - core[0]
    check.expect(abs(side - (core[3] - core[1])) < 0.01, "the core is not square")

    # ------------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------------
    # Rounded to the database grid, so that a row or cell that ends exactly on
    # the keep-out edge does not read as inside it.
    keep = tuple(round(value, 3) for value in (core[2] - side / 4, core[3] - side / 4, core[2], core[3]))
    hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    covered = [box for box in hard if box[0] <= keep[0] + 1 and box[1] <= keep[1] + 4 and
               box[2] >= keep[2] - 0.01 and box[3] >= keep[3] - 0.01]
    check.expect(covered, "no hard placement blockage covers the keep-out")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if overlaps(box_of(obstruction.getBBox()), keep) and
               box_of(obstruction.getBBox())[0] <= keep[0] + 1 and box_of(obstruction.getBBox())[1] <= keep[1] + 4}
    missing = [layer for layer in ALL_LAYERS if layer not in blocked]
    check.expect(not missing, f"the keep-out has no routing blockage on {', '.join(missing)}")
    inside = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), keep)]
    check.expect(not inside, f"{len(inside)} instances in the keep-out, such as {inside[:3]}")
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), keep)]
    check.expect(not rows, f"{len(rows)} placement rows run into the keep-out")
    strapped = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_of(shape), keep):
                    strapped.add((net.getName(), shape.getTechLayer().getName() if shape.getTechLayer() else "via"))
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                if overlaps(box_of(shape), keep):
                    strapped.add((net.getName(), "signal"))
    check.expect(not strapped, f"supply or signal shapes in the keep-out: {sorted(strapped)[:4]}")

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------
    with open(args.cells) as handle:
        cells = json.load(handle)
    check.expect(abs(cells["core_side_um"] - side) < 0.01,
                 f"core side {side:.2f} um, but synthesis sized it at {cells['core_side_um']:.2f} um")
    for fault in starting_faults(cells["utilization"], " at synthesis") or [None]:
        check.expect(fault is None, fault)
    cell_area, macro_area, usable = utilization(block)
    placed = (cell_area + macro_area) / usable
    print(f"utilization: starting {100 * cells['utilization']:.1f}%, placed {100 * placed:.1f}% "
          f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, {usable:.0f} um2 usable)")
    check.expect(placed <= PLACED_UTILIZATION_MAX,
                 f"placed utilization {100 * placed:.1f}% is over {100 * PLACED_UTILIZATION_MAX:.0f}%")

    # ------------------------------------------------------------------------
    # Pads
    # ------------------------------------------------------------------------
    def side_of(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if y > core[3]:
            return "N"
        if y < core[1]:
            return "S"
        return "E" if x > core[2] else "W"

    pads = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        name = inst.getName()
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
                terms = iterm.getNet().getBTerms()
                if terms:
                    name = terms[0].getName()
        pads[name] = (side_of(box_of(inst.getBBox())), box_of(inst.getBBox()), master)
    for expected, names in SIDES.items():
        for name in names:
            found = pads.get(name)
            check.expect(found is not None and found[0] == expected,
                         f"pad {name} is on side {found[0] if found else 'none'}, expected {expected}")
    counts = {master: sum(1 for pad in pads.values() if pad[2] == master) for master in SUPPLY_MASTERS}
    check.expect(counts == SUPPLY_MASTERS, f"supply pads {counts}, expected {SUPPLY_MASTERS}")
    check.expect(len(pads) == 60, f"{len(pads)} pads, expected 60")

    middle = lambda name: (pads[name][1][1] + pads[name][1][3]) / 2 if pads[name][0] in "EW" \
        else (pads[name][1][0] + pads[name][1][2]) / 2
    if all(name in pads for names in SIDES.values() for name in names):
        west = ["adc_a_clk"] + BITS("adc_a_data", 10)
        check.expect(all(middle(name) > (die[1] + die[3]) / 2 for name in west),
                     "branch A pads are not all in the northern half of the west side")
        check.expect(all(pads[name][1][2] <= keep[0] for name in SIDES["N"]),
                     "north pads reach past the west edge of the keep-out")
        for group, clock, centre in (("adc_b_data", "adc_b_clk", (die[0] + die[2]) / 2),
                                     ("out_data", "out_clk", (die[1] + die[3]) / 2)):
            places = sorted(middle(name) for name in BITS(group, 10 if group == "adc_b_data" else 8))
            check.expect(places[len(places) // 2 - 1] < middle(clock) < places[len(places) // 2],
                         f"{clock} is not in the middle of {group}")
            spread = (places[0] + places[-1]) / 2
            check.expect(abs(spread - centre) < side / 6, f"the {group} pads are not in the middle of their side")
        places = sorted(middle(name) for name in BITS("adc_a_data", 10))
        check.expect(places[4] < middle("adc_a_clk") < places[5], "adc_a_clk is not in the middle of adc_a_data")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    check.expect(set(macros) == set(MACROS), f"macros {sorted(macros)} differ from the plan")
    rows = {}
    for name, (row, orient) in MACROS.items():
        inst = macros.get(name)
        if inst is None:
            continue
        box = box_of(inst.getBBox())
        check.expect(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, expected {orient}")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check.expect(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                     f"{name} leaves the core")
        rows.setdefault(row, []).append(box)
    if len(rows) == 5:
        bottoms = {row: min(box[1] for box in boxes) for row, boxes in rows.items()}
        check.expect(bottoms["S"] < bottoms[1] < bottoms[2] < bottoms[3] < bottoms[4],
                     "macro rows are not stacked south to north as planned")
        check.expect(max(box[3] for box in rows[3]) <= keep[1], "row 3 reaches the keep-out")
        check.expect(all(abs(box[3] - core[3]) < 0.01 for box in rows[4]), "row 4 is not flush with the north edge")
        check.expect(all(box[2] <= keep[0] for box in rows[4]), "row 4 reaches the keep-out")
        check.expect(all(abs(box[1] - core[1]) < 0.01 for box in rows["S"]), "corr_b is not flush with the south edge")
        for row in (1, 2, 3, 4):
            west, east = sorted(rows[row])
            check.expect(abs(east[0] - west[2] - CHANNEL_UM) < 0.5,
                         f"row {row} channel is {east[0] - west[2]:.1f} um, expected {CHANNEL_UM:.0f}")
        for name, inst in macros.items():
            straps = {"VDD": 0, "VSS": 0}
            box = box_of(inst.getBBox())
            for net_name in straps:
                net = block.findNet(net_name)
                for swire in net.getSWires() if net else []:
                    for shape in swire.getWires():
                        layer = shape.getTechLayer()
                        if layer and layer.getName() == "Metal5" and overlaps(box_of(shape), box):
                            straps[net_name] += 1
            check.expect(min(straps.values()) >= 2, f"{name} is crossed by Metal5 straps {straps}")

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------
    with open(args.config) as handle:
        settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(\S+)", handle.read(), re.M))
    routing = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check.expect(routing == ROUTING, f"signal routing layers {routing}, expected {ROUTING}")
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia() and shape.getTechLayer():
                        grid_layers.add(shape.getTechLayer().getName())
    check.expect(grid_layers and grid_layers <= SUPPLY_LAYERS,
                 f"grid on {sorted(grid_layers)}, allowed {sorted(SUPPLY_LAYERS)}")

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------
    enable = None
    scan_en = block.findBTerm("scan_en")
    if scan_en is not None:
        for iterm in scan_en.getNet().getITerms():
            if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                enable = iterm.getInst().findITerm("p2c").getNet()
    check.expect(enable is not None, "no core net behind the scan_en pad")
    plain, unhooked, flops = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not re.match(r"sg13g2_s?df", master):
            continue
        if not master.startswith("sg13g2_sdf"):
            plain.append(inst.getName())
            continue
        flops.append(inst)
        sce = inst.findITerm("SCE").getNet()
        if enable is None or sce is None or not connected(sce, enable):
            unhooked.append(inst.getName())
    check.expect(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    check.expect(not unhooked, f"{len(unhooked)} scan flops are not enabled by scan_en, such as {unhooked[:3]}")

    # Groups, from each flop's clock root; no inversion may follow the root,
    # so that every scan flop shifts on the rising edge of its group clock
    group_of, rootless, inverted = {}, [], []
    for inst in flops:
        root, inversions, _ = clock_root(inst.findITerm("CLK").getNet())
        if root in ROOTS:
            group_of[inst.getName()] = ROOTS[root]
        else:
            rootless.append(inst.getName())
        if inversions:
            inverted.append(inst.getName())
    check.expect(not rootless, f"{len(rootless)} scan flops under no group root, such as {rootless[:3]}")
    check.expect(not inverted, f"{len(inverted)} scan flops behind an inversion after their group root, "
                               f"such as {inverted[:3]}")
    counts = {group: sum(1 for value in group_of.values() if value == group) for group in range(4)}
    total = sum(counts.values()) or 1
    print("scan groups: " + ", ".join(f"G{group} {count} ({100 * count / total:.1f}%)"
                                      for group, count in counts.items()))
    for group, count in counts.items():
        check.expect(abs(count - total / 4) <= GROUP_ROOM * total / 4,
                     f"group G{group} holds {count} of {total} scan flops, not a quarter within 5%")

    # Stagger delay line, kept whole through buffer removal and repair
    delay_cells = [inst for inst in block.getInsts() if inst.getName().startswith("u_test/g_delay")]
    check.expect(len(delay_cells) == DELAY_CELLS and all(inst.isDoNotTouch() for inst in delay_cells),
                 f"the stagger delay line has {len(delay_cells)} kept cells, not {DELAY_CELLS}")

    # Chains, from adc_a_data[k] through the groups G3, G2, G1, G0 to out_data[k]
    loads = {}
    for inst in flops:
        net = inst.findITerm("SCD").getNet()
        if net is not None:
            loads.setdefault(net.getName(), []).append(inst)
    lengths, chained = [], set()
    for k in range(CHAINS):
        net = pad_net(block, f"adc_a_data[{k}]", "p2c")
        length, order, fault = 0, [], None
        while net is not None and fault is None:
            following = [inst for name in through_buffers(net) for inst in loads.get(name, [])]
            if not following:
                break
            if len(following) > 1:
                fault = f"chain {k} forks after {length} flops"
                break
            inst = following[0]
            if inst.getName() in chained:
                fault = f"chain {k} meets a flop twice"
                break
            chained.add(inst.getName())
            order.append(group_of.get(inst.getName(), -1))
            length += 1
            net = inst.findITerm("Q").getNet()
        check.expect(fault is None, fault or "")
        check.expect(order == sorted(order, reverse=True), f"chain {k} does not visit G3, G2, G1, G0 in order")
        output = pad_net(block, f"out_data[{k}]", "c2p")
        check.expect(net is not None and output is not None and reaches(net, output),
                     f"chain {k} does not end at out_data[{k}]")
        lengths.append(length)
    print(f"scan chains: lengths {lengths}")
    check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    check.expect(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flops are on no chain")

    print(f"check_floorplan: {check.passed} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


def clock_root(net):
    """The cell that roots a clock net, with the inversions and the cells passed
    through buffers, inverters and clock gates on the way."""
    inversions, cells = 0, 0
    for _ in range(64):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
        if driver is None:
            return None, inversions, cells
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf|clkbuf|dlygate)", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"sg13g2_(inv|clkinv)", master):
            inversions += 1
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        else:
            return inst.getName(), inversions, cells
        cells += 1
    return None, inversions, cells


def pad_net(block, port, pin):
    """The core net of a port's pad."""
    bterm = block.findBTerm(port)
    if bterm is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return iterm.getInst().findITerm(pin).getNet()
    return None


def through_buffers(net):
    """Names of a net and of the nets that buffers on it drive."""
    names, todo = [], [net]
    while todo:
        current = todo.pop()
        names.append(current.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    todo.append(output.getNet())
    return names


def reaches(net, target, depth=8):
    """Whether net reaches target through at most depth cells."""
    # The last flop of a chain can sit across the core from its pad, and
    # repair then strings wire buffers ahead of the output mux.
    if net.getName() == target.getName():
        return True
    if depth == 0:
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None and reaches(output.getNet(), target, depth - 1):
                return True
    return False


def connected(net, enable):
    """Whether net is the scan_en net or reached from it through buffers."""
    seen, todo = set(), [net]
    while todo:
        current = todo.pop()
        if current.getName() == enable.getName():
            return True
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal() and re.match(r"sg13g2_buf_\d+$", iterm.getInst().getMaster().getName()):
                source = iterm.getInst().findITerm("A").getNet()
                if source is not None:
                    todo.append(source)
    return False


if __name__ == "__main__":
    sys.exit(main())
