#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SIMULATOR = os.path.join(ROOT, "tools", "gatesim.sh")
MARGIN = 128
TIMEOUT = 1200

PART_MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
TOP_MACRO = "RM_IHPSG13_2P_512x16_c2_bm_bist"
SRAM_ENABLES = {"A_MEN": "A_CLK", "A_BIST_MEN": "A_BIST_CLK", "B_MEN": "B_CLK", "B_BIST_MEN": "B_BIST_CLK"}


class Failure(Exception):
    pass


def kit(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Failure("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.ref", *parts)
    if not os.path.isfile(path):
        raise Failure(f"missing kit file {path}")
    return path


def cell_models():
    return kit("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"), kit("sg13g2_stdcell", "verilog", "sg13g2_udp.v")


# The bench's model of the two-port macro flags an access next to a BIST_EN change. In shift the
# bank controls carry the scan pattern, so the scan runs take the kit's model, which has no checks.
def sram_models(level, checked):
    files = [kit("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [kit("sg13g2_sram", "verilog", f"{name}.v") for name in PART_MACROS]
    if level == "top" and checked:
        files.append(os.path.join(ROOT, "tb", "models", f"{TOP_MACRO}.v"))
    elif level == "top":
        files.append(kit("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
        files.append(kit("sg13g2_sram", "verilog", f"{TOP_MACRO}.v"))
    return files


def library(level, part_path=None):
    paths = list(cell_models()) + [kit("sg13g2_sram", "verilog", f"{name}.v") for name in PART_MACROS]
    if level == "top":
        paths.append(kit("sg13g2_sram", "verilog", f"{TOP_MACRO}.v"))
    directions, sequential = netlist.read_library(paths)
    if part_path:
        modules, _ = netlist.read(part_path)
        part = modules["sccc_part"]
        directions["sccc_part"] = dict(part.ports)
    return directions, sequential


# A run-time copy of the kit's cell models gets 0.1 ns on every register output. Each clock tree
# buffer adds a delta cycle in a zero-delay run, and without the delay a register behind a deeper
# branch can take its neighbour's new value. Clock gates keep their zero delay.
def write_cells(work):
    cells, primitives = cell_models()
    with open(cells) as handle:
        text = handle.read()

    def delay(match):
        body = match.group(0)
        if not re.search(r"\bihp_(dff|latch)", body) or re.search(r"\bGCLK\b", body):
            return body
        return re.sub(r"^(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", r"\1\2 #0.1 (\3,", body, flags=re.MULTILINE)

    patched = re.sub(r"^module\s.*?^endmodule", delay, text, flags=re.MULTILINE | re.DOTALL)
    if patched.count("#0.1") < 10:
        raise Failure("the cell models did not take the register output delay")
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "sg13g2_stdcell_delayed.v")
    with open(target, "w") as handle:
        handle.write(patched)
    return [target, primitives]


# scan chain trace
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


def through_buffers(nets, net, limit=64):
    inverted = False
    for _ in range(limit):
        driver = nets.driver.get(net)
        if driver is None or driver[0] == "port":
            return net, driver, inverted
        instance = driver[0]
        if not PASS_CELLS.match(instance.cell):
            return net, driver, inverted
        if "_inv_" in instance.cell:
            inverted = not inverted
        net = nets.pin_net(instance, "A")
    return net, None, inverted


def clock_source(nets, net):
    for _ in range(64):
        driver = nets.driver.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return driver[1]
        instance = driver[0]
        if instance.cell in TIE_CELLS:
            return "tied"
        pin = "CLK" if "CLK" in instance.pins else "A"
        if pin not in instance.pins:
            return instance.name
        net = nets.pin_net(instance, pin)
        if net is None:
            return "tied"
    return "deep"


def trace(netlist_path, level, part=None):
    directions, sequential = library(level, part["netlist"] if part else None)
    modules, _ = netlist.read(netlist_path)
    name = "sccc_top" if level == "top" else "sccc_part"
    if name not in modules:
        raise Failure(f"{netlist_path} holds no module {name}")
    module = modules[name]
    nets = netlist.Nets(module, directions)
    unknown = nets.unknown_cells - {"sccc_part"} if level == "top" else nets.unknown_cells
    if unknown:
        raise Failure(f"cells without a model: {' '.join(sorted(unknown))}")

    faults = []
    chains = []
    on_chain = {}
    partition_chains = {}
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise Failure(f"{netlist_path}: no scan ports")
    count = len(netlist._bits(module, "scan_out", None))

    for chain in range(count):
        net = nets.port_bits[f"scan_out[{chain}]"]
        elements = []
        inverted = False
        start = None
        for _ in range(200000):
            net, driver, flipped = through_buffers(nets, net)
            inverted ^= flipped
            if driver is None:
                faults.append(f"chain {chain} is open at net {net}")
                break
            if driver[0] == "port":
                start = driver[1]
                if start != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} starts at port {start}")
                break
            instance, pin = driver
            kind = sequential.get(instance.cell)
            if kind == "flop" and "SCD" in instance.pins:
                if instance.name in on_chain:
                    faults.append(f"{instance.name} is met twice (chains {on_chain[instance.name]} and {chain})")
                    break
                on_chain[instance.name] = chain
                enable, enable_driver, enable_inverted = through_buffers(nets, nets.pin_net(instance, "SCE"))
                if enable_driver is None or enable_driver[0] != "port" or enable_driver[1] != "scan_en" or enable_inverted:
                    faults.append(f"{instance.name} takes its scan enable from net {enable}, not from scan_en")
                elements.append({"kind": "flop", "name": instance.name,
                                 "clock": clock_source(nets, nets.pin_net(instance, "CLK"))})
                net = nets.pin_net(instance, "SCD")
            elif kind == "latch":
                if instance.name in on_chain:
                    faults.append(f"{instance.name} is met twice")
                    break
                on_chain[instance.name] = chain
                elements.append({"kind": "latch", "name": instance.name,
                                 "clock": clock_source(nets, nets.pin_net(instance, "GATE_N"))})
                net = nets.pin_net(instance, "D")
            elif instance.cell == "sccc_part" and part is not None:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    faults.append(f"chain {chain} leaves {instance.name} on pin {pin}")
                    break
                index = int(match.group(1))
                key = (instance.name, index)
                if key in partition_chains:
                    faults.append(f"{instance.name} chain {index} is met twice")
                    break
                partition_chains[key] = chain
                segment = part["chains"][index]
                inverted ^= segment["inverted"]
                elements.append({"kind": "partition", "name": f"{instance.name} chain {index}",
                                 "length": segment["length"],
                                 "clock": clock_source(nets, nets.pin_net(instance, "clk"))})
                net = nets.pin_net(instance, f"scan_in[{index}]")
            else:
                faults.append(f"chain {chain} passes {instance.name} ({instance.cell}) on pin {pin}")
                break
            if net is None:
                faults.append(f"chain {chain} is tied off at {elements[-1]['name']}")
                break
        else:
            faults.append(f"chain {chain} does not end")
        elements.reverse()

        # a change of clock along the chain needs a lockup latch
        previous = None
        latched = False
        for element in elements:
            if element["kind"] == "latch":
                latched = True
                continue
            if previous and element["clock"] != previous["clock"] and not latched:
                faults.append(f"chain {chain} changes from {previous['clock']} to {element['clock']} at "
                              f"{element['name']} without a lockup latch")
            previous = element
            latched = False

        length = sum(e.get("length", 1) for e in elements if e["kind"] != "latch")
        chains.append({"index": chain, "length": length, "inverted": inverted, "start": start,
                       "flops": sum(1 for e in elements if e["kind"] == "flop"),
                       "latches": [e["name"] for e in elements if e["kind"] == "latch"],
                       "partitions": [e["name"] for e in elements if e["kind"] == "partition"],
                       "segments": segments(elements),
                       "elements": [e["name"] for e in elements]})

    # registers on no chain
    spare = []
    for instance in module.instances.values():
        kind = sequential.get(instance.cell)
        if kind is None or instance.name in on_chain:
            continue
        clock_pin = "CLK" if kind == "flop" else "GATE_N"
        clock = clock_source(nets, nets.pin_net(instance, clock_pin))
        if clock == "tied":
            spare.append(instance.name)
        elif "SCD" in instance.pins:
            faults.append(f"scan flip-flop {instance.name} lies on no chain")
        else:
            faults.append(f"{instance.name} ({instance.cell}, clock {clock}) is no scan register and lies on no chain")
    if part is not None:
        for instance in module.instances.values():
            if instance.cell != "sccc_part":
                continue
            for index in range(len(part["chains"])):
                if (instance.name, index) not in partition_chains:
                    faults.append(f"{instance.name} chain {index} lies on no chain")

    registers = sum(1 for i in module.instances.values() if sequential.get(i.cell) == "flop")
    return {"level": level, "netlist": os.path.abspath(netlist_path), "chains": chains, "faults": faults,
            "spare_registers": spare, "registers": registers,
            "scan_registers": sum(1 for n in on_chain if sequential.get(module.instances[n].cell) == "flop"),
            "partition_instances": sorted({k[0] for k in partition_chains})}


def segments(elements):
    parts = []
    for element in elements:
        if element["kind"] == "flop":
            label = element["clock"]
            if parts and parts[-1][0] == label:
                parts[-1][1] += 1
            else:
                parts.append([label, 1])
        elif element["kind"] == "latch":
            parts.append([f"latch on {element['clock']}", 0])
        else:
            parts.append([element["name"], element["length"]])
    return " | ".join(f"{label} {count}" if count else label for label, count in parts)


def traced(args, work):
    part = None
    if args.level == "top":
        part = trace(args.part_netlist, "part")
        if part["faults"]:
            raise Failure("partition netlist: " + "; ".join(part["faults"][:10]))
    result = trace(args.netlist, args.level, part)
    with open(os.path.join(work, "chains.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    for chain in result["chains"]:
        print(f"trace: chain {chain['index']}: {chain['length']} cycles, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}: {chain['segments']}")
    print(f"trace: {result['scan_registers']} of {result['registers']} flip-flops on chains, "
          f"{len(result['spare_registers'])} spare registers with a tied clock")
    for fault in result["faults"]:
        print(f"trace: FAULT {fault}")
    return result


# SRAM macros by module name, through the partition instances at the top
def sram_pins(netlist_path, level, part_path=None):
    modules, _ = netlist.read(netlist_path)
    if level == "top":
        part_modules, _ = netlist.read(part_path)
        modules = {**part_modules, **modules}
    directions, _ = library(level)
    macros = PART_MACROS + [TOP_MACRO]
    found = []

    def walk(module, prefix):
        for instance in module.instances.values():
            if instance.cell in macros:
                for pin, clock in SRAM_ENABLES.items():
                    if pin in directions[instance.cell]:
                        found.append({"path": prefix + [instance.name], "cell": instance.cell, "pin": pin,
                                      "clock": clock})
            elif instance.cell.startswith("RM_IHPSG13_"):
                raise Failure(f"{instance.name} is a macro of unknown kind {instance.cell}")
            elif instance.cell in modules:
                walk(modules[instance.cell], prefix + [instance.name])

    walk(modules["sccc_top" if level == "top" else "sccc_part"], [])
    if not found:
        raise Failure(f"{netlist_path} holds no SRAM macro")
    return found


def hierarchical(path):
    return ".".join(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} " for part in path)


def write_monitors(work, pins):
    with open(os.path.join(work, "gatesim_macros.svh"), "w") as handle:
        for number, pin in enumerate(pins):
            macro = "dut." + hierarchical(pin["path"])
            name = ".".join(pin["path"]) + " " + pin["pin"]
            handle.write(f'gate_sram_idle #(.NAME("{name}")) u_sram_idle_{number} (.tester(clk), '
                         f'.clock({macro}.{pin["clock"]}), .enable({macro}.{pin["pin"]}), '
                         f'.active(shifting), .report(done));\n')


# simulation
def simulate(work, top, sources, defines, log_name, seed=1):
    listing = os.path.join(work, f"{top}.f")
    with open(listing, "w") as handle:
        for define in defines:
            handle.write(f"+define+{define}\n")
        handle.write(f"+incdir+{work}\n")
        for source in sources:
            handle.write(source + "\n")
    if not os.access(SIMULATOR, os.X_OK):
        raise Failure(f"the simulator hook {SIMULATOR} is missing")
    threads = os.environ.get("TOOL_THREADS", "4")
    log = os.path.join(work, log_name)
    began = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([SIMULATOR, threads, top, str(seed), listing], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT, cwd=work)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    elapsed = time.time() - began
    with open(log) as handle:
        text = handle.read()
    for line in [line for line in text.splitlines() if line.startswith("ERROR")][:5]:
        print(line)
    return code, text, elapsed, log


def design_sources(args, work, checked):
    sources = write_cells(work) + sram_models(args.level, checked)
    if args.level == "top":
        sources += [os.path.abspath(args.part_netlist), os.path.abspath(args.netlist)]
    else:
        sources.append(os.path.abspath(args.netlist))
    return sources


def scan(args):
    work = prepare(args.work)
    result = traced(args, work)
    expected = result
    if args.expect:
        with open(args.expect) as handle:
            expected = json.load(handle)
        print(f"scan: lengths expected from {args.expect}")
    if len(expected["chains"]) != len(result["chains"]):
        raise Failure("the expected trace has another number of chains")
    lengths = [c["length"] for c in expected["chains"]]
    inverted = [int(c["inverted"]) for c in expected["chains"]]
    with open(os.path.join(work, "gatesim_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        handle.write(f"localparam int CHAIN_CYCLES = {max(lengths) + MARGIN};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{{{', '.join(map(str, inverted))}}};\n")
    pins = sram_pins(args.netlist, args.level, args.part_netlist)
    write_monitors(work, pins)
    print(f"sram: {len({'.'.join(p['path']) for p in pins})} macros, {len(pins)} enable pins checked in shift")
    top = f"{args.level}_scan_tb"
    benches = [os.path.join(ROOT, "tb", "gate", name)
               for name in ("gate_scan_shift.sv", "gate_sram_idle.sv", f"{top}.sv")]
    sources = design_sources(args, work, False) + benches
    code, text, elapsed, log = simulate(work, top, sources, ["FUNCTIONAL"], "scan.log")
    verdicts = {}
    idle = {}
    for line in text.splitlines():
        match = re.match(r"gatesim scan: chain (\d+) (PASS|FAIL)\b(.*)", line)
        if match:
            verdicts[int(match.group(1))] = match.group(2)
            print(line)
        elif line.startswith("gatesim scan: cycles"):
            print(line)
        match = re.match(r"gatesim sram: (\S+) (\S+) (PASS|FAIL) (.*)", line)
        if match:
            idle[(match.group(1), match.group(2))] = (match.group(3), match.group(4))
            print(line)
    problems = list(result["faults"])
    if code != 0:
        problems.append(f"the simulator ended with {code} (log {log})")
    for chain in range(len(lengths)):
        if chain not in verdicts:
            problems.append(f"no verdict for chain {chain}")
        elif verdicts[chain] != "PASS":
            problems.append(f"chain {chain} fails")
    for pin in pins:
        key = (".".join(pin["path"]), pin["pin"])
        if key not in idle:
            problems.append(f"no SRAM verdict for {key[0]} {key[1]}")
        elif idle[key][0] != "PASS":
            problems.append(f"SRAM {key[0]} {key[1]} not idle in shift: {idle[key][1]}")
    print(f"scan: simulation took {elapsed:.0f} s")
    return finish("scan", args.level, problems)


def reset(args):
    work = prepare(args.work)
    top = f"{args.level}_reset_tb"
    sources = design_sources(args, work, True) + [os.path.join(ROOT, "tb", "gate", f"{top}.sv")]
    code, text, elapsed, log = simulate(work, top, sources, ["FUNCTIONAL"], "reset.log")
    problems = []
    verdict = None
    for line in text.splitlines():
        if line.startswith("gatesim reset:"):
            print(line)
            match = re.match(r"gatesim reset: (PASS|FAIL)\b", line)
            if match:
                verdict = match.group(1)
    if code != 0:
        problems.append(f"the simulator ended with {code} (log {log})")
    if verdict != "PASS":
        problems.append("no passing verdict from the testbench")
    print(f"reset: simulation took {elapsed:.0f} s")
    return finish("reset", args.level, problems)


def prepare(work):
    os.makedirs(work, exist_ok=True)
    return os.path.abspath(work)


def finish(check, level, problems):
    for problem in problems:
        print(f"{check}: FAIL {problem}")
    if problems:
        print(f"{check} {level}: FAIL ({len(problems)} problems)")
        return 1
    print(f"{check} {level}: PASS")
    return 0


# damaged copies of a netlist
def damage(args):
    level = args.level
    directions, sequential = library(level, args.part_netlist if level == "top" else None)
    modules, text = netlist.read(args.netlist)
    module = modules["sccc_top" if level == "top" else "sccc_part"]
    nets = netlist.Nets(module, directions)
    edits = []
    extra = []

    def pin_text(instance, pin):
        match = re.search(r"\.%s\s*\(" % re.escape(pin), text[instance.start:instance.end])
        if not match:
            raise Failure(f"{instance.name} has no pin {pin}")
        begin = instance.start + match.end()
        depth = 1
        position = begin
        while depth:
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        return begin, position - 1

    def spell(net):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
        if match and match.group(1) in module.buses:
            return net
        return f"\\{net} " if re.search(r"[^A-Za-z0-9_]", net) else net

    def reconnect(instance, pin, net):
        begin, end = pin_text(instance, pin)
        edits.append((begin, end, spell(net)))

    # registers of a chain from its scan output back to the partition or the scan input
    def chain_members(chain):
        members = []
        net = nets.port_bits[f"scan_out[{chain}]"]
        while True:
            net, driver, _ = through_buffers(nets, net)
            if driver is None or driver[0] == "port" or driver[0].cell == "sccc_part":
                return members
            members.append(driver[0])
            net = nets.pin_net(driver[0], "SCD" if sequential[driver[0].cell] == "flop" else "D")

    def control_register(port):
        if port not in nets.port_bits:
            raise Failure(f"no port {port}")
        _, driver, _ = through_buffers(nets, nets.port_bits[port])
        if driver is None or driver[0] == "port" or sequential.get(driver[0].cell) != "flop":
            raise Failure(f"{port} is not driven by a register")
        return driver[0]

    if args.kind == "scan-bypass":
        # a flop in the middle of the chain drops out: its successor takes the chain from its predecessor
        members = [m for m in chain_members(args.chain) if sequential[m.cell] == "flop"]
        if len(members) < 3:
            raise Failure(f"chain {args.chain} has too few flip-flops of its own")
        victim, successor = members[len(members) // 2], members[len(members) // 2 - 1]
        reconnect(successor, "SCD", nets.pin_net(victim, "SCD"))
        note = f"{successor.name} takes its scan input from the net before {victim.name}"
    elif args.kind == "lockup-bypass":
        # the register after the lockup latch nearest the scan output takes the latch's input
        members = chain_members(args.chain)
        position = next((i for i, m in enumerate(members) if sequential[m.cell] == "latch"), None)
        if position is None or position == 0:
            raise Failure(f"chain {args.chain} has no lockup latch inside")
        latch, successor = members[position], members[position - 1]
        reconnect(successor, "SCD", nets.pin_net(latch, "D"))
        note = f"{successor.name} takes its scan input from the net before {latch.name}"
    elif args.kind == "scan-reset":
        # a flop of the chain held in reset, as by a reset that scan does not control
        members = [m for m in chain_members(args.chain) if sequential[m.cell] == "flop"]
        victim = members[len(members) // 3]
        extra.append(" wire gatesim_damage_low;\n sg13g2_tielo gatesim_damage_tie (.L_LO(gatesim_damage_low));\n")
        reconnect(victim, "RESET_B", "gatesim_damage_low")
        note = f"{victim.name} is held in reset"
    elif args.kind == "data-float":
        # the register behind a control output takes its data from a floating net
        victim = control_register(args.port)
        extra.append(" wire gatesim_damage_open;\n")
        reconnect(victim, "D", "gatesim_damage_open")
        note = f"{victim.name}, which drives {args.port}, takes D from a floating net"
    elif args.kind == "sram-ungate":
        # the enable of one macro pin comes from a copy of its gate with the test enable tied inactive
        victim = next((i for i in module.instances.values() if i.cell == args.macro), None)
        if victim is None:
            raise Failure(f"no instance of {args.macro}")
        _, driver, inverted = through_buffers(nets, nets.pin_net(victim, args.pin))
        if driver is None or driver[0] == "port" or sequential.get(driver[0].cell):
            raise Failure(f"{victim.name} {args.pin} is not driven by a gate")
        gate, output = driver
        gating = None
        for pin, direction in directions[gate.cell].items():
            if direction == "input" and pin in gate.pins:
                value = test_enable_level(nets, nets.pin_net(gate, pin))
                if value is not None:
                    gating = (pin, value)
        if gating is None:
            raise Failure(f"{gate.name}, which drives {victim.name} {args.pin}, takes no test enable")
        connections = []
        for pin in gate.pins:
            if pin == gating[0]:
                net = "gatesim_damage_level"
            elif pin == output:
                net = "gatesim_damage_ungated"
            else:
                begin, end = pin_text(gate, pin)
                net = text[begin:end]
            connections.append(f".{pin}({net})")
        tie = ("sg13g2_tiehi gatesim_damage_tie (.L_HI(gatesim_damage_level));" if gating[1] else
               "sg13g2_tielo gatesim_damage_tie (.L_LO(gatesim_damage_level));")
        extra.append(" wire gatesim_damage_level;\n wire gatesim_damage_ungated;\n wire gatesim_damage_enable;\n"
                     f" {tie}\n {gate.cell} gatesim_damage_gate ({', '.join(connections)});\n")
        if inverted:
            extra.append(" sg13g2_inv_1 gatesim_damage_inv (.A(gatesim_damage_ungated), .Y(gatesim_damage_enable));\n")
        else:
            extra.append(" assign gatesim_damage_enable = gatesim_damage_ungated;\n")
        reconnect(victim, args.pin, "gatesim_damage_enable")
        note = (f"{victim.name} {args.pin} takes a copy of {gate.name} ({gate.cell}) whose {gating[0]} is tied to "
                f"{gating[1]}, its level with test_enable low\ndamage: target {victim.name} {args.pin}")
    else:
        raise Failure(f"unknown damage {args.kind}")

    # new nets and cells go in ahead of the first instance, which lies before every edit
    edits.sort(reverse=True)
    for begin, end, replacement in edits:
        text = text[:begin] + replacement + text[end:]
    first = min(instance.start for instance in module.instances.values())
    text = text[:first] + "".join(extra).lstrip() + " " + text[first:]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"damage: {note}")
    return 0


def test_enable_level(nets, net):
    if net is None:
        return None
    _, driver, inverted = through_buffers(nets, net)
    if driver is None or driver[0] == "port":
        return None
    gate = driver[0]
    match = re.fullmatch(r"sg13g2_(or2|nor2|and2|nand2)_\d+", gate.cell)
    if not match:
        return None
    inputs = {}
    for pin in ("A", "B"):
        net = nets.pin_net(gate, pin)
        if net is None:
            return None
        _, source, flipped = through_buffers(nets, net)
        if source is None or source[0] != "port":
            return None
        inputs[source[1]] = int(flipped)
    if sorted(inputs) != ["scan_en", "test_mode"]:
        return None
    values = list(inputs.values())
    level = {"or2": any(values), "nor2": not any(values), "and2": all(values), "nand2": not all(values)}[match.group(1)]
    return int(level) ^ int(inverted)


# each case must fail, and for its own reason
BAD_CASES = [
    ("part", "scan-bypass", 0, None, "scan", False, r"scan: FAIL scan flip-flop \S+ lies on no chain"),
    ("part", "scan-bypass", 0, None, "scan", True, r"gatesim scan: chain 0 FAIL length \d+ traced, shifts as \d+ cycles"),
    ("part", "scan-reset", 1, None, "scan", False, r"gatesim scan: chain 1 FAIL length \d+ traced, no shift length"),
    ("part", "data-float", 0, "hd_valid", "reset", False, r"gatesim reset: hd_valid is [xz] at [\d.]+ ns"),
    ("top", "scan-bypass", 3, None, "scan", True, r"gatesim scan: chain 3 FAIL length \d+ traced, shifts as \d+ cycles"),
    ("top", "lockup-bypass", 7, None, "scan", False, r"trace: FAULT chain 7 changes from \S+ to \S+ at \S+ without a lockup latch"),
    ("top", "data-float", 0, "dec_tvalid", "reset", False, r"gatesim reset: dec_tvalid is [xz] at [\d.]+ ns"),
    ("part", "sram-ungate", 0, "A_MEN", "scan", False,
     r"scan: FAIL SRAM {target} not idle in shift: [1-9]\d* high, \d+ unknown"),
]


def bad(args):
    work = prepare(args.work)
    script = os.path.abspath(__file__)
    part = os.path.abspath(args.netlist)
    top = os.path.abspath(args.top_netlist) if args.top_netlist else None
    intact = {}
    for level in ("part", "top"):
        if level == "top" and not top:
            continue
        folder = os.path.join(work, f"intact_{level}")
        command = [sys.executable, script, "trace", "--level", level, "--netlist", part if level == "part" else top,
                   "--work", folder] + (["--part-netlist", part] if level == "top" else [])
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0:
            print(run.stdout + run.stderr)
            raise Failure(f"the intact {level} netlist does not trace")
        intact[level] = os.path.join(folder, "chains.json")
    problems = []
    for number, (level, kind, chain, port, check, expect, reason) in enumerate(BAD_CASES):
        if level not in intact:
            problems.append(f"case {number} needs the top netlist")
            continue
        folder = os.path.join(work, f"case{number}_{level}_{kind}")
        original = part if level == "part" else top
        damaged = os.path.join(folder, os.path.basename(original))
        command = [sys.executable, script, "damage", "--level", level, "--kind", kind, "--netlist", original,
                   "--out", damaged, "--chain", str(chain)]
        if port:
            command += ["--pin" if kind == "sram-ungate" else "--port", port]
        command += ["--part-netlist", part] if level == "top" else []
        made = subprocess.run(command, capture_output=True, text=True)
        for line in made.stdout.strip().splitlines():
            print(f"bad case {number}: {line}")
        target = re.search(r"^damage: target (.+)$", made.stdout, re.MULTILINE)
        if target:
            reason = reason.replace("{target}", re.escape(target.group(1)))
        if made.returncode != 0:
            problems.append(f"case {number}: no damaged netlist: {(made.stdout + made.stderr).strip()}")
            continue
        command = [sys.executable, script, check, "--level", level, "--netlist", damaged, "--work", folder]
        command += ["--part-netlist", part] if level == "top" else []
        command += ["--expect", intact[level]] if expect else []
        began = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(output)
        found = re.search(reason, output)
        verdict = "fails as expected" if result.returncode != 0 and found else "does NOT fail as expected"
        print(f"bad case {number}: {check} {level}{' with the intact lengths' if expect else ''}: "
              f"exit {result.returncode}, {verdict} ({time.time() - began:.0f} s)")
        if found:
            print(f"  {found.group(0)}")
        if result.returncode == 0 or not found:
            problems.append(f"case {number} ({level} {kind}) did not fail for the expected reason")
    return finish("bad", "cases", problems)


def trace_only(args):
    work = prepare(args.work)
    result = traced(args, work)
    return finish("trace", args.level, result["faults"])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("trace", "scan", "reset"):
        command = commands.add_parser(name)
        command.add_argument("--level", choices=("part", "top"), required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--part-netlist")
        command.add_argument("--work", required=True)
        if name == "scan":
            command.add_argument("--expect")
    command = commands.add_parser("damage")
    command.add_argument("--level", choices=("part", "top"), required=True)
    command.add_argument("--kind", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--part-netlist")
    command.add_argument("--out", required=True)
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--port", default="hd_valid")
    command.add_argument("--macro", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    command.add_argument("--pin", default="A_MEN")
    command = commands.add_parser("bad")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top-netlist")
    command.add_argument("--work", required=True)
    args = parser.parse_args()
    if getattr(args, "level", None) == "top" and not args.part_netlist:
        parser.error("the top needs --part-netlist")
    for path in (getattr(args, "netlist", None), getattr(args, "part_netlist", None),
                 getattr(args, "top_netlist", None)):
        if path and not os.path.isfile(path):
            print(f"{args.command}: FAIL missing netlist {path}")
            return 1
    try:
        return {"trace": trace_only, "scan": scan, "reset": reset, "damage": damage, "bad": bad}[args.command](args)
    except (Failure, netlist.ParseError) as error:
        print(f"{args.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
