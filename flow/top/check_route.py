#!/usr/bin/env python3
# ==============================================================================
# check_route.py : router violations and slack against the pending list
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    """Keys of the pending list; a missing list holds none."""
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def is_pending(keys, level, item):
    """Rows of the pending list name one item each, as LEVEL-route-ITEM."""
    return f"{level}-route-{item}" in keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", type=Path, required=True, help="router violation report")
    parser.add_argument("--timing", type=Path, required=True, help="summary of the routed timing")
    parser.add_argument("--pending", type=Path, required=True)
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failures = []

    # Router violations
    if not args.drc.exists():
        sys.exit(f"check_route: {args.drc} is missing, so the routed layout cannot be judged")
    violations = sum(1 for line in args.drc.read_text().splitlines() if line.startswith("violation type"))
    state = "pass"
    if violations and is_pending(keys, args.level, "drc"):
        state = "pending"
    elif violations:
        state = "FAIL"
        failures.append("router violations")
    print(f"{state:8s} router violations {violations}")

    # Slack of each check and scene
    if not args.timing.exists():
        sys.exit(f"check_route: {args.timing} is missing, so the routed timing cannot be judged")
    figures = {}
    for line in args.timing.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = float(fields[1])
    slacks = {name: value for name, value in figures.items() if re.fullmatch(r"(setup|hold)_wns_\w+_ps", name)}
    if not slacks:
        sys.exit(f"check_route: {args.timing} holds no slack")
    for name, value in sorted(slacks.items()):
        check, _, scene = re.fullmatch(r"(setup|hold)_(wns)_(\w+)_ps", name).groups()
        state = "pass"
        if value < 0 and is_pending(keys, args.level, f"{check}-{scene}"):
            state = "pending"
        elif value < 0:
            state = "FAIL"
            failures.append(f"{check} at {scene}")
        print(f"{state:8s} {check} slack at {scene} {value:.1f} ps")

    if failures:
        sys.exit(f"check_route: {args.level} fails on {', '.join(failures)}")


if __name__ == "__main__":
    main()
