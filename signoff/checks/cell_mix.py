#!/usr/bin/env python3
# ==============================================================================
# cell_mix.py : SLVT share and hold buffer area of each level
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SLVT_SHARE = 0.25
HOLD_AREA_SHARE = 0.07

# The timing repair names each hold buffer holdN. Delay cells count as hold
# buffers wherever they stand, because nothing else places them.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
DELAY_CELL = re.compile(r"^(HB\d|DLY)")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_components(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        raise ValueError(f"{path}: {len(components)} of {match.group(1)} components read")
    return [(netlist.plain(name).replace("\\", ""), master) for name, master in components]


def tally(components, masters):
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "hold_area": 0.0, "hold": 0}
    unknown = set()
    for name, master in components:
        view = masters.get(master)
        if view is None:
            unknown.add(master)
            continue
        if view["class"] != "CORE":
            continue
        area = view["width"] * view["height"]
        counts["cells"] += 1
        counts["area"] += area
        if master.endswith("_SL"):
            counts["slvt"] += 1
        if HOLD_NAME.search(name) or DELAY_CELL.match(master):
            counts["hold"] += 1
            counts["hold_area"] += area
    if unknown:
        raise ValueError("no LEF for " + ", ".join(sorted(unknown)[:5]))
    return counts


def report(label, counts):
    slvt = counts["slvt"] / counts["cells"] if counts["cells"] else 1.0
    hold = counts["hold_area"] / counts["area"] if counts["area"] else 1.0
    print(f"{label:10s} {counts['cells']:9d} {counts['slvt']:8d} {100 * slvt:7.2f} "
          f"{counts['area']:11.1f} {counts['hold']:7d} {counts['hold_area']:10.1f} {100 * hold:7.2f}")
    return slvt, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF[:COPIES]")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    masters = netlist.masters_from(args.lef)
    levels = []
    for item in args.level:
        name, rest = item.split("=", 1)
        path, _, copies = rest.partition(":")
        if not Path(path).is_file():
            check(False, f"{name}: layout {path} exists")
            continue
        try:
            counts = tally(read_components(path), masters)
        except ValueError as error:
            check(False, f"{name}: {error}")
            continue
        check(counts["cells"] > 0, f"{name}: standard cells found in {path}")
        levels.append((name, counts, int(copies or 1)))
    if not levels:
        return finish()

    print(f"\n{'level':10s} {'cells':>9s} {'SLVT':>8s} {'SLVT %':>7s} {'area um2':>11s} "
          f"{'hold':>7s} {'hold um2':>10s} {'hold %':>7s}")
    overall = {"cells": 0, "slvt": 0, "area": 0.0, "hold_area": 0.0, "hold": 0}
    shares = []
    for name, counts, copies in levels:
        shares.append((name, *report(name, counts)))
        for key in overall:
            overall[key] += copies * counts[key]
    shares.append(("overall", *report("overall", overall)))
    print()
    for name, slvt, hold in shares:
        check(slvt <= SLVT_SHARE, f"{name}: SLVT {100 * slvt:.2f}% of cells, at most {100 * SLVT_SHARE:.0f}%")
        check(hold < HOLD_AREA_SHARE, f"{name}: hold buffers {100 * hold:.2f}% of cell area, "
              f"under {100 * HOLD_AREA_SHARE:.0f}%")
    return finish()


def finish():
    print(f"\n{len(failures)} rule(s) failed" if failures else "\nevery rule passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
