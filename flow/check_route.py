#!/usr/bin/env python3
# ==============================================================================
# check_route.py : routed level against slack, cell and router limits
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Limits of the specification
# ------------------------------------------------------------------------------

SLVT_LIMIT_PCT        = 25.0    # share of cells
HOLD_BUFFER_LIMIT_PCT = 7.0     # share of cell area, under the limit

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--timing", required=True, help="final timing report of flow/final_report.tcl")
parser.add_argument("--drc", required=True, help="last violation report of the detailed router")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# Rows of the pending list that name this script's items, LEVEL-route-ITEM
pending = set()
if Path(args.pending).exists():
    for line in Path(args.pending).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            pending.add(fields[0])

failures = []
results = []


def judge(item, value, passed, unit):
    key = f"{args.level}-route-{item}"
    if passed:
        verdict = "PASS"
    elif key in pending:
        verdict = "PENDING"
    else:
        verdict = "FAIL"
        failures.append(key)
    results.append(f"{verdict:8s} {key:28s} {value}{unit}")


# ------------------------------------------------------------------------------
# Slack at each corner
# ------------------------------------------------------------------------------

timing = Path(args.timing)
if not timing.exists():
    sys.exit(f"check_route: {timing} is missing, so the level was not routed to the end")

slack = {}
pattern = re.compile(r"^\s*(\w+)\s+setup wns\s+(\S+) tns\s+(\S+)\s+hold wns\s+(\S+) tns\s+(\S+)")
for line in timing.read_text().splitlines():
    match = pattern.match(line)
    if match:
        corner = match.group(1)
        slack[corner] = [float(value) for value in match.group(2, 3, 4, 5)]
if set(slack) != {"slow", "fast"}:
    sys.exit(f"check_route: {timing} gives no slack for both corners (found {sorted(slack)})")

for corner, (setup_wns, setup_tns, hold_wns, hold_tns) in sorted(slack.items()):
    judge(f"setup-{corner}", f"{setup_wns:.1f} (tns {setup_tns:.1f})", setup_wns >= 0, " ps")
    judge(f"hold-{corner}", f"{hold_wns:.1f} (tns {hold_tns:.1f})", hold_wns >= 0, " ps")

# ------------------------------------------------------------------------------
# Threshold share and hold buffers
# ------------------------------------------------------------------------------

cells = re.search(r"slvt \d+ \(([\d.]+)%\)\s+hold buffers \d+ \(([\d.]+)% of area\)", timing.read_text())
if not cells:
    sys.exit(f"check_route: {timing} gives no SLVT share or hold buffer area")
slvt_pct, hold_pct = (float(value) for value in cells.groups())
judge("slvt", f"{slvt_pct:.2f}", slvt_pct <= SLVT_LIMIT_PCT, "% of cells")
judge("hold-buffers", f"{hold_pct:.2f}", hold_pct < HOLD_BUFFER_LIMIT_PCT, "% of cell area")

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------

drc = Path(args.drc)
if not drc.exists():
    sys.exit(f"check_route: {drc} is missing, so the router's result is unknown")
violations = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
judge("drc", violations, violations == 0, " violations")

print("\n".join(results))
if failures:
    sys.exit(f"check_route: {len(failures)} item(s) failed and are not pending: {' '.join(failures)}")
