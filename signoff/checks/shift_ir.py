#!/usr/bin/env python3
# ==============================================================================
# shift_ir.py : static IR drop in random-fill shift, slice and top
# ==============================================================================

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "shift_ir.tcl"
SUPPLY_V = 0.63
MACRO_W = 0.2e-3
LOAD_FACTOR = 1.25
RAIL_LIMIT_PCT = 3.0
LEVEL_LIMIT_PCT = {"slice": 0.6, "top": 1.8}
SOURCE_SIZE_UM = 1.0

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def worst_drop(path, net):
    """Worst drop on a rail in volts, from the pin voltages of the grid analysis."""
    with open(path) as table:
        voltages = [float(row["Voltage"]) for row in csv.DictReader(table)]
    if not voltages:
        raise ValueError(f"no pin voltages in {path}")
    return SUPPLY_V - min(voltages) if net == "VDD" else max(voltages)


def level_power(report, macros):
    """Total power of the level with each SRAM at its shift power in place of its Liberty figure."""
    text = Path(report).read_text()
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if not total or not macro:
        raise ValueError(f"no Total or Macro row in {report}")
    return float(total.group(1)) - float(macro.group(1)) + macros * MACRO_W


def write_sources(bumps, work):
    """One source file for each rail, from the bump points of the top's sign-off configuration."""
    settings = tomllib.loads(Path(bumps).read_text())
    sources = settings.get("power", {}).get("sources", {})
    files = {}
    for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        points = sources.get(net, [])
        if not points:
            raise ValueError(f"no sources of {net} in {bumps}")
        path = work / f"{net}.vsrc"
        path.write_text("".join(f"{x:.3f}, {y:.3f}, {SOURCE_SIZE_UM:g}, {volts:g}\n" for _layer, x, y in points))
        files[net] = path
    return files


def run_level(args, level, environment, work):
    out = work / level
    out.mkdir(parents=True, exist_ok=True)
    result = out / "result.txt"
    if result.exists():
        result.unlink()
    command = shlex.split(args.layout.format(script=SCRIPT))
    try:
        process = subprocess.run(command, env=dict(os.environ, CHECK_OUT=str(out), **environment),
                                 capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        check(False, f"{level}: grid analysis ended within {args.timeout} s")
        return None
    except OSError as error:
        check(False, f"{level}: grid analysis started ({error})")
        return None
    (out / "ir.log").write_text(process.stdout + process.stderr)
    analyzed = result.exists() and result.read_text().count("analyzed") == 2
    check(process.returncode == 0 and analyzed,
          f"{level}: grid analysis ran (exit {process.returncode}, log {out / 'ir.log'})")
    if not analyzed:
        print("\n".join((process.stdout + process.stderr).splitlines()[-8:]))
        return None
    record = result.read_text()
    macros = len(re.findall(r"^macro ", record, re.M))
    figures = {"parasitics": re.search(r"^parasitics\s+(\S+)", record, re.M).group(1), "macros": macros}
    try:
        figures["power_w"] = level_power(out / "power.rpt", macros)
        for net in ("VDD", "VSS"):
            figures[net] = 100 * worst_drop(out / f"{net}.voltage.csv", net) / SUPPLY_V
    except (OSError, ValueError, KeyError) as error:
        check(False, f"{level}: results read ({error})")
        return None
    print(f"{level}: {1e3 * figures['power_w']:.2f} mW in shift ({macros} SRAMs at 0.2 mW, "
          f"parasitics {figures['parasitics']}), drop VDD {figures['VDD']:.3f}%, VSS {figures['VSS']:.3f}%")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--libs", required=True, help="slow corner cells and SRAMs")
    parser.add_argument("--slice-lib", required=True)
    parser.add_argument("--bumps", required=True, help="the top's power sources")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout", required=True, help="command with {script}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    inputs = [args.slice_db, args.top_db, args.slice_lib, args.bumps]
    for path in inputs:
        check(Path(path).is_file(), f"input {path} exists")
    if failures:
        return finish()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    common = {"PLATFORM_DIR": args.platform, "CHECK_MACRO_W": f"{MACRO_W:g}", "CHECK_VOLTS": f"{SUPPLY_V:g}"}
    slice_figures = run_level(args, "slice", dict(
        common, CHECK_DB=args.slice_db, CHECK_LIBS=args.libs,
        CHECK_SDC="constraints/sve_slice.sdc", CHECK_SHIFT_CLOCK="shift_clk", CHECK_SPEF=args.slice_spef), work)
    if not slice_figures:
        return finish()

    try:
        sources = write_sources(args.bumps, work)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        check(False, f"top: power sources read ({error})")
        return finish()
    top_figures = run_level(args, "top", dict(
        common, CHECK_DB=args.top_db,
        CHECK_LIBS=f"{args.libs} {args.slice_lib}", CHECK_SDC="constraints/sve_top.sdc",
        CHECK_SHIFT_CLOCK="shift_clk0", CHECK_SPEF=args.top_spef, CHECK_BLOCK_W=f"{slice_figures['power_w']:.6g}",
        CHECK_VSRC_VDD=str(sources["VDD"]), CHECK_VSRC_VSS=str(sources["VSS"])), work)
    if not top_figures:
        return finish()

    print(f"\n{'rail':5s} {'slice %':>8s} {'top %':>8s} {'sum %':>8s} {'x1.25 %':>8s}")
    for net in ("VDD", "VSS"):
        total = slice_figures[net] + top_figures[net]
        print(f"{net:5s} {slice_figures[net]:8.3f} {top_figures[net]:8.3f} {total:8.3f} {LOAD_FACTOR * total:8.3f}")
    print()
    for net in ("VDD", "VSS"):
        for level, figures in (("slice", slice_figures), ("top", top_figures)):
            check(figures[net] <= LEVEL_LIMIT_PCT[level],
                  f"{level} {net}: {figures[net]:.3f}% at the shift load, at most {LEVEL_LIMIT_PCT[level]}%")
        total = LOAD_FACTOR * (slice_figures[net] + top_figures[net])
        check(total < RAIL_LIMIT_PCT, f"{net}: slice and top together {total:.3f}% at {LOAD_FACTOR} times "
              f"the shift load, under {RAIL_LIMIT_PCT}%")
    return finish()


def finish():
    print(f"\n{len(failures)} rule(s) failed" if failures else "\nevery rule passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
