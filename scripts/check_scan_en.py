#!/usr/bin/env python3
# ============================================================================
# check_scan_en.py  scan_en change against every scan group clock
# ============================================================================
# Run from make, which starts one OpenROAD run for each corner:
#   python3 scripts/check_scan_en.py --odb 4_cts.odb --work DIR [--spef X.spef]

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
GROUPS = ("G0", "G1", "G2", "G3")
BYPASS_MUX = "u_test/u_mux_g1/u_cell"
SCAN_EN_PAD = "u_pad_scan_en"

# A change of scan_en is timed against the group edges before it (hold) and
# after it (setup). Falling, it leaves shift, so the edges before it are
# staggered and those after it are the capture pulse, without the delay line.
# Rising, it leaves capture, so the order is reversed.
CHANGES = {
    "capture": {"scan_en": "fall", "hold": "delay", "setup": "bypass"},
    "shift":   {"scan_en": "rise", "hold": "bypass", "setup": "delay"},
}


def parse(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database with a built clock tree")
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated from placement")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "scan_en_rule.sdc"))
    parser.add_argument("--work", help="folder for the reports and logs of each corner")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner")
    parser.add_argument("--corner", help="the corner of this OpenROAD run")
    parser.add_argument("--report", help="report of this OpenROAD run")
    return parser.parse_args(argv)


# ============================================================================
# One corner, inside OpenROAD
# ============================================================================
def scan_en_loads(block):
    """Pins fed from the scan_en pad through buffers and inverters, each with
    the parity of the inverters on its way."""
    pad = block.findInst(SCAN_EN_PAD)
    if pad is None:
        return None
    loads, seen = {}, set()
    stack = [(pad.findITerm("p2c").getNet(), 0)]
    while stack:
        net, inversions = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal() or inst.getName() == SCAN_EN_PAD:
                continue
            master = inst.getMaster().getName()
            if re.match(r"sg13g2_(buf|dlygate|inv)", master):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                stack.append((output.getNet(), inversions + master.startswith("sg13g2_inv")))
            else:
                loads[(inst.getName(), iterm.getMTerm().getName())] = inversions % 2
    return loads


def pin_name(inst, pin="SCE"):
    return f"{inst.getName()}/{pin}".replace("\\", "")


def time_corner(args):
    import openroad
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_floorplan import ROOTS, clock_root
    from check_group_skew import CORNERS as VIEWS, KIT, PLATFORM, SRAMS, scan_groups, tree_faults

    faults = []
    lines = [f"corner {args.corner}"]
    sram_corner, pad_corner = VIEWS[args.corner]
    libraries = [PLATFORM / "lib" / f"sg13g2_stdcell_{args.corner}.lib",
                 KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{pad_corner}.lib"]
    libraries += [KIT / "sg13g2_sram" / "lib" / f"{sram}_{sram_corner}.lib" for sram in SRAMS]
    inputs = libraries + [pathlib.Path(args.odb), pathlib.Path(args.sdc)]
    inputs += [pathlib.Path(args.spef)] if args.spef else []
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        pathlib.Path(args.report).write_text("\n".join(lines + [f"fault missing {path}" for path in missing]) + "\n")
        return 1

    tech = openroad.Tech()
    for path in libraries:
        tech.readLiberty(str(path))
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    # ------------------------------------------------------------------------
    # Endpoints and their groups
    # ------------------------------------------------------------------------
    groups, rootless, buffered = scan_groups(block)
    faults += tree_faults(groups, rootless, buffered)
    loads = scan_en_loads(block)
    if loads is None:
        faults.append(f"no scan_en pad {SCAN_EN_PAD}")
        loads = {}

    endpoints, unreached, inverted = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith(("sg13g2_sdf", "sg13g2_slgcp")):
            continue
        kind = "gates" if master.startswith("sg13g2_slgcp") else "flops"
        root, _, _ = clock_root(inst.findITerm("CLK").getNet())
        if root not in ROOTS:
            faults.append(f"{inst.getName()} under no group root")
            continue
        key = (inst.getName(), "SCE")
        if key not in loads:
            unreached.append(pin_name(inst))
            continue
        if loads[key]:
            inverted.append(pin_name(inst))
        endpoints.append((inst.findITerm("SCE"), GROUPS[ROOTS[root]], kind, loads[key]))

    mux = block.findInst(BYPASS_MUX)
    if mux is None or (BYPASS_MUX, "S") not in loads:
        faults.append(f"the delay-line bypass {BYPASS_MUX} is not selected by scan_en")

    # ------------------------------------------------------------------------
    # Timing with propagated clocks
    # ------------------------------------------------------------------------
    design.evalTclString(f"source {PLATFORM / 'setRC.tcl'}")
    design.evalTclString(f"read_sdc {args.sdc}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    if args.spef:
        design.evalTclString(f"read_spef {args.spef}")
        lines.append("wires extracted")
    else:
        design.evalTclString("estimate_parasitics -placement")
        lines.append("wires estimated from placement")
    period = float(design.evalTclString("get_property [get_clocks scan_clk] period"))

    timing = openroad.Timing(design)
    edge = {"rise": openroad.Timing.Rise, "fall": openroad.Timing.Fall}
    other = {"rise": "fall", "fall": "rise"}
    bound = {"setup": openroad.Timing.Max, "hold": openroad.Timing.Min}

    # Slack at every SCE pin with the delay line selected, then bypassed
    slacks = {}
    for state, cut in (("delay", "A0"), ("bypass", "A1")):
        command = f"-from {cut} -to X [get_cells {BYPASS_MUX}]"
        design.evalTclString(f"set_disable_timing {command}")
        for pin, _, _, inversion in endpoints:
            for change, rule in CHANGES.items():
                direction = rule["scan_en"] if inversion == 0 else other[rule["scan_en"]]
                for check in ("setup", "hold"):
                    if rule[check] == state:
                        slacks[(pin.getId(), change, check)] = timing.getPinSlack(pin, edge[direction], bound[check])
        design.evalTclString(f"unset_disable_timing {command}")

    # ------------------------------------------------------------------------
    # Report by group and change
    # ------------------------------------------------------------------------
    untimed = set()
    lines.append(f"endpoints {len(endpoints)}")
    lines.append(f"unreached {len(unreached)}" + (f" such as {' '.join(unreached[:3])}" if unreached else ""))
    lines.append(f"{'group':<6} {'change':<8} {'flops':>6} {'gates':>6} {'setup_ns':>9} {'hold_ns':>9}  "
                 "worst_setup_pin worst_hold_pin")
    for group in GROUPS:
        members = [item for item in endpoints if item[1] == group]
        for change in CHANGES:
            worst = {}
            for check in ("setup", "hold"):
                candidates = []
                for pin, _, _, _ in members:
                    slack = slacks[(pin.getId(), change, check)]
                    if timing.isTimeInf(slack):
                        untimed.add(pin_name(pin.getInst()))
                    else:
                        candidates.append((slack * 1e9, pin_name(pin.getInst())))
                worst[check] = min(candidates) if candidates else None
            if worst["setup"] is None or worst["hold"] is None:
                continue
            flops = sum(1 for item in members if item[2] == "flops")
            gates = len(members) - flops
            lines.append(f"{group:<6} {change:<8} {flops:>6} {gates:>6} {worst['setup'][0]:>9.3f} "
                         f"{worst['hold'][0]:>9.3f}  {worst['setup'][1]} {worst['hold'][1]}")
    # An odd number of inverters would select the scan input in functional mode
    if inverted:
        faults.append(f"{len(inverted)} SCE pins behind an odd number of inverters, such as {inverted[:3]}")
    if untimed:
        faults.append(f"{len(untimed)} SCE pins with no timed scan_en path, such as {sorted(untimed)[:3]}")

    # The bypass select must change while both mux inputs are low: after the
    # later fall of the two and before the earlier of the next rises. The
    # Python arrival query gives the late arrival alone, so the pin
    # properties are read instead.
    def arrival(pin, limit, direction):
        value = design.evalTclString(f"get_property [get_pins {BYPASS_MUX}/{pin}] arrival_{limit}_{direction}")
        try:
            return float(value)
        except ValueError:
            return None

    if mux is not None and (BYPASS_MUX, "S") in loads:
        falls = [arrival(pin, "max", "fall") for pin in ("A0", "A1")]
        rises = [arrival(pin, "min", "rise") for pin in ("A0", "A1")]
        late_rises = [arrival(pin, "max", "rise") for pin in ("A0", "A1")]
        if None not in falls + late_rises:
            lines.append(f"delay line {late_rises[1] - late_rises[0]:.3f} ns rising, "
                         f"{falls[1] - falls[0]:.3f} ns falling")
        for change, rule in CHANGES.items():
            direction = rule["scan_en"] if loads[(BYPASS_MUX, "S")] == 0 else other[rule["scan_en"]]
            earliest = arrival("S", "min", direction)
            latest = arrival("S", "max", direction)
            values = falls + rises + [earliest, latest]
            if any(value is None or abs(value) > 1e6 for value in values):
                faults.append("the bypass select or its clock inputs are not timed")
                continue
            setup = period + min(rises) - latest
            hold = earliest - max(falls)
            lines.append(f"{'mux':<6} {change:<8} {'-':>6} {'-':>6} {setup:>9.3f} {hold:>9.3f}  "
                         f"{BYPASS_MUX}/S {BYPASS_MUX}/S")

    lines += [f"fault {fault}" for fault in faults]
    lines.append("end")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


# ============================================================================
# Every corner, one OpenROAD run each
# ============================================================================
def judge(corner, report):
    """Rows of a corner's report, and the reasons to fail it."""
    faults, rows = [], {}
    if not report.is_file():
        return rows, [f"no report for {corner}"]
    text = report.read_text().splitlines()
    faults += [line[len("fault "):] for line in text if line.startswith("fault ")]
    if "end" not in text:
        faults.append("report ends early")
    for line in text:
        fields = line.split()
        if len(fields) == 8 and (fields[0] in GROUPS or fields[0] == "mux") and fields[1] in CHANGES:
            try:
                rows[(fields[0], fields[1])] = (fields[2], fields[3], float(fields[4]), float(fields[5]),
                                                fields[6], fields[7])
            except ValueError:
                faults.append(f"unreadable row: {line}")
        elif fields[:1] == ["unreached"] and fields[1:2] != ["0"]:
            faults.append(f"{fields[1]} SCE pins that no scan_en path reaches, {' '.join(fields[2:])}")
        elif fields[:1] == ["endpoints"] and (len(fields) < 2 or fields[1] in ("0", "")):
            faults.append("zero endpoints")
    if not any(line.startswith("unreached ") for line in text):
        faults.append("no count of unreached pins")
    for group in GROUPS + ("mux",):
        for change in CHANGES:
            row = rows.get((group, change))
            if row is None:
                faults.append(f"no {group} row for the change into {change}")
                continue
            if group != "mux" and int(row[0]) + int(row[1]) == 0:
                faults.append(f"{group} has zero endpoints")
            for check, slack, pin in (("setup", row[2], row[4]), ("hold", row[3], row[5])):
                if slack < 0:
                    faults.append(f"{group} {check} slack {slack:.3f} ns into {change} at {pin}")
    return rows, [f"{fault} at {corner}" for fault in faults]


def driver(args):
    work = pathlib.Path(args.work or ROOT / "build" / "flow" / "scan_en")
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    print(f"{'corner':<16} {'group':<6} {'change':<8} {'flops':>6} {'gates':>6} {'setup_ns':>9} {'hold_ns':>9}")
    for corner in args.corners:
        report = work / f"{corner}.txt"
        log = work / f"{corner}.log"
        report.unlink(missing_ok=True)
        command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), "-python", __file__, "--",
                   "--odb", args.odb, "--sdc", args.sdc, "--corner", corner, "--report", str(report)]
        command += ["--spef", args.spef] if args.spef else []
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {args.timeout} s"
        rows, corner_faults = judge(corner, report)
        if report.is_file():
            for line in report.read_text().splitlines():
                if line.startswith(("wires ", "delay line ")):
                    print(f"{corner:<16} {line}")
        if status != 0 and not corner_faults:
            corner_faults.append(f"OpenROAD ended with {status} at {corner}, see {log}")
        for (group, change), row in rows.items():
            print(f"{corner:<16} {group:<6} {change:<8} {row[0]:>6} {row[1]:>6} {row[2]:>9.3f} {row[3]:>9.3f}")
        faults += corner_faults

    for fault in faults:
        print(f"check_scan_en: FAIL {fault}")
    if not faults:
        print(f"check_scan_en: PASS every SCE pin meets the scan_en rule at {', '.join(args.corners)}")
    return 1 if faults else 0


def main():
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    args = parse(argv)
    if args.corner:
        return time_corner(args)
    return driver(args)


if __name__ == "__main__":
    sys.exit(main())
