#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : shift simulation through every scan chain
# ==============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PASSING = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
MARGIN = 64

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

class Tracer:
    """Follows scan paths through one module, and through its submodules' own chains."""

    def __init__(self, module, modules, masters):
        self.module = module
        self.modules = modules
        self.masters = masters
        self.connect = netlist.Connectivity(module, modules, masters)
        self.sub_chains = {}
        self.roots = {}

    def chains_of(self, cell):
        if cell not in self.sub_chains:
            self.sub_chains[cell] = Tracer(self.modules[cell], self.modules, self.masters).trace_all()
        return self.sub_chains[cell]

    def clock_root(self, net):
        start = net
        if start in self.roots:
            return self.roots[start]
        inverted = 0
        for _ in range(200):
            if net not in self.connect.drivers:
                root = "port " + net
                break
            owner, _pin = self.connect.drivers[net]
            cell = self.connect.cell(owner)
            if cell == "assign" or PASSING.match(cell):
                inverted ^= 1 if INVERTING.match(cell) else 0
                net = self.connect.pin_net.get((owner, "A"))
            elif cell.startswith("ICG"):
                net = self.connect.pin_net.get((owner, "CLK"))
            else:
                root = "cell " + owner
                break
            if net is None:
                root = "open"
                break
        else:
            root = "loop"
        if inverted:
            root += " inverted"
        self.roots[start] = root
        return root

    def next_hop(self, net, end):
        """The scan input, submodule input or scan_out port that a net reaches through buffers."""
        frontier, seen, found = [(net, 0)], set(), []
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("end", None, parity))
            for owner, pin in self.connect.loads.get(current, []):
                cell = self.connect.cell(owner)
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", owner, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (owner, pin), parity))
                elif (cell == "assign" or PASSING.match(cell)) and pin == "A":
                    output = self.connect.pin_net.get((owner, "Y"))
                    if output:
                        frontier.append((output, parity ^ (1 if INVERTING.match(cell) else 0)))
        return found

    def trace(self, bit):
        start = f"scan_in[{bit}]"
        end = f"scan_out[{bit}]"
        chain = {"bit": bit, "length": 0, "parity": 0, "clocks": set(), "flops": [], "fault": None}
        net = start
        visited = set()
        while True:
            hops = self.next_hop(net, end)
            if not hops:
                chain["fault"] = f"open after {chain['length']} flops"
                return chain
            if len(hops) > 1:
                chain["fault"] = f"forks after {chain['length']} flops"
                return chain
            kind, target, parity = hops[0]
            chain["parity"] ^= parity
            if kind == "end":
                return chain
            if kind == "flop":
                if target in visited:
                    chain["fault"] = f"loops at {target}"
                    return chain
                visited.add(target)
                chain["length"] += 1
                chain["parity"] ^= 1
                chain["flops"].append(target)
                chain["clocks"].add(self.clock_root(self.connect.pin_net[(target, "CLK")]))
                net = self.connect.pin_net.get((target, "QN"))
                if net is None:
                    chain["fault"] = f"{target} drives nothing"
                    return chain
                continue
            instance, pin = target
            inner_bit = int(pin[len("scan_in["):-1])
            inner = self.chains_of(self.connect.cell(instance))[inner_bit]
            if inner["fault"]:
                chain["fault"] = f"through {instance}: {inner['fault']}"
                return chain
            chain["length"] += inner["length"]
            chain["parity"] ^= inner["parity"]
            chain["flops"].extend(f"{instance}/{flop}" for flop in inner["flops"])
            chain["clocks"].update(f"{instance}/{clock}" for clock in inner["clocks"])
            chain["block"] = instance
            net = self.connect.pin_net.get((instance, f"scan_out[{inner_bit}]"))
            if net is None:
                chain["fault"] = f"{instance} scan_out[{inner_bit}] unconnected"
                return chain

    def trace_all(self):
        bits = len(self.module.port_bits("scan_in"))
        return [self.trace(bit) for bit in range(bits)]

    def scan_flops(self):
        count = 0
        for name, (cell, _pins) in self.module.instances.items():
            if cell.startswith("SDF"):
                count += 1
            elif cell in self.modules:
                count += Tracer(self.modules[cell], self.modules, self.masters).scan_flops()
        return count


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def write_testbench(path, module, args, cycles, seed):
    clock = args.clock
    half = args.period / 2
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, _direction, msb, lsb in module.ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  logic {width}{name};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, *_ in module.ports))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{half:g} {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    for name, direction, _msb, _lsb in module.ports:
        if direction != "input":
            continue
        if name == clock:
            value = "1'b0"
        elif "rst_n" in name:
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    process::self().srandom({seed});",
        "",
        "    // The divider and the clock selects clear while test_mode is low",
        f"    repeat ({4 * args.divider}) @(negedge {clock});",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        f"    repeat ({4 * args.divider}) @(negedge {clock});",
        "",
        f"    for (int session = 0; session < {args.sessions}; session++) begin",
        f"      @(negedge {clock});",
        f"      for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "        for (int chain = 0; chain < $bits(scan_in); chain++)",
        "          scan_in[chain] = $urandom_range(0, 1);",
        f"        repeat ({args.divider}) @(negedge {clock});",
        '        $display("S %0d %0d %b %b", session, cycle, scan_in, scan_out);',
        "      end",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

def read_trace(text, width):
    sessions = {}
    for line in text.splitlines():
        if not line.startswith("S "):
            continue
        fields = line.split()
        if len(fields) != 5 or len(fields[3]) != width or len(fields[4]) != width:
            raise ValueError(f"unparsed line: {line[:80]}")
        session, cycle = int(fields[1]), int(fields[2])
        sessions.setdefault(session, []).append((cycle, fields[3][::-1], fields[4][::-1]))
    return sessions


def shifted(inputs, outputs, chain, delay):
    """Polarity for which scan_out repeats scan_in after delay cycles, or None."""
    for polarity in "01":
        matched = True
        for cycle in range(delay, len(outputs)):
            sent = inputs[cycle - delay][chain]
            seen = outputs[cycle][chain]
            if seen not in "01" or (sent != seen) != (polarity == "1"):
                matched = False
                break
        if matched:
            return int(polarity)
    return None


def judge(chains, sessions, cycles):
    for session, rows in sorted(sessions.items()):
        rows.sort()
        inputs = [row[1] for row in rows]
        outputs = [row[2] for row in rows]
        if len(rows) != cycles:
            check(False, f"session {session}: {len(rows)} of {cycles} shift cycles simulated")
            continue
        wrong = []
        for chain in chains:
            if chain["fault"]:
                continue
            bit, length = chain["bit"], chain["length"]
            polarity = shifted(inputs, outputs, bit, length - 1) if length else None
            if polarity is None or polarity != chain["parity"]:
                seen = [delay + 1 for delay in range(0, cycles - 32)
                        if shifted(inputs, outputs, bit, delay) is not None]
                wrong.append(f"chain {bit}: {length} flops traced, "
                             + (f"pattern seen after {seen[0]}" if seen else "pattern not seen"))
        check(not wrong, f"session {session}: every traced chain shifts its pattern in its length "
              f"({len(wrong)} do not" + (f", first {wrong[0]})" if wrong else ")"))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--divider", type=int, default=1)
    parser.add_argument("--sessions", type=int, default=1)
    parser.add_argument("--block-clock", default="shift_clk", help="shift clock pin of a hardened block")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {work}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in args.netlist:
        if not Path(path).is_file():
            sys.exit(f"scan_shift.py: no netlist {path}")
    try:
        modules = netlist.read_modules(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        masters = netlist.masters_from(args.lef)
        tracer = Tracer(modules[args.top], modules, masters)
        chains = tracer.trace_all()
    except netlist.NetlistError as error:
        check(False, f"netlist read: {error}")
        return finish()
    print(f"{args.top}: {len(chains)} chains, netlists {', '.join(args.netlist)}")

    # Structure
    faults = [chain for chain in chains if chain["fault"]]
    check(not faults, f"every chain runs from scan_in to its scan_out ({len(faults)} do not"
          + (f", first chain {faults[0]['bit']} {faults[0]['fault']})" if faults else ")"))
    lengths = [chain["length"] for chain in chains if not chain["fault"]]
    longest = max(lengths) if lengths else 0
    check(bool(lengths) and min(lengths) > 0, f"every chain holds flops (shortest {min(lengths, default=0)})")
    check(longest <= args.limit, f"chains hold at most {args.limit} flops (longest {longest})")
    mixed = [chain["bit"] for chain in chains if len(chain["clocks"]) > 1]
    check(not mixed, f"each chain on one shift clock ({len(mixed)} mixed"
          + (f", first chain {mixed[0]})" if mixed else ")"))
    on_chains = sum(lengths)
    total = tracer.scan_flops()
    check(on_chains == total, f"every scan flop on a chain ({on_chains} of {total})")
    # Each hardened block shifts on a clock of its own
    block_roots = {}
    for name, (cell, _pins) in sorted(modules[args.top].instances.items()):
        net = tracer.connect.pin_net.get((name, args.block_clock))
        if cell in modules and net is not None:
            block_roots[name] = tracer.clock_root(net)
    if block_roots:
        for name, root in block_roots.items():
            print(f"      {name} {args.block_clock} from {root}")
        check(len(set(block_roots.values())) == len(block_roots),
              f"each block's {args.block_clock} from its own clock root "
              f"({len(set(block_roots.values()))} roots for {len(block_roots)} blocks)")

    clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
    for clock in clocks:
        members = [chain for chain in chains if clock in chain["clocks"]]
        print(f"      {len(members):4d} chains, {sum(c['length'] for c in members):6d} flops on {clock}")

    # Simulation
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cycles = longest + MARGIN
    write_testbench(work / "scan_shift_tb.sv", modules[args.top], args, cycles, args.seed)
    files = [*args.model, *args.netlist, str(work / "scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")
    command = args.simulate.format(files=work / "files.f", top="scan_shift_tb", work=work / "cache")
    print(f"simulating {args.sessions} session(s) of {cycles} shift cycles")
    start = time.time()
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        check(False, f"simulation ended within {args.timeout} s")
        return finish()
    except OSError as error:
        check(False, f"simulator started ({error})")
        return finish()
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    print(f"simulation took {time.time() - start:.0f} s, log {work / 'simulation.log'}")
    ran = result.returncode == 0 and "SHIFT DONE" in result.stdout
    check(ran, f"simulation ran to its end (exit {result.returncode})")
    if not ran:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        return finish()
    width = len(modules[args.top].port_bits("scan_in"))
    try:
        sessions = read_trace(result.stdout, width)
    except ValueError as error:
        check(False, str(error))
        return finish()
    check(len(sessions) == args.sessions, f"{len(sessions)} of {args.sessions} sessions recorded")
    judge(chains, sessions, cycles)
    return finish()


def finish():
    print(f"\n{len(failures)} rule(s) failed" if failures else "\nevery rule passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
