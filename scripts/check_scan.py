#!/usr/bin/env python3
# ============================================================================
# check_scan.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import json
import os
import pathlib
import random
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from liberty_models import cell_model, empty_model, read_liberty  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
BENCH = ROOT / "scripts" / "scan_shift_bench.sv"

# Models that replace a cell of their name, as in the sign-off configuration
MODELS = [ROOT / "tb" / "models" / "sg13g2_dlygate4sd3_1.v",
          ROOT / "tb" / "models" / "RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
          ROOT / "tb" / "models" / "RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]
PACKAGES = [ROOT / "tb" / "tb_memory_fault_pkg.sv"]

CHAINS = 8
COMPARED_BITS = 64
EXTRA_CYCLES = 128
SEEDS = (1, 2)
PATTERNS = 8
MAX_PATTERNS = 32
PATTERN_SEED = 7
INPUT_BITS = 22
SHOWN_MISMATCHES = 8
MEMORY_CELLS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            handle.write(f"{command[0]} not found\n")
            return f"{command[0]} not found"


def tail(path, count=15):
    path = pathlib.Path(path)
    return "\n".join(path.read_text(errors="replace").splitlines()[-count:]) if path.is_file() else f"no {path}"


def used_cells(netlist):
    """Cell names of the netlist's instances, with the pins that each is connected by."""
    cells = {}
    current = None
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                current = cells.setdefault(match.group(1), set())
            if current is not None:
                current.update(re.findall(r"\.(\w+)\s*\(", line))
                if line.rstrip().endswith(");"):
                    current = None
    return cells


def write_models(cells, path, power_on=None, pessimistic=False):
    """Kit cells from Liberty, replaced by MODELS where one exists, and empty
    modules for the pad ring's cells that no Liberty file holds."""
    library = {}
    for liberty in LIBERTY:
        library.update(read_liberty(liberty))
    replaced = {model.stem: model for model in MODELS}
    files, generated, empty = [], [], []
    with open(path, "w") as handle:
        for name in sorted(cells):
            if name in replaced:
                files.append(replaced[name])
            elif name in library:
                handle.write(cell_model(name, library[name], power_on, pessimistic) + "\n")
                generated.append(name)
            elif re.match(r"(sg13g2_(Filler|Corner)|bondpad_)", name):
                handle.write(empty_model(name, sorted(cells[name])) + "\n")
                empty.append(name)
            else:
                raise ValueError(f"no model for cell {name}")
    return files, generated, empty


def measure(applied, strobed):
    """The chain length: the delay of the applied pattern in the strobed bits.

    A bit applied in cycle c is taken by the first flop in that cycle and
    leaves the last one, a G0 flop, on the rising edge of cycle c + L - 1,
    where it is strobed. The shortest delay that matches every bit from then
    on, and leaves at least COMPARED_BITS to compare, is the length.
    """
    cycles = len(applied)
    for length in range(1, cycles - COMPARED_BITS + 2):
        if strobed[length - 1:] == applied[:cycles - length + 1]:
            return length
    return None


def verilog_reference(name):
    """Hierarchical reference to an instance of the flat netlist, from its database name."""
    return "dut.\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def instances(netlist):
    """Instance names of the netlist by cell name, without the escape."""
    found = {}
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                found.setdefault(match.group(1), []).append(match.group(2).lstrip("\\"))
    return found


def flop_states(cells):
    """The state variable of every flop cell in the generated models."""
    library = {}
    for liberty in LIBERTY:
        library.update(read_liberty(liberty))
    return {name: library[name].find("ff")[0].args[0] for name in cells
            if name in library and library[name].find("ff")}


def capture_stimulus(chains, patterns, cycles, work):
    """Random loads of every scan flop and data inputs of every capture, with
    the scan-in bits that load them through the chains.

    Shift block b loads pattern b, so the bit applied in its cycle c rests in
    position cycles - 1 - c of every chain once the block ends.
    """
    generator = random.Random(PATTERN_SEED)
    flops = sum(chain["length"] for chain in chains)
    loads = [[generator.choice("01") for _ in range(flops)] for _ in range(patterns)]
    inputs = ["".join(generator.choice("01") for _ in range(INPUT_BITS)) for _ in range(patterns)]
    offsets = [sum(chain["length"] for chain in chains[:k]) for k in range(CHAINS)]
    lines = []
    for block in range(patterns + 1):
        for cycle in range(cycles):
            bits = []
            for k in reversed(range(CHAINS)):
                position = cycles - 1 - cycle
                known = block < patterns and position < chains[k]["length"]
                bits.append(loads[block][offsets[k] + position] if known else "0")
            lines.append("".join(bits))
    (work / "scan_in.mem").write_text("\n".join(lines) + "\n")
    (work / "inputs.mem").write_text("\n".join(inputs) + "\n")
    (work / "loads.mem").write_text("\n".join(bit for load in loads for bit in load) + "\n")
    return loads, offsets


def deposit_tasks(chains, states, macros, patterns, work):
    """The deposit, memories and sample tasks of the four-state capture run.

    Flop f is chain k's flop at position i, counted chain by chain, and the
    sample prints flop 0 as its last character.
    """
    names = [name for chain in chains for name, _ in chain["flops"]]
    lines = [f"localparam int FLOPS = {len(names)};",
             "logic loads [FLOPS * " + str(patterns) + "];",
             f"initial $readmemb(\"{work / 'loads.mem'}\", loads);",
             "",
             "task automatic deposit(input int number);",
             "  int base;",
             "  base = number * FLOPS;"]
    lines += [f"  {verilog_reference(name)}.{states[name]} = loads[base + {f}];" for f, name in enumerate(names)]
    lines += ["endtask", "", "task automatic memories(input logic value);"]
    for cell, name in macros:
        words, width = (int(size) for size in re.search(r"_(\d+)x(\d+)_", cell).groups())
        reference = verilog_reference(name)
        lines += [f"  {reference}.A_DOUT = {{{width}{{value}}}};",
                  f"  for (int word = 0; word < {words}; word++)",
                  f"    {reference}.memory[word] = {{{width}{{value}}}};"]
    lines += ["endtask", "", "task automatic sample(input int number, input int known);",
              "  logic [FLOPS-1:0] state;"]
    lines += [f"  state[{f}] = {verilog_reference(name)}.{states[name]};" for f, name in enumerate(names)]
    lines += ["  $display(\"STATE %0d %0d %b\", number, known, state);", "endtask"]
    (work / "scan_deposit.svh").write_text("\n".join(lines) + "\n")


def chain_responses(log, chains, patterns, offsets):
    """Response of every flop to every capture, as unloaded through the chains.

    The strobe of capture p reads each chain's last flop, and cycle c of the
    next shift block the flop at position length - 2 - c.
    """
    captures, loads = {}, {}
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "CAPTURE" and fields[1].isdigit() and len(fields[2]) == CHAINS:
            captures[int(fields[1])] = fields[2]
        elif len(fields) == 4 and fields[0] == "LOAD" and fields[1].isdigit() and fields[2].isdigit() \
                and len(fields[3]) == CHAINS:
            loads[(int(fields[1]), int(fields[2]))] = fields[3]
    responses = []
    for number in range(patterns):
        response = [None] * sum(chain["length"] for chain in chains)
        for chain in chains:
            k, length = chain["chain"], chain["length"]
            strobes = [captures.get(number)] + [loads.get((number + 1, cycle)) for cycle in range(length - 1)]
            for step, strobe in enumerate(strobes):
                response[offsets[k] + length - 1 - step] = strobe[CHAINS - 1 - k] if strobe else None
        responses.append(response)
    return responses


def deposit_responses(log, patterns, flops):
    """Flop states after each capture of the four-state run, with the macros
    unknown (0) and at zero (1)."""
    states = {}
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "STATE" and fields[1].isdigit() and fields[2] in ("0", "1") \
                and len(fields[3]) == flops:
            states[(int(fields[1]), int(fields[2]))] = fields[3][::-1]
    return [[states.get((number, known)) for known in (0, 1)] for number in range(patterns)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database whose chains are traced and, by default, simulated")
    parser.add_argument("--netlist", help="netlist to simulate in place of the one written from the database")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--threads", type=int, default=3,
                        help="Verilator build jobs and the Icarus runs together, or one after the other with 1")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each step")
    parser.add_argument("--patterns", type=int, default=PATTERNS, help="capture patterns, 0 for the shift test alone")
    parser.add_argument("--capture-timeout", type=int,
                        help="seconds for the capture run through the chains, 600 and 480 a shift block by default")
    args = parser.parse_args()
    if args.capture_timeout is None:
        args.capture_timeout = 600 + 480 * (args.patterns + 1)
    if not 0 <= args.patterns <= MAX_PATTERNS:
        print(f"check_scan: FAIL --patterns must lie from 0 to {MAX_PATTERNS}, the bench's limit")
        return 1

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    for path in LIBERTY + MODELS + PACKAGES + [BENCH, pathlib.Path(args.odb)]:
        if not path.is_file():
            print(f"check_scan: FAIL missing {path}")
            return 1

    # ------------------------------------------------------------------------
    # Netlist and traced chains
    # ------------------------------------------------------------------------
    written = work / "netlist.v"
    traced = work / "chains.json"
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "-python", str(ROOT / "scripts" / "scan_chains.py"),
               "--", "--odb", str(pathlib.Path(args.odb).resolve()), "--verilog", str(written), "--json", str(traced)]
    try:
        status = run(command, work / "chains.log", args.timeout)
    except subprocess.TimeoutExpired:
        print(f"check_scan: FAIL tracing the chains timed out after {args.timeout} s")
        return 1
    if status != 0 or not traced.is_file():
        print(tail(work / "chains.log"))
        print("check_scan: FAIL the chains could not be traced in the database")
        return 1
    chains = json.loads(traced.read_text())["chains"]
    faults = [f"chain {chain['chain']} {chain['fault']}" for chain in chains if chain["fault"]]
    if len(chains) != CHAINS or faults:
        for fault in faults:
            print(f"check_scan: {fault}")
        print(f"check_scan: FAIL the database does not hold {CHAINS} whole chains")
        return 1
    netlist = pathlib.Path(args.netlist).resolve() if args.netlist else written
    if not netlist.is_file():
        print(f"check_scan: FAIL missing {netlist}")
        return 1

    # ------------------------------------------------------------------------
    # Cell models
    # ------------------------------------------------------------------------
    models = work / "cell_models.v"
    cells = used_cells(netlist)
    try:
        files, generated, empty = write_models(cells, models)
    except ValueError as error:
        print(f"check_scan: FAIL {error}")
        return 1
    print(f"check_scan: {len(generated)} cell models from Liberty, {len(files)} from models, "
          f"{len(empty)} empty pad-ring cells")
    sources = [str(path) for path in PACKAGES + [BENCH, netlist, models] + files]
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES

    # ------------------------------------------------------------------------
    # Capture stimulus and deposit tasks
    # ------------------------------------------------------------------------
    patterns = args.patterns
    length = max(chain["length"] for chain in chains)
    flops = sum(chain["length"] for chain in chains)
    capture_arguments = [f"+cycles={length}", f"+patterns={patterns}", f"+scan_in={work / 'scan_in.mem'}",
                         f"+inputs={work / 'inputs.mem'}"]
    deposit_steps = []
    if patterns:
        placed = instances(netlist)
        cell_of = {name: cell for cell, names in placed.items() for name in names}
        names = [name for chain in chains for name, _ in chain["flops"]]
        missing = [name for name in names if name.replace("\\[", "[").replace("\\]", "]") not in cell_of]
        if missing:
            print(f"check_scan: FAIL {len(missing)} traced flops are not in the netlist, the first {missing[0]}")
            return 1
        kinds = flop_states(cells)
        states = {name: kinds.get(cell_of[name.replace("\\[", "[").replace("\\]", "]")]) for name in names}
        if None in states.values():
            print("check_scan: FAIL a traced flop has no flip-flop in its cell's Liberty function")
            return 1
        macros = [(cell, name) for cell, listed in sorted(placed.items()) if cell in MEMORY_CELLS for name in listed]
        loads, offsets = capture_stimulus(chains, patterns, length, work)
        deposit_tasks(chains, states, macros, patterns, work)
        pessimistic = work / "cell_models_pessimistic.v"
        write_models(cells, pessimistic, pessimistic=True)
        deposit_sources = [str(path) for path in PACKAGES + [BENCH, netlist, pessimistic] + files]
        image = work / "capture_deposit.vvp"
        deposit_steps = [(["iverilog", "-g2012", "-DSCAN_DEPOSIT", "-I", str(work), "-s", "scan_shift_bench",
                           "-o", str(image)] + deposit_sources, work / "capture_deposit_build.log"),
                         (["vvp", "-n", str(image)] + capture_arguments, work / "capture_deposit.log")]
        print(f"check_scan: capture of {patterns} patterns into {flops} flops, {len(macros)} macros")

    # ------------------------------------------------------------------------
    # Four-state runs
    # ------------------------------------------------------------------------
    # Icarus starts every register unknown and takes one thread, so it runs
    # beside the Verilator build when two threads are given, the shift run
    # first and then the capture of the deposited patterns.
    image = work / "four_state.vvp"
    steps = [(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", str(image)] + sources, work / "four_state_build.log"),
             (["vvp", "-n", str(image), f"+cycles={cycles}"], work / "four_state.log")]
    four_state, deposit = {}, {}

    def run_steps(sequence, result):
        try:
            for command, log in sequence:
                result["log"] = log
                result["status"] = run(command, log, args.timeout)
                if result["status"] != 0:
                    return
        except subprocess.TimeoutExpired:
            result["status"] = f"timed out after {args.timeout} s"

    def run_four_state():
        run_steps(steps, four_state)
        run_steps(deposit_steps, deposit)

    icarus = threading.Thread(target=run_four_state)
    if args.threads > 1:
        icarus.start()

    # ------------------------------------------------------------------------
    # Two-state runs
    # ------------------------------------------------------------------------
    # Verilator has two states, so every register starts at random, once for
    # each seed. A bit that the pattern does not set then reads as a mismatch.
    build = work / "build"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_bench",
               "-j", str(max(1, args.threads - 1)), "--Mdir", str(build), "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-CFLAGS", "-O0"] + sources
    try:
        status = run(command, work / "build.log", args.timeout)
    except subprocess.TimeoutExpired:
        status = f"timed out after {args.timeout} s"
    if status != 0:
        if icarus.is_alive():
            icarus.join()
        print(tail(work / "build.log"))
        print(f"check_scan: FAIL the Verilator build failed ({status}), see {work / 'build.log'}")
        return 1
    built = time.time()

    def simulate(arguments, log, timeout):
        try:
            return run([str(build / "Vscan_shift_bench")] + arguments, log, timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"

    runs = {}
    for seed in SEEDS:
        log = work / f"shift_{seed}.log"
        runs[f"seed {seed}"] = (simulate([f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                         log, args.timeout), log)
    shifted = time.time()
    chain_log = work / "capture_chains.log"
    if patterns:
        chain_status = simulate(capture_arguments + ["+verilator+rand+reset+2", f"+verilator+seed+{SEEDS[0]}"],
                                chain_log, args.capture_timeout)
    captured = time.time()

    if args.threads > 1:
        icarus.join()
    else:
        run_four_state()
    runs["four-state"] = (four_state.get("status", "not run"), four_state.get("log", steps[-1][1]))

    # ------------------------------------------------------------------------
    # Lengths
    # ------------------------------------------------------------------------
    measured, unknown = {}, {}
    for name, (status, log) in runs.items():
        lines = [line.split() for line in log.read_text(errors="replace").splitlines() if line.startswith("SHIFT ")]
        samples = [(fields[2], fields[3]) for fields in lines if fields[1].isdigit() and len(fields) == 4]
        if status != 0 or len(samples) != cycles or not any(fields[1] == "DONE" for fields in lines):
            print(tail(log))
            print(f"check_scan: FAIL the {name} run did not finish ({status}), see {log}")
            return 1
        for chain in chains:
            k = chain["chain"]
            applied = "".join(sample[0][CHAINS - 1 - k] for sample in samples)
            strobed = "".join(sample[1][CHAINS - 1 - k] for sample in samples)
            measured.setdefault(k, []).append(measure(applied, strobed))
            unknown[k] = unknown.get(k, 0) + sum(bit not in "01" for bit in strobed[chain["length"] - 1:])

    # ------------------------------------------------------------------------
    # Shift verdict
    # ------------------------------------------------------------------------
    failed = 0
    for chain in chains:
        k = chain["chain"]
        expected = chain["length"]
        counts = [sum(1 for _, group in chain["flops"] if group == g) for g in (3, 2, 1, 0)]
        found = measured[k]
        passed = all(length == expected for length in found) and unknown[k] == 0
        failed += not passed
        shown = ", ".join("no delay of the pattern" if length is None else str(length) for length in found)
        note = f", {unknown[k]} unknown bits after the fill" if unknown[k] else ""
        print(f"scan chain {k}: measured {shown} ({', '.join(runs)}), traced {expected} "
              f"(G3 {counts[0]}, G2 {counts[1]}, G1 {counts[2]}, G0 {counts[3]}){note}: {'pass' if passed else 'FAIL'}")
    print(f"check_scan: {cycles} shift cycles at 40 ns, Verilator built after {built - started:.0f} s, "
          f"shift runs {shifted - built:.0f} s")
    if failed:
        print(f"check_scan: FAIL {failed} of {CHAINS} chains do not shift the pattern through their traced length")
    else:
        print(f"check_scan: PASS {CHAINS} of {CHAINS} chains shift the pattern through their traced length")
    if not patterns:
        print("check_scan: capture not run (--patterns 0)")
        print(f"check_scan: total {time.time() - started:.0f} s")
        return 1 if failed else 0

    # ------------------------------------------------------------------------
    # Capture responses
    # ------------------------------------------------------------------------
    responses = chain_responses(chain_log, chains, patterns, offsets)
    if chain_status != 0 or "CAPTURE DONE" not in chain_log.read_text(errors="replace") \
            or any(bit is None for response in responses for bit in response):
        print(tail(chain_log))
        print(f"check_scan: FAIL the capture run through the chains did not finish ({chain_status}), see {chain_log}")
        return 1
    deposit_log = deposit.get("log", work / "capture_deposit.log")
    deposited = deposit_responses(deposit_log, patterns, flops) if deposit_log.is_file() else [[None, None]]
    if deposit.get("status") != 0 or "CAPTURE DONE" not in tail(deposit_log, 5) \
            or any(state is None for pair in deposited for state in pair):
        print(tail(deposit_log))
        print(f"check_scan: FAIL the four-state capture run did not finish ({deposit.get('status', 'not run')}), "
              f"see {deposit_log}")
        return 1

    # ------------------------------------------------------------------------
    # Capture verdict
    # ------------------------------------------------------------------------
    # A bit that is unknown with the macros unknown and known with them at 0
    # rests on SRAM state, which no pattern sets, so it is counted and left
    # out. A bit unknown with the macros at 0 has another source and fails.
    names = [name for chain in chains for name, _ in chain["flops"]]
    totals = {"compared": 0, "changed": 0, "excluded": 0, "mismatches": 0, "unknown": 0, "unstable": 0}
    excluded_units, excluded_flops, shown, capture_failed = {}, set(), [], 0
    for chain in chains:
        k, length = chain["chain"], chain["length"]
        counts = dict.fromkeys(totals, 0)
        for number in range(patterns):
            through_chain = responses[number]
            unknown_memories, zero_memories = deposited[number]
            for f in range(offsets[k], offsets[k] + length):
                if zero_memories[f] not in "01":
                    counts["unknown"] += 1
                    verdict = f"unknown with the macros at 0 ({zero_memories[f]})"
                elif unknown_memories[f] not in "01":
                    counts["excluded"] += 1
                    unit = names[f].split("/")[0]
                    excluded_units[unit] = excluded_units.get(unit, 0) + 1
                    excluded_flops.add(f)
                    continue
                elif unknown_memories[f] != zero_memories[f]:
                    counts["unstable"] += 1
                    verdict = "known with the macros unknown, changed with them at 0"
                else:
                    counts["compared"] += 1
                    counts["changed"] += unknown_memories[f] != loads[number][f]
                    if through_chain[f] == unknown_memories[f]:
                        continue
                    counts["mismatches"] += 1
                    verdict = f"through the chain {through_chain[f]}, deposited {unknown_memories[f]}"
                if len(shown) < SHOWN_MISMATCHES:
                    shown.append(f"scan capture pattern {number} chain {k} position {f - offsets[k]} "
                                 f"{names[f]}: {verdict}")
        passed = counts["compared"] > 0 and not (counts["mismatches"] or counts["unknown"] or counts["unstable"])
        capture_failed += not passed
        for key in totals:
            totals[key] += counts[key]
        notes = "".join(f", {counts[key]} {label}" for key, label in
                        (("unknown", "unknown with the macros at 0"),
                         ("unstable", "changed by the macros' state")) if counts[key])
        print(f"scan capture chain {k}: {counts['compared']} of {patterns * length} bits compared, "
              f"{counts['excluded']} excluded on SRAM state, {counts['mismatches']} mismatches{notes}: "
              f"{'pass' if passed else 'FAIL'}")
    for line in shown:
        print(line)
    units = ", ".join(f"{unit} {count}" for unit, count in sorted(excluded_units.items(), key=lambda item: -item[1]))
    print(f"check_scan: capture of {patterns} patterns, {totals['compared']} of {patterns * flops} bits compared, "
          f"{totals['changed']} of them changed by the capture")
    print(f"check_scan: {totals['excluded']} bits of {len(excluded_flops)} flops excluded because they are unknown "
          f"with the macros unknown and known with them at 0{' (' + units + ')' if units else ''}")
    print(f"check_scan: capture run through the chains {captured - shifted:.0f} s, total {time.time() - started:.0f} s")
    if capture_failed:
        print(f"check_scan: FAIL {capture_failed} of {CHAINS} chains do not capture as the deposited patterns do")
    else:
        print(f"check_scan: PASS {CHAINS} of {CHAINS} chains capture as the deposited patterns do")
    return 1 if failed or capture_failed else 0


if __name__ == "__main__":
    sys.exit(main())
