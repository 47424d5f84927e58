#!/usr/bin/env python3
# ==============================================================================
# trace_summary.py
# Counterexample of a Murphi run as numbered steps
# ==============================================================================

import re
import sys

# ==============================================================================
# Pipeline model choices
# ==============================================================================

LINES = 2
ENTRY_GRANTS = ["old-line read", "live write", "host read", "snapshot live read",
                "bucket fetch", "log append"]
ENTRIES = 2
POOL_DEPTH = 2


def host_choice(h):
    if h == 0:
        return None
    kind = ["live read", "snapshot read", "write"][min((h - 1) // LINES, 2)]
    return "%s of line %d" % (kind, (h - 1) % LINES)


def grant_choice(c):
    if c < ENTRIES * len(ENTRY_GRANTS):
        return "entry %d %s" % (c // len(ENTRY_GRANTS), ENTRY_GRANTS[c % len(ENTRY_GRANTS)])
    return ["write-back fetch", "write-back bucket write", None][c - ENTRIES * len(ENTRY_GRANTS)]


def cycle_step(params):
    parts = []
    request = host_choice(int(params["h"]))
    if request:
        parts.append("host sends " + request)
    grant = grant_choice(int(params["c"]))
    if grant:
        parts.append("DRAM issues " + grant)
    if int(params["p"]) < POOL_DEPTH:
        parts.append("response %s returns" % params["p"])
    return "; ".join(parts) if parts else "idle cycle"

# ==============================================================================
# Trace
# ==============================================================================


def summarize(text):
    failure = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    if not failure:
        return None
    lines = ["failure: " + failure.group(1).strip()]
    step = 0
    for match in re.finditer(r'^(?:Rule|Startstate) "([^"]+)"(?:, (.*?))? fired\.', text, re.M):
        name, args = match.group(1), match.group(2) or ""
        params = dict(item.split(": ", 1) for item in args.split(", ") if ": " in item)
        if name == "cycle":
            description = "cycle: " + cycle_step(params)
        else:
            description = name + (" (" + args + ")" if args else "")
        lines.append("%3d  %s" % (step, description))
        step += 1
    return "\n".join(lines)


def main():
    text = open(sys.argv[1]).read()
    summary = summarize(text)
    if summary is None:
        print("no counterexample in " + sys.argv[1])
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
