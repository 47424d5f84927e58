#!/usr/bin/env python3
# ==============================================================================
# reset_state.py : control outputs known after reset, four-state RTL
# ==============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CONTROL = re.compile(r"(valid|ready|credit|wcredit|busy|idle|irq|pready|pslverr|fail|shift_clk_out)$")
AFTER_CYCLES = 200

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\)\s*;" % module, text, re.S)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    header = match.group(1)
    imports = re.findall(r"\bimport\s+([\w:*]+)\s*[;,]", header)
    ports = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)", header)
    if not ports:
        raise ValueError(f"no ports read for {module} in {path}")
    return imports, [(direction, width or "", name) for direction, width, name in ports]


def write_testbench(path, module, imports, ports, clocks, resets, holds):
    lines = ["`timescale 1ns/1ps", "", "module reset_state_tb;"]
    lines += [f"  import {name};" for name in imports]
    lines.append("")
    for _direction, width, name in ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _d, _w, name in ports))
    lines.append("  );")
    lines.append("")
    for name, period in clocks.items():
        lines.append(f"  always #{period / 2:g} {name} = ~{name};")
    lines.append("")

    controls = [name for direction, _w, name in ports if direction == "output" and CONTROL.search(name)]
    lines.append("  task automatic sample(input string phase);")
    for name in controls:
        lines.append(f'    if ($isunknown({name})) $display("UNKNOWN %s %0t {name} %b", phase, $time, {name});')
    lines.append("  endtask")
    lines.append("")

    first_clock = next(iter(clocks))
    lines.append("  initial begin")
    for direction, _w, name in ports:
        if direction != "input":
            continue
        if name in clocks:
            value = "1'b0"
        elif name in resets:
            value = "1'b0"
        elif name in holds:
            value = holds[name]
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines.append("")
    lines.append("    // Each reset held for its minimum length on its own clock, then released")
    lines.append("    fork")
    for name, (clock, cycles) in resets.items():
        lines.append(f"      begin repeat ({cycles}) @(posedge {clock}); @(negedge {clock}); "
                     f'sample("in reset"); {name} = 1\'b1; end')
    lines.append("    join")
    lines.append("")
    lines.append(f"    repeat ({AFTER_CYCLES}) begin")
    lines.append(f"      @(negedge {first_clock});")
    lines.append('      sample("after reset");')
    lines.append("    end")
    for name in controls:
        lines.append(f'    $display("VALUE {name} %b", {name});')
    for direction, _w, name in ports:
        if direction == "output" and name not in controls:
            lines.append(f'    if ($isunknown({name})) $display("OTHER {name}");')
    lines.append('    $display("RESET STATE DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return controls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--source", required=True, help="file that declares the module")
    parser.add_argument("--file", action="append", required=True, help="RTL and models, in compile order")
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="NAME=CLOCK:CYCLES, active low")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {work}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    clocks = {name: float(period) for name, period in (item.split("=") for item in args.clock)}
    resets = {}
    for item in args.reset:
        name, rule = item.split("=")
        clock, cycles = rule.split(":")
        resets[name] = (clock, int(cycles))
    holds = dict(item.split("=") for item in args.hold)
    if not clocks or not resets:
        sys.exit("reset_state.py: give at least one clock and one reset")

    try:
        imports, ports = read_ports(args.source, args.module)
    except (OSError, ValueError) as error:
        sys.exit(f"reset_state.py: {error}")
    names = {name for _d, _w, name in ports}
    for name in [*clocks, *resets, *holds]:
        if name not in names:
            sys.exit(f"reset_state.py: {args.module} has no port {name}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    controls = write_testbench(work / "reset_state_tb.sv", args.module, imports, ports, clocks, resets, holds)
    print(f"{args.module}: {len(controls)} control outputs: {', '.join(controls)}")
    check(bool(controls), "control outputs found")
    (work / "files.f").write_text("\n".join([*args.file, str(work / "reset_state_tb.sv")]) + "\n")

    command = args.simulate.format(files=work / "files.f", top="reset_state_tb", work=work / "cache")
    start = time.time()
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        check(False, f"simulation ended within {args.timeout} s")
        return finish()
    except OSError as error:
        check(False, f"simulator started ({error})")
        return finish()
    log = result.stdout + result.stderr
    (work / "simulation.log").write_text(log)
    print(f"simulation took {time.time() - start:.0f} s, log {work / 'simulation.log'}")
    ran = result.returncode == 0 and "RESET STATE DONE" in result.stdout
    check(ran, f"simulation ran to its end (exit {result.returncode})")
    if not ran:
        print("\n".join(log.splitlines()[-15:]))
        return finish()

    values = re.findall(r"^VALUE (\S+) (\S+)$", result.stdout, re.M)
    print("values at the end: " + ", ".join(f"{name}={value}" for name, value in values))
    others = re.findall(r"^OTHER (\S+)$", result.stdout, re.M)
    print(f"other outputs with unknown bits at the end, not judged: {', '.join(others) or 'none'}")
    for phase in ("in reset", "after reset"):
        unknown = {}
        for line in result.stdout.splitlines():
            match = re.match(r"UNKNOWN %s (\d+) (\S+)" % phase, line)
            if match:
                unknown.setdefault(match.group(2), int(match.group(1)))
        listed = ", ".join(f"{name} from {when} ps" for name, when in sorted(unknown.items())[:6])
        span = "at the end of each reset" if phase == "in reset" else f"in {AFTER_CYCLES} cycles after it"
        check(not unknown, f"no control output unknown {span} ({len(unknown)} unknown"
              + (f": {listed})" if unknown else ")"))
    return finish()


def finish():
    print(f"\n{len(failures)} rule(s) failed" if failures else "\nevery rule passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
