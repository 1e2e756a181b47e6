import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},.;:=#])
""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            yield kind, value, match.start(), match.end()
        position = match.end()


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []
        self.end = 0


def _bits(module, base, select):
    if select is None:
        if base in module.buses:
            high, low = module.buses[base]
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        return [base]
    if len(select) == 1:
        return [f"{base}[{select[0]}]"]
    high, low = select
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


def _constant(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"'{int(text) & 1}"]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if any(c in "xz?" for c in digits):
        return ["'x"] * width
    value = int(digits, base)
    return [f"'{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


# flat structural netlists: modules of cell instances, nets and assigns
def read(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    modules = {}
    index = 0
    count = len(stream)

    def expect(value):
        nonlocal index
        if index >= count or stream[index][1] != value:
            found = stream[index][1] if index < count else "end of file"
            raise ParseError(f"{path}: expected {value!r}, found {found!r}")
        index += 1

    def select():
        nonlocal index
        if index < count and stream[index][1] == "[":
            index += 1
            high = int(stream[index][1])
            index += 1
            if stream[index][1] == ":":
                low = int(stream[index + 1][1])
                index += 2
                expect("]")
                return (high, low)
            expect("]")
            return (high,)
        return None

    def expression(module):
        nonlocal index
        kind, value, _, _ = stream[index]
        if value == "{":
            index += 1
            bits = []
            while True:
                bits.extend(expression(module))
                if stream[index][1] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if value == ")":
            return []
        index += 1
        if kind == "number":
            return _constant(value)
        if kind in ("name", "escaped"):
            return _bits(module, value, select())
        raise ParseError(f"{path}: unexpected {value!r} in a connection")

    while index < count:
        kind, value, _, _ = stream[index]
        if value != "module":
            raise ParseError(f"{path}: expected a module, found {value!r}")
        index += 1
        module = Module(stream[index][1])
        index += 1
        while stream[index][1] != ";":
            index += 1
        index += 1
        while True:
            kind, value, start, _ = stream[index]
            if value == "endmodule":
                module.end = start
                index += 1
                break
            if value in ("input", "output", "inout", "wire"):
                index += 1
                width = select()
                names = []
                while True:
                    names.append(stream[index][1])
                    index += 1
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
                for name in names:
                    if width is not None:
                        module.buses[name] = width
                    if value != "wire":
                        module.ports[name] = value
                continue
            if value == "assign":
                index += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.aliases.extend(zip(left, right))
                continue
            cell = value
            index += 1
            if stream[index][1] == "#":
                raise ParseError(f"{path}: parameterized instance of {cell}")
            instance = Instance(cell, stream[index][1], start)
            index += 1
            expect("(")
            while stream[index][1] != ")":
                expect(".")
                pin = stream[index][1]
                index += 1
                expect("(")
                instance.pins[pin] = expression(module)
                expect(")")
                if stream[index][1] == ",":
                    index += 1
            index += 1
            instance.end = stream[index][3]
            expect(";")
            if instance.name in module.instances:
                raise ParseError(f"{path}: instance {instance.name} appears twice")
            module.instances[instance.name] = instance
        modules[module.name] = module
    return modules, text


# pin directions of the cell and macro models, and which cells are flip-flops or latches
def read_library(paths):
    directions = {}
    sequential = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", text,
                                 re.MULTILINE | re.DOTALL):
            name, body = match.group(1), match.group(3)
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?([^;]*);",
                                           body, re.MULTILINE):
                for pin in declaration.group(3).split(","):
                    pin = pin.strip()
                    if pin:
                        pins[pin] = declaration.group(1)
            directions.setdefault(name, pins)
            if re.search(r"\bihp_dff", body):
                sequential[name] = "flop"
            elif re.search(r"\bihp_latch", body) and "GCLK" not in pins:
                sequential[name] = "latch"
    return directions, sequential


# the driver of every net bit of a module
class Nets:

    def __init__(self, module, directions):
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a != b:
                # ports name the net they join
                if b in module.ports or b.split("[")[0] in module.ports:
                    parent[a] = b
                else:
                    parent[b] = a
        self.find = find
        self.driver = {}
        self.port_bits = {}
        for port, direction in module.ports.items():
            for bit in _bits(module, port, None):
                net = find(bit)
                self.port_bits[bit] = net
                if direction == "input":
                    self.driver[net] = ("port", bit)
        self.unknown_cells = set()
        for instance in module.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise ParseError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]
                for name, bit in zip(names, bits):
                    if bit.startswith("'"):
                        continue
                    net = find(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise ParseError(f"net {net} has two drivers, {instance.name} and another")
                        self.driver[net] = (instance, name)

    def pin_net(self, instance, pin):
        base, _, bit = pin.partition("[")
        bits = instance.pins.get(base)
        if bits is None:
            return None
        if bit:
            position = len(bits) - 1 - int(bit.rstrip("]"))
            value = bits[position]
        else:
            value = bits[0]
        return None if value.startswith("'") else self.find(value)
