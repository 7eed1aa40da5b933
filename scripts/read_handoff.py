# ============================================================================
# read_handoff.py  Hand-off views read back by their tools
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent / "handoff"
TOP = "noni_demod"
MODES = ["func", "mbist", "shift", "capture"]
SDC_FILES = ["func.sdc", "mbist.sdc", "shift.sdc", "capture.sdc", "test_modes.sdc"]
TIMEOUT = 1800

# Output bus, whose Liberty arcs are written from timing reports
BUS = "out_data* out_valid"
TOLERANCE = 0.005

# Any message of these kinds fails the view
PROBLEM = re.compile(r"^(Error|ERROR|\[ERROR|Warning|WARNING|\[WARNING|Traceback)")


def run(name, command, environment, log):
    """One tool session: its summary lines and its problems."""
    start = time.time()
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = expired.stdout or "", None
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
    except OSError as error:
        output, status = f"Error: cannot start {command[0]}: {error}\n", None
    log.write_text(output)

    lines = output.splitlines()
    summary = [line[len("handoff: "):] for line in lines if line.startswith("handoff: ")]
    problems = [line for line in lines if PROBLEM.match(line)]
    if status is None:
        problems.append(f"no result within {TIMEOUT} s")
    elif status != 0:
        problems.append(f"exit status {status}")
    if "done" not in summary:
        problems.append("the session ended before its last step")
    problems += [line for line in summary if line.startswith("FAIL")]
    return name, summary, problems, time.time() - start


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.MULTILINE)
    return (float(match.group(1)), float(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path, help="the hand-off folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for the sessions' logs")
    parser.add_argument("--lefs", required=True, nargs="+", help="technology, cell, pad and SRAM LEFs")
    parser.add_argument("--libs", required=True, nargs="+", action="append",
                        help="a corner's name and its cell, pad and SRAM Liberty files")
    parser.add_argument("--c-scale", required=True, nargs="+", help="CORNER:FACTOR of each SPEF's C_UNIT")
    parser.add_argument("--only", nargs="+", help="run these sessions alone (design, timing_func_slow)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    libraries = {entry[0]: entry[1:] for entry in args.libs}
    corners = list(libraries)

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    views = args.views
    netlist = views / f"{TOP}.v"
    lef = views / f"{TOP}.lef"
    gds = views / f"{TOP}.gds"
    liberty = {corner: views / f"{TOP}_{corner}.lib" for corner in ("slow", "fast")}
    spef = {corner: views / f"{TOP}_{corner}.spef" for corner in corners}
    sdc = {name: views / "constraints" / name for name in SDC_FILES}
    expected = [netlist, lef, gds, *liberty.values(), *spef.values(), *sdc.values()]
    expected += [Path(name) for name in args.lefs] + [Path(name) for files in libraries.values() for name in files]
    missing = [str(path) for path in expected if not path.is_file() or path.stat().st_size == 0]
    for path in missing:
        print(f"FAIL missing or empty: {path}")
    if missing:
        return 1

    # ------------------------------------------------------------------------
    # SPEF headers
    # ------------------------------------------------------------------------
    headers = {}
    for entry in args.c_scale:
        corner, factor = entry.split(":")
        with spef[corner].open() as file:
            head = "".join(file.readline() for _ in range(20))
        unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", head, re.MULTILINE)
        divider = re.search(r"^\*DIVIDER\s+(\S)", head, re.MULTILINE)
        problems = []
        if not unit or abs(float(unit.group(1)) - float(factor)) > 1e-9:
            problems.append(f"C_UNIT is not {factor} PF")
        if not divider:
            problems.append("no DIVIDER")
        headers[corner] = ([f"C_UNIT {unit.group(1) if unit else 'none'} PF, divider "
                            f"{divider.group(1) if divider else 'none'}"], problems)

    # ------------------------------------------------------------------------
    # Sessions
    # ------------------------------------------------------------------------
    size = lef_size(lef)
    typical = libraries.get("typ", next(iter(libraries.values())))
    sessions = [
        ("design", ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "read_design.tcl")],
         {"READ_LIBS": " ".join(typical), "READ_LEFS": " ".join(args.lefs), "READ_LEF": str(lef),
          "READ_NETLIST": str(netlist)}),
        ("gds", ["klayout", "-b", "-r", str(HERE / "read_gds.py"), "-rd", f"gds={gds}", "-rd", f"top={TOP}",
                 "-rd", f"die={size[0] if size else 0}"], {}),
    ]
    for corner, path in liberty.items():
        work = args.work / f"liberty_{corner}"
        work.mkdir(exist_ok=True)
        sessions.append((f"liberty {corner}", ["sta", "-no_splash", "-exit", str(HERE / "read_liberty.tcl")],
                         {"READ_LIBERTY": str(path), "READ_NETLIST": str(netlist), "READ_WORK": str(work)}))
    for corner in corners:
        for mode in MODES:
            environment = {"READ_LIBS": " ".join(libraries[corner]), "READ_NETLIST": str(netlist),
                           "READ_SPEF": str(spef[corner]), "READ_SDC": str(sdc[f"{mode}.sdc"])}
            if mode == "func":
                environment["READ_OUTPUTS"] = BUS
            sessions.append((f"timing {mode} {corner}", ["sta", "-no_splash", "-exit", str(HERE / "read_timing.tcl")],
                             environment))

    if args.only:
        unknown = set(args.only) - {name.replace(" ", "_") for name, _, _ in sessions}
        if unknown:
            print(f"FAIL no session named {' '.join(sorted(unknown))}")
            return 1
        sessions = [session for session in sessions if session[0].replace(" ", "_") in args.only]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(run, name, command, environment, args.work / (name.replace(" ", "_") + ".log"))
                for name, command, environment in sessions]
        for job in concurrent.futures.as_completed(jobs):
            name, summary, problems, seconds = job.result()
            results[name] = (summary, problems, seconds)

    # ------------------------------------------------------------------------
    # Views against each other
    # ------------------------------------------------------------------------
    def clock_to_output(name):
        figures = {}
        for line in results.get(name, ([],))[0]:
            match = re.match(r"clock-to-output (\S+) ([-\d.]+) ns", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
        return figures

    # A fast view written with the slow corner also loaded carries the slow
    # clock-to-output, so the fast figures must be the smaller.
    delays = {}
    for corner in liberty:
        for port, value in clock_to_output(f"liberty {corner}").items():
            delays.setdefault(port, {})[corner] = value
    slower = [port for port, value in delays.items() if len(value) == 2 and value["fast"] >= value["slow"]]
    if "liberty fast" in results and "liberty slow" in results and not delays:
        results["liberty fast"][1].append("no clock-to-output figure to compare with the slow view")
    if slower and "liberty fast" in results:
        results["liberty fast"][1].append(f"clock-to-output not below the slow view's at {' '.join(slower)}")

    # The bus arcs at the board's load must give the flat netlist's figures
    for corner in liberty:
        name, flat_name = f"liberty {corner}", f"timing func {corner}"
        if name not in results or flat_name not in results:
            continue
        view, flat = clock_to_output(name), clock_to_output(flat_name)
        summary, problems = results[name][0], results[name][1]
        if not flat:
            problems.append(f"no clock-to-output figure from {flat_name}")
        apart = []
        for port, value in sorted(flat.items()):
            if port not in view:
                problems.append(f"no arc to {port}, which the flat netlist times")
                continue
            apart.append(abs(view[port] - value))
            if apart[-1] > TOLERANCE:
                problems.append(f"clock-to-output {port} {view[port]:.3f} ns against {value:.3f} ns flat")
        if apart:
            summary.append(f"bus against the flat netlist: {len(apart)} of {len(flat)} outputs compared, "
                           f"at most {max(apart) * 1000:.1f} ps apart")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    failed = 0
    for corner, (summary, problems) in headers.items():
        results[f"spef {corner}"] = (summary, problems, 0)
    for name in [f"spef {corner}" for corner in headers] + [name for name, _, _ in sessions]:
        summary, problems, seconds = results[name]
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"{verdict} {name} ({seconds:.0f} s)")
        for line in summary:
            if line != "done" and not line.startswith("FAIL"):
                print(f"  {line}")
        for line in problems[:8]:
            print(f"  problem: {line}")
        if len(problems) > 8:
            print(f"  problem: {len(problems) - 8} more in {args.work}")
    print(f"{'FAIL' if failed else 'PASS'} {len(results) - failed} of {len(results)} read-backs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
