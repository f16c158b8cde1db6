#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVORS = ("R", "L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports
                if direction is None or self.direction[port] == direction
                for bit in self.bits(port)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def is_cell(master):
    return bool(CELL_SUFFIX.search(master))


def flavor(master):
    match = CELL_SUFFIX.search(master)
    return match.group(1) if match else None


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


def constant_bits(literal):
    size, _, value = literal.partition("'")
    if not value:
        number = int(literal)
        return [str((number >> index) & 1) for index in reversed(range(32))]
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in
                (("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")))]
    elif base == "o":
        bits = [bit for digit in digits for bit in format(int(digit, 8), "03b")]
    else:
        bits = list(format(int(digits), "b"))
    bits = [{"x": "x", "z": "z", "?": "z"}.get(bit, bit) for bit in bits]
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


# structural Verilog as synthesis writes it
class VerilogReader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.position < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise SyntaxError(f"module {module.name}: parameters are not read")
        self.take("(")
        while self.peek()[1] != ")":
            value = self.take()
            if value in ("input", "output", "inout"):
                raise SyntaxError(f"module {module.name}: ANSI ports are not read")
            if value != ",":
                module.ports.append(value)
        self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif self.peek()[0] in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.skip_statement()

    def declaration(self, module):
        kind = self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "number":
            return constant_bits(value)
        name = value[1:] if kind == "escaped" else value
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
            else:
                low = high
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            for target, source in zip(reversed(left), reversed(right)):
                module.aliases[target] = source
            if self.take() == ";":
                return

    def instance(self, module):
        master = self.take()
        name = self.take()
        instance = Instance(name[1:] if name.startswith("\\") else name, master)
        self.take("(")
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance


def def_name(text):
    return text.replace("\\", "")


def read_def(path):
    module = None
    section = None
    pending = ""
    port_bits = {}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    module = Module(stripped.split()[1])
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            pending = f"{pending} {stripped}" if pending else stripped
            if not pending.endswith(";"):
                continue
            statement, pending = pending, ""
            if not statement.startswith("- "):
                continue
            words = statement.split()
            if section == "COMPONENTS":
                name = def_name(words[1])
                module.instances[name] = Instance(name, words[2])
            elif section == "PINS":
                if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
                    continue
                direction = words[words.index("DIRECTION") + 1].lower()
                port_bits[def_name(words[1])] = direction + ("put" if direction in ("in", "out") else "")
            elif section == "NETS":
                net = def_name(words[1])
                # the connections come before the first property, such as a routed net's wires
                connections = statement.split(" + ")[0]
                for pin_owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if pin_owner == "PIN":
                        module.aliases.setdefault(def_name(pin), net)
                    else:
                        module.instances[def_name(pin_owner)].pins[def_name(pin)] = net
    buses = {}
    for bit, direction in port_bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        if base not in buses:
            module.ports.append(base)
            module.direction[base] = direction
            buses[base] = []
        if index is not None:
            buses[base].append(index)
    for base, indices in buses.items():
        if indices:
            module.ranges[base] = (max(indices), min(indices))
    return module


def read(path):
    if path.endswith(".def"):
        return {None: read_def(path)}
    with open(path) as handle:
        return VerilogReader(handle.read()).modules()


def count_masters(path):
    counts = Counter()
    if path.endswith(".def"):
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    counts[line.split()[2]] += 1
        return counts
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign"}
    with open(path) as handle:
        for master, _ in statement.findall(handle.read()):
            if master not in keywords:
                counts[master] += 1
    return counts


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def port_reference(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match:
        return f"{verilog_name(match.group(1))}[{match.group(2)}]"
    return verilog_name(bit)


# widths gives the bus pins of each master, so that an open bit still gets a wire
def write_verilog(module, path, widths):
    signal = {}
    assigns = []
    for bit in module.port_bits():
        net = module.aliases.get(bit)
        if net is None:
            continue
        if net in signal:
            assigns.append(f"  assign {port_reference(bit)} = {signal[net]};")
        else:
            signal[net] = port_reference(bit)

    def reference(net):
        return signal.get(net) or verilog_name(net)

    lines = [f"module {verilog_name(module.name)} ("]
    lines.append(",\n".join(f"  {verilog_name(port)}" for port in module.ports))
    lines.append(");")
    for port in module.ports:
        span = "[{}:{}] ".format(*module.ranges[port]) if port in module.ranges else ""
        lines.append(f"  {module.direction[port]} {span}{verilog_name(port)};")
    wires = {net for instance in module.instances.values() for net in instance.pins.values()}
    lines += [f"  wire {verilog_name(net)};" for net in sorted(wires - set(signal))]
    lines += assigns

    spare = 0
    for instance in module.instances.values():
        if not instance.pins:
            continue
        groups = {}
        for pin, net in instance.pins.items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, nets in groups.items():
            if isinstance(nets, str):
                connections.append(f".{pin}({reference(nets)})")
                continue
            width = widths.get(instance.master, {}).get(pin, max(nets) + 1)
            parts = []
            for index in reversed(range(width)):
                if index in nets:
                    parts.append(reference(nets[index]))
                else:
                    spare += 1
                    lines.append(f"  wire spare_{spare};")
                    parts.append(f"spare_{spare}")
            connections.append(f".{pin}({{{', '.join(parts)}}})")
        lines.append(f"  {instance.master} {verilog_name(instance.name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_widths(paths):
    widths = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_]*)(.*?)\bendmodule", text, re.S):
            found = widths.setdefault(name, {})
            for _, high, low, pin in declaration.findall(body):
                if high:
                    found[pin] = abs(int(high) - int(low)) + 1
    return widths


# The kit has behavioural models of the RVT cells alone. The LVT and SLVT
# cells behave the same, so each file is copied once for each flavor.
def write_cell_models(source, folder):
    os.makedirs(folder, exist_ok=True)
    written = []
    for name in MODEL_FILES:
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        for vt in FLAVORS:
            path = os.path.join(folder, name.replace("RVT", {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]))
            partial = f"{path}.{os.getpid()}"
            with open(partial, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            os.replace(partial, path)
            written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description="netlist helpers for the checks")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write the cell models of every flavor")
    models.add_argument("folder")
    models.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"))
    verilog = commands.add_parser("verilog", help="write a DEF as structural Verilog")
    verilog.add_argument("def_file")
    verilog.add_argument("output")
    verilog.add_argument("--models", nargs="*", default=[], help="sources that give the masters' bus widths")
    arguments = parser.parse_args()

    if arguments.command == "models":
        for path in write_cell_models(arguments.source, arguments.folder):
            print(os.path.abspath(path))
        return 0
    module = read_def(arguments.def_file)
    write_verilog(module, arguments.output, port_widths(arguments.models))
    return 0


if __name__ == "__main__":
    sys.exit(main())
