# ==============================================================================
# netlist.py : gate-level netlist reader shared by the checks
# ==============================================================================

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from check_floorplan import read_lefs  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb)
        self.widths = {}         # vector name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bits]})
        self.assigns = []        # (target bit, source bit)

    def port_bits(self, name):
        for port, _direction, msb, lsb in self.ports:
            if port == name:
                if msb is None:
                    return [port]
                step = -1 if msb >= lsb else 1
                return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
        raise NetlistError(f"{self.name} has no port {name}")


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_modules(paths):
    """Every module of the given netlists, keyed by name."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, None, position
    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
    return msb, lsb, position + 5


def parse_module(tokens, position):
    module = Module(plain(tokens[position]))
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            msb, lsb, position = parse_range(tokens, position + 1)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports.append((name, keyword, msb, lsb))
                position += 1
            position += 1
        elif keyword == "assign":
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            if "=" not in statement:
                raise NetlistError(f"{module.name}: unread assign")
            split = statement.index("=")
            targets = expand(module, statement[:split])
            sources = expand(module, statement[split + 1:])
            if len(targets) != len(sources):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            module.assigns.extend(zip(targets, sources))
            position = end + 1
        else:
            position = parse_instance(module, tokens, position)
    return module, position + 1


def parse_instance(module, tokens, position):
    cell = plain(tokens[position])
    name = plain(tokens[position + 1])
    if tokens[position + 2] != "(":
        raise NetlistError(f"{module.name}: unread statement at {cell} {name}")
    position += 3
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise NetlistError(f"{module.name}: positional connection on {name}")
        pin = plain(tokens[position + 1])
        depth, start = 0, position + 2
        position = start
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        pins[pin] = expand(module, tokens[start + 1:position])
        position += 1
    module.instances[name] = (cell, pins)
    return tokens.index(";", position) + 1


def expand(module, tokens):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            bits.extend("1'b" + digit for digit in digits.zfill(int(width))[-int(width):])
            position += 1
            continue
        name = plain(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            continue
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


def pin_bits(module, modules, cell, pin, bits):
    """Pin names of a connection: a bus pin of a submodule is split into its bits."""
    if len(bits) == 1 and cell not in modules:
        return [(pin, bits[0])]
    if cell in modules:
        port = modules[cell].port_bits(pin)
        if len(port) != len(bits):
            raise NetlistError(f"{module.name}: {len(bits)} bits on {cell} port {pin} of {len(port)}")
        return list(zip(port, bits))
    msb = len(bits) - 1
    return [(f"{pin}[{msb - i}]", bit) for i, bit in enumerate(bits)]


class Connectivity:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, modules, masters):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for pin_name, net in pin_bits(module, modules, cell, pin, bits):
                    self.pin_net[(name, pin_name)] = net
                    if direction(cell, pin_name, modules, masters) == "OUTPUT":
                        self.drivers[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
        for number, (target, source) in enumerate(module.assigns):
            name = f"assign#{number}"
            self.pin_net[(name, "A")] = source
            self.pin_net[(name, "Y")] = target
            self.drivers[target] = (name, "Y")
            self.loads.setdefault(source, []).append((name, "A"))

    def cell(self, instance):
        if instance.startswith("assign#"):
            return "assign"
        return self.module.instances[instance][0]


def direction(cell, pin, modules, masters):
    if cell in modules:
        base = pin.split("[")[0]
        for port, kind, _msb, _lsb in modules[cell].ports:
            if port == base:
                return kind.upper()
        raise NetlistError(f"{cell} has no port {base}")
    master = masters.get(cell)
    if master is None:
        raise NetlistError(f"no LEF for cell {cell}")
    base = pin.split("[")[0]
    entry = master["pins"].get(pin) or master["pins"].get(base)
    if entry is None:
        for name, value in master["pins"].items():
            if name.split("[")[0] == base:
                entry = value
                break
    if entry is None:
        raise NetlistError(f"{cell} has no pin {pin}")
    return entry["direction"]


def masters_from(lefs):
    return read_lefs(lefs)
