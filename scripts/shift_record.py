#!/usr/bin/env python3
# ============================================================================
# shift_record.py  Shift-mode sign-off record of the chip
# ============================================================================
# Run inside OpenROAD, once for each corner and then once to write:
#   openroad -exit -no_init -python scripts/shift_record.py -- --odb 6_final.odb
#     --corner typ_1p20V_25C --spef typ_1p20V_25C.spef --json timing.json [--power]
#   openroad -exit -no_init -python scripts/shift_record.py -- --write doc/shift_signoff.rst
#     --work DIR --layout SIGNOFF_DIR ...

import argparse
import json
import math
import pathlib
import re
import shutil
import subprocess
import sys
import textwrap

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

SLOW, TYPICAL, FAST = "slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"
CORNERS = (SLOW, TYPICAL, FAST)
HOLD_CORNERS = (SLOW, FAST)
CORNER_NAMES = {SLOW: "slow", TYPICAL: "typical", FAST: "fast"}
GROUPS = (0, 1, 2, 3)
BOUNDARIES = ((3, 2), (2, 1), (1, 0))
RAILS = ("VDD", "VSS")
BIN_NS = 1.0


class RecordError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# One corner, inside OpenROAD
# ============================================================================
def corner_session(args):
    import openroad
    from check_floorplan import ROOTS, clock_root
    from check_group_skew import CORNERS as VIEWS, KIT, PLATFORM, SRAMS, scan_groups, tree_faults
    from check_shift_ir import NOMINAL_V, CheckError, parse_power, shift_activity, shift_timing
    from scan_chains import trace

    sram_corner, pad_corner = VIEWS[args.corner]
    libraries = [PLATFORM / "lib" / f"sg13g2_stdcell_{args.corner}.lib",
                 KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{pad_corner}.lib"]
    libraries += [KIT / "sg13g2_sram" / "lib" / f"{sram}_{sram_corner}.lib" for sram in SRAMS]
    for path in libraries + [pathlib.Path(args.odb), pathlib.Path(args.spef), pathlib.Path(args.sdc)]:
        if not path.is_file():
            raise RecordError(f"missing {path}")
    work = pathlib.Path(args.json).parent
    work.mkdir(parents=True, exist_ok=True)

    tech = openroad.Tech()
    for path in libraries:
        tech.readLiberty(str(path))
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    def tcl(command):
        return design.evalTclString(command)

    faults = []
    record = {"corner": args.corner, "odb": args.odb, "spef": args.spef}

    # ------------------------------------------------------------------------
    # Chains and groups
    # ------------------------------------------------------------------------
    chains, unchained = trace(block)
    faults += [f"chain {chain['chain']} {chain['fault']}" for chain in chains if chain["fault"]]
    if unchained:
        faults.append(f"{unchained} scan flops on no chain")
    groups, rootless, buffered = scan_groups(block)
    faults += tree_faults(groups, rootless, buffered)
    record["chains"] = [chain["length"] for chain in chains]

    # ------------------------------------------------------------------------
    # Shift timing on the extracted wires
    # ------------------------------------------------------------------------
    wires = shift_timing(tcl, args.sdc, args.spef)
    if wires != "extracted":
        raise RecordError(f"wires {wires}")
    record["wires"] = wires
    record["period"] = float(tcl("get_property [get_clocks scan_clk] period"))
    tcl(f"source {ROOT / 'flow' / 'chain_links.tcl'}")
    paths = {}
    for line in tcl('join [lmap link [chain_link_paths] {join $link "\\t"}] "\\n"').splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise RecordError(f"unreadable link path: {line}")
        slack, end, start, launch, capture = fields
        paths[plain(end)] = (float(slack), plain(start), launch, capture)

    # Every link of every chain, in chain order
    links = []
    for chain in chains:
        flops = chain["flops"]
        for (start, start_group), (end, end_group) in zip(flops, flops[1:]):
            found = paths.get(plain(end) + "/SCD")
            if found is None:
                faults.append(f"no hold path into {plain(end)}/SCD from {plain(start)}")
                continue
            slack, start_pin, launch, capture = found
            if start_pin.rsplit("/", 1)[0] != plain(start):
                faults.append(f"the worst path into {plain(end)}/SCD starts at {start_pin}, not at {plain(start)}")
                continue
            if not math.isfinite(slack) or abs(slack) > 1e6:
                faults.append(f"link {plain(start)} to {plain(end)} has no finite hold slack")
                continue
            links.append([chain["chain"], plain(start), plain(end), start_group, end_group, round(slack, 4),
                          launch, capture])
    record["links"] = links

    # ------------------------------------------------------------------------
    # Group clock arrival
    # ------------------------------------------------------------------------
    # The rising edge at every CK pin, late arrival, as the skew check reads it
    timing = openroad.Timing(design)
    stagger = {}
    clock_edge = {}
    for group, pins in groups.items():
        arrivals = [timing.getPinArrival(pin, openroad.Timing.Rise, openroad.Timing.Max) for pin in pins]
        if not arrivals or any(timing.isTimeInf(value) for value in arrivals):
            faults.append(f"G{group} has scan flops that no clock reaches")
            continue
        arrivals = [value * 1e9 for value in arrivals]
        mean = sum(arrivals) / len(arrivals)
        stagger[group] = {"flops": len(arrivals), "mean": mean, "min": min(arrivals), "max": max(arrivals)}
        for pin, value in zip(pins, arrivals):
            clock_edge[pin.getInst().getName()] = (group, value)
    record["stagger"] = stagger

    # ------------------------------------------------------------------------
    # Shift current over the cycle
    # ------------------------------------------------------------------------
    if args.power:
        try:
            flops, period = shift_activity(design)
        except CheckError as fault:
            raise RecordError(str(fault))
        power_report = work / f"power_{args.corner}.rpt"
        tcl(f"tee -quiet -file {{{power_report}}} {{report_power -digits 6}}")
        try:
            totals = parse_power(power_report.read_text())
        except CheckError as fault:
            raise RecordError(str(fault))
        record["power"] = current_profile(design, block, tcl, timing, openroad, clock_root, ROOTS, clock_edge,
                                          stagger, period, NOMINAL_V, totals, work, faults)
        record["power"]["flops"] = flops

    record["faults"] = faults
    pathlib.Path(args.json).write_text(json.dumps(record))
    print(f"shift_record: {args.corner}, {len(links)} links, {len(faults)} faults")
    for fault in faults:
        print(f"shift_record: FAIL {fault}")
    return 1 if faults else 0


def current_profile(design, block, tcl, timing, openroad, clock_root, roots, clock_edge, stagger, period, volts,
                    totals, work, faults):
    """Charge of a shift cycle by group and by 1 ns bin, with the groups staggered and aligned."""
    table = work / "instance_power.tsv"
    tcl(f"""set table [open {{{table}}} w]
foreach inst [sta::network_leaf_instances] {{
  puts $table "[get_full_name $inst]\\t[join [sta::instance_power $inst [sta::cmd_scene]] \\t]"
}}
close $table""")
    power = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise RecordError(f"unreadable instance power: {line}")
        power[plain(fields[0])] = [float(value) * 1e3 for value in fields[1:]]

    # Each group's edge is the mean arrival at its flops. A cell outside the
    # trees and the flops is put with the group whose edge last came before
    # its own output's arrival.
    edges = {group: entry["mean"] % period for group, entry in stagger.items()}
    if len(edges) != len(GROUPS):
        raise RecordError("group edges missing")

    def group_by_time(time):
        return min(GROUPS, key=lambda group: (time - edges[group]) % period)

    def output_arrival(inst, direction):
        times = []
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                value = timing.getPinArrival(iterm, direction, openroad.Timing.Max)
                if not timing.isTimeInf(value):
                    times.append(value * 1e9)
        return max(times) if times else None

    bins = int(round(period / BIN_NS))
    staggered = [0.0] * bins
    aligned = [0.0] * bins
    charge = {group: {"clock": 0.0, "flops": 0.0, "logic": 0.0} for group in GROUPS}
    spread_charge = 0.0
    leakage = 0.0
    pads = 0.0
    counted = 0.0

    def deposit(time, value, group):
        staggered[int((time % period) // BIN_NS) % bins] += value
        aligned[int(((time - edges[group] + edges[0]) % period) // BIN_NS) % bins] += value

    for inst in block.getInsts():
        master = inst.getMaster()
        entry = power.get(plain(inst.getName()))
        if entry is None:
            continue
        internal, switching, leak, total = entry
        if str(master.getType()).startswith("PAD") or master.getName().startswith("sg13g2_Corner"):
            pads += total
            continue
        counted += total
        leakage += leak
        # charge of one cycle in pC, from mW and ns
        value = (internal + switching) * period / volts
        if value == 0.0:
            continue
        name = inst.getName()
        if name in clock_edge:
            group, time = clock_edge[name]
            charge[group]["flops"] += value
            deposit(time, value, group)
            continue
        output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        root = clock_root(output.getNet())[0] if output is not None and output.getNet() is not None else None
        if root in roots:
            group = roots[root]
            charge[group]["clock"] += value
            for direction in (openroad.Timing.Rise, openroad.Timing.Fall):
                time = output_arrival(inst, direction)
                if time is None:
                    faults.append(f"clock cell {name} has no arrival")
                    break
                deposit(time, value / 2, group)
            continue
        times = [time for time in (output_arrival(inst, openroad.Timing.Rise),
                                   output_arrival(inst, openroad.Timing.Fall)) if time is not None]
        if not times:
            spread_charge += value
            continue
        group = group_by_time(max(times))
        charge[group]["logic"] += value
        deposit(max(times), value, group)

    # Untimed logic and leakage draw evenly over the cycle
    steady = spread_charge / period + leakage / volts
    staggered = [value / BIN_NS + steady for value in staggered]
    aligned = [value / BIN_NS + steady for value in aligned]

    reported = totals["Total"][3] - totals["Pad"][3]
    if reported <= 0 or abs(counted - reported) > 0.01 * reported:
        faults.append(f"instance power {counted:.3f} mW against {reported:.3f} mW of report_power without pads")
    return {"period": period, "volts": volts, "bin_ns": BIN_NS, "edges": edges, "charge": charge,
            "untimed_pc": spread_charge, "leakage_mw": leakage, "core_mw": counted, "pad_mw": pads,
            "report_total_mw": totals["Total"][3], "staggered_ma": staggered, "aligned_ma": aligned}


# ============================================================================
# Record, from the sessions and the checks
# ============================================================================
class Reader:
    def __init__(self):
        self.faults = []

    def fail(self, fault):
        self.faults.append(fault)
        return None

    def text(self, path):
        path = pathlib.Path(path)
        if not path.is_file():
            return self.fail(f"missing {path}")
        return path.read_text(errors="replace")

    def json(self, path):
        text = self.text(path)
        if text is None:
            return None
        try:
            return json.loads(text)
        except ValueError as fault:
            return self.fail(f"unreadable {path}: {fault}")


def exit_status(text, path, reader):
    match = re.search(r"^exit (\d+)$", text, re.M)
    if not match:
        reader.fail(f"{path} has no exit line")
        return None
    return int(match.group(1))


def read_skew(reader, path, corner, limit):
    """Rows of make check-group-skew at one corner, and the groups over the limit."""
    text = reader.text(path)
    if text is None:
        return None
    status = exit_status(text, path, reader)
    if f"corner {corner}, shift mode, propagated clocks, wires extracted" not in text:
        return reader.fail(f"{path}: the skew check did not read extracted wires at {corner}")
    rows = {}
    for match in re.finditer(r"^G(\d)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)$", text, re.M):
        rows[int(match.group(1))] = {"flops": int(match.group(2)), "min": float(match.group(3)),
                                     "max": float(match.group(4)), "spread": float(match.group(5)),
                                     "latest": plain(match.group(6))}
    for group in GROUPS:
        if group not in rows:
            reader.fail(f"{path}: no row for G{group}")
    verdicts = re.findall(r"^check_group_skew: (PASS|FAIL) (.*)$", text, re.M)
    if not verdicts:
        return reader.fail(f"{path}: no verdict")
    for verdict, reason in verdicts:
        if verdict == "FAIL" and not re.match(rf"G\d spread [0-9.]+ ns is above {limit} ns at {corner}$", reason):
            reader.fail(f"{path}: the skew check could not judge: {reason}")
    passed = all(verdict == "PASS" for verdict, _ in verdicts)
    if passed != (status == 0):
        reader.fail(f"{path}: verdict and exit status disagree")
    over = {int(reason[1]) for verdict, reason in verdicts if verdict == "FAIL"}
    for group, row in rows.items():
        if (row["spread"] > limit) != (group in over):
            reader.fail(f"{path}: G{group} spread and verdict disagree")
    return rows


def read_scan_en(reader, path, corner):
    """Rows of make check-scan-en at one corner, with the worst pins, and its misses."""
    text = reader.text(path)
    if text is None:
        return None
    exit_status(text, path, reader)
    if not re.search(rf"^{corner}\s+wires extracted$", text, re.M):
        return reader.fail(f"{path}: the scan_en check did not read extracted wires at {corner}")
    detail = reader.text(path.parent / "scan_en" / f"{corner}.txt")
    if detail is None:
        return None
    rows = {}
    for line in detail.splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[1] in ("capture", "shift") and (fields[0] in ("G0", "G1", "G2", "G3", "mux")):
            try:
                rows[(fields[0], fields[1])] = {"flops": fields[2], "gates": fields[3], "setup": float(fields[4]),
                                                "hold": float(fields[5]), "setup_pin": plain(fields[6]),
                                                "hold_pin": plain(fields[7])}
            except ValueError:
                reader.fail(f"{path}: unreadable row {line}")
    for group in ("G0", "G1", "G2", "G3", "mux"):
        for change in ("capture", "shift"):
            if (group, change) not in rows:
                reader.fail(f"{path}: no {group} row for the change into {change}")
    unreached = re.search(r"^unreached (\d+)", detail, re.M)
    if not unreached:
        return reader.fail(f"{path}: no count of unreached SCE pins")
    endpoints = re.search(r"^endpoints (\d+)$", detail, re.M)
    if not endpoints or int(endpoints.group(1)) == 0:
        return reader.fail(f"{path}: no SCE endpoints")
    verdicts = re.findall(r"^check_scan_en: (PASS|FAIL) (.*)$", text, re.M)
    if not verdicts:
        return reader.fail(f"{path}: no verdict")
    misses = [reason for verdict, reason in verdicts if verdict == "FAIL"]
    for reason in misses:
        if not re.search(r"slack [-0-9.]+ ns into|SCE pins", reason):
            reader.fail(f"{path}: the scan_en check could not judge: {reason}")
    return {"rows": rows, "endpoints": int(endpoints.group(1)), "unreached": int(unreached.group(1)),
            "misses": misses}


def read_shift_ir(reader, path):
    """Shift power and the drop of each rail from make check-shift-ir."""
    text = reader.text(path)
    if text is None:
        return None
    exit_status(text, path, reader)
    header = re.search(r"^shift power at (\S+), scan_clk ([0-9.]+) ns, wires (.+)$", text, re.M)
    if not header:
        return reader.fail(f"{path}: no shift power header")
    if header.group(3) != "extracted":
        reader.fail(f"{path}: shift power on wires {header.group(3)}")
    total = re.search(r"^Total\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$", text, re.M)
    pad = re.search(r"^Pad\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$", text, re.M)
    if not total or not pad:
        return reader.fail(f"{path}: no power table")
    feed = re.search(r"^static drop in shift at (\S+), (\w+) feed, limit ([0-9.]+)% of ([0-9.]+) V "
                     r"at ([0-9.]+) times",
                     text, re.M)
    if not feed:
        return reader.fail(f"{path}: no drop table")
    rails = {}
    for match in re.finditer(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+) "
                             r"\(([-0-9.]+), ([-0-9.]+)\)$", text, re.M):
        rails[match.group(1)] = {"rail_mw": float(match.group(2)), "drop_mv": float(match.group(3)),
                                 "scaled_mv": float(match.group(5)), "scaled_pct": float(match.group(6)),
                                 "worst": plain(match.group(7)), "x": float(match.group(8)),
                                 "y": float(match.group(9))}
    for rail in RAILS:
        if rail not in rails:
            reader.fail(f"{path}: no {rail} row")
    pads = {rail: len(re.findall(rf"^u_pad_{rail.lower()}_\S+\s+(west|south|east|north)\s", text, re.M))
            for rail in RAILS}
    picture = re.search(r"^drop map of VDD \(left\) and VSS \(right\), 0 to ([0-9.]+) mV, in (\S+)$", text, re.M)
    if not picture:
        reader.fail(f"{path}: no drop map")
    verdicts = re.findall(r"^check_shift_ir: (PASS|FAIL) (.*)$", text, re.M)
    if not verdicts:
        return reader.fail(f"{path}: no verdict")
    for verdict, reason in verdicts:
        if verdict == "FAIL" and "times shift power is above" not in reason:
            reader.fail(f"{path}: the shift IR check could not judge: {reason}")
    return {"corner": header.group(1), "period": float(header.group(2)), "total_mw": float(total.group(4)),
            "pad_mw": float(pad.group(4)), "feed": feed.group(2), "limit_pct": float(feed.group(3)),
            "margin": float(feed.group(5)), "rails": rails, "pads": pads,
            "picture": picture.group(2) if picture else None}


def read_signoff_ir(reader, folder, margin, nominal_v):
    """Sign-off's power and static drop of each core rail, with its worst pin."""
    folder = pathlib.Path(folder)
    report = reader.json(folder / "report.json")
    if report is None:
        return None
    checks = report.get("checks", {})
    result = {"verdict": report.get("verdict"), "rails": {}}
    for name in ("power", "ir"):
        if name not in checks:
            return reader.fail(f"{folder / 'report.json'}: sign-off's {name} check has not run")
    power = checks["power"]
    power_mw = power.get("figures", {}).get("power_mw", {}).get("value")
    if power_mw is None or power.get("status") not in ("pass", "fail", "open"):
        return reader.fail(f"{folder / 'report.json'}: no power figure")
    result["power_mw"] = float(power_mw)
    result["power_status"] = power["status"]
    result["workload"] = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "")
    ir = checks["ir"]
    result["ir_status"] = ir.get("status")
    result["ir_items"] = [(item["name"], item["status"], item["text"]) for item in ir.get("items", [])]
    result["ir_notes"] = ir.get("notes", [])
    for rail in RAILS:
        item = next(((status, text) for name, status, text in result["ir_items"] if name == f"drop/{rail}"), None)
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$",
                         item[1] if item else "")
        if not match:
            reader.fail(f"{folder / 'report.json'}: no drop item for {rail}")
            continue
        voltage = folder / "ir" / f"{rail}.voltage.csv"
        if not voltage.is_file():
            reader.fail(f"missing {voltage}")
            continue
        with open(voltage) as rows:
            header = next(rows, "").strip()
            if header != "Instance,Terminal,Layer,X location,Y location,Voltage" or next(rows, None) is None:
                reader.fail(f"{voltage}: no pin voltages under the expected header")
                continue
        drop = float(match.group(3))
        result["rails"][rail] = {"drop_mv": drop, "scaled_mv": drop * margin,
                                 "scaled_pct": 100 * drop * margin / (nominal_v * 1e3),
                                 "status": item[0], "own_limit_pct": float(match.group(2)),
                                 "worst": plain(match.group(4)), "x": float(match.group(5)),
                                 "y": float(match.group(6)), "voltage_file": str(voltage)}
    return result


def read_sources(reader, path):
    text = reader.text(path)
    if text is None:
        return None
    exit_status(text, path, reader)
    verdict = re.search(r"^supply_sources: (PASS|FAIL) ", text, re.M)
    if not verdict:
        return reader.fail(f"{path}: no verdict")
    counts = {}
    for rail in RAILS:
        for state in ("on ring", "OFF WIRE", "MISSING", "listed but not generated"):
            counts[(rail, state)] = len(re.findall(rf"^{rail}\s+\S+\s+[0-9.]+\s+[0-9.]+\s+{state}", text, re.M))
        if counts[(rail, "on ring")] + counts[(rail, "OFF WIRE")] == 0:
            reader.fail(f"{path}: no {rail} feed points")
    return {"verdict": verdict.group(1), "counts": counts}


def hold_uncertainty(reader):
    path = ROOT / "constraints" / "test_modes.sdc"
    text = reader.text(path)
    match = re.search(r"^set_clock_uncertainty -hold\s+([0-9.]+) \[all_clocks\]$", text or "", re.M)
    if not match:
        return reader.fail(f"{path}: no hold uncertainty")
    return float(match.group(1))


def scan_en_rule(reader):
    path = ROOT / "constraints" / "scan_en_rule.sdc"
    match = re.search(r"^set scan_en_rule\s+([0-9.]+)$", reader.text(path) or "", re.M)
    if not match:
        return reader.fail(f"{path}: no scan_en rule")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def literal(name):
    return f"``{name}``"


def figure(value, digits=3):
    return f"{value:.{digits}f}"


def link_kinds(links):
    """Links by kind, within each group and across each boundary, with any other."""
    kinds = {}
    for chain, start, end, start_group, end_group, slack, _, _ in links:
        if start_group == end_group:
            key = ("within", start_group)
        elif (start_group, end_group) in BOUNDARIES:
            key = ("across", start_group)
        else:
            key = ("other", (start_group, end_group))
        kinds.setdefault(key, []).append((slack, start, end, chain))
    return kinds


def layout(lines):
    """Run-in titles as numbered headings, and prose wrapped to 78 columns."""
    result, number = [], 0
    for line in lines:
        title = re.match(r"\*\*(.+?)\.\*\* (.*)$", line)
        if title:
            number += 1
            heading = f"5.1.{number} {title.group(1)}"
            result += [heading, "~" * len(heading), ""]
            line = title.group(2)
        if line.startswith(("..", "   ")) or len(line) <= 78:
            result.append(line)
            continue
        # literals are never broken across lines
        line = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), line)
        indent = "  " if line.startswith("- ") else ""
        wrapped = textwrap.wrap(line, 78, subsequent_indent=indent, break_long_words=False, break_on_hyphens=False)
        result += [piece.replace("\0", " ") for piece in wrapped]
    return result


def write(args):
    from check_group_skew import SKEW_LIMIT_NS
    from check_shift_ir import LIMIT_PCT, NOMINAL_V, POWER_MARGIN, drop_map

    reader = Reader()
    work = pathlib.Path(args.work)
    odb_label = args.odb_label or "(not named)"
    timing_label = args.timing_label or "(not named)"
    layout_label = args.layout_label or args.layout
    uncertainty = hold_uncertainty(reader)
    timing = {corner: reader.json(work / f"timing_{corner}.json") for corner in CORNERS}
    for corner, record in timing.items():
        if record is None:
            continue
        for key in ("links", "stagger", "chains"):
            if key not in record:
                reader.fail(f"timing_{corner}.json has no {key}")
        if record.get("faults"):
            reader.fail(f"timing_{corner}.json: {record['faults'][0]}")
        if corner in HOLD_CORNERS and record.get("links") is not None:
            expected = sum(length - 1 for length in record.get("chains", []))
            if len(record["links"]) != expected or expected == 0:
                reader.fail(f"timing_{corner}.json holds {len(record['links'])} of {expected} links")
    profile = (timing.get(TYPICAL) or {}).get("power")
    if profile is None:
        reader.fail(f"timing_{TYPICAL}.json has no shift current profile")
    skew = {corner: read_skew(reader, work / f"skew_{corner}.log", corner, SKEW_LIMIT_NS) for corner in CORNERS}
    scan_en = {corner: read_scan_en(reader, work / f"scan_en_{corner}.log", corner) for corner in HOLD_CORNERS}
    shift_ir = read_shift_ir(reader, work / "shift_ir.log")
    sources = read_sources(reader, work / "supply_sources.log")
    signoff_ir = read_signoff_ir(reader, args.layout, POWER_MARGIN, NOMINAL_V)

    # Pictures
    pictures = {}
    stem = pathlib.Path(args.pictures)
    if signoff_ir and len(signoff_ir["rails"]) == len(RAILS):
        pictures["func"] = stem.parent / f"{stem.name}_func_ir.png"
        drop_map([(signoff_ir["rails"][rail]["voltage_file"], rail == "VSS") for rail in RAILS], pictures["func"],
                 f"Static drop in func at the workload's power, VDD left and VSS right, run {args.run}")
    if shift_ir and shift_ir["picture"]:
        source = pathlib.Path(shift_ir["picture"])
        if source.is_file():
            pictures["shift"] = stem.parent / f"{stem.name}_shift_ir.png"
            shutil.copyfile(source, pictures["shift"])
        else:
            reader.fail(f"missing {source}")

    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "Makefile", "scripts", "flow",
                              "constraints"], capture_output=True, text=True).stdout.strip()
    if changed:
        commit += " with uncommitted changes to its scripts"

    # ------------------------------------------------------------------------
    # Document
    # ------------------------------------------------------------------------
    out = [".. " + "=" * 75,
           f".. {pathlib.Path(args.write).name}  Shift-mode results, generated by make shift-record",
           ".. " + "=" * 75,
           "",
           "5.1 Shift-mode results",
           "----------------------",
           "",
           f"The shift-mode figures below were measured on {args.chip}, by run ``{args.run}`` at commit "
           f"{commit}. Every corner was timed in an OpenROAD session of its own, with the shift constraints "
           "(``constraints/shift.sdc``), propagated clocks and sign-off's extraction of that corner.",
           "",
           "This section is generated by ``make shift-record`` (``scripts/shift_record.py``) and must not be "
           "edited by hand. Its inputs are:",
           "",
           f"- the routed database ``{odb_label}``,",
           f"- sign-off's extraction of each corner, in ``{timing_label}/parasitics``,",
           f"- sign-off's power and IR outputs, in ``{layout_label}``,",
           "- the logs of ``make check-group-skew``, ``make check-scan-en``, ``make check-shift-ir`` and "
           "``make check-supply-sources`` on that database and extraction.",
           ""]
    if reader.faults:
        out += ["The record is incomplete, and ``make shift-record`` failed, because these inputs are missing or "
                "could not be read:", ""]
        out += [f"- {fault}" for fault in reader.faults]
        out += [""]

    # Chain links
    out += ["**Chain-link hold.** Every link runs from a scan flop's clock to the scan input (SCD) of the "
            "next flop on its chain, in the order that the chains are traced from ``adc_a_data[k]`` to "
            f"``out_data[k]``. Hold slack includes the {uncertainty * 1e3:.0f} ps hold uncertainty of the shift "
            "constraints. The worst link of each kind is given below.", ""]
    for corner in HOLD_CORNERS:
        record = timing.get(corner)
        if not record or record.get("links") is None:
            out += [f"No link figures at the {CORNER_NAMES[corner]} corner.", ""]
            continue
        kinds = link_kinds(record["links"])
        rows = []
        order = [("within", group) for group in (3, 2, 1, 0)] + [("across", start) for start, _ in BOUNDARIES]
        order += sorted(key for key in kinds if key[0] == "other")
        for key in order:
            entries = kinds.get(key, [])
            if key[0] == "within":
                label = f"within G{key[1]}"
            elif key[0] == "across":
                label = f"G{key[1]} to G{key[1] - 1}"
            else:
                label = f"G{key[1][0]} to G{key[1][1]} (out of order)"
                reader.fail(f"{len(entries)} links from G{key[1][0]} to G{key[1][1]} at {corner}")
            if not entries:
                rows.append([label, "0", "n/a", "n/a", "no link"])
                if key[0] != "other":
                    reader.fail(f"no link {label} at {corner}")
                continue
            slack, start, end, chain = min(entries)
            failing = sum(1 for entry in entries if entry[0] < 0)
            rows.append([label, f"{len(entries):,}", figure(slack), f"{failing:,}",
                         f"{literal(start)} to {literal(end)} (chain {chain})"])
        links = record["links"]
        worst = min(links, key=lambda link: link[5]) if links else None
        out += list_table(f"Hold slack of the chain links at the {CORNER_NAMES[corner]} corner, ns",
                          (14, 9, 10, 9, 58),
                          ["Link", "Links", "Worst slack", "Failing", "Worst link"], rows)
        if worst:
            failing = sum(1 for link in links if link[5] < 0)
            verdict = "met on every link" if failing == 0 else f"missed on {failing:,} of {len(links):,} links"
            out += [f"At the {CORNER_NAMES[corner]} corner hold is {verdict}, worst {figure(worst[5])} ns.", ""]

    # Skew
    out += [f"**Skew within the shift groups.** The spread of the rising edge's arrival at the flops' clock pins "
            f"of each group is held to {SKEW_LIMIT_NS} ns at every corner (``make check-group-skew``).", ""]
    rows = []
    for group in GROUPS:
        row = [f"G{group}"]
        for corner in CORNERS:
            entry = (skew.get(corner) or {}).get(group)
            row.append("n/a" if entry is None else
                       figure(entry["spread"]) + (" (over)" if entry["spread"] > SKEW_LIMIT_NS else ""))
        rows.append(row)
    out += list_table("Clock arrival spread within each group, ns", (16, 28, 28, 28),
                      ["Group", "Slow", "Typical", "Fast"], rows)
    over = []
    for corner in CORNERS:
        groups = [f"G{group}" for group in GROUPS
                  if (skew.get(corner) or {}).get(group, {}).get("spread", 0.0) > SKEW_LIMIT_NS]
        if groups:
            over.append(f"{', '.join(groups)} at the {CORNER_NAMES[corner]} corner")
    if any(skew.get(corner) for corner in CORNERS):
        out += ["A spread marked (over) exceeds the limit. " +
                (f"The limit is missed by {'; by '.join(over)}." if over
                 else "Every group is within it at every corner."),
                ""]

    # Stagger
    out += ["**Stagger between the group clocks.** The mean and the spread of each group's clock arrival at its "
            "flops, and the step from each group's mean to the next, are given below. The step from G3 back to G0 "
            "counts into the next shift cycle. The specification's stagger is a quarter of the 40 ns period.", ""]
    rows = []
    for corner in CORNERS:
        stagger = (timing.get(corner) or {}).get("stagger")
        if not stagger or len(stagger) != len(GROUPS):
            rows.append([CORNER_NAMES[corner]] + ["n/a"] * 8)
            continue
        means = [stagger[str(group)]["mean"] for group in GROUPS]
        spreads = [stagger[str(group)]["max"] - stagger[str(group)]["min"] for group in GROUPS]
        period = timing[corner]["period"]
        steps = [means[1] - means[0], means[2] - means[1], means[3] - means[2], means[0] + period - means[3]]
        rows.append([CORNER_NAMES[corner]] +
                    [f"{figure(mean, 2)} ({figure(spread, 2)})" for mean, spread in zip(means, spreads)] +
                    [figure(step, 2) for step in steps])
    smallest = None
    for corner in CORNERS:
        stagger = (timing.get(corner) or {}).get("stagger")
        if stagger and len(stagger) == len(GROUPS):
            means = [stagger[str(group)]["mean"] for group in GROUPS]
            means.append(means[0] + timing[corner]["period"])
            for index in GROUPS:
                step = means[index + 1] - means[index]
                if smallest is None or step < smallest[0]:
                    smallest = (step, f"G{index} to G{(index + 1) % 4}", CORNER_NAMES[corner])
    out += list_table("Mean clock arrival (spread) by group, and the step between groups, ns",
                      (9, 12, 12, 12, 12, 10, 10, 10, 10),
                      ["Corner", "G0", "G1", "G2", "G3", "G0 to G1", "G1 to G2", "G2 to G3", "G3 to G0"], rows)
    if smallest:
        out += [f"The smallest step is {smallest[0]:.2f} ns, from {smallest[1]} at the {smallest[2]} corner.", ""]

    # Shift current
    if profile:
        volts = profile["volts"]
        period = profile["period"]
        out += ["**Shift current and the stagger.** The shift power of the IR check "
                f"(``scripts/check_shift_ir.py``, random patterns, typical corner) is taken cell by cell and "
                f"turned into the charge that each cell draws in a {period:.0f} ns shift cycle at {volts} V. "
                "A flop's charge is placed at its clock arrival, half of a clock cell's at each of its "
                "output's edges, and a logic cell's at its output's latest arrival, with the group whose edge "
                "came last before it. Untimed logic and leakage are spread over the cycle, and the pad cells "
                "are left out. The charge of each group is given below.", ""]
        rows = []
        for group in GROUPS:
            entry = profile["charge"][str(group)]
            rows.append([f"G{group}", figure(entry["clock"], 1), figure(entry["flops"], 1), figure(entry["logic"], 1),
                         figure(entry["clock"] + entry["flops"] + entry["logic"], 1)])
        rows.append(["untimed", "n/a", "n/a", figure(profile["untimed_pc"], 1), figure(profile["untimed_pc"], 1)])
        out += list_table("Charge drawn in one shift cycle, pC", (16, 21, 21, 21, 21),
                          ["Group", "Clock tree", "Flops", "Logic", "Total"], rows)
        staggered = profile["staggered_ma"]
        aligned = profile["aligned_ma"]
        mean = sum(staggered) / len(staggered)
        out += [f"The current is then summed in {profile['bin_ns']:.0f} ns bins over the cycle, once with the "
                "groups' edges where the stagger puts them and once with all four moved onto G0's edge, as if "
                "the groups were clocked together. The peak is the bin with the most charge.", ""]
        out += list_table("Core supply current in scan shift, typical corner, mA", (40, 20, 20, 20),
                          ["Clocking", "Mean", f"Peak ({profile['bin_ns']:.0f} ns bin)", "Bin"],
                          [["staggered (as built)", figure(mean, 1), figure(max(staggered), 1),
                            f"{staggered.index(max(staggered)) * profile['bin_ns']:.0f} ns"],
                           ["four groups aligned", figure(sum(aligned) / len(aligned), 1), figure(max(aligned), 1),
                            f"{aligned.index(max(aligned)) * profile['bin_ns']:.0f} ns"]])
        out += [f"The stagger lowers the peak shift current by a factor of {max(aligned) / max(staggered):.2f}. "
                "This is an estimate from static power and arrival times, not a transient simulation.", ""]

    # Static IR
    out += ["**Static IR drop.** Each core rail is fed from the core supply pads alone. The limit is "
            f"{LIMIT_PCT}% of {NOMINAL_V} V at {POWER_MARGIN} times the power, and the drop is scaled linearly "
            "from the solved one.", ""]
    rows = []
    if signoff_ir:
        for rail in RAILS:
            entry = signoff_ir["rails"].get(rail)
            if entry:
                rows.append(["func", rail, figure(signoff_ir["power_mw"], 1), figure(entry["drop_mv"], 2),
                             figure(entry["scaled_mv"], 2), figure(entry["scaled_pct"], 3),
                             f"{literal(entry['worst'])} ({entry['x']:.0f}, {entry['y']:.0f})"])
    if shift_ir:
        for rail in RAILS:
            entry = shift_ir["rails"].get(rail)
            if entry:
                rows.append(["shift", rail, figure(entry["rail_mw"], 1), figure(entry["drop_mv"], 2),
                             figure(entry["scaled_mv"], 2), figure(entry["scaled_pct"], 3),
                             f"{literal(entry['worst'])} ({entry['x']:.0f}, {entry['y']:.0f})"])
    out += list_table("Static drop of the core rails", (8, 7, 11, 11, 11, 11, 41),
                      ["Mode", "Rail", "Power (mW)", "Drop (mV)", f"x{POWER_MARGIN} (mV)", f"x{POWER_MARGIN} (%)",
                       "Worst pin (x, y um)"], rows)
    if signoff_ir:
        own = {entry["own_limit_pct"] for entry in signoff_ir["rails"].values()}
        states = {entry["status"] for entry in signoff_ir["rails"].values()}
        text = (f"The functional figures are sign-off's IR check at the power of its workload "
                f"({signoff_ir['workload']}), and its drop items "
                f"{'pass' if states == {'pass'} else 'do not all pass'} against its own limit of "
                f"{', '.join(f'{value}%' for value in sorted(own))} at that power.")
        if sources:
            counts = sources["counts"]
            listed = {rail: counts[(rail, "on ring")] + counts[(rail, "OFF WIRE")] for rail in RAILS}
            text += (f" It feeds each rail at the points of the configuration's power table, three beside each "
                     f"core supply pad, and ``make check-supply-sources`` finds {counts[('VDD', 'on ring')]} of "
                     f"{listed['VDD']} VDD points and {counts[('VSS', 'on ring')]} of {listed['VSS']} VSS points "
                     "on this database's core ring.")
            moved = {rail: counts[(rail, "MISSING")] for rail in RAILS if counts[(rail, "MISSING")]}
            if moved:
                text += (" The check itself fails on this database, because the " +
                         " and ".join(f"{count} {rail} points" for rail, count in moved.items()) +
                         " that it places on this database's ring differ from the listed ones, which were placed "
                         "from another ring.")
        out += [text, ""]
    verdicts = []
    for mode, result in (("func", signoff_ir), ("shift", shift_ir)):
        if result and len(result["rails"]) == len(RAILS):
            rail = max(RAILS, key=lambda name: result["rails"][name]["scaled_pct"])
            worst = result["rails"][rail]["scaled_pct"]
            verdicts.append((f"{rail} at {worst:.3f}% in ``{mode}``", worst <= LIMIT_PCT, mode))
    if verdicts:
        over = [mode for _, within, mode in verdicts if not within]
        state = ("within the limit in every mode" if not over
                 else "over the limit in " + " and ".join(f"``{mode}``" for mode in over))
        out += [f"The worst rail is {' and '.join(text for text, _, _ in verdicts)}, {state}.", ""]
    if shift_ir:
        out += [f"The shift figures are ``make check-shift-ir`` at {shift_ir['total_mw']:.1f} mW of shift power "
                f"({shift_ir['pad_mw']:.1f} mW of it in the pad cells), fed over the pad ring's bus at "
                f"{shift_ir['pads']['VDD']} VDD and {shift_ir['pads']['VSS']} VSS pads.", ""]
    if pictures:
        names = [f"``{path.relative_to(ROOT) if path.is_absolute() and ROOT in path.parents else path}`` "
                 f"(``{mode}``)" for mode, path in pictures.items()]
        out += [f"The drop maps, with VDD on the left, VSS on the right and colours from blue at no drop to red at "
                f"the worst, are {' and '.join(names)}.", ""]

    # scan_en
    rule = scan_en_rule(reader)
    out += ["**Timing of scan_en.** A change of ``scan_en`` must come at least "
            f"{rule:.0f} ns after the last fall of ``scan_clk`` and {rule:.0f} ns before its next rise, "
            "at every SCE pin "
            "and at the delay line's bypass select, against the group clocks on both sides of the change "
            "(``make check-scan-en``). The worst slack against that rule is given below for each group."
            if rule else "**Timing of scan_en.** No rule was read.", ""]
    rows = []
    for corner in HOLD_CORNERS:
        entry = scan_en.get(corner)
        if not entry:
            continue
        for group in ("G0", "G1", "G2", "G3", "mux"):
            cells = []
            for change in ("capture", "shift"):
                row = entry["rows"].get((group, change))
                cells += ["n/a", "n/a"] if row is None else [figure(row["setup"]), figure(row["hold"])]
            rows.append([CORNER_NAMES[corner], group if group != "mux" else "bypass select"] + cells)
    out += list_table("Slack of a scan_en change at the SCE pins, ns", (10, 18, 18, 18, 18, 18),
                      ["Corner", "Group", "Into capture, setup", "Into capture, hold", "Into shift, setup",
                       "Into shift, hold"], rows)
    for corner in HOLD_CORNERS:
        entry = scan_en.get(corner)
        if entry:
            state = "met at every one" if not entry["misses"] else "missed: " + "; ".join(entry["misses"])
            out += [f"At the {CORNER_NAMES[corner]} corner {entry['endpoints']:,} SCE pins were timed and "
                    f"{entry['unreached']} were not reached from the pad. The rule is {state}.", ""]

    pathlib.Path(args.write).write_text("\n".join(layout(out)).rstrip() + "\n")
    print(f"shift_record: wrote {args.write}" + "".join(f", {path}" for path in pictures.values()))
    for fault in reader.faults:
        print(f"shift_record: FAIL {fault}")
    if not reader.faults:
        print("shift_record: PASS every input was read")
    return 1 if reader.faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="routed database")
    parser.add_argument("--corner", choices=CORNERS, help="the corner of this OpenROAD session")
    parser.add_argument("--spef", help="sign-off's extraction of the corner")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "shift.sdc"))
    parser.add_argument("--json", help="figures of the corner")
    parser.add_argument("--power", action="store_true", help="shift current profile too")
    parser.add_argument("--write", help="the document to write from the work folder")
    parser.add_argument("--work", help="folder of the sessions' and checks' outputs")
    parser.add_argument("--layout", help="sign-off's folder with its power and IR outputs")
    parser.add_argument("--pictures", default=str(ROOT / "runs" / "shift_record"), help="stem of the drop maps")
    parser.add_argument("--run", default="shift_record", help="run named in the document")
    parser.add_argument("--chip", default="the routed chip", help="the chip as the document names it")
    parser.add_argument("--odb-label", help="database as the document names it")
    parser.add_argument("--timing-label", help="sign-off's timing folder as the document names it")
    parser.add_argument("--layout-label", help="sign-off's layout folder as the document names it")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    sys.stdout.reconfigure(line_buffering=True)
    try:
        if args.write:
            if not args.work or not args.layout:
                raise RecordError("--write needs --work and --layout")
            return write(args)
        if not (args.odb and args.corner and args.spef and args.json):
            raise RecordError("a corner session needs --odb, --corner, --spef and --json")
        return corner_session(args)
    except RecordError as fault:
        print(f"shift_record: FAIL {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
