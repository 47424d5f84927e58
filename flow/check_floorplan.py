#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against the floorplan and scan rules
# ==============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

UTILIZATION      = 0.63
UTILIZATION_SLACK = 0.01
PLACED_CEILING   = 0.80     # cells, taps and macros over the free core after placement
CHANNEL          = 12.0
CHAIN_LIMIT      = 300
LAYERS = {
    "slice": {"signal": "M6", "supply": ["M6"]},
    "top":   {"signal": "M7", "supply": ["M7", "M8", "M9"]},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE = 0.05

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ------------------------------------------------------------------------------
# LEF: sizes, classes, pin directions and signal pin boxes
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                boxes = [tuple(map(float, box)) for box in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL", "boxes": boxes}
            masters[name] = {"width": float(size.group(1)) if size else 0.0,
                             "height": float(size.group(2)) if size else 0.0,
                             "class": klass.group(1) if klass else "CORE", "pins": pins}
    return masters


# ------------------------------------------------------------------------------
# DEF: die, rows, components, pins, nets and supply wires
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / unit for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    layout = {"unit": unit, "die": (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))}

    layout["rows"] = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        layout["rows"].append((float(x) / unit, float(y) / unit,
                               (float(x) + int(count) * float(step)) / unit))

    layout["components"] = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if match:
            layout["components"][match.group(1)] = {
                "master": match.group(2),
                "x": float(place.group(1)) / unit if place else None,
                "y": float(place.group(2)) / unit if place else None,
                "orient": place.group(3) if place else None}

    layout["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        layout["pins"][name.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", entry)),
            "x": float(place.group(1)) / unit if place else None,
            "y": float(place.group(2)) / unit if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else name.group(1)}

    layout["nets"] = {}
    for entry in re.split(r";\s*\n", section(text, "NETS")):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            layout["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])

    layout["supply_layers"] = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", section(text, "SPECIALNETS"))))
    return layout


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, master):
    """Edge of the placed macro that holds its signal pins."""
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for box in pin["boxes"]:
            xs.append((box[0] + box[2]) / 2)
            ys.append((box[1] + box[3]) / 2)
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    width, height = master["width"], master["height"]
    orient = component["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def keepout_box(box, edge, halo, keepout):
    left, bottom, right, top = box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo
    if edge == "west":
        left = box[0] - keepout
    elif edge == "east":
        right = box[2] + keepout
    elif edge == "south":
        bottom = box[1] - keepout
    else:
        top = box[3] + keepout
    return (left, bottom, right, top)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(level, plan, layout, masters, macros, cells):
    die = layout["die"]
    check(all(abs(a - b) < TOLERANCE for a, b in zip(die, plan["die"])),
          f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um is the floorplan's")
    row_area = sum((right - left) * 0.27 for left, _, right in layout["rows"])
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells)
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros)
    if level == "slice":
        check(abs(plan["utilization"] - UTILIZATION) <= UTILIZATION_SLACK,
              f"slice outline at {100 * plan['utilization']:.1f}% of the synthesized area "
              f"(target {100 * UTILIZATION:.0f}%)")
        core = plan["core"]
        free = (core[2] - core[0]) * (core[3] - core[1]) - plan["keepout_area_um2"]
        placed = (cell_area + macro_area) / free
        check(placed <= PLACED_CEILING,
              f"placed utilization {100 * placed:.1f}% of the free core, at most {100 * PLACED_CEILING:.0f}%")
    else:
        placed = cell_area / row_area if row_area else 1.0
        check(placed <= PLACED_CEILING,
              f"top cells fill {100 * placed:.1f}% of its rows, at most {100 * PLACED_CEILING:.0f}%")


def check_keepouts(plan, layout, masters, macros, cells):
    halo, keepout = plan["macro_halo"], plan["pin_keepout"]
    zones = []
    for name, component in macros.items():
        master = masters[component["master"]]
        box = placed_box(component, master)
        if component["master"] == "sve_slice":
            # The top's region starts on the last row boundary inside the channel
            ceiling = min(box[3] + CHANNEL, plan["band"][0])
            zones.append((name, "channel", (box[0] - CHANNEL, box[1], box[2] + CHANNEL, ceiling)))
        else:
            zones.append((name, "keep-out", keepout_box(box, pin_edge(component, master), halo, keepout)))
    if "notch" in plan:
        zones.append(("notch", "notch", tuple(plan["notch"])))
    for name, kind, zone in zones:
        intruders = [cell for cell in cells
                     if overlaps(zone, placed_box(cell, masters[cell["master"]]))]
        check(not intruders, f"{name}: no cell in its {kind} ({len(intruders)} found)")


def check_slice_macros(layout, masters, macros):
    index = sorted((c for c in macros.values() if c["master"] == "fakeram_256x128"), key=lambda c: c["x"])
    check(len(index) == 2, f"two index macros ({len(index)} found)")
    if len(index) != 2:
        return
    west, east = index
    west_box = placed_box(west, masters[west["master"]])
    east_box = placed_box(east, masters[east["master"]])
    check(east_box[0] - west_box[2] > 2 * TOLERANCE, "index macros stand apart")
    check(west["orient"] != east["orient"], f"one index macro mirrored ({west['orient']}, {east['orient']})")
    edges = (pin_edge(west, masters[west["master"]]), pin_edge(east, masters[east["master"]]))
    check(edges == ("east", "west"), f"index pin edges face each other ({edges[0]}, {edges[1]})")


def check_top_macros(plan, masters, macros):
    slices = sorted((c for c in macros.values() if c["master"] == "sve_slice"), key=lambda c: c["x"])
    check(len(slices) == 4, f"four slices ({len(slices)} found)")
    check(len({c["orient"] for c in slices}) == 1,
          "slices in one orientation (" + ", ".join(c["orient"] for c in slices) + ")")
    boxes = [placed_box(c, masters["sve_slice"]) for c in slices]
    for left, right in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        check(0 < gap <= CHANNEL + TOLERANCE, f"channel between slices {gap:.2f} um, at most {CHANNEL:g}")
    check(all(box[1] <= plan["die"][1] + plan["south_strip"] + TOLERANCE for box in boxes),
          "slices on the south edge")


def edge_of(pin, die, notch=None):
    x, y = pin["x"], pin["y"]
    if notch and abs(x - notch[0]) < 1.0 and notch[1] - TOLERANCE <= y <= notch[3] + TOLERANCE:
        return "notch"
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(level, plan, layout, macros, masters):
    die = layout["die"]
    signal = [(name, pin) for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    unplaced = [name for name, pin in signal if pin["x"] is None]
    check(not unplaced, f"every pin placed ({len(unplaced)} not)")
    wrong = []
    if level == "slice":
        for name, pin in signal:
            if pin["x"] is None:
                continue
            expected = "south" if name.startswith("dram_") else "north"
            if edge_of(pin, die) != expected:
                wrong.append(name)
        check(not wrong, f"DRAM pins south, all others north ({len(wrong)} misplaced"
              + (f", first {wrong[0]})" if wrong else ")"))
    else:
        notch = plan["notch"]
        slices = {name: placed_box(c, masters["sve_slice"]) for name, c in macros.items()
                  if c["master"] == "sve_slice"}
        for name, pin in signal:
            if pin["x"] is None:
                continue
            edge = edge_of(pin, die, notch)
            dram = re.match(r"dram(\d)_", name)
            if name.startswith("host_") or name == "core_clk":
                ok = edge == "notch"
            elif dram:
                box = slices.get(f"u_slice{dram.group(1)}")
                ok = edge == "south" and box is not None and box[0] <= pin["x"] <= box[2]
            else:
                ok = edge == "west"
            if not ok:
                wrong.append(name)
        check(not wrong, f"host pins on the notch edge, DRAM pins under their slices, the rest west "
              f"({len(wrong)} misplaced" + (f", first {wrong[0]})" if wrong else ")"))


def check_layers(level, layout, config):
    rules = LAYERS[level]
    limit = LAYER_ORDER.index(rules["signal"])
    setting = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config)
    check(setting is not None and setting.group(1) == rules["signal"],
          f"signal routing up to {rules['signal']} (MAX_ROUTING_LAYER {setting.group(1) if setting else 'unset'})")
    high = [name for name, pin in layout["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
            and LAYER_ORDER.index(pin["layer"]) > limit]
    check(not high, f"signal pins at or below {rules['signal']} ({len(high)} above)")
    supply_pins = sorted({layer for pin in layout["pins"].values()
                          if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]})
    top_supply = rules["supply"][-1]
    check(supply_pins == [top_supply], f"supply pins on {top_supply} ({', '.join(supply_pins) or 'none'})")
    grid = layout["supply_layers"]
    check(all(layer in grid for layer in rules["supply"]) and
          LAYER_ORDER.index(max(grid, key=LAYER_ORDER.index)) == LAYER_ORDER.index(top_supply),
          f"grid layers {', '.join(grid)} reach {top_supply} and go no higher")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def check_chains(layout, masters):
    components = layout["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    port_net = {}
    for net, terms in layout["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                port_net[pin] = net
                continue
            net_of[(owner, pin)] = net
            master = masters.get(components[owner]["master"]) if owner in components else None
            direction = master["pins"].get(pin, {}).get("direction", "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def passes(owner):
        return re.match(r"(BUF|INV|HB|CKINV|CKBUF)", components[owner]["master"]) is not None

    def clock_root(net):
        for _ in range(64):
            if net not in driver:
                return "port " + net
            owner, _pin = driver[net]
            master = components[owner]["master"]
            if passes(owner):
                net = net_of.get((owner, "A"))
            elif master.startswith("ICG"):
                net = net_of.get((owner, "CLK"))
            else:
                return "cell " + owner
            if net is None:
                return "open"
        return "loop"

    def next_flop(net):
        """Scan flop whose SI this net reaches, through buffers and inverters."""
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if pin == "SI" and components[owner]["master"].startswith("SDF"):
                    return owner, None
                if passes(owner) and pin == "A":
                    output = net_of.get((owner, "Y"))
                    if output:
                        frontier.append(output)
        return None, seen

    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    stitched = set()
    lengths = []
    mixed = []
    open_ends = []
    bit = 0
    while f"scan_in[{bit}]" in port_net:
        net = port_net[f"scan_in[{bit}]"]
        flop, _ = next_flop(net)
        chain = []
        while flop is not None and flop not in stitched:
            stitched.add(flop)
            chain.append(flop)
            output = net_of.get((flop, "QN"))
            flop, reached = next_flop(output) if output else (None, set())
        if chain:
            _, reached = next_flop(net_of[(chain[-1], "QN")])
            if port_net.get(f"scan_out[{bit}]") not in reached:
                open_ends.append(bit)
            lengths.append(len(chain))
            roots = {clock_root(net_of[(name, "CLK")]) for name in chain}
            if len(roots) > 1:
                mixed.append(bit)
        bit += 1

    check(bool(lengths), f"scan chains found ({len(lengths)})")
    check(not open_ends, f"each chain ends at its own scan_out ({len(open_ends)} do not)")
    if lengths:
        check(max(lengths) <= CHAIN_LIMIT,
              f"chains hold at most {CHAIN_LIMIT} flops (longest {max(lengths)}, {len(lengths)} chains)")
    check(not mixed, f"each chain on one shift clock ({len(mixed)} mixed)")
    check(stitched == flops, f"every scan flop on a chain ({len(flops - stitched)} left out)")

    # Scan enable: a tree of buffers, no driver with more than a fanout's loads
    enable = port_net.get("scan_en")
    widest = 0
    reached = 0
    frontier = [enable] if enable else []
    while frontier:
        net = frontier.pop()
        widest = max(widest, len(loads[net]))
        for owner, pin in loads[net]:
            if pin == "SE" and components[owner]["master"].startswith("SDF"):
                reached += 1
            elif passes(owner):
                frontier.append(net_of.get((owner, "Y")))
    check(reached == len(flops), f"scan_en reaches every scan flop ({reached} of {len(flops)})")
    check(widest <= 64, f"scan_en buffered as a tree (largest fanout {widest})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    config = Path(args.config).read_text()

    unknown = {c["master"] for c in layout["components"].values()} - set(masters)
    if unknown:
        sys.exit("check_floorplan.py: no LEF for " + ", ".join(sorted(unknown)))

    macros = {name: c for name, c in layout["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    cells = [c for c in layout["components"].values()
             if masters[c["master"]]["class"].startswith("CORE") and c["x"] is not None]

    check_utilization(args.level, plan, layout, masters, macros.values(), cells)
    check_keepouts(plan, layout, masters, macros, cells)
    if args.level == "slice":
        check_slice_macros(layout, masters, macros)
    else:
        check_top_macros(plan, masters, macros)
    check_pins(args.level, plan, layout, macros, masters)
    check_layers(args.level, layout, config)
    check_chains(layout, masters)

    print(f"\n{len(failures)} rule(s) failed" if failures else "\nevery rule passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
