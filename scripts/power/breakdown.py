#!/usr/bin/env python3
import argparse
import os
import json
import re
import statistics
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gatesim"))
import netlist  # noqa: E402

REPAIR = ("hold", "rebuffer", "split", "load_slew", "max_cap", "fanout", "input", "output", "wire", "remap")
SPARE = "spare_"
KINDS = ("flip-flops", "latches", "clock gates", "clock tree", "other buffers and inverters", "SRAMs",
         "partitions", "other logic", "spare cells", "tie cells", "fill, decap and antenna")
GROUP_BINS = ((1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, None))
GROUPS = {"clock tree": "clock_power_mw", "clock gates": "clock_power_mw", "flip-flops": "sequential_power_mw",
          "latches": "sequential_power_mw", "SRAMs": "macro_power_mw", "partitions": "macro_power_mw"}
TOGGLE_BINS = ((0.0, 0.0), (0.0, 0.001), (0.001, 0.01), (0.01, 0.05), (0.05, 0.2), (0.2, None))
STILL = 0.001
CONE_INPUTS = 10
CONE_DEPTH = 3
TOLERANCE_MW = 0.001


class Fault(Exception):
    pass


def load_json(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        raise Fault(f"{path}: {error}")


# liberty functions, evaluated on truth tables held as integers (one bit per input pattern)
class Function:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.items = []
        for name, constant, mark in self.TOKEN.findall(text.strip()):
            if name:
                self.items.append(("name", name))
            elif constant:
                self.items.append(("constant", constant == "1"))
            elif mark.strip():
                self.items.append(("mark", mark))
        self.position = 0
        self.inputs = set()
        self.table = self.either()
        if self.position != len(self.items):
            raise Fault(f"unparsed function '{text}'")

    def evaluate(self, values):
        return bool(self.table({pin: int(value) for pin, value in values.items()}, 1))

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None)

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in (("mark", "|"), ("mark", "+")):
            self.position += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else self.fold(terms, lambda a, b: a | b)

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == ("mark", "^"):
            self.position += 1
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else self.fold(terms, lambda a, b: a ^ b)

    def both(self):
        terms = [self.unary()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("mark", "&"), ("mark", "*")):
                self.position += 1
            elif not (kind in ("name", "constant") or (kind, value) in (("mark", "("), ("mark", "!"))):
                break
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else self.fold(terms, lambda a, b: a & b)

    @staticmethod
    def fold(terms, operation):
        def table(values, mask):
            result = terms[0](values, mask)
            for term in terms[1:]:
                result = operation(result, term(values, mask))
            return result
        return table

    def unary(self):
        if self.peek() == ("mark", "!"):
            self.position += 1
            inner = self.unary()
            return lambda values, mask: mask ^ inner(values, mask)
        kind, value = self.peek()
        self.position += 1
        if kind == "name":
            self.inputs.add(value)
            term = lambda values, mask: values[value]  # noqa: E731
        elif kind == "constant":
            term = (lambda values, mask: mask) if value else (lambda values, mask: 0)
        elif (kind, value) == ("mark", "("):
            term = self.either()
            if self.peek() != ("mark", ")"):
                raise Fault(f"unbalanced function '{self.text}'")
            self.position += 1
        else:
            raise Fault(f"unparsed function '{self.text}'")
        while self.peek() == ("mark", "'"):
            self.position += 1
            term = (lambda inner: lambda values, mask: mask ^ inner(values, mask))(term)
        return term


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.functions = {}
        self.flags = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def classify(self):
        outputs = self.outputs()
        if "ff" in self.flags:
            return "flop"
        if "clock_gating_integrated_cell" in self.flags:
            return "gate"
        if "latch" in self.flags:
            return "latch"
        if "memory" in self.flags:
            return "memory"
        if not outputs:
            return "physical"
        if any(pin not in self.functions for pin in outputs):
            return "block"
        inputs = self.inputs()
        function = self.functions[outputs[0]]
        if not function.inputs:
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            low, high = function.evaluate({inputs[0]: False}), function.evaluate({inputs[0]: True})
            if (low, high) == (False, True):
                return "buffer"
            if (low, high) == (True, False):
                return "inverter"
        return "logic"


LIBERTY = re.compile(r"""
    (?P<space>\s+)
  | (?P<open>(?P<group>\w+)\s*\((?P<arguments>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<complex>\w+\s*\([^()]*\)\s*;?)
  | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;"\n]*?)\s*(?:;|\n))
""", re.VERBOSE)


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Fault(f"{path} is missing")
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        depth = 0
        position = 0
        while position < len(text):
            match = LIBERTY.match(text, position)
            if not match:
                raise Fault(f"{path}: unparsed text {text[position:position + 60]!r}")
            position = match.end()
            if match.group("open"):
                group = match.group("group")
                argument = match.group("arguments").strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = cells.setdefault(argument, Cell(argument))
                    depth = len(stack)
                elif cell and len(stack) >= 2 and stack[-2][0] == "cell":
                    cell.flags.add(group)
            elif match.group("close"):
                if not stack:
                    raise Fault(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
            elif match.group("simple") and cell:
                key, value = match.group("key"), match.group("value").strip().strip('"')
                inside = [group for group, _ in stack[depth:]]
                if not inside:
                    if key == "clock_gating_integrated_cell":
                        cell.flags.add(key)
                    continue
                if inside not in (["pin"], ["bus"], ["bus", "pin"]):
                    continue
                pin = stack[depth][1].split("[")[0]
                if key == "direction":
                    cell.directions.setdefault(pin, value)
                elif key == "clock" and value == "true":
                    cell.clocks.add(pin)
                elif key == "function":
                    cell.functions[pin] = Function(value)
        if stack:
            raise Fault(f"{path}: {len(stack)} groups left open")
    return cells


def read_libraries(run):
    script = run / "power" / "power.tcl"
    if not script.is_file():
        raise Fault(f"{script} is missing")
    match = re.search(r"^set ::so::libs \[list (.*)\]\s*$", script.read_text(), re.M)
    if not match:
        raise Fault(f"{script} names no libraries")
    return read_liberty(re.findall(r'"([^"]+)"', match.group(1)))


class Row:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total", "kind", "detail", "unit", "subunit")

    def __init__(self, name, cell, values):
        self.name, self.cell = name, cell
        self.internal, self.switching, self.leakage, self.total = values
        self.kind = self.detail = self.unit = self.subunit = ""


def read_instances(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Fault(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = [float(field) * 1000 for field in fields[2:]]
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Fault(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                raise Fault(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = Row(fields[0], fields[1], values)
    if not rows:
        raise Fault(f"{path} lists no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    trailer = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = pattern.match(line)
        if match and not trailer:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line {line!r}")
        elif line.startswith("foreach {objects setter}"):
            trailer = True
        elif not trailer:
            raise Fault(f"{path}:{number}: unparsed line {line!r}")
    if not trailer:
        raise Fault(f"{path} ends without its annotation loop, so it is cut short")
    if not activity:
        raise Fault(f"{path} sets no activity")
    return activity


class Design:
    def __init__(self):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def connect(self, library):
        unknown = sorted({cell for cell in self.cells.values() if cell not in library})
        if unknown:
            raise Fault(f"no library model for {', '.join(unknown[:5])}")
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        for instance, pins in self.pins.items():
            cell = library[self.cells[instance]]
            for pin, net in pins.items():
                direction = cell.directions.get(pin.split("[")[0])
                if direction is None:
                    raise Fault(f"{instance}: {cell.name} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise Fault(f"net {net} has two drivers, {instance} and {self.driver[net][0]}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))


def read_verilog(path, top):
    try:
        modules, _ = netlist.read(path)
    except netlist.ParseError as error:
        raise Fault(str(error))
    if top not in modules:
        raise Fault(f"{path} has no module {top}")
    module = modules[top]
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def bits(name):
        if name not in module.buses:
            return [name]
        high, low = module.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    for left, right in module.aliases:
        a, b = find(left), find(right)
        if a != b:
            if b.split("[")[0] in module.ports:
                parent[a] = b
            else:
                parent[b] = a
    design = Design()
    for port, direction in module.ports.items():
        for bit in bits(port):
            design.ports[bit] = (direction, find(bit))
    for instance in module.instances.values():
        design.cells[instance.name] = instance.cell
        for pin, values in instance.pins.items():
            names = [pin] if len(values) == 1 else [f"{pin}[{len(values) - 1 - index}]" for index in range(len(values))]
            for name, value in zip(names, values):
                if not value.startswith("'"):
                    design.pins[instance.name][name] = find(value)
    return design


def read_def(path):
    design = Design()
    counts = {}
    section = None
    statement = []
    whole = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section, counts[words[0]] = words[0], [int(words[1]), 0]
                continue
            if words[:2] == ["END", section]:
                if counts[section][0] != counts[section][1]:
                    raise Fault(f"{path}: {section} holds {counts[section][1]} items, not {counts[section][0]}")
                section = None
                continue
            if words[0] == "-":
                counts[section][1] += 1
                statement, whole = [], section != "NETS"
            if words[0] == "+" and not whole:
                statement.append(";")
            if not statement or statement[-1] != ";":
                statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace(";", " ")
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                raise Fault(f"{path}: unparsed {section} statement {text[:80]!r}")
            name = fields[1].replace("\\", "")
            if section == "COMPONENTS":
                design.cells[name] = fields[2]
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                net = re.search(r"\+ NET (\S+)", text)
                if not direction or not net:
                    raise Fault(f"{path}: pin {name} has no direction or net")
                if "+ SPECIAL" not in text:
                    design.ports[name] = (direction.group(1).lower(), net.group(1).replace("\\", ""))
            else:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", text)[0]):
                    pin = pin.replace("\\", "")
                    if instance == "PIN":
                        if design.ports.get(pin, (None, None))[1] != name:
                            raise Fault(f"{path}: net {name} names pin {pin}, which joins another net")
                    else:
                        design.pins[instance.replace("\\", "")][pin] = name
            statement = []
    if section is not None:
        raise Fault(f"{path} ends inside {section}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in counts:
            raise Fault(f"{path} has no {section} section")
    return design


def hierarchy(name):
    parts = name.split("$")[0].split(".")
    return parts[:-1], parts[-1]


def register_group(name):
    return collapse(name.split("$")[0])


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


class Level:
    def __init__(self, run, netlist_path):
        self.run = run
        self.report = load_json(run / "report.json")
        try:
            self.top = self.report["top"]
            self.figures = self.report["figures"]
            self.power_check = self.report["checks"]["power"]
            self.power = self.figures["power_mw"]
        except (KeyError, TypeError) as error:
            raise Fault(f"{run / 'report.json'} has no {error} entry")
        if self.power_check.get("status") != "pass":
            raise Fault(f"sign-off's power check reads {self.power_check.get('status')}, not pass")
        self.library = read_libraries(run)
        self.kinds = {name: cell.classify() for name, cell in self.library.items()}
        self.rows = read_instances(run / "power" / "instances.tsv")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        if not Path(netlist_path).is_file():
            raise Fault(f"{netlist_path} is missing")
        if str(netlist_path).endswith(".def"):
            self.design = read_def(netlist_path)
        else:
            self.design = read_verilog(netlist_path, self.top)
        self.design.connect(self.library)
        self.match_netlist(netlist_path)
        self.blocks = self.block_figures()

    def match_netlist(self, path):
        for instance, cell in self.design.cells.items():
            row = self.rows.get(instance)
            if row is None:
                if self.kinds.get(cell) == "physical":
                    continue
                raise Fault(f"{instance} of {path} is not in the instance table")
            if row.cell != cell:
                raise Fault(f"{instance} is {cell} in {path} and {row.cell} in the instance table")
        for row in self.rows.values():
            if row.cell not in self.kinds:
                raise Fault(f"no library model for {row.cell} ({row.name})")
            if row.name not in self.design.cells and self.kinds[row.cell] != "physical":
                raise Fault(f"{row.name} ({row.cell}) of the instance table is not in {path}")

    # blocks count with the power of their own sign-off run
    def block_figures(self):
        figures = {}
        root = Path(os.path.abspath(self.run)).parent.parent.parent
        for source in self.report.get("inputs", {}):
            if re.fullmatch(r"build/signoff/[^/]+/report\.json", source):
                other = load_json(root / source)
                try:
                    status, power = other["checks"]["power"]["status"], other["figures"]["power_mw"]
                except (KeyError, TypeError):
                    raise Fault(f"{root / source} has no power figure")
                if status != "pass":
                    raise Fault(f"the power check of {source.split('/')[2]} reads {status}")
                figures[other.get("top")] = (power, source.split("/")[2])
        for note in self.power_check.get("notes", []):
            match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
            if match and match.group(1) not in figures:
                figures[match.group(1)] = (float(match.group(2)), "the power check's note")
        blocks = {}
        for row in self.rows.values():
            if self.kinds[row.cell] == "block":
                if row.cell not in figures:
                    raise Fault(f"{row.name} ({row.cell}) has no power in the table and no run of its own")
                if row.total != 0.0:
                    raise Fault(f"{row.name} ({row.cell}) draws {row.total} mW in the table and counts again")
                blocks[row.name] = figures[row.cell]
        return blocks

    def rate(self, instance, pin):
        value = self.activity.get(f"{instance}.{pin}" if instance else pin)
        if value is None:
            raise Fault(f"no activity for {instance}.{pin}")
        return value

    def net_activity(self, net):
        instance, pin = self.design.driver.get(net, (None, None))
        if pin is not None:
            return self.rate(instance, pin)
        for instance, pin in self.design.loads.get(net, []):
            return self.rate(instance, pin)
        raise Fault(f"net {net} has neither driver nor load")

    def kind_of(self, instance):
        return self.kinds[self.design.cells[instance]]

    def cell_of(self, instance):
        return self.library[self.design.cells[instance]]

    def passes(self, instance):
        return instance is not None and self.kind_of(instance) in ("buffer", "inverter")

    # clock network: every buffer and inverter between a root and a clock pin
    def trace_clocks(self):
        design = self.design
        self.sinks = []
        self.clock_cells = set()
        self.clock_logic = Counter()
        roots = set()
        for instance, pins in design.pins.items():
            cell = self.cell_of(instance)
            if instance.startswith(SPARE):
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] not in cell.clocks:
                    continue
                path = []
                driver, out = design.driver.get(net, (None, None))
                while self.passes(driver):
                    path.append(driver)
                    net = design.pins[driver][self.cell_of(driver).inputs()[0]]
                    driver, out = design.driver.get(net, (None, None))
                if driver is None and out in design.ports:
                    roots.add((net, out))
                elif driver is not None and self.kind_of(driver) == "gate":
                    roots.add((net, driver))
                else:
                    self.clock_logic[self.design.cells[driver] if driver else "open"] += 1
                    continue
                self.sinks.append((instance, pin))
                self.clock_cells.update(path)
        self.levels = {}
        self.root_of = {}
        for net, name in sorted(roots):
            front = [(net, 0)]
            while front:
                net, depth = front.pop()
                for instance, pin in design.loads.get(net, []):
                    if instance in self.clock_cells and instance not in self.levels:
                        self.levels[instance] = depth + 1
                        self.root_of[instance] = name
                        front.append((design.pins[instance][self.cell_of(instance).outputs()[0]], depth + 1))
        self.roots = sorted(name for _, name in roots)

    def classify(self):
        for row in self.rows.values():
            kind = self.kinds[row.cell]
            prefix = re.match(r"^([a-z_]+?)_?\d+$", row.name)
            repair = prefix.group(1) if prefix and prefix.group(1) in REPAIR else ""
            if row.name.startswith(SPARE):
                row.kind = "spare cells"
            elif kind == "physical":
                row.kind = "fill, decap and antenna"
            elif kind == "tie":
                row.kind = "tie cells"
            elif kind == "flop":
                row.kind = "flip-flops"
            elif kind == "latch":
                row.kind = "latches"
            elif kind == "gate":
                row.kind = "clock gates"
            elif kind == "memory":
                row.kind = "SRAMs"
            elif kind == "block":
                row.kind = "partitions"
            elif row.name in self.clock_cells:
                row.kind = "clock tree"
                row.detail = f"level {self.levels.get(row.name, 0)}"
            elif kind in ("buffer", "inverter"):
                row.kind = "other buffers and inverters"
                row.detail = repair or ("synthesis" if re.fullmatch(r"_\d+_", row.name) else "other")
            else:
                row.kind = "other logic"
                row.detail = repair
            if row.kind not in KINDS:
                raise Fault(f"{row.name}: no kind")

    # units: registers and macros by name, other cells by the nearest endpoint they feed
    def assign_units(self):
        design = self.design
        own = f"({self.top})"
        queue = deque()
        endpoints = ("flip-flops", "latches", "clock gates", "SRAMs", "partitions")
        for row in self.rows.values():
            if row.kind in endpoints:
                path, leaf = hierarchy(row.name)
                if row.kind == "partitions":
                    path = [leaf]
                row.unit = path[0] if path else own
                row.subunit = collapse(path[1]) if len(path) > 1 else "(own registers)"
            elif row.kind in ("clock tree", "spare cells", "fill, decap and antenna"):
                row.unit, row.subunit = f"({row.kind})", ""
        for instance in sorted(design.pins):
            row = self.rows[instance]
            if row.kind not in endpoints:
                continue
            cell = self.cell_of(instance)
            for pin in sorted(design.pins[instance]):
                base = pin.split("[")[0]
                if cell.directions.get(base) == "input" and base not in cell.clocks:
                    queue.append((design.pins[instance][pin], row.unit, row.subunit))
        for port, (direction, net) in sorted(design.ports.items()):
            if direction == "output":
                queue.append((net, "(output ports)", ""))
        while queue:
            net, unit, subunit = queue.popleft()
            driver, _ = design.driver.get(net, (None, None))
            if driver is None:
                continue
            row = self.rows[driver]
            if row.unit:
                continue
            row.unit, row.subunit = unit, subunit
            for pin, source in design.pins[driver].items():
                if self.cell_of(driver).directions.get(pin.split("[")[0]) == "input":
                    queue.append((source, unit, subunit))
        for row in self.rows.values():
            if not row.unit:
                row.unit, row.subunit = "(unreached)", ""

    # internal energy a clock cycle of flip-flops whose D, Q and scan input hold still (a toggle in 1,000 cycles at
    # most), by the value held
    def clock_pin_figures(self):
        still = defaultdict(list)
        for instance, pin in self.sinks:
            if self.kind_of(instance) != "flop":
                continue
            pins = self.design.pins[instance]
            cycles = self.rate(instance, pin)[0] / 2
            if cycles == 0 or any(self.rate(instance, name)[0] > STILL * cycles for name in ("D", "Q", "SCD")
                                  if name in pins):
                continue
            ones = self.rate(instance, "Q")[1]
            if ones < STILL or ones > 1 - STILL:
                still[(self.design.cells[instance], ones > 0.5)].append(self.rows[instance].internal / cycles)
        if not still:
            raise Fault("no clocked flip-flop holds its data, so there is no clock-pin figure")
        self.pin_samples = {key: (statistics.median(values), len(values), min(values), max(values))
                            for key, values in still.items()}
        common = max(still, key=lambda key: len(still[key]))[0]
        self.pin_energy = {}
        for cell, kind in self.kinds.items():
            if kind == "flop":
                source = cell if (cell, False) in still or (cell, True) in still else common
                low = self.pin_samples.get((source, False), self.pin_samples.get((source, True)))[0]
                high = self.pin_samples.get((source, True), self.pin_samples.get((source, False)))[0]
                self.pin_energy[cell] = (low, high)
        self.main_clock = max(self.roots, key=lambda root: sum(1 for name in self.root_of.values() if name == root)
                              if root in self.design.ports else -1)

    # clock-pin power of a flip-flop and its share of the leaf net's switching. The table's clock-pin power depends
    # on the state of D and Q, and a flip-flop whose data moves often reads below the still figure, so its own
    # internal power is taken where it is the lower.
    def clock_cost(self, instance):
        low, high = self.pin_energy[self.design.cells[instance]]
        rate, ones = self.rate(instance, "CLK")[0] / 2, self.rate(instance, "Q")[1]
        pin = min((low * (1.0 - ones) + high * ones) * rate, self.rows[instance].internal)
        net = self.design.pins[instance]["CLK"]
        driver, _ = self.design.driver.get(net, (None, None))
        share = 0.0
        if driver is not None and driver in self.clock_cells:
            share = self.rows[driver].switching / len(self.design.loads[net])
        return pin, share

    # canonical source of a net through buffers and inverters, with its polarity
    def source(self, net):
        inverted = False
        while True:
            driver, _ = self.design.driver.get(net, (None, None))
            if not self.passes(driver) or driver in self.clock_cells:
                return net, inverted
            inverted ^= self.kind_of(driver) == "inverter"
            net = self.design.pins[driver][self.cell_of(driver).inputs()[0]]

    # logic cone of a net: gates within the given depth from it, each source net once
    def cone(self, net, depth):
        def expands(root):
            driver, _ = self.design.driver.get(root, (None, None))
            return driver is not None and self.kind_of(driver) == "logic" and not driver.startswith(SPARE)

        top, inverted = self.source(net)
        distance = {top: 0}
        front = deque([top])
        while front:
            root = front.popleft()
            if distance[root] >= depth or not expands(root):
                continue
            driver, out = self.design.driver[root]
            for pin in self.cell_of(driver).functions[out.split("[")[0]].inputs:
                if pin not in self.design.pins[driver]:
                    raise Fault(f"{driver}: input {pin} is unconnected")
                child = self.source(self.design.pins[driver][pin])[0]
                if child not in distance:
                    distance[child] = distance[root] + 1
                    front.append(child)
        leaves, nodes, made = [], [], {}

        def node(root):
            if root in made:
                return made[root]
            driver, out = self.design.driver.get(root, (None, None))
            if driver is not None and self.kind_of(driver) == "tie":
                made[root] = ("constant", root, self.cell_of(driver).functions[out].evaluate({}))
            elif distance[root] < depth and expands(root):
                function = self.cell_of(driver).functions[out.split("[")[0]]
                terms = {}
                for pin in sorted(function.inputs):
                    child, flipped = self.source(self.design.pins[driver][pin])
                    terms[pin] = ("invert", node(child)) if flipped else node(child)
                made[root] = ("gate", root, function, terms)
            else:
                leaves.append(root)
                made[root] = ("leaf", root)
            nodes.append(made[root])
            return made[root]

        data = node(top)
        return (("invert", data) if inverted else data), leaves, nodes

    @staticmethod
    def table(node, patterns, mask, memo):
        kind = node[0]
        if kind == "constant":
            return mask if node[2] else 0
        if kind == "invert":
            return mask ^ Level.table(node[1], patterns, mask, memo)
        if kind == "leaf":
            return patterns[node[1]]
        key = id(node)
        if key not in memo:
            values = {pin: Level.table(term, patterns, mask, memo) for pin, term in node[3].items()}
            memo[key] = node[2].table(values, mask)
        return memo[key]

    # an enable: a net of the D cone at one value makes D equal Q, whatever the rest is, and Q takes no part in it
    def enable_of(self, instance):
        pins = self.design.pins[instance]
        if "D" not in pins or "Q" not in pins:
            return None
        own = pins["Q"]
        for depth in range(1, CONE_DEPTH + 1):
            data, leaves, nodes = self.cone(pins["D"], depth)
            if len(leaves) > CONE_INPUTS:
                break
            if own not in leaves:
                continue
            size = 1 << len(leaves)
            mask = (1 << size) - 1
            patterns = {}
            for index, leaf in enumerate(leaves):
                patterns[leaf] = sum(1 << code for code in range(size) if code >> index & 1)
            memo = {}
            differs = self.table(data, patterns, mask, memo) ^ patterns[own]
            if not differs:
                continue
            shift = 1 << leaves.index(own)
            found = []
            for node in nodes:
                net = node[1]
                if net == own or node[0] == "constant":
                    continue
                value = self.table(node, patterns, mask, memo)
                if (value & ~patterns[own] & mask) << shift != value & patterns[own]:
                    continue
                for hold in (False, True):
                    holding = value if hold else mask ^ value
                    if holding and not differs & holding:
                        ones = self.net_activity(net)[1]
                        found.append((ones if hold else 1.0 - ones, -len(found), net, hold))
            if found:
                _, _, net, hold = max(found)
                driver, _ = self.design.driver.get(self.source(pins["D"])[0], (None, None))
                return net, hold, self.design.cells.get(driver, "port")
        return None

    def enables(self):
        self.groups = defaultdict(list)
        self.forms = Counter()
        self.plain = []
        for row in self.rows.values():
            if row.kind != "flip-flops" or row.name not in self.design.pins:
                continue
            found = self.enable_of(row.name)
            if found:
                select, hold, form = found
                self.groups[(select, hold)].append(row.name)
                self.forms[form] += 1
            else:
                self.plain.append(row.name)
        gates = [row for row in self.rows.values() if row.kind == "clock gates"]
        self.gate_cost = statistics.mean(row.internal + row.leakage for row in gates) if gates else None
        self.group_rows = []
        for (select, hold), members in self.groups.items():
            high = self.net_activity(select)[1]
            duty = 1.0 - high if hold else high
            pin = share = 0.0
            for member in members:
                member_pin, member_share = self.clock_cost(member)
                pin += member_pin
                share += member_share
            saving = (1.0 - duty) * (pin + share) - (self.gate_cost or 0.0)
            names = Counter(register_group(member) for member in members)
            self.group_rows.append({"select": select, "hold": hold, "size": len(members), "duty": duty,
                                    "pin": pin, "share": share, "saving": saving, "names": names})
        self.group_rows.sort(key=lambda group: (-group["size"], group["select"]))

    def hold_endpoints(self):
        served = Counter()
        pins = Counter()
        for row in self.rows.values():
            if row.detail != "hold" or row.kind != "other buffers and inverters":
                continue
            ends = set()
            front = [self.design.pins[row.name][self.cell_of(row.name).outputs()[0]]]
            seen = set()
            while front:
                net = front.pop()
                for instance, pin in self.design.loads.get(net, []):
                    if instance is None:
                        ends.add(("(output ports)", "port"))
                    elif self.passes(instance) and instance not in seen:
                        seen.add(instance)
                        front.append(self.design.pins[instance][self.cell_of(instance).outputs()[0]])
                    elif not self.passes(instance):
                        kind = self.kind_of(instance)
                        base = pin.split("[")[0]
                        if kind in ("flop", "latch"):
                            ends.add((register_group(instance), base))
                        elif kind in ("memory", "block"):
                            ends.add((collapse(instance), base))
                        elif kind != "physical":
                            ends.add(("(logic)", "logic"))
            for end in ends:
                served[end] += 1
            for name in {pin for _, pin in ends}:
                pins[name] += 1
        return served, pins

    def fanouts(self, detail):
        counts = []
        for row in self.rows.values():
            if row.detail == detail and row.kind == "other buffers and inverters":
                net = self.design.pins[row.name][self.cell_of(row.name).outputs()[0]]
                counts.append(sum(1 for instance, _ in self.design.loads.get(net, [])
                                  if instance is None or self.kind_of(instance) != "physical"))
        return statistics.mean(counts) if counts else 0.0

    def toggles(self, instance):
        clock = self.rate(instance, "CLK")[0] / 2
        if clock == 0.0:
            return None
        return self.rate(instance, "D")[0] / clock


def show(title, header, lines):
    print()
    print(title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    for number, line in enumerate([header] + lines):
        cells = [str(item).ljust(width) if index == 0 else str(item).rjust(width)
                 for index, (item, width) in enumerate(zip(line, widths))]
        print("  " + "  ".join(cells).rstrip())
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f} %" if total else "n/a"


def report_kinds(level):
    rows = level.rows.values()
    own = sum(row.total for row in rows)
    blocks = sum(power for power, _ in level.blocks.values())
    total = own + blocks
    lines = []
    counted = 0
    summed = 0.0
    for kind in KINDS:
        members = [row for row in rows if row.kind == kind]
        if not members:
            continue
        power = sum(row.total for row in members) + (blocks if kind == "partitions" else 0.0)
        counted += len(members)
        summed += power
        lines.append([kind, f"{len(members):,}", mw(power), share(power, total)])
        if kind in ("other buffers and inverters", "other logic"):
            details = Counter(row.detail for row in members)
            for detail in [name for name in REPAIR + ("synthesis", "other", "") if name in details]:
                part = [row for row in members if row.detail == detail]
                label = f"  {detail}" if detail else "  not renamed by repair"
                lines.append([label, f"{len(part):,}", mw(sum(row.total for row in part)),
                              share(sum(row.total for row in part), total)])
    lines.append(["total", f"{counted:,}", mw(summed), "100.0 %"])
    show(f"power by cell kind, {level.top} ({level.run.name})", ["kind", "cells", "mW", "share"], lines)
    if counted != len(level.rows) or abs(summed - total) > TOLERANCE_MW:
        raise Fault(f"the kinds hold {counted} cells and {summed:.6f} mW, the table {len(level.rows)} and {total:.6f}")
    print()
    print(f"  instance table: {len(level.rows):,} rows, {own:.4f} mW")
    for name, (power, source) in sorted(level.blocks.items()):
        print(f"  {name}: {power:.4f} mW from {source}")
    print(f"  sum {total:.4f} mW, report.json power_mw {level.power:.4f} mW, difference {total - level.power:+.6f} mW")
    tolerance = TOLERANCE_MW + sum(0.005 for _, source in level.blocks.values() if source.startswith("the "))
    if abs(total - level.power) > tolerance:
        raise Fault(f"the table sums to {total:.6f} mW, sign-off's power_mw is {level.power:.6f} mW")
    for part, key in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                      ("leakage", "leakage_power_mw")):
        value = sum(getattr(row, part) for row in rows)
        if key in level.figures and abs(value - level.figures[key]) > TOLERANCE_MW:
            raise Fault(f"{part} power sums to {value:.6f} mW, report.json's {key} is {level.figures[key]:.6f}")
        print(f"  {part} {value:.4f} mW (report.json {level.figures.get(key, float('nan')):.4f})")
    sums = Counter()
    for row in rows:
        kind = {"flop": "flip-flops", "latch": "latches"}.get(level.kinds[row.cell], row.kind)
        sums[GROUPS.get(kind, "combinational_power_mw")] += row.total
    sums["macro_power_mw"] += blocks
    lines = []
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in level.figures:
            raise Fault(f"report.json has no {key}")
        lines.append([key, mw(sums[key]), mw(level.figures[key]), f"{sums[key] - level.figures[key]:+.4f}"])
        if abs(sums[key] - level.figures[key]) > tolerance:
            raise Fault(f"the kinds give {key} {sums[key]:.6f}, report.json {level.figures[key]:.6f}")
    show("sign-off's groups against the kinds (clock: tree and gates, sequential: flip-flops and latches, macro: "
         "SRAMs and partitions)", ["group", "kinds mW", "report.json mW", "difference"], lines)


def report_repair(level):
    lines = []
    for detail in REPAIR:
        members = [row for row in level.rows.values() if row.detail == detail]
        if not members:
            continue
        buffers = [row for row in members if row.kind == "other buffers and inverters"]
        lines.append([detail, f"{len(buffers):,}", f"{len(members) - len(buffers):,}",
                      mw(sum(row.total for row in members)), f"{level.fanouts(detail):.1f}"])
    show("repair cells by name prefix", ["prefix", "buffers and inverters", "other cells", "mW", "mean fanout"], lines)
    served, pins = level.hold_endpoints()
    show("hold buffers by the endpoint pin they feed", ["pin", "hold buffers"],
         [[pin, count] for pin, count in sorted(pins.items(), key=lambda item: (-item[1], item[0]))])
    show("hold buffers by endpoint group (the 20 largest)", ["endpoint", "pin", "hold buffers"],
         [[name, pin, count] for (name, pin), count in sorted(served.items(), key=lambda item: (-item[1], item[0]))[:20]])


def report_units(level):
    rows = list(level.rows.values())
    total = sum(row.total for row in rows) + sum(power for power, _ in level.blocks.values())

    def lines_for(key, members):
        enabled = {member for members in level.groups.values() for member in members}
        table = defaultdict(lambda: [0, 0, 0.0, 0, 0.0, 0.0])
        for row in members:
            entry = table[key(row)]
            if row.kind == "flip-flops":
                entry[0] += 1
                entry[1] += row.name in enabled
                entry[2] += row.total
            elif row.kind in ("SRAMs", "partitions"):
                entry[5] += row.total + level.blocks.get(row.name, (0.0, ""))[0]
            else:
                entry[3] += 1
                entry[4] += row.total
        lines = []
        for name, (flops, enables, flop_power, others, other_power, macros) in sorted(
                table.items(), key=lambda item: (-(item[1][2] + item[1][4] + item[1][5]), item[0])):
            power = flop_power + other_power + macros
            lines.append([name, f"{flops:,}", f"{enables:,}", mw(flop_power), f"{others:,}", mw(other_power), mw(macros),
                          mw(power), share(power, total)])
        return lines, table

    header = ["unit", "flip-flops", "with enable", "mW", "other cells", "mW", "macros mW", "total mW", "share"]
    lines, table = lines_for(lambda row: row.unit, rows)
    show(f"power by unit, {level.top}", header, lines)
    for unit, entry in sorted(table.items()):
        power = entry[2] + entry[4] + entry[5]
        members = [row for row in rows if row.unit == unit]
        if power >= 0.15 * total and len({row.subunit for row in members}) > 1:
            deeper, _ = lines_for(lambda row: row.subunit, members)
            show(f"power inside {unit}", header, deeper)


def report_enables(level):
    flops = [row for row in level.rows.values() if row.kind == "flip-flops"]
    print()
    cycles = level.rate(None, level.main_clock)[0] / 2
    print(f"clock-pin figure: internal energy a cycle of a flip-flop whose D, Q and scan input hold still (a toggle in "
          f"{1 / STILL:,.0f} cycles at most), and its power at {level.main_clock} ({cycles / 1e6:.1f} MHz)")
    for (cell, held), (energy, count, low, high) in sorted(level.pin_samples.items()):
        print(f"  {cell} holding {int(held)}: {energy * 1e12:.1f} fJ ({low * 1e12:.1f} to {high * 1e12:.1f}, {count} "
              f"flip-flops), {energy * cycles * 1000:.3f} uW")
    gate = f"{level.gate_cost * 1000:.3f} uW" if level.gate_cost is not None else "none in this level"
    print(f"  clock gate (internal and leakage, mean of this level's own): {gate}")
    enabled = sum(group["size"] for group in level.group_rows)
    print()
    print(f"flip-flops loading through an enable: {enabled:,} of {len(flops):,} in {len(level.group_rows):,} groups")
    print("  D gate: " + ", ".join(f"{form} {count:,}" for form, count in level.forms.most_common()))
    lines = []
    for group in level.group_rows[:30]:
        name, count = group["names"].most_common(1)[0]
        label = name if count == group["size"] else f"{name} and {len(group['names']) - 1} more"
        lines.append([group["select"], "low" if group["hold"] else "high", group["size"], f"{group['duty']:.3f}",
                      mw(group["pin"] + group["share"]), mw(group["saving"]), label])
    show("largest enable groups (enable = select at the given value)",
         ["select net", "loads when", "flip-flops", "enable duty", "clock mW", "gating saves mW", "registers"], lines)
    lines = []
    for low, high in GROUP_BINS:
        members = [group for group in level.group_rows if group["size"] >= low and (high is None or group["size"] <= high)]
        if not members:
            continue
        size = sum(group["size"] for group in members)
        duty = sum(group["duty"] * group["size"] for group in members) / size
        lines.append([f"{low}" if low == high else f"{low} to {high}" if high else f"{low} and more", len(members),
                      f"{size:,}", f"{duty:.3f}", mw(sum(group["pin"] + group["share"] for group in members)),
                      mw(sum(group["saving"] for group in members))])
    show("enable groups by size", ["group size", "groups", "flip-flops", "mean duty", "clock mW", "gating saves mW"],
         lines)
    lines = []
    for least in (1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64):
        members = [group for group in level.group_rows if group["size"] >= least]
        if members:
            lines.append([least, len(members), f"{sum(group['size'] for group in members):,}",
                          mw(sum(group["saving"] for group in members))])
    show("gating every group of at least the given size", ["least size", "clock gates", "flip-flops", "saves mW"],
         lines)
    plain = set(level.plain)
    rates = [(row.name, level.toggles(row.name)) for row in flops if row.name in plain]
    never = [name for name, rate in rates if rate is None]
    rates = [(name, rate) for name, rate in rates if rate is not None]
    lines = []
    for low, high in TOGGLE_BINS:
        members = [name for name, rate in rates if (rate == 0.0 if high == 0.0 else low < rate and
                                                      (high is None or rate <= high))]
        clock = sum(sum(level.clock_cost(name)) for name in members)
        label = "none" if high == 0.0 else f"above {low:.1%}" if high is None else f"{low:.1%} to {high:.1%}"
        lines.append([label, f"{len(members):,}", mw(clock)])
    show(f"flip-flops without an enable by D toggles per clock cycle ({len(never)} never clocked)",
         ["D toggles", "flip-flops", "clock mW"], lines)
    quiet = defaultdict(list)
    for name, rate in rates:
        quiet[register_group(name)].append((rate, name))
    lines = []
    for name, members in sorted(quiet.items(), key=lambda item: (-len(item[1]), item[0])):
        values = [rate for rate, _ in members]
        if len(values) >= 4 and statistics.median(values) < 0.01:
            lines.append([name, len(values), f"{statistics.median(values):.4f}", f"{max(values):.4f}",
                          mw(sum(sum(level.clock_cost(member)) for _, member in members))])
    show("registers without an enable whose D rarely changes (median under 1 % of cycles, 4 bits or more)",
         ["register", "bits", "median", "most", "clock mW"], lines[:40])


def report_registers(level):
    duty = {}
    for group in level.group_rows:
        for member in level.groups[(group["select"], group["hold"])]:
            duty[member] = group["duty"]
    registers = defaultdict(list)
    for row in level.rows.values():
        if row.kind == "flip-flops" and row.name in level.design.pins:
            registers[register_group(row.name)].append(row)
    lines = []
    for name, members in sorted(registers.items(), key=lambda item: (-sum(row.total for row in item[1]), item[0]))[:30]:
        enabled = [duty[row.name] for row in members if row.name in duty]
        toggles = [rate for rate in (level.toggles(row.name) for row in members) if rate is not None]
        lines.append([name, len(members), len(enabled), f"{statistics.mean(enabled):.3f}" if enabled else "",
                      f"{statistics.median(toggles):.4f}" if toggles else "", mw(sum(row.total for row in members)),
                      mw(sum(level.clock_cost(row.name)[0] for row in members))])
    show("registers by power (the 30 largest)",
         ["register", "bits", "with enable", "enable duty", "D toggles", "mW", "clock pins mW"], lines)


def report_clocks(level):
    design = level.design
    sinks = Counter()
    for instance, pin in level.sinks:
        driver, _ = design.driver.get(design.pins[instance][pin], (None, None))
        sinks[driver] += 1
    for root in level.roots:
        members = [instance for instance, name in level.root_of.items() if name == root]
        name = root if root in design.ports else f"{root} (clock gate)"
        if not members:
            print()
            print(f"clock {name}: no buffer, {sinks.get(root, 0)} sinks on its own output")
            continue
        lines = []
        for depth in sorted({level.levels[instance] for instance in members}):
            layer = [instance for instance in members if level.levels[instance] == depth]
            sizes = Counter(design.cells[instance].replace("sg13g2_", "") for instance in layer)
            lines.append([depth, len(layer), ", ".join(f"{cell} {count}" for cell, count in sorted(sizes.items())),
                          sum(sinks.get(instance, 0) for instance in layer),
                          mw(sum(level.rows[instance].total for instance in layer))])
        show(f"clock tree of {name}", ["level", "buffers", "cells", "sinks", "mW"], lines)
    leaves = [count for instance, count in sinks.items() if instance in level.clock_cells]
    gates = [row for row in level.rows.values() if row.kind == "clock gates"]
    tree = [row for row in level.rows.values() if row.kind == "clock tree"]
    print()
    if leaves:
        bins = Counter(next(label for label, top in (("1 to 4", 4), ("5 to 8", 8), ("9 to 16", 16), ("17 to 24", 24),
                                                     ("25 to 32", 32), ("33 and more", None)) if top is None or count <= top)
                       for count in leaves)
        print(f"  sinks per buffer that drives sinks: mean {statistics.mean(leaves):.1f}, median "
              f"{statistics.median(leaves):g}, most {max(leaves)}, {len(leaves)} buffers; "
              + ", ".join(f"{label}: {bins[label]}" for label in ("1 to 4", "5 to 8", "9 to 16", "17 to 24", "25 to 32",
                                                                    "33 and more") if bins[label]))
    pins = sum(level.clock_cost(row.name)[0] for row in level.rows.values()
               if row.kind == "flip-flops" and row.name in design.pins)
    print(f"  clock tree {len(tree)} cells {sum(row.total for row in tree):.3f} mW "
          f"(switching {sum(row.switching for row in tree):.3f}), clock gates {len(gates)} "
          f"{sum(row.total for row in gates):.3f} mW, flip-flop clock pins about {pins:.3f} mW")
    if level.clock_logic:
        print("  clock pins fed by other cells: " + ", ".join(f"{cell} {count}" for cell, count in
                                                            level.clock_logic.most_common()))
    print(f"  report.json clock_power_mw {level.figures.get('clock_power_mw', float('nan')):.3f}")


def write_table(level, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    enable = {}
    for group in level.group_rows:
        for member in level.groups[(group["select"], group["hold"])]:
            enable[member] = (group["select"], f"{group['duty']:.4f}")
    with path.open("w") as handle:
        handle.write("instance\tcell\tkind\tdetail\tunit\tsubunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\t"
                     "enable_net\tenable_duty\td_toggles_per_cycle\tclock_pin_mw\tclock_net_mw\n")
        for row in sorted(level.rows.values(), key=lambda row: row.name):
            toggles = pin = net = ""
            if row.kind == "flip-flops" and row.name in level.design.pins:
                rate = level.toggles(row.name)
                toggles = "" if rate is None else f"{rate:.5f}"
                pin, net = (f"{value:.7f}" for value in level.clock_cost(row.name))
            select, duty = enable.get(row.name, ("", ""))
            handle.write("\t".join([row.name, row.cell, row.kind, row.detail, row.unit, row.subunit,
                                    repr(row.internal), repr(row.switching), repr(row.leakage), repr(row.total),
                                    select, duty, toggles, pin, net]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="where a level's sign-off power goes")
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/<configuration>)")
    parser.add_argument("netlist", type=Path, help="the level's final netlist (.v) or DEF (.def)")
    parser.add_argument("--table", type=Path, help="per-instance TSV (build/power/<configuration>.tsv)")
    arguments = parser.parse_args()
    try:
        level = Level(arguments.run, arguments.netlist)
        level.trace_clocks()
        level.classify()
        level.assign_units()
        level.clock_pin_figures()
        level.enables()
        report_kinds(level)
        report_repair(level)
        report_units(level)
        report_registers(level)
        report_clocks(level)
        report_enables(level)
        table = arguments.table or Path("build") / "power" / f"{arguments.run.resolve().name}.tsv"
        write_table(level, table)
        print()
        print(f"wrote {table}")
    except Fault as fault:
        print(f"breakdown: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
