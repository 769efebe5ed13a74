# Gate netlist reader for the project's checks

import gzip
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\\(\S+)"                                  # escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"               # identifier
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"  # based number
    r"|(\d+)"                                   # decimal
    r"|([()\[\]{}:;,.=#])"                      # punctuation
    r"|(\S)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
STRING = re.compile(r'"[^"\n]*"')

KEYWORDS_SKIP = {"timescale", "default_nettype"}


class NetlistError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # (name, direction)
        self.ranges = {}             # name -> (msb, lsb) for vectors
        self.directions = {}
        self.instances = []          # (master, name, {pin: [bits]})
        self.assigns = []            # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        result = []
        for name, direction in self.ports:
            for bit in self.bits(name):
                result.append((bit, direction))
        return result


def tokenize(text):
    text = COMMENT.sub(" ", text)
    text = STRING.sub(" ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, ident, based, decimal, punct, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif ident is not None:
            tokens.append(("id", ident))
        elif based is not None:
            tokens.append(("num", based))
        elif decimal is not None:
            tokens.append(("num", decimal))
        elif punct is not None:
            tokens.append(("p", punct))
        else:
            tokens.append(("other", other))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per = {"b": 1, "o": 3, "h": 4}.get(base)
    if per is None:
        value = int(digits)
        bits = [str((value >> i) & 1) for i in range(width - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per)
        else:
            value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
            bits.extend(str((value >> i) & 1) for i in range(per - 1, -1, -1))
    if len(bits) < width:
        bits = ["0"] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.tokens):
            return self.tokens[index]
        return ("eof", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{text}' at token {self.position}")

    def skip_statement(self):
        while True:
            kind, text = self.take()
            if text == ";" or kind == "eof":
                return

    def range_spec(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                kind, text = self.take()
                if text == "}":
                    return bits
                if text != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near token {self.position}")
        if kind == "num":
            self.take()
            return constant_bits(text)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    second = int(self.take()[1])
                    self.expect("]")
                    step = -1 if first >= second else 1
                    return [f"{text}[{i}]" for i in range(first, second + step, step)]
                self.expect("]")
                return [f"{text}[{first}]"]
            return module.bits(text)
        if text == ")":
            return []
        raise NetlistError(f"{self.path}: unexpected '{text}' in an expression at token {self.position}")

    def declaration(self, module, direction):
        rng = None
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "[":
            rng = self.range_spec()
        while True:
            kind, name = self.take()
            if rng is not None:
                module.ranges[name] = rng
            if direction is not None:
                module.directions[name] = direction
                if name not in [port for port, _ in module.ports]:
                    module.ports.append((name, direction))
                else:
                    module.ports = [(port, direction if port == name else d) for port, d in module.ports]
            kind, text = self.take()
            if text == ";":
                return
            if text == "=":
                self.skip_statement()
                return
            if text != ",":
                raise NetlistError(f"{self.path}: bad declaration near token {self.position}")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                text = self.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
        name = self.take()[1]
        self.expect("(")
        connections = {}
        ordered = []
        while True:
            kind, text = self.peek()
            if text == ")":
                self.take()
                break
            if text == ",":
                self.take()
                continue
            if text == ".":
                self.take()
                pin = self.take()[1]
                self.expect("(")
                bits = self.expression(module)
                self.expect(")")
                connections[pin] = bits
            else:
                ordered.append(self.expression(module))
        self.expect(";")
        if ordered:
            connections["#ordered"] = ordered
        module.instances.append((master, name, connections))

    def parse(self):
        modules = {}
        while self.peek()[0] != "eof":
            kind, text = self.take()
            if text != "module":
                continue
            module = Module(self.take()[1])
            if self.peek()[1] == "(":
                self.take()
                while True:
                    kind, text = self.take()
                    if text == ")":
                        break
                    if text in ("input", "output", "inout"):
                        direction = text
                        rng = None
                        if self.peek()[1] in ("wire", "reg", "logic"):
                            self.take()
                        if self.peek()[1] == "[":
                            rng = self.range_spec()
                        port = self.take()[1]
                        if rng is not None:
                            module.ranges[port] = rng
                        module.directions[port] = direction
                        module.ports.append((port, direction))
                    elif kind == "id":
                        module.ports.append((text, None))
            self.expect(";")
            while True:
                kind, text = self.peek()
                if kind == "eof":
                    raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
                if text == "endmodule":
                    self.take()
                    break
                if text in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, text)
                elif text in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                    self.take()
                    self.declaration(module, None)
                elif text == "assign":
                    self.take()
                    lhs = self.expression(module)
                    self.expect("=")
                    rhs = self.expression(module)
                    self.expect(";")
                    if len(lhs) != len(rhs):
                        width = len(lhs)
                        rhs = (["0"] * width + rhs)[-width:]
                    module.assigns.append((lhs, rhs))
                elif kind == "id" and self.peek(1)[0] == "id" or (kind == "id" and self.peek(1)[1] == "#"):
                    self.take()
                    self.instance(module, text)
                elif text in ("`", "parameter", "localparam", "specify"):
                    self.skip_statement()
                else:
                    raise NetlistError(f"{self.path}: cannot read '{text}' in module {module.name} at token {self.position}")
            missing = [port for port, direction in module.ports if direction is None]
            if missing:
                raise NetlistError(f"{self.path}: module {module.name} gives no direction for {missing[:3]}")
            modules[module.name] = module
        return modules


def read_verilog(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"netlist {path} does not exist")
        with open_text(path) as handle:
            tokens = tokenize(handle.read())
        modules.update(Parser(tokens, path).parse())
    if not modules:
        raise NetlistError(f"no module in {' '.join(paths)}")
    return modules


def kit_lef_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    lef_dir = os.path.join(home, "platforms", "asap7", "lef")
    if not os.path.isdir(lef_dir):
        raise NetlistError(f"{lef_dir} does not exist")
    return sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef"))


class CellLibrary:
    """Pin directions and clock pins of the kit's cells and macros, from LEF."""

    def __init__(self, lef_paths=None):
        self.pins = {}          # master -> {pin base name: direction}
        self.clock_pins = {}    # master -> set of pin base names
        self.kind = {}          # master -> CORE, BLOCK, ...
        for path in lef_paths or kit_lef_files():
            self._read(path)

    def _read(self, path):
        master = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.pins[master] = {}
                    self.clock_pins[master] = set()
                    self.kind[master] = "CORE"
                elif master and words[0] == "CLASS" and pin is None:
                    self.kind[master] = words[1]
                elif master and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif master and pin and words[0] == "DIRECTION":
                    self.pins[master][pin] = words[1].lower()
                elif master and pin and words[0] == "USE" and words[1] == "CLOCK":
                    self.clock_pins[master].add(pin)
                elif master and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None

    def has(self, master):
        return master in self.pins

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return self.pins[master].get(base)

    def is_sequential(self, master):
        return bool(self.clock_pins.get(master)) or self.kind.get(master) == "BLOCK"


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)", re.I)
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def leaf_counts(modules, top, stop_modules=()):
    """Master -> count of leaf cells under module top, not descending into stop_modules."""
    counts = defaultdict(int)

    def walk(name, factor):
        module = modules[name]
        for master, _, _ in module.instances:
            if master in stop_modules:
                continue
            if master in modules:
                walk(master, factor)
            else:
                counts[master] += factor
    walk(top, 1)
    return counts


def def_components(path):
    if not os.path.isfile(path):
        raise NetlistError(f"DEF {path} does not exist")
    counts = defaultdict(int)
    inside = False
    seen = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                seen = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise NetlistError(f"{path}: cannot read component line: {line.strip()}")
                counts[words[2]] += 1
    if not seen:
        raise NetlistError(f"{path}: no COMPONENTS section")
    return counts


def fail(message):
    print(f"error: {message}", file=sys.stderr)


SCAN_PINS = {"SI", "SE"}


class FlatDesign:
    """Leaf cells and nets of a hierarchy, flattened with '/' between instance names."""

    def __init__(self, modules, top, library):
        self.library = library
        self.net_index = {}
        self.net_names = []
        self.sinks = []          # net -> [(instance, pin)]
        self.drivers = []        # net -> [(instance, pin)]
        self.links = []          # net -> [net], no cell between
        self.back_links = []     # net -> [net]
        self.instance_names = []
        self.instance_masters = []
        self.instance_pins = []  # instance -> {pin: [nets]}
        self.boundary = {}       # hierarchical instance path -> {port bit: net}
        self.boundary_master = {}
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.top = modules[top]
        self._expand(modules, self.top, "", None)

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.sinks.append([])
            self.drivers.append([])
            self.links.append([])
            self.back_links.append([])
        return index

    def _link(self, source, target):
        self.links[source].append(target)
        self.back_links[target].append(source)

    def _expand(self, modules, module, prefix, port_map):
        def local(bit):
            if bit in ("0", "1", "x"):
                return None
            if port_map is not None and bit in port_map:
                return port_map[bit]
            return self.net(prefix + bit)

        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                target_net = local(target)
                source_net = local(source)
                if target_net is not None and source_net is not None:
                    self._link(source_net, target_net)

        for master, name, connections in module.instances:
            path = prefix + name
            if "#ordered" in connections:
                raise NetlistError(f"instance {path} connects by order, which is not read")
            if master in modules:
                child = modules[master]
                child_map = {}
                outside = {}
                for port, direction in child.ports:
                    bits = child.bits(port)
                    given = connections.get(port, [])
                    given = (["x"] * len(bits) + given)[-len(bits):] if given else ["x"] * len(bits)
                    for bit, parent_bit in zip(bits, given):
                        inner = self.net(path + "/" + bit)
                        child_map[bit] = inner
                        outside[bit] = inner
                        parent_net = local(parent_bit)
                        if parent_net is None:
                            continue
                        if direction == "input":
                            self._link(parent_net, inner)
                        elif direction == "output":
                            self._link(inner, parent_net)
                        else:
                            self._link(parent_net, inner)
                            self._link(inner, parent_net)
                self.boundary[path] = outside
                self.boundary_master[path] = master
                self._expand(modules, child, path + "/", child_map)
                continue
            if not self.library.has(master):
                raise NetlistError(f"cell {master} of {path} is neither a module nor a kit cell")
            instance = len(self.instance_names)
            self.instance_names.append(path)
            self.instance_masters.append(master)
            pins = {}
            for pin, bits in connections.items():
                direction = self.library.direction(master, pin)
                if direction is None:
                    raise NetlistError(f"cell {master} has no pin {pin} ({path})")
                nets = [local(bit) for bit in bits]
                pins[pin] = nets
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net].append((instance, pin))
                    else:
                        self.sinks[net].append((instance, pin))
            self.instance_pins.append(pins)

    def port_nets(self, name):
        return [self.net_index[bit] for bit in self.top.bits(name) if bit in self.net_index]

    def is_clock_gate(self, instance):
        return self.instance_masters[instance].startswith("ICG")

    def is_register(self, instance):
        master = self.instance_masters[instance]
        return self.library.is_sequential(master) and not master.startswith("ICG")

    def data_pin(self, instance, pin):
        master = self.instance_masters[instance]
        if pin in self.library.clock_pins.get(master, ()) or pin in SCAN_PINS:
            return False
        return True

    def outputs(self, instance):
        master = self.instance_masters[instance]
        nets = []
        for pin, pin_nets in self.instance_pins[instance].items():
            if self.library.direction(master, pin) == "output":
                nets.extend(net for net in pin_nets if net is not None)
        return nets

    def inputs(self, instance):
        master = self.instance_masters[instance]
        nets = []
        for pin, pin_nets in self.instance_pins[instance].items():
            if self.library.direction(master, pin) != "output" and self.data_pin(instance, pin):
                nets.extend(net for net in pin_nets if net is not None)
        return nets

    def cone_forward(self, start_nets, end_nets=frozenset()):
        """Registers whose data pins the nets reach through logic alone, and whether an end net is reached."""
        seen = set(start_nets)
        stack = list(start_nets)
        registers = set()
        reached_end = False
        while stack:
            net = stack.pop()
            if net in end_nets:
                reached_end = True
            for target in self.links[net]:
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
            for instance, pin in self.sinks[net]:
                if self.is_clock_gate(instance) or not self.data_pin(instance, pin):
                    continue
                if self.is_register(instance):
                    registers.add(instance)
                    continue
                for output in self.outputs(instance):
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
        return registers, reached_end

    def cone_backward(self, start_nets):
        """Registers that drive the nets through logic alone."""
        seen = set(start_nets)
        stack = list(start_nets)
        registers = set()
        while stack:
            net = stack.pop()
            for source in self.back_links[net]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
            for instance, pin in self.drivers[net]:
                if self.is_clock_gate(instance):
                    continue
                if self.is_register(instance):
                    registers.add(instance)
                    continue
                for net_in in self.inputs(instance):
                    if net_in not in seen:
                        seen.add(net_in)
                        stack.append(net_in)
        return registers
