#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : slice and top outlines from the synthesized area
# ==============================================================================

import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION    = 0.63     # cells and macros over the slice core, keep-outs left out
CHANNEL        = 11.988   # at most 12 um, a whole number of sites
BAND_HEIGHT    = 45.0     # east-pair buses, stages and shift clock trunks
NOTCH_WIDTH    = 0.55     # of the bounding box width
NOTCH_HEIGHT   = 0.40     # of the bounding box height
ASPECT         = 2.0      # bounding box width over height
SLICES         = 4

CORE_MARGIN    = 1.08     # die edge to rows, 20 sites and 4 rows
PIN_KEEPOUT    = 5.0      # in front of a macro's pin edge
MACRO_HALO     = 2.0      # around the other macro edges
EDGE_STRIP     = 10.0     # port registers between the pins and the macros
SOUTH_STRIP    = 4.32     # 16 rows under the slices for the DRAM port buffers

SITE_WIDTH     = 0.054
ROW_HEIGHT     = 0.27
WIDTH_STEP     = 0.432    # 8 sites, 9 M5 tracks
HEIGHT_STEP    = 2.16     # 8 rows, 45 M4 tracks

# Flops and their scan twins of the same drive
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
    "DFFHQx4": "SDFHx4",
    "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3",
    "DFFLQx4": "SDFLx4",
}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def round_grid(value):
    return round(value, 3)


# ------------------------------------------------------------------------------
# Library and netlist
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)),
                               klass.group(1) if klass else "CORE")
    return sizes


def read_instances(netlist, top):
    """Master and name of every instance in the top module of a flat netlist."""
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan.py: module {top} not found in {netlist}")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    return [(master, name.lstrip("\\")) for master, name in pattern.findall(module.group(1))
            if master not in keywords]


def cell_areas(instances, sizes):
    area = {"cells": 0.0, "macros": 0.0, "flops": 0, "unknown": set(), "by_unit": {}}
    macros = []
    for master, name in instances:
        if master not in sizes:
            area["unknown"].add(master)
            continue
        width, height, klass = sizes[master]
        if klass == "BLOCK":
            area["macros"] += width * height
            macros.append((master, name, width, height))
            continue
        stem = master.split("_ASAP7")[0]
        if stem in SCAN_TWIN:
            twin = master.replace(stem, SCAN_TWIN[stem])
            width, height, _ = sizes.get(twin, sizes[master])
            area["flops"] += 1
        cell = width * height
        area["cells"] += cell
        unit = re.split(r"[./]", name)[0] if re.search(r"[./]", name) else ""
        area["by_unit"][unit] = area["by_unit"].get(unit, 0.0) + cell
    return area, macros


# ------------------------------------------------------------------------------
# Slice outline
# ------------------------------------------------------------------------------

def slice_outline(area, macros):
    keepout = sum(PIN_KEEPOUT * height for _, _, _, height in macros)
    core_area = (area["cells"] + area["macros"]) / UTILIZATION + keepout

    # The top's height under the notch is 0.6 H = slice + channel + band, with
    # W = 4 slices + 3 channels and H = W / 2, so the slice height follows
    # from its width: h = 0.3 (4 w + 3 c) - c - band.
    share = (1.0 - NOTCH_HEIGHT) / ASPECT
    slope = share * SLICES
    offset = share * (SLICES - 1) * CHANNEL - CHANNEL - BAND_HEIGHT
    width = (-offset + math.sqrt(offset * offset + 4 * slope * core_area)) / (2 * slope)
    width = snap_up(width + 2 * CORE_MARGIN, WIDTH_STEP)
    height = snap_up(core_area / (width - 2 * CORE_MARGIN) + 2 * CORE_MARGIN, HEIGHT_STEP)

    # Index logic between the two index macros, sized from its own cells
    index_area = sum(cell for unit, cell in area["by_unit"].items() if "index" in unit)
    index_macros = [m for m in macros if m[0] == "fakeram_256x128"]
    index_height = index_macros[0][3] if index_macros else 84.0
    index_gap = max(index_area / (UTILIZATION * index_height) + 2 * PIN_KEEPOUT,
                    0.25 * width)
    index_gap = snap_up(index_gap, WIDTH_STEP)

    core = width - 2 * CORE_MARGIN, height - 2 * CORE_MARGIN
    return {
        "level": "slice",
        "die": [0.0, 0.0, round_grid(width), round_grid(height)],
        "core": [CORE_MARGIN, CORE_MARGIN, round_grid(width - CORE_MARGIN),
                 round_grid(height - CORE_MARGIN)],
        "utilization_target": UTILIZATION,
        "cell_area_um2": round(area["cells"], 1),
        "macro_area_um2": round(area["macros"], 1),
        "keepout_area_um2": round(keepout, 1),
        "utilization": round((area["cells"] + area["macros"]) /
                             (core[0] * core[1] - keepout), 4),
        "flops": area["flops"],
        "index_logic_area_um2": round(index_area, 1),
        "index_gap": round_grid(index_gap),
        "pin_keepout": PIN_KEEPOUT,
        "macro_halo": MACRO_HALO,
        "edge_strip": EDGE_STRIP,
        "macros": [{"master": m, "name": n, "width": w, "height": h} for m, n, w, h in macros],
    }


# ------------------------------------------------------------------------------
# Top outline
# ------------------------------------------------------------------------------

def top_outline(area, macros, slice_plan):
    slice_width = slice_plan["die"][2]
    slice_height = slice_plan["die"][3]

    width = SLICES * slice_width + (SLICES - 1) * CHANNEL
    # The top's region starts on the last row boundary inside the channel
    band_bottom = snap_down(SOUTH_STRIP + slice_height + CHANNEL, ROW_HEIGHT)
    height = snap_up((band_bottom + BAND_HEIGHT) / (1.0 - NOTCH_HEIGHT), HEIGHT_STEP)
    notch_bottom = snap_up(height * (1.0 - NOTCH_HEIGHT), HEIGHT_STEP)
    notch_left = snap_up(width * (1.0 - NOTCH_WIDTH), WIDTH_STEP)

    slices = []
    for index in range(SLICES):
        slices.append({"name": f"u_slice{index}",
                       "origin": [round_grid(index * (slice_width + CHANNEL)), SOUTH_STRIP],
                       "orientation": "R0"})

    macro_area = sum(w * h for m, _, w, h in macros if m != "sve_slice")
    die_area = width * height
    outline_area = die_area - (width - notch_left) * (height - notch_bottom)
    region_area = outline_area - width * band_bottom

    # Bumps on a 50 um grid over the outline, VDD and VSS alternating
    bumps = []
    pitch = 50.0
    for column in range(int(width // pitch) + 1):
        for row in range(int(height // pitch) + 1):
            x = pitch / 2 + column * pitch
            y = pitch / 2 + row * pitch
            if x > width or y > height:
                continue
            if x >= notch_left and y >= notch_bottom:
                continue
            bumps.append({"net": "VDD" if (column + row) % 2 == 0 else "VSS",
                          "x": x, "y": y})

    return {
        "level": "top",
        "die": [0.0, 0.0, round_grid(width), round_grid(height)],
        "core": [0.0, 0.0, round_grid(width), round_grid(height)],
        "notch": [round_grid(notch_left), round_grid(notch_bottom),
                  round_grid(width), round_grid(height)],
        "band": [round_grid(band_bottom), round_grid(notch_bottom)],
        "channel": CHANNEL,
        "south_strip": SOUTH_STRIP,
        "slice_size": [slice_width, slice_height],
        "slices": slices,
        "divider": [round_grid(width / 2), round_grid((band_bottom + notch_bottom) / 2)],
        "cell_area_um2": round(area["cells"], 1),
        "macro_area_um2": round(macro_area, 1),
        "die_area_um2": round(die_area, 1),
        "outline_area_um2": round(outline_area, 1),
        "region_area_um2": round(region_area, 1),
        "utilization": round((area["cells"] + macro_area) / region_area, 4),
        "flops": area["flops"],
        "macro_halo": MACRO_HALO,
        "pin_keepout": PIN_KEEPOUT,
        "bump_pitch": pitch,
        "bumps": bumps,
        "macros": [{"master": m, "name": n, "width": w, "height": h} for m, n, w, h in macros
                   if m != "sve_slice"],
    }


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

def write_make(plan, path):
    lines = [
        "# Written by flow/floorplan.py",
        "export DIE_AREA            = " + " ".join(f"{v:g}" for v in plan["die"]),
        "export CORE_AREA           = " + " ".join(f"{v:g}" for v in plan["core"]),
        f"export FLOORPLAN_KEEPOUT   = {plan['pin_keepout']:g}",
        f"export FLOORPLAN_HALO      = {plan['macro_halo']:g}",
    ]
    if plan["level"] == "slice":
        lines += [
            f"export FLOORPLAN_INDEX_GAP = {plan['index_gap']:g}",
            f"export FLOORPLAN_STRIP     = {plan['edge_strip']:g}",
        ]
    else:
        lines += [
            "export FLOORPLAN_NOTCH     = " + " ".join(f"{v:g}" for v in plan["notch"]),
            "export FLOORPLAN_BAND      = " + " ".join(f"{v:g}" for v in plan["band"]),
            f"export FLOORPLAN_CHANNEL   = {plan['channel']:g}",
            f"export FLOORPLAN_SOUTH_STRIP = {plan['south_strip']:g}",
            "export FLOORPLAN_SLICE     = " + " ".join(f"{v:g}" for v in plan["slice_size"]),
            "export FLOORPLAN_DIVIDER   = " + " ".join(f"{v:g}" for v in plan["divider"]),
            f"export FLOORPLAN_BUMP_PITCH = {plan['bump_pitch']:g}",
        ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slice-plan", help="the slice's floorplan.json, for the top")
    parser.add_argument("--json", required=True)
    parser.add_argument("--make", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    top = "sve_slice" if args.level == "slice" else "sve_top"
    if args.level == "top":
        sizes.setdefault("sve_slice", (0.0, 0.0, "BLOCK"))
    area, macros = cell_areas(read_instances(args.netlist, top), sizes)
    if area["unknown"]:
        sys.exit("floorplan.py: no LEF for " + ", ".join(sorted(area["unknown"])))

    if args.level == "slice":
        plan = slice_outline(area, macros)
    else:
        plan = top_outline(area, macros, json.loads(Path(args.slice_plan).read_text()))

    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    write_make(plan, args.make)
    print(f"{top}: die {plan['die'][2]:g} x {plan['die'][3]:g} um, "
          f"cells {plan['cell_area_um2']:g} um2, macros {plan['macro_area_um2']:g} um2, "
          f"utilization {100 * plan['utilization']:.1f}%")


if __name__ == "__main__":
    main()
