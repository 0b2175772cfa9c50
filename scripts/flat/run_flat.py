#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "capture", "shift")
CORNERS = ("ss", "ff")
GROUPS = ("ph0", "ph1", "ph2", "ph3", "hclk")
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"


def parse_args():
    parser = argparse.ArgumentParser(description="Flat timing of the top and every partition copy in OpenSTA.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef-ss", required=True)
    parser.add_argument("--partition-spef-ff", required=True)
    parser.add_argument("--sdc", required=True, nargs="+")
    parser.add_argument("--icg-liberty", required=True, help="folder of the SEQ Liberty copies from icg_open.py")
    parser.add_argument("--runs", default=" ".join(f"{m}:{c}" for m in MODES for c in CORNERS),
                        help="mode:corner pairs; any left out counts as not run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    return parser.parse_args()


def slack(text):
    return None if text in ("none", "-") else float(text)


# RUN
def run_sta(args, mode, corner, run_dir):
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    env = dict(os.environ,
               SDC_MODE=mode,
               FLAT_CORNER=corner,
               FLAT_RUN_DIR=str(run_dir),
               FLAT_TOP_NETLIST=args.top_netlist,
               FLAT_TOP_SPEF=args.top_spef,
               FLAT_PARTITION_NETLIST=args.partition_netlist,
               FLAT_PARTITION_SPEF=getattr(args, f"partition_spef_{corner}"),
               FLAT_SDC=" ".join(args.sdc),
               ICG_LIBERTY_DIR=str(Path(args.icg_liberty).resolve()))
    start = time.monotonic()
    with open(run_dir / "sta.log", "w") as log:
        process = subprocess.Popen(["sta", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                                   stdout=log, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    return status, time.monotonic() - start


# JUDGEMENT
def judge(mode, corner, run_dir, status, timeout):
    figures = {"crossing": {}, "boundary": {}}
    failures = []
    if status == "timeout":
        return figures, [f"timed out after {timeout} s"]

    log = run_dir / "sta.log"
    unparsed = [line for line in log.read_text(errors="replace").splitlines()
                if line.strip() and not re.fullmatch(r"flat: .+ done after \d+ s", line)]
    if unparsed:
        failures.append(f"{len(unparsed)} unparsed lines in {log}, first: {unparsed[0][:160]}")
    if status != 0:
        failures.append(f"sta exited with status {status}, see {log}")

    result = run_dir / "result.txt"
    lines = result.read_text().splitlines() if result.exists() else []
    if not lines or lines[-1] != "done":
        failures.append(f"no complete result in {result}")
        return figures, failures

    number = r"(-?\d+\.\d|none|-)"
    for line in lines[:-1]:
        if match := re.fullmatch(rf"(setup|hold) {number} {number}", line):
            figures[match[1]] = (slack(match[2]), slack(match[3]))
        elif match := re.fullmatch(rf"crossing (\w+) (\w+) {number}", line):
            figures["crossing"][(match[1], match[2])] = slack(match[3])
        elif match := re.fullmatch(rf"boundary (u_bank_\d) (in|out) {number} {number}", line):
            setup = None if match[3] in ("-", "none") else float(match[3])
            figures["boundary"][(match[1], match[2])] = (setup, slack(match[4]))
        elif match := re.fullmatch(r"annotation (top|partition) (\d+) (\d+)", line):
            figures[f"annotation_{match[1]}"] = (int(match[2]), int(match[3]))
        elif match := re.fullmatch(r"annotation partial (\d+)", line):
            figures["annotation_partial"] = int(match[1])
        elif line.startswith("failure "):
            failures.append(line[len("failure "):])
        else:
            failures.append(f"unparsed line in {result}: {line[:160]}")

    expected = ["hold", "annotation_top", "annotation_partition", "annotation_partial"]
    if corner == "ss":
        expected.append("setup")
    for key in expected:
        if key not in figures:
            failures.append(f"{result} has no {key} line")
    if len(figures["boundary"]) != 16:
        failures.append(f"{result} has {len(figures['boundary'])} of 16 boundary lines")
    if mode == "shift" and len(figures["crossing"]) != len(GROUPS) ** 2:
        failures.append(f"{result} has {len(figures['crossing'])} of {len(GROUPS) ** 2} crossing lines")

    for key in ("setup", "hold") if corner == "ss" else ("hold",):
        if key in figures:
            worst, total = figures[key]
            if worst is None:
                failures.append(f"no {key} path was found")
            elif worst < 0:
                failures.append(f"{key} WNS {worst:.1f} ps, TNS {total:.1f} ps, see {run_dir}/{key}.txt")
    for (launch, capture), value in figures["crossing"].items():
        if value is not None and value < 0:
            failures.append(f"hold from {launch} to {capture} {value:.1f} ps, see {run_dir}/phases.txt")
    for (copy, side), (setup, hold) in figures["boundary"].items():
        direction = "into" if side == "in" else "out of"
        if setup is not None and setup < 0:
            failures.append(f"setup {direction} {copy} {setup:.1f} ps, see {run_dir}/boundary.txt")
        if hold is not None and hold < 0:
            failures.append(f"hold {direction} {copy} {hold:.1f} ps, see {run_dir}/boundary.txt")
    return figures, failures


def value(number):
    return "-" if number is None else f"{number:.1f}"


def summary_line(mode, corner, figures, failures, seconds):
    setup = figures.get("setup", (None, None))
    hold = figures.get("hold", (None, None))
    boundary = [hold for _, hold in figures["boundary"].values() if hold is not None]
    partial = figures.get("annotation_partial")
    top = figures.get("annotation_top", (None, None))[0]
    partition = figures.get("annotation_partition", (None, None))[0]
    annotation = "-" if None in (partial, top, partition) else str(top + partition + partial)
    fields = [f"{mode:<8}{corner:<4}",
              f"setup WNS {value(setup[0]):>8} TNS {value(setup[1]):>10}",
              f"hold WNS {value(hold[0]):>8} TNS {value(hold[1]):>10}",
              f"boundary hold {value(min(boundary) if boundary else None):>8}",
              f"unannotated {annotation:>4}",
              f"{seconds:5.0f} s",
              "FAIL" if failures else "PASS"]
    if figures["crossing"]:
        fields.append("crossings " + " ".join(f"{launch}>{capture} {value(number)}"
                                              for (launch, capture), number in figures["crossing"].items()))
    return "  ".join(fields)


def main():
    args = parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    wanted = set(tuple(item.split(":")) for item in args.runs.split())
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]

    failures = {run: [] for run in runs}
    for mode, corner in runs:
        if (mode, corner) not in wanted:
            failures[(mode, corner)].append("not run")
            continue
        inputs = [args.top_netlist, args.top_spef, args.partition_netlist,
                  getattr(args, f"partition_spef_{corner}"), *args.sdc]
        for path in inputs:
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                failures[(mode, corner)].append(f"missing input {path}")
        if not Path(args.icg_liberty).is_dir():
            failures[(mode, corner)].append(f"missing input {args.icg_liberty}")

    ready = [run for run in runs if not failures[run]]
    for mode, corner in runs:
        if (mode, corner) not in ready:
            shutil.rmtree(build / f"{mode}_{corner}", ignore_errors=True)
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        started = {pool.submit(run_sta, args, mode, corner, build / f"{mode}_{corner}"): (mode, corner)
                   for mode, corner in ready}
        for future in concurrent.futures.as_completed(started):
            outcomes[started[future]] = future.result()

    lines = [f"Flat timing of {args.top_netlist} with {args.partition_netlist} in u_bank_0 to u_bank_7",
             f"SPEF: top {args.top_spef}, partition {args.partition_spef_ss} (ss) and {args.partition_spef_ff} (ff)",
             f"SDC: {' '.join(args.sdc)}; setup at ss, hold at ss and ff; slacks in ps",
             f"SEQ Liberty: {args.icg_liberty}, the kit's with the clock gates' CLK to GCLK condition removed",
             ""]
    for mode, corner in runs:
        figures = {"crossing": {}, "boundary": {}}
        seconds = 0.0
        if (mode, corner) in outcomes:
            status, seconds = outcomes[(mode, corner)]
            run_dir = build / f"{mode}_{corner}"
            figures, found = judge(mode, corner, run_dir, status, args.timeout)
            failures[(mode, corner)] += found
        lines.append(summary_line(mode, corner, figures, failures[(mode, corner)], seconds))

    failed = [run for run in runs if failures[run]]
    lines.append("")
    for mode, corner in failed:
        for reason in failures[(mode, corner)]:
            lines.append(f"FLAT TIMING FAIL {mode} {corner}: {reason}")
    if failed:
        lines.append(f"FLAT TIMING FAIL: {len(failed)} of {len(runs)} runs failed")
    else:
        lines.append(f"FLAT TIMING PASS: {len(runs)} runs, no negative slack, every net annotated")
    (build / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
