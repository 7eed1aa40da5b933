#!/usr/bin/env python3
# ============================================================================
# measure_acquisition.py  Acquisition times and equalizer error, clean cases
# ============================================================================

import argparse
import concurrent.futures
import json
import math
import os
import pathlib
import re
import statistics
import subprocess
import sys
import time

# One thread for numpy in the case generator
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import numpy as np  # noqa: E402

import channel  # noqa: E402
import generate  # noqa: E402
import ofdm  # noqa: E402
from liberty_models import cell_model, read_liberty  # noqa: E402

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
INTERFACE = ROOT / "doc" / "interface.rst"

CORE_PERIOD_NS = 8.203
RUN_TIMEOUT_S = 1800
MODULATIONS = {0: "QPSK", 1: "16QAM", 2: "64QAM"}
GRID_STEP = {0: 64, 1: 32, 2: 16}
KINDS = {"reset": "pad reset release, both ADC clocks running",
         "late": "pad reset release, one ADC clock later",
         "clock_alone": "ADC clock start, other branch stopped",
         "clock_beside": "ADC clock start, other branch locked"}

# Event lines that each start must give: STATUS events once per branch
# started, the first frame and the first paired frame once
EVENTS = {"reset":        {"timing_lock": 2, "lock": 2, "frame": 1, "paired": 1},
          "late":         {"timing_lock": 2, "lock": 2, "frame": 1, "paired": 1},
          "clock_alone":  {"timing_lock": 1, "lock": 1, "frame": 1},
          "clock_beside": {"timing_lock": 1, "lock": 1, "paired": 1}}

# Frames printed after the events of each start
FRAMES = {"reset": 12, "late": 8, "clock_alone": 4, "clock_beside": 6}

# ----------------------------------------------------------------------------
# Static cases
# ----------------------------------------------------------------------------
# One path without fading and no carrier or sampling offset. The clean set
# has 90 dB SNR, so the 10-bit ADC's rounding is its only noise, and is
# judged against the interface specification. The noisy set has 28 dB and
# gives the Doppler class of a static channel with noise. Each seed draws
# the path delay of each branch over half the guard, and the model draws
# the path phase, data and noise of each branch.
CASE_SYMBOLS = 60
NOISY_SNR_DB = 28.0
DELAY_RANGE = 16.0
STATIC = channel.Channel(doppler_hz=0.0, path_delays_us=(0.0,), path_powers_db=(0.0,), fixed_gains=True)


def samples_to_us(samples):
    return samples / ofdm.SEGMENT_RATE * 1e6


def static_case(modulation, seed, snr_db):
    delays = np.random.default_rng(seed).uniform(0.0, DELAY_RANGE, 2)
    case = generate.Case(symbols=CASE_SYMBOLS, seed=seed, snr_db=(snr_db, snr_db), offset_hz=(0.0, 0.0),
                         medium=STATIC, modulation=modulation,
                         branch_delays_us=tuple(samples_to_us(delay) for delay in delays))
    return case, delays


def write_cases(work, seeds, noisy):
    sets = [("clean", modulation, 90.0, seeds) for modulation in MODULATIONS]
    sets.append(("noisy", 0, NOISY_SNR_DB, noisy))
    cases = []
    for label, modulation, snr_db, count in sets:
        for index in range(count):
            seed = (1000 if label == "clean" else 11000) * (modulation + 1) + 2 * index + 1
            name = f"{label}_{MODULATIONS[modulation].lower()}_{seed}"
            case, delays = static_case(modulation, seed, snr_db)
            run = generate.Run(case)
            generate.write_case(str(work / "tests" / "cases" / name), run, run.expected())
            phases = [math.degrees(np.angle(run.signals[branch].gains[0][0])) for branch in ("a", "b")]
            cases.append(dict(name=name, set=label, modulation=modulation, seed=seed,
                              delays=[float(delay) for delay in delays], phases=phases))
    return cases


# ----------------------------------------------------------------------------
# Figures of the interface specification
# ----------------------------------------------------------------------------
def list_table(title):
    """Rows of the list-table with this title, as lists of cell texts."""
    lines = INTERFACE.read_text().splitlines()
    heading = f".. list-table:: {title}"
    if heading not in lines:
        raise SystemExit(f"measure_acquisition: no table '{title}' in {INTERFACE}")
    rows = []
    for line in lines[lines.index(heading) + 1:]:
        if line and not line.startswith(" "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
    return rows[1:]


def acquisition_limits():
    names = (("timing lock", "timing_lock"), ("lock", "lock"), ("first frame", "frame"),
             ("first paired frame", "paired"))
    limits = {}
    for cells in list_table("Acquisition on a clean signal"):
        label = cells[0].split("(")[0].strip().lower()
        matches = [event for text, event in names if label == text or label.startswith(text + " of")]
        if len(matches) != 1:
            raise SystemExit(f"measure_acquisition: acquisition row '{cells[0]}' names no event")
        limits[matches[0]] = float(cells[-1])
    if set(limits) != {event for _, event in names}:
        raise SystemExit("measure_acquisition: the acquisition table lacks an event")
    return limits


# The text below the acquisition table gives the share of starts whose timing
# lock meets its limit, a bound for the others, and lets every later event
# of such a start come as much later.
def timing_lock_rule():
    text = " ".join(INTERFACE.read_text().split())
    match = re.search(r"Timing lock meets its limit in at least (\d+)% of starts and comes within (\d+) symbols", text)
    if not match:
        raise SystemExit(f"measure_acquisition: no share and bound of timing lock in {INTERFACE}")
    return float(match.group(1)) / 100, float(match.group(2))


def error_limits():
    limits = {}
    for cells in list_table("Equalized error on a clean static channel"):
        modulation = [key for key, name in MODULATIONS.items() if name == cells[0]]
        if len(modulation) != 1:
            raise SystemExit(f"measure_acquisition: error row '{cells[0]}' names no modulation")
        limits[modulation[0]] = (float(cells[2]), float(cells[3]))
    if set(limits) != set(MODULATIONS):
        raise SystemExit("measure_acquisition: the error table lacks a modulation")
    return limits


# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------
def cell_models(design, path):
    """Models of the kit cells that the RTL instantiates, from Liberty."""
    library = {}
    for liberty in LIBERTY:
        library.update(read_liberty(liberty))
    used = set()
    for name in design["files"]:
        used.update(re.findall(r"\b(sg13g2_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", (ROOT / name).read_text()))
    missing = sorted(used - set(library))
    if missing:
        raise SystemExit(f"measure_acquisition: no Liberty cell for {', '.join(missing)}")
    path.write_text("`timescale 1ns/1ps\n" + "".join(cell_model(name, library[name]) for name in sorted(used)))


def run_logged(command, log, cwd=None):
    with open(log, "a") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def build(work, threads):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    models = work / "cell_models.v"
    cell_models(design, models)
    memories = [ROOT / "tb" / "models" / f"{name}.sv" for name in design["macros"]]
    sources = [ROOT / name for name in bench["files"][:1]] + [models] + memories
    sources += [ROOT / name for name in design["files"]] + [ROOT / name for name in bench["files"][1:]]
    includes = [f"-I{ROOT / folder}" for folder in bench["inc"] + ["rtl"]]
    objects = work / "obj"
    log = work / "build.log"
    log.write_text("")
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--prefix", "Vbench", "--Mdir", str(objects), "-o", "bench",
               "--output-groups", str(threads), "--output-split-cfuncs", "1000"] + includes
    status = run_logged(command + [str(path) for path in sources], log)

    # The testbench's tasks become a few very large coroutines, which take
    # minutes to compile with optimization and gain nothing from it, so files
    # over 2 MB are compiled as slow classes.
    if status == 0:
        classes = {"FAST": [], "SLOW": []}
        speed = None
        for line in (objects / "Vbench_classes.mk").read_text().splitlines():
            match = re.match(r"VM_CLASSES_(FAST|SLOW) \+=(.*)", line)
            if match:
                speed, line = match.group(1), match.group(2)
            elif not line.startswith(" "):
                speed = None
            for name in line.replace("\\", " ").split() if speed else []:
                large = (objects / f"{name}.cpp").stat().st_size > 2_000_000
                classes["SLOW" if large else speed].append(name)
        status = run_logged(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(threads),
                             "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "VM_CLASSES_FAST=" + " ".join(classes["FAST"]),
                             "VM_CLASSES_SLOW=" + " ".join(classes["SLOW"])], log)
    if status != 0:
        print("\n".join(log.read_text(errors="replace").splitlines()[-20:]))
        raise SystemExit(f"measure_acquisition: the Verilator build failed, see {log}")
    return objects / "bench"


# ----------------------------------------------------------------------------
# Runs and their lines
# ----------------------------------------------------------------------------
LINE = re.compile(r"^MEASURE (\w+)((?: \w+=\S+)*)$")
FIELDS = {
    "case":  {"name", "modulation", "seed", "symbols"},
    "start": {"kind", "first_sample", "limit", "data_a", "data_b"},
    "clock": {"kind", "branch", "symbols"},
    "event": {"kind", "branch", "event", "symbols"},
    "frame": {"kind", "index", "symbol", "carries", "modulation", "rms", "peak", "wrong", "gain", "phase", "slope",
              "residual", "freq_a", "freq_b", "class_a", "class_b", "after_a", "after_b"},
    "lost":  {"kind", "branch", "event", "symbols"},
    "miss":  {"kind", "branch", "event", "limit"},
    "done":  set(),
}


# The bench reads tests/cases/NAME under its working folder, so every run
# starts in the work folder that holds the generated cases.
def simulate(binary, work, name, seed):
    log = work / f"{name}.log"
    command = [str(binary), f"+verilator+seed+{seed}", "+test=measure", f"+case={name}", f"+seed={seed}",
               f"+period_ns={CORE_PERIOD_NS}", f"+reset_frames={FRAMES['reset']}", f"+late_frames={FRAMES['late']}",
               f"+alone_frames={FRAMES['clock_alone']}", f"+beside_frames={FRAMES['clock_beside']}"]
    started = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = f"timed out after {RUN_TIMEOUT_S} s"
    return name, status, log, time.time() - started


def parse(log):
    """The MEASURE lines of one run, and its faults."""
    records, faults = [], []
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if not line.startswith("MEASURE"):
            continue
        match = LINE.match(line)
        fields = dict(item.split("=", 1) for item in match.group(2).split()) if match else None
        if not match or match.group(1) not in FIELDS or set(fields) != FIELDS[match.group(1)]:
            faults.append(f"unparsed line: {line}")
            continue
        records.append((match.group(1), fields))
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        faults.append(verdicts[-1] if verdicts else "no BENCH line")
    if not any(tag == "done" for tag, _ in records):
        faults.append("no MEASURE done line")
    return records, faults


def collect(records, case):
    """The starts of one run, each with its events, clock starts and frames."""
    starts, faults = [], []
    for tag, fields in records:
        if tag == "start":
            starts.append(dict(case=case, kind=fields["kind"], events={}, clocks={}, frames=[],
                               data=(float(fields["data_a"]), float(fields["data_b"]))))
            continue
        if tag in ("case", "done"):
            continue
        if not starts or fields["kind"] != starts[-1]["kind"]:
            faults.append(f"{tag} line of start {fields['kind']} outside it")
            continue
        start = starts[-1]
        if tag == "event":
            start["events"][(fields["branch"], fields["event"])] = float(fields["symbols"])
        elif tag == "clock":
            start["clocks"][fields["branch"]] = float(fields["symbols"])
        elif tag == "frame":
            start["frames"].append(fields)
        else:
            faults.append(f"{tag}: {fields['kind']} branch {fields['branch']} {fields['event']}")

    if [start["kind"] for start in starts] != list(EVENTS):
        faults.append(f"starts {[start['kind'] for start in starts]}, {list(EVENTS)} expected")
    for start in starts:
        kind = start["kind"]
        for event, count in EVENTS.get(kind, {}).items():
            found = sum(name == event for _, name in start["events"])
            if found != count:
                faults.append(f"{found} {event} lines for start {kind}, {count} expected")
        if len(start["frames"]) < FRAMES.get(kind, 0):
            faults.append(f"{len(start['frames'])} frame lines for start {kind}, at least {FRAMES[kind]} expected")
        for fields in start["frames"]:
            if int(fields["modulation"]) != case["modulation"]:
                faults.append(f"frame of modulation {fields['modulation']} in a case of {case['modulation']}")
            if int(fields["wrong"]) != 0:
                faults.append(f"{fields['wrong']} wrong decisions in {kind} frame {fields['index']}")
    return starts, faults


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def upper_bound(failures, count, confidence=0.95):
    """Clopper-Pearson upper bound of a share, from failures in count trials."""
    if failures >= count:
        return 1.0

    def tail(share):
        return sum(math.comb(count, k) * share ** k * (1 - share) ** (count - k) for k in range(failures + 1))

    low, high = failures / count, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        if tail(middle) > 1 - confidence:
            low = middle
        else:
            high = middle
    return high


def event_values(starts, kind, event):
    return [(start, branch, value) for start in starts if start["kind"] == kind
            for (branch, name), value in start["events"].items() if name == event]


def channel_lines(starts, label):
    cases = {start["case"]["name"]: start["case"] for start in starts}
    delays = [delay for case in cases.values() for delay in case["delays"]]
    phases = [phase for case in cases.values() for phase in case["phases"]]
    data = [delay for start in starts for delay in start["data"]]
    clocks = [value for start in starts if start["kind"] == "late" for value in start["clocks"].values()]
    lines = [f"Channels drawn, {label} set: {len(cases)} cases, path delay {min(delays):.2f} to {max(delays):.2f} "
             f"segment samples, path phase {min(phases):.0f} to {max(phases):.0f} degrees",
             f"ADC data delay after the clock edge: {min(data):.1f} to {max(data):.1f} ns over {len(starts)} starts"]
    if clocks:
        lines.append(f"Later ADC clock's first edge: {min(clocks):.2f} to {max(clocks):.2f} symbols after the release")
    return lines


def acquisition_table(starts, limits, label):
    lines = [f"Acquisition in symbols (1,056 segment samples, 126,720 core cycles) from the start, {label} set",
             f"{'start':44s} {'event':12s} {'count':>5s}  {'best':>6s}  {'typical':>7s}  {'90%':>6s}  {'worst':>6s}  "
             f"{'limit':>5s}  {'over':>4s}"]
    for kind, title in KINDS.items():
        for event in EVENTS[kind]:
            values = [value for _, _, value in event_values(starts, kind, event)]
            if values:
                over = sum(value > limits[event] for value in values)
                lines.append(f"{title:44s} {event:12s} {len(values):5d}  {min(values):6.2f}  "
                             f"{statistics.median(values):7.2f}  {percentile(values, 0.9):6.2f}  {max(values):6.2f}  "
                             f"{limits[event]:5.0f}  {over:4d}")
    lines.append("typical is the median. STATUS is read every 1/32 symbol, so lock events are late by up to that.")
    lines.append("")
    lines.append("Every start, by whole symbols (n:count for n <= time < n + 1)")
    for event, limit in limits.items():
        values = [value for kind in KINDS for _, _, value in event_values(starts, kind, event)]
        if not values:
            continue
        over = sum(value > limit for value in values)
        counts = {}
        for value in values:
            counts[int(value)] = counts.get(int(value), 0) + 1
        histogram = " ".join(f"{key}:{counts[key]}" for key in sorted(counts))
        lines.append(f"{event:12s} {len(values):4d}, within {limit:2.0f}: {len(values) - over:4d} "
                     f"({100 * (len(values) - over) / len(values):6.2f}%), share over at most "
                     f"{100 * upper_bound(over, len(values)):5.2f}% (95%)  {histogram}")

    # Lock after the same branch's timing lock, and the paired frame after
    # the later branch's lock
    gaps = {"lock after timing lock": [], "first frame after lock": [], "paired frame after later lock": []}
    for start in starts:
        events = start["events"]
        for branch in "AB":
            if (branch, "lock") in events and (branch, "timing_lock") in events:
                gaps["lock after timing lock"].append(events[(branch, "lock")] - events[(branch, "timing_lock")])
        frame = [value for (branch, name), value in events.items() if name == "frame"]
        locks = {branch: value for (branch, name), value in events.items() if name == "lock"}
        carrier = [branch for (branch, name) in events if name == "frame"]
        if frame and carrier[0] in locks:
            gaps["first frame after lock"].append(frame[0] - locks[carrier[0]])
        paired = [value for (branch, name), value in events.items() if name == "paired"]
        if paired and locks:
            later = max(locks.values()) if start["kind"] != "clock_beside" else locks.get("B")
            if later is not None:
                gaps["paired frame after later lock"].append(paired[0] - later)
    lines.append("")
    lines.append(f"{'interval, symbols':32s} {'count':>5s}  {'best':>6s}  {'typical':>7s}  {'worst':>6s}")
    for name, values in gaps.items():
        if values:
            lines.append(f"{name:32s} {len(values):5d}  {min(values):6.2f}  {statistics.median(values):7.2f}  "
                         f"{max(values):6.2f}")
    lines.append("Each start counts from its own origin. Lock follows timing lock on the same branch; a paired frame")
    lines.append("beside a locked branch A follows B's lock, and a first frame is that of the branch named.")
    return "\n".join(lines)


def misses(starts, limits, rule):
    """Events over the table's limit, and those that the timing lock rule does not allow."""
    share, bound = rule
    lines, faults = [], []
    timing_locks = [value for start in starts for (_, name), value in start["events"].items() if name == "timing_lock"]
    within = sum(value <= limits["timing_lock"] for value in timing_locks)
    if timing_locks and within < share * len(timing_locks):
        faults.append(f"{within} of {len(timing_locks)} timing locks within {limits['timing_lock']:.0f} symbols, "
                      f"under {100 * share:.0f}%")
    for start in starts:
        events = start["events"]
        late = {branch: max(0.0, value - limits["timing_lock"]) for (branch, name), value in events.items()
                if name == "timing_lock"}
        timing = ", ".join(f"{branch} {value:.2f}" for (branch, name), value in sorted(events.items())
                           if name == "timing_lock")
        case = start["case"]
        clocks = "".join(f"; clock {branch} at {value:.2f}" for branch, value in start["clocks"].items())
        for (branch, event), value in sorted(events.items(), key=lambda item: item[1]):
            if value <= limits[event]:
                continue
            if event == "timing_lock":
                allowed = bound
            else:
                allowed = limits[event] + late.get(branch, max(late.values(), default=0.0))
            verdict = "allowed" if value <= allowed else "missed"
            line = (f"  {case['name']:22s} {start['kind']:12s} {branch:6s} {event:12s} {value:6.2f} {verdict:7s}  "
                    f"timing lock {timing}; path delay A {case['delays'][0]:.2f}, B {case['delays'][1]:.2f}, "
                    f"phase A {case['phases'][0]:.0f}, B {case['phases'][1]:.0f}{clocks}")
            lines.append(line)
            if verdict == "missed":
                faults.append(line)
    return lines, faults


def error_table(starts, limits, label):
    frames_of = {modulation: [] for modulation in MODULATIONS}
    worst_start = {modulation: (0.0, "") for modulation in MODULATIONS}
    for start in starts:
        modulation = start["case"]["modulation"]
        rms = [float(fields["rms"]) for fields in start["frames"]]
        frames_of[modulation] += start["frames"]
        if rms:
            pooled = math.sqrt(sum(value * value for value in rms) / len(rms))
            if pooled > worst_start[modulation][0]:
                worst_start[modulation] = (pooled, f"{start['case']['name']} {start['kind']}")
    lines = [f"Equalized error in grid units over every frame after lock, {label} set (typical = median frame)",
             f"{'modulation':10s} {'frames':8s} {'count':>5s}  {'rms':>7s}  {'typical':>7s}  {'99%':>7s}  "
             f"{'worst':>7s}  {'start':>7s}  {'peak':>6s}  {'LSB rms':>7s}  {'figures':>11s}"]
    faults = []
    for modulation, name in MODULATIONS.items():
        step = 1.0 / GRID_STEP[modulation]
        for frames_label in ("paired", "single", "all"):
            frames = [fields for fields in frames_of[modulation]
                      if frames_label == "all" or (fields["carries"] == "AB") == (frames_label == "paired")]
            if not frames:
                continue
            rms = [float(fields["rms"]) for fields in frames]
            pooled = math.sqrt(sum(value * value for value in rms) / len(rms))
            peak = max(float(fields["peak"]) for fields in frames)
            figures = f"{limits[modulation][0]:g}, {limits[modulation][1]:g}" if frames_label == "all" else ""
            start_rms = f"{worst_start[modulation][0]:7.4f}" if frames_label == "all" else ""
            lines.append(f"{name:10s} {frames_label:8s} {len(frames):5d}  {pooled:7.4f}  {statistics.median(rms):7.4f}  "
                         f"{percentile(rms, 0.99):7.4f}  {max(rms):7.4f}  {start_rms:>7s}  {peak:6.4f}  "
                         f"{step / 6 ** 0.5:7.4f}  {figures:>11s}")
            if frames_label == "all" and label == "clean":
                if worst_start[modulation][0] > limits[modulation][0]:
                    faults.append(f"{name}: rms {worst_start[modulation][0]:.4f} over the frames of "
                                  f"{worst_start[modulation][1]}, over the figure {limits[modulation][0]}")
                if max(rms) > limits[modulation][1]:
                    faults.append(f"{name}: worst frame {max(rms):.4f}, over the figure {limits[modulation][1]}")
    lines.append("rms is of the complex error against the transmitted point over the 384 data carriers, start the")
    lines.append("largest rms over the frames of one start, and peak the largest error of one axis. The soft byte")
    lines.append("rounds to 1 LSB, so rounding alone gives LSB/sqrt(6). figures are the rms and worst frame of the")
    lines.append("interface specification.")
    lines.append("")
    lines.append("Fit of y/x = 1 + gain + j (phase + slope (k - 216)) per frame, largest magnitudes over the frames")
    lines.append(f"{'modulation':10s} {'count':>5s}  {'left rms':>8s}  {'worst':>7s}  {'gain':>7s}  {'phase':>7s}  "
                 f"{'slope':>9s}")
    for modulation, name in MODULATIONS.items():
        frames = frames_of[modulation]
        if not frames:
            continue
        left = [float(fields["residual"]) for fields in frames]
        pooled = math.sqrt(sum(value * value for value in left) / len(left))
        largest = {key: max(abs(float(fields[key])) for fields in frames) for key in ("gain", "phase", "slope")}
        lines.append(f"{name:10s} {len(frames):5d}  {pooled:8.4f}  {max(left):7.4f}  {largest['gain']:7.4f}  "
                     f"{largest['phase']:7.2f}  {largest['slope']:9.5f}")
    lines.append("left rms is the error after the fit, gain relative, phase in degrees, slope in degrees a carrier.")
    return "\n".join(lines), faults


DOPPLER_BINS = ((0, 8), (8, 12), (12, 16), (16, 24), (24, 32), (32, 64))


def doppler_table(starts, label):
    counts = {limits: [0, 0, 0, 0] for limits in DOPPLER_BINS}
    for start in starts:
        for fields in start["frames"]:
            for branch in "AB":
                after = float(fields[f"after_{branch.lower()}"])
                if branch not in fields["carries"] or after < 0.0:
                    continue
                for low, high in DOPPLER_BINS:
                    if low <= after < high:
                        counts[(low, high)][int(fields[f"class_{branch.lower()}"])] += 1
    lines = [f"Doppler class of each branch in the frames it carries, by symbols since that branch's lock, {label} set",
             f"{'symbols after lock':20s} {'count':>5s}  {'0':>5s}  {'1':>5s}  {'2':>5s}  {'3':>5s}"]
    for (low, high), classes in counts.items():
        if sum(classes):
            lines.append(f"{low:2d} to {high - 1:2d}{'':12s} {sum(classes):5d}  "
                         + "  ".join(f"{count:5d}" for count in classes))
    lines.append("DOPPLER is read every 1/32 symbol; a frame takes the last value read before its end.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=2, help="build jobs and runs at a time")
    parser.add_argument("--seeds", type=int, default=4, help="clean cases of each modulation")
    parser.add_argument("--noisy", type=int, default=0, help="QPSK cases at 28 dB")
    parser.add_argument("--work", default=str(ROOT / "build" / "measure"), help="build and run folder")
    parser.add_argument("--reuse", action="store_true", help="judge the run logs already in the work folder")
    args = parser.parse_args()

    started = time.time()
    acquisition = acquisition_limits()
    rule = timing_lock_rule()
    errors = error_limits()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cases = write_cases(work, args.seeds, args.noisy)
    results = {}
    if args.reuse:
        results = {case["name"]: (0, work / f"{case['name']}.log", 0.0) for case in cases}
        missing = [str(log) for _, log, _ in results.values() if not log.exists()]
        if missing:
            raise SystemExit(f"measure_acquisition: no run log {', '.join(missing)}")
    generated = time.time()
    binary = None if args.reuse else build(work, args.threads)
    built = time.time()
    print(f"cases {generated - started:.0f} s, build {built - generated:.0f} s")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(simulate, binary, work, case["name"], case["seed"]) for case in cases if not args.reuse]
        for job in concurrent.futures.as_completed(jobs):
            name, status, log, seconds = job.result()
            results[name] = (status, log, seconds)
            print(f"{name}: exit {status}, {seconds:.0f} s", flush=True)

    sets, all_faults = {}, []
    for case in cases:
        status, log, seconds = results[case["name"]]
        records, faults = parse(log)
        if status != 0:
            faults.append(f"exit {status}")
        starts, more = collect(records, case)
        sets.setdefault(case["set"], []).extend(starts)
        all_faults += [f"{case['name']}: {fault} ({log})" for fault in faults + more]

    for label, starts in sets.items():
        print()
        print("\n".join(channel_lines(starts, label)))
        print()
        print(acquisition_table(starts, acquisition, label))
        over, missed = misses(starts, acquisition, rule)
        print()
        print(f"Starts over a limit of the table, {label} set, with the timing locks and the channel drawn")
        print("\n".join(over) if over else "  none")
        print("allowed: within the bound of timing lock, or later by no more than its timing lock's excess")
        if label == "clean":
            all_faults += [f"not met, interface specification 3.3: {line.strip()}" for line in missed]
        print()
        text, faults = error_table(starts, errors, label)
        print(text)
        all_faults += faults
        print()
        print(doppler_table(starts, label))

    print()
    print(f"{len(cases)} runs, {time.time() - started:.0f} s in all with {args.threads} threads")
    for fault in all_faults:
        print(f"FAULT {fault}")
    print(f"measure_acquisition: {'FAIL' if all_faults else 'PASS'}")
    return 1 if all_faults else 0


if __name__ == "__main__":
    sys.exit(main())
