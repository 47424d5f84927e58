#!/usr/bin/env python3
# ==============================================================================
# partitions.py : channels between the slices and the top's region
# ==============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from check_floorplan import placed_box, read_def, read_lefs  # noqa: E402

CHANNEL = 12.0
TOLERANCE = 0.005

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def region_channels(layout, masters):
    """Gap from each slice to the nearest row of the top's own region, on each side that faces one."""
    slices = sorted((dict(c, name=name) for name, c in layout["components"].items() if c["master"] == "sve_slice"),
                    key=lambda c: c["x"])
    check(len(slices) == 4, f"four slices placed ({len(slices)} found)")
    rows = layout["rows"]
    check(bool(rows), f"rows of the top's region found ({len(rows)})")
    if not slices or not rows:
        return
    height = 0.27
    die = layout["die"]
    worst = 0.0
    for component in slices:
        box = placed_box(component, masters["sve_slice"])
        gaps = {}
        above = [y for left, y, right in rows if y >= box[3] - TOLERANCE and left < box[2] and right > box[0]]
        if above:
            gaps["north"] = min(above) - box[3]
        below = [y + height for left, y, right in rows
                 if y + height <= box[1] + TOLERANCE and left < box[2] and right > box[0]]
        if below:
            gaps["south"] = box[1] - max(below)
        beside = [(left, right) for left, y, right in rows if box[1] < y + height and y < box[3]]
        west = [right for left, right in beside if right <= box[0] + TOLERANCE]
        east = [left for left, right in beside if left >= box[2] - TOLERANCE]
        if west:
            gaps["west"] = box[0] - max(west)
        if east:
            gaps["east"] = min(east) - box[2]
        check(bool(gaps), f"{component['name']} faces the top's region")
        for side, gap in sorted(gaps.items()):
            worst = max(worst, gap)
            check(gap <= CHANNEL + TOLERANCE,
                  f"{component['name']}: channel to the top's region on its {side} side {gap:.3f} um, "
                  f"at most {CHANNEL:g}")
        edge_gaps = {"south": box[1] - die[1], "west": box[0] - die[0], "east": die[2] - box[2]}
        for side, gap in edge_gaps.items():
            if 0 < gap <= 2 * CHANNEL and side not in gaps:
                print(f"      {component['name']}: {gap:.3f} um to the die edge on its {side} side")
    print(f"      widest channel to the top's region {worst:.3f} um")


def placed_utilization(layout, masters):
    """Cells and macros over the slice's core now, for the record: the floorplan check judges the plan's figure."""
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = {"BLOCK": 0.0, "CORE": 0.0}
    for component in layout["components"].values():
        master = masters[component["master"]]
        kind = master["class"].split()[0]
        if master["class"] == "CORE" or kind == "BLOCK":
            area[kind] += master["width"] * master["height"]
    print(f"      slice core {core_area:.1f} um2: cells {area['CORE']:.1f} um2 and macros {area['BLOCK']:.1f} um2, "
          f"{100 * (area['CORE'] + area['BLOCK']) / core_area:.1f}% of the core at this stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    for path in (args.top_def, args.slice_def):
        check(Path(path).is_file(), f"input {path} exists")
    if failures:
        return finish()
    masters = read_lefs(args.lef)
    top = read_def(args.top_def)
    slice_layout = read_def(args.slice_def)
    unknown = {c["master"] for layout in (top, slice_layout) for c in layout["components"].values()} - set(masters)
    if unknown:
        check(False, "a LEF for every cell (" + ", ".join(sorted(unknown)[:5]) + " missing)")
        return finish()

    region_channels(top, masters)
    placed_utilization(slice_layout, masters)
    return finish()


def finish():
    print(f"\n{len(failures)} rule(s) failed" if failures else "\nevery rule passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
