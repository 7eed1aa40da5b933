#!/usr/bin/env python3
# ============================================================================
# measure_acquisition.py  Acquisition times and equalizer error, clean cases
# ============================================================================

import argparse
import concurrent.futures
import json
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

import channel  # noqa: E402
import generate  # noqa: E402
from liberty_models import cell_model, read_liberty  # noqa: E402

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]

CORE_PERIOD_NS = 8.203
RUN_TIMEOUT_S = 1200
MODULATIONS = {0: "QPSK", 1: "16QAM", 2: "64QAM"}
GRID_STEP = {0: 64, 1: 32, 2: 16}
KINDS = {"reset": "pad reset release", "clock_alone": "ADC clock start, other branch stopped",
         "clock_beside": "ADC clock start, other branch locked"}

# Event lines that each start must give: STATUS events once per branch
# started, the first frame and the first paired frame once
EVENTS = {"reset":        {"timing_lock": 2, "lock": 2, "frame": 1, "paired": 1},
          "clock_alone":  {"timing_lock": 1, "lock": 1, "frame": 1},
          "clock_beside": {"timing_lock": 1, "lock": 1, "paired": 1}}

# Frames printed after the events of each start
FRAMES = {"reset": 12, "clock_alone": 4, "clock_beside": 6}

# ----------------------------------------------------------------------------
# Clean static cases
# ----------------------------------------------------------------------------
# One path, no fading, no carrier or sampling offset and 90 dB SNR, so the
# 10-bit ADC's rounding is the only noise. Each seed draws its own data,
# noise and constant channel gain of each branch.
CASE_SYMBOLS = 60
CLEAN = channel.Channel(doppler_hz=0.0, path_delays_us=(0.0,), path_powers_db=(0.0,))


def clean_case(modulation, seed):
    return generate.Case(symbols=CASE_SYMBOLS, seed=seed, snr_db=(90.0, 90.0), offset_hz=(0.0, 0.0),
                         medium=CLEAN, modulation=modulation)


def write_cases(work, seeds):
    runs = []
    for modulation in MODULATIONS:
        for index in range(seeds):
            seed = 100 * (modulation + 1) + index + 1
            name = f"clean_{MODULATIONS[modulation].lower()}_{seed}"
            run = generate.Run(clean_case(modulation, seed))
            generate.write_case(str(work / "tests" / "cases" / name), run, run.expected())
            runs.append((name, modulation, seed))
    return runs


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
    "start": {"kind", "first_sample", "limit"},
    "event": {"kind", "branch", "event", "symbols"},
    "frame": {"kind", "index", "symbol", "carries", "modulation", "rms", "peak", "wrong", "gain", "phase", "slope",
              "residual", "freq_a", "freq_b"},
    "lost":  {"kind", "branch", "event", "symbols"},
    "miss":  {"kind", "branch", "event", "limit"},
    "done":  set(),
}


# The bench reads tests/cases/NAME under its working folder, so every run
# starts in the work folder that holds the generated cases.
def simulate(binary, work, name, seed):
    log = work / f"{name}.log"
    command = [str(binary), f"+verilator+seed+{seed}", "+test=measure", f"+case={name}", f"+seed={seed}",
               f"+period_ns={CORE_PERIOD_NS}", f"+reset_frames={FRAMES['reset']}",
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


def collect(records, modulation):
    """Event times by start kind and event, and frame errors, of one run."""
    times, frames, faults = {}, [], []
    for tag, fields in records:
        if tag == "start":
            times.setdefault((fields["kind"], "limit"), []).append(float(fields["limit"]))
        elif tag == "event":
            times.setdefault((fields["kind"], fields["event"]), []).append(float(fields["symbols"]))
        elif tag == "frame":
            frames.append(fields)
        elif tag in ("miss", "lost"):
            faults.append(f"{tag}: {fields['kind']} branch {fields['branch']} {fields['event']}")
    for kind, events in EVENTS.items():
        for event, count in events.items():
            found = len(times.get((kind, event), []))
            if found != count:
                faults.append(f"{found} {event} lines for start {kind}, {count} expected")
    for kind, count in FRAMES.items():
        found = sum(fields["kind"] == kind for fields in frames)
        if found < count:
            faults.append(f"{found} frame lines for start {kind}, at least {count} expected")
    for fields in frames:
        if int(fields["modulation"]) != modulation:
            faults.append(f"frame of modulation {fields['modulation']} in a case of {modulation}")
        if int(fields["wrong"]) != 0:
            faults.append(f"{fields['wrong']} wrong decisions in {fields['kind']} frame {fields['index']}")
    return times, frames, faults


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def spread(values):
    return (f"{len(values):5d}  {min(values):6.2f}  {statistics.median(values):7.2f}  "
            f"{statistics.mean(values):6.2f}  {max(values):6.2f}")


def acquisition_table(all_times):
    lines = ["Acquisition in symbols (1,056 segment samples, 126,720 core cycles) from the start",
             f"{'start':40s} {'event':12s} {'count':>5s}  {'best':>6s}  {'typical':>7s}  {'mean':>6s}  {'worst':>6s}"]
    for kind, label in KINDS.items():
        for event in EVENTS[kind]:
            values = [value for times in all_times for value in times.get((kind, event), [])]
            if values:
                lines.append(f"{label:40s} {event:12s} {spread(values)}")
    limits = ", ".join(f"{kind} {min(value for times in all_times for value in times.get((kind, 'limit'), [0])):.0f}"
                       for kind in KINDS)
    lines.append("typical is the median. STATUS is read every 1/32 symbol, so lock events are late by up to that.")
    lines.append(f"Least limit of a start in symbols: {limits}")
    return "\n".join(lines)


def error_table(all_frames):
    lines = ["Equalized error in grid units over every frame after lock (typical = median frame)",
             f"{'modulation':10s} {'frames':8s} {'count':>5s}  {'rms':>7s}  {'typical':>7s}  {'worst':>7s}  "
             f"{'peak':>6s}  {'LSB':>6s}  {'LSB rms':>7s}"]
    for modulation, name in MODULATIONS.items():
        step = 1.0 / GRID_STEP[modulation]
        for label, paired in (("paired", True), ("single", False)):
            frames = [fields for key, fields in all_frames if key == modulation and (fields["carries"] == "AB") == paired]
            if not frames:
                continue
            rms = [float(fields["rms"]) for fields in frames]
            pooled = (sum(value * value for value in rms) / len(rms)) ** 0.5
            peak = max(float(fields["peak"]) for fields in frames)
            lines.append(f"{name:10s} {label:8s} {len(frames):5d}  {pooled:7.4f}  {statistics.median(rms):7.4f}  "
                         f"{max(rms):7.4f}  {peak:6.4f}  {step:6.4f}  {step / 6 ** 0.5:7.4f}")
    lines.append("rms is of the complex error against the transmitted point over the 384 data carriers, and peak")
    lines.append("the largest error of one axis. The soft byte rounds to 1 LSB, so rounding alone gives LSB/sqrt(6).")
    lines.append("")
    lines.append("Fit of y/x = 1 + gain + j (phase + slope (k - 216)) per frame, largest magnitudes over the frames")
    lines.append(f"{'modulation':10s} {'count':>5s}  {'left rms':>8s}  {'worst':>7s}  {'gain':>7s}  {'phase':>7s}  "
                 f"{'slope':>9s}")
    for modulation, name in MODULATIONS.items():
        frames = [fields for key, fields in all_frames if key == modulation]
        if not frames:
            continue
        left = [float(fields["residual"]) for fields in frames]
        pooled = (sum(value * value for value in left) / len(left)) ** 0.5
        largest = {key: max(abs(float(fields[key])) for fields in frames) for key in ("gain", "phase", "slope")}
        lines.append(f"{name:10s} {len(frames):5d}  {pooled:8.4f}  {max(left):7.4f}  {largest['gain']:7.4f}  "
                     f"{largest['phase']:7.2f}  {largest['slope']:9.5f}")
    lines.append("left rms is the error after the fit, gain relative, phase in degrees, slope in degrees a carrier.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=2, help="build jobs and runs at a time")
    parser.add_argument("--seeds", type=int, default=4, help="cases of each modulation")
    parser.add_argument("--work", default=str(ROOT / "build" / "measure"), help="build and run folder")
    args = parser.parse_args()

    started = time.time()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cases = write_cases(work, args.seeds)
    generated = time.time()
    binary = build(work, args.threads)
    built = time.time()
    print(f"cases {generated - started:.0f} s, build {built - generated:.0f} s")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(simulate, binary, work, name, seed) for name, _, seed in cases]
        for job in concurrent.futures.as_completed(jobs):
            name, status, log, seconds = job.result()
            results[name] = (status, log, seconds)
            print(f"{name}: exit {status}, {seconds:.0f} s")

    all_times, all_frames, all_faults = [], [], []
    for name, modulation, seed in cases:
        status, log, seconds = results[name]
        records, faults = parse(log)
        if status != 0:
            faults.append(f"exit {status}")
        times, frames, more = collect(records, modulation)
        all_times.append(times)
        all_frames += [(modulation, fields) for fields in frames]
        all_faults += [f"{name}: {fault} ({log})" for fault in faults + more]

    print()
    print(acquisition_table(all_times))
    print()
    print(error_table(all_frames))
    print()
    print(f"{len(cases)} runs, {time.time() - started:.0f} s in all with {args.threads} threads")
    for fault in all_faults:
        print(f"FAULT {fault}")
    print(f"measure_acquisition: {'FAIL' if all_faults else 'PASS'}")
    return 1 if all_faults else 0


if __name__ == "__main__":
    sys.exit(main())
