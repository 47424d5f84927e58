#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py : flat slack and shift clock spacing across the levels
# ==============================================================================

import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
SHIFT_PERIOD_NS = 10.0
PHASES = 4
SPACING_TOLERANCE_NS = 0.150

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def run_session(args, mode, corner, libs, work):
    out = work / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    result = out / "result.txt"
    if result.exists():
        result.unlink()
    environment = dict(os.environ,
                       CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_OUT=str(out), CHECK_LIBS=" ".join(libs),
                       CHECK_SLICE_NETLIST=args.slice_netlist, CHECK_TOP_NETLIST=args.top_netlist,
                       CHECK_SLICE_SPEF=args.slice_spef or "", CHECK_TOP_SPEF=args.top_spef or "",
                       CHECK_TOP_SDC=args.sdc)
    command = shlex.split(args.timer.format(script=SCRIPT))
    start = time.time()
    try:
        process = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        check(False, f"{mode} {corner}: timing ended within {args.timeout} s")
        return None
    except OSError as error:
        check(False, f"{mode} {corner}: timer started ({error})")
        return None
    (out / "timing.log").write_text(process.stdout + process.stderr)
    if process.returncode != 0 or not result.exists():
        check(False, f"{mode} {corner}: timing ran (exit {process.returncode}, log {out / 'timing.log'})")
        print("\n".join((process.stdout + process.stderr).splitlines()[-8:]))
        return None
    figures = {"arrival": {}, "clocks": {}}
    for line in result.read_text().splitlines():
        key, *values = line.split()
        if key == "clocks":
            figures["clocks"][values[0]] = values[1].split(",") if len(values) > 1 else []
        elif key == "arrival":
            figures["arrival"][values[0]] = (None if values[1] == "none" else float(values[1]),
                                             int(values[2]) if len(values) > 2 else 0)
        else:
            figures[key] = values[0]
    figures["seconds"] = time.time() - start
    return figures


def judge_slack(results):
    print(f"\n{'mode':8s} {'corner':6s} {'setup ns':>10s} {'hold ns':>10s} {'setup TNS':>12s} {'hold TNS':>12s}  parasitics")
    for (mode, corner), figures in results.items():
        print(f"{mode:8s} {corner:6s} {float(figures['setup_ns']):10.3f} {float(figures['hold_ns']):10.3f} "
              f"{float(figures['setup_tns']):12.3f} {float(figures['hold_tns']):12.3f}  {figures['parasitics']}")
    print()
    for (mode, corner), figures in results.items():
        check(float(figures["setup_ns"]) >= 0, f"{mode} {corner}: setup met flat ({float(figures['setup_ns']):.3f} ns)")
        check(float(figures["hold_ns"]) >= 0, f"{mode} {corner}: hold met flat ({float(figures['hold_ns']):.3f} ns)")


def judge_spacing(results):
    step = SHIFT_PERIOD_NS / PHASES
    for (mode, corner), figures in results.items():
        arrivals = figures["arrival"]
        slices = sorted(arrivals)
        missing = [name for name in slices if arrivals[name][0] is None]
        check(len(slices) == PHASES and not missing,
              f"{corner}: clock arrival at the flops of {PHASES} slices ({len(slices) - len(missing)} found)")
        if missing or len(slices) != PHASES:
            continue
        for index, name in enumerate(slices):
            clocks = figures["clocks"].get(name, [])
            check(clocks == [f"shift_clk{index}"],
                  f"{corner}: {name} registers clocked by shift_clk{index} alone ({', '.join(clocks) or 'none'})")
        means = [arrivals[name][0] for name in slices]
        print(f"{corner}: mean arrival " + ", ".join(f"{name} {mean:.3f} ns ({arrivals[name][1]} flops)"
                                                     for name, mean in zip(slices, means)))
        for index in range(PHASES):
            following = (index + 1) % PHASES
            spacing = means[following] - means[index] + (SHIFT_PERIOD_NS if following == 0 else 0.0)
            check(abs(spacing - step) <= SPACING_TOLERANCE_NS,
                  f"{corner}: {slices[index]} to {slices[following]} {spacing:.3f} ns apart "
                  f"({step:.2f} +- {SPACING_TOLERANCE_NS:.3f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--judge", choices=["slack", "spacing"], required=True)
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in (args.slice_netlist, args.top_netlist, args.sdc):
        check(Path(path).is_file(), f"input {path} exists")
    for name, path in (("slice", args.slice_spef), ("top", args.top_spef)):
        check(bool(path) and Path(path).is_file(), f"{name} parasitics {path or '(none given)'} exist")
    if not all(Path(path).is_file() for path in (args.slice_netlist, args.top_netlist, args.sdc)):
        return finish()

    libraries = {"slow": args.slow_libs.split(), "fast": args.fast_libs.split()}
    work = Path(args.work)
    results = {}
    for mode in args.modes.split():
        for corner in args.corners.split():
            figures = run_session(args, mode, corner, libraries[corner], work)
            if figures:
                results[(mode, corner)] = figures
                print(f"{mode} {corner}: timed in {figures['seconds']:.0f} s")
    if not results:
        return finish()
    if args.judge == "slack":
        judge_slack(results)
    else:
        judge_spacing(results)
    return finish()


def finish():
    print(f"\n{len(failures)} rule(s) failed" if failures else "\nevery rule passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
