#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed netlist, the
partition's or the top's."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import namedtuple
from pathlib import Path

KIT_MODEL_DIR = "platforms/asap7/verilog/stdcell"
FLOP_MODEL = "cfr_scan_flop_model"
FLOP_MODEL_FILE = "tests/scan_flop_model.v"
MACRO_MODELS = "rtl/sram"
BENCH_TOP = "scan_shift_tb"
SHIFT_HALF_PERIOD_NS = 5

# beyond the longest chain, so that every chain shows a long stretch of
# its own sequence
EXTRA_CYCLES = 400
MIN_WINDOW = 256

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^(DLL|DHL)x\w+_ASAP7_75t_(R|L|SL)$")
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops, (\S+) to (\S+)$")
TOP_CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops, (\d+) lockup latches, (\d+) partition segments, "
                            r"scan_in\[(\d+)\] to scan_out\[(\d+)\]$")
ELEMENT_LINE = re.compile(r"^\s+(\d+) (flop|lockup|partition)\s+(chain \d+|\S+)\s+(\S+)$")
Chain = namedtuple("Chain", "flops first last elements")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class CheckError(Exception):
    pass


class Netlist:
    """One flat module as OpenROAD writes it: port declarations, wires,
    assigns and cell instances with named pin connections."""

    def __init__(self, text):
        self.text = text
        self.name = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.buses = {}
        self.alias = {}
        self._parse()
        # an output port can stand on the far side of an assign
        bits = self.port_bits("scan_out") if "scan_out" in self.ports else []
        self.scan_out_bits = {self.net(bit): bit for bit in bits}
        self.loads = {}
        for instance, connections in self.pins.items():
            buses = self.buses.get(instance, {})
            for pin, nets in connections.items():
                if pin in buses:
                    for bit, (net, _, _) in enumerate(reversed(buses[pin])):
                        if "'" not in net:
                            self.loads.setdefault(self.net(net), []).append((instance, f"{pin}[{bit}]"))
                    continue
                for net in nets:
                    self.loads.setdefault(self.net(net), []).append((instance, pin))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _tokens(self):
        text = re.sub(r"//[^\n]*", "", self.text)
        if len(text) != len(self.text):
            raise CheckError("the netlist has comments, which this parser does not expect")
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                yield "name", escaped, match.start(), match.end()
            elif word is not None:
                yield "word", word, match.start(), match.end()
            elif constant is not None or number is not None:
                yield "number", constant or number, match.start(), match.end()
            else:
                yield "symbol", symbol, match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        position = 0

        def peek(offset=0):
            return tokens[position + offset] if position + offset < len(tokens) else ("end", "", 0, 0)

        def take(value=None):
            nonlocal position
            if position >= len(tokens):
                raise CheckError("netlist: the file ends inside the module")
            token = peek()
            if value is not None and token[1] != value:
                raise CheckError(f"netlist: expected '{value}' at offset {token[2]}, found '{token[1]}'")
            position += 1
            return token

        def reference():
            token = take()
            if token[0] not in ("name", "word", "number"):
                raise CheckError(f"netlist: unexpected '{token[1]}' at offset {token[2]}")
            name, start, end = token[1], token[2], token[3]
            if peek()[1] == "[" and peek(2)[1] == "]":
                take("[")
                name += f"[{take()[1]}]"
                end = take("]")[3]
            return name, start, end

        def expression():
            if peek()[1] == "{":
                take("{")
                parts = [reference()]
                while peek()[1] == ",":
                    take(",")
                    parts.append(reference())
                take("}")
                return parts
            if peek()[1] == ")":
                return []
            return [reference()]

        take("module")
        self.name = take()[1]
        while take()[1] != ";":
            pass
        while peek()[1] != "endmodule":
            keyword = peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                take()
                width = 1
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = abs(high - low) + 1
                names = [take()[1]]
                while peek()[1] == ",":
                    take(",")
                    names.append(take()[1])
                take(";")
                if keyword != "wire":
                    for name in names:
                        self.ports[name] = (keyword, width)
            elif keyword == "assign":
                take()
                left = reference()[0]
                take("=")
                right = reference()[0]
                take(";")
                self.alias[left] = right
            else:
                cell = take()[1]
                instance = take()[1]
                take("(")
                connections = {}
                spans = {}
                buses = {}
                while peek()[1] == ".":
                    take(".")
                    pin = take()[1]
                    take("(")
                    parts = expression()
                    take(")")
                    connections[pin] = [part[0] for part in parts if "'" not in part[0]]
                    if len(parts) == 1:
                        spans[pin] = (parts[0][1], parts[0][2])
                    elif parts:
                        # bit positions of a concatenation, constants included
                        buses[pin] = parts
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.cells[instance] = cell
                self.pins[instance] = connections
                self.spans[instance] = spans
                if buses:
                    self.buses[instance] = buses
        if not self.cells:
            raise CheckError("netlist: no cell instances")

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]

    def output(self, instance, pin):
        bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if bus and bus.group(1) in self.buses.get(instance, {}):
            parts = self.buses[instance][bus.group(1)]
            bit = int(bus.group(2))
            if bit >= len(parts) or "'" in parts[-1 - bit][0]:
                return None
            return self.net(parts[-1 - bit][0])
        nets = self.pins[instance].get(pin, [])
        return self.net(nets[0]) if nets else None

    def bus_span(self, instance, pin, bit):
        parts = self.buses[instance][pin]
        return parts[-1 - bit][1], parts[-1 - bit][2]

    def pin_width(self, instance, pin):
        return len(self.buses[instance][pin]) if pin in self.buses.get(instance, {}) else 1


def kit_modules(files):
    """Port lists of the kit's cell models: name -> [(pin, direction)]."""
    modules = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
    declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
    for path in files:
        for match in header.finditer(path.read_text()):
            name, pin_list, body = match.groups()
            directions = {}
            for kind, names in declaration.findall(body):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            pins = [pin.strip() for pin in (pin_list or "").split(",") if pin.strip()]
            modules[name] = [(pin, directions.get(pin, "input")) for pin in pins]
    return modules


def kit_model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit_dir = Path(flow_home) / KIT_MODEL_DIR
    kit_files = sorted(kit_dir.glob("asap7sc7p5t_*.v")) + [kit_dir / "empty.v"]
    if len(kit_files) < 6 or not all(path.is_file() for path in kit_files):
        raise CheckError(f"the kit's cell models are not in {kit_dir}")
    return kit_files


def cell_models(netlist, out, own_flop, block=None):
    """Every cell type must have a model. Scan flops take the project's
    model in Verilator, L and SL cells a wrapper around the kit's R model
    (the kit models only R), macros the project's models and partitions
    their chain model. Everything else, lockup latches included, is the
    kit's own."""
    kit_files = kit_model_files()
    modules = kit_modules(kit_files)
    macro_files = sorted(Path(MACRO_MODELS).glob("*.sv"))
    macros = {path.stem for path in macro_files}

    used = sorted(set(netlist.cells.values()))
    wrappers = []
    missing = []
    for cell in used:
        match = KIT_CELL.match(cell)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if cell == block:
            continue
        if SCAN_FLOP.match(cell) and own_flop:
            if base not in modules:
                missing.append(cell)
                continue
            connections = ", ".join(f".{pin}({pin})" for pin, _ in modules[base])
            inner = f"{FLOP_MODEL} u_flop ({connections});"
        elif cell in modules or cell in macros:
            continue
        elif base in modules:
            connections = ", ".join(f".{pin}({pin})" for pin, _ in modules[base])
            inner = f"{base} u_cell ({connections});"
        else:
            missing.append(cell)
            continue
        declarations = ", ".join(f"{direction} {pin}" for pin, direction in modules[base])
        wrappers.append(f"module {cell} ({declarations});\n  {inner}\nendmodule\n")
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    for kind, pattern in (("scan flop", SCAN_FLOP), ("clock gate", CLOCK_GATE)):
        if not any(pattern.match(cell) for cell in used):
            raise CheckError(f"the netlist has no {kind}")

    # Verilator keeps the first of two modules with one name, so the scan
    # flop wrappers come ahead of the kit's own SDFH models.
    wrapper_file = out / "cell_wrappers.v"
    wrapper_file.write_text("// Generated by scripts/scan_shift.py: cell wrappers for the scan shift simulation\n"
                            + "\n".join(wrappers))
    flops = sorted(cell for cell in used if SCAN_FLOP.match(cell)) if own_flop else []
    where = f"{', '.join(flops)} on {FLOP_MODEL_FILE}" if own_flop else "scan flops on the kit's model"
    used_macros = sorted(macros & set(used))
    where += f", macros {', '.join(used_macros)} from {MACRO_MODELS}" if used_macros else ""
    where += f", {block} on its chain model" if block else ""
    print(f"cell models: {len(used)} cell types, {len(wrappers) - len(flops)} flavour wrappers, {where}")
    own = [FLOP_MODEL_FILE] if own_flop else []
    return [str(wrapper_file)] + own + [str(path) for path in kit_files] + [str(path) for path in macro_files]


def check_flop_model(out, seed):
    """The project's scan flop against the kit's SDFH models, on one free
    clock where the kit's model is exact, in Icarus."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("Icarus is not installed")
    kit_files = kit_model_files()
    drives = [name for name, _ in kit_modules(kit_files).items() if re.match(r"^SDFHx\d+_ASAP7_75t_R$", name)]
    if not drives:
        raise CheckError("the kit has no SDFH model")
    cycles = 400
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "module flop_model_tb;",
             "  reg clk = 1'b0;", "  reg d, se, si;", "  integer errors = 0;",
             f"  integer seed = {seed};", "  wire own;", f"  {FLOP_MODEL} u_own (.QN(own), .D(d), .SE(se), .SI(si), .CLK(clk));"]
    for index, name in enumerate(drives):
        lines += [f"  wire kit_{index};",
                  f"  {name} u_kit_{index} (.QN(kit_{index}), .D(d), .SE(se), .SI(si), .CLK(clk));"]
    lines += ["  always #5 clk = ~clk;", "  initial begin",
              "    {d, se, si} = $random(seed);",
              f"    repeat ({cycles}) begin", "      @(negedge clk);"]
    for index, name in enumerate(drives):
        lines.append(f"      if (kit_{index} !== own) errors = errors + 1;")
    lines += ["      {d, se, si} = $random(seed);", "    end",
              '    $display("FLOP MODEL %0d errors", errors);', "    $finish;", "  end", "endmodule", ""]
    bench = out / "flop_model_tb.v"
    bench.write_text("\n".join(lines))
    image = out / "flop_model.vvp"
    compiled, _ = run(["iverilog", "-g2012", "-s", "flop_model_tb", "-o", str(image), str(bench), FLOP_MODEL_FILE]
                      + [str(path) for path in kit_files if "SEQ" in path.name or "INVBUF" in path.name],
                      out / "flop_model_compile.log", 120)
    if compiled.returncode != 0:
        raise CheckError(f"the flop model check did not compile, see {out / 'flop_model_compile.log'}")
    result, _ = run(["vvp", "-n", str(image)], out / "flop_model.log", 120)
    match = re.search(r"FLOP MODEL (\d+) errors", result.stdout)
    if not match:
        raise CheckError(f"the flop model check did not finish, see {out / 'flop_model.log'}")
    if int(match.group(1)):
        raise CheckError(f"the project's scan flop differs from the kit's SDFH in {match.group(1)} samples")
    print(f"flop model: equal to the kit's {', '.join(drives)} over {cycles} random cycles")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chain_list(path):
    """Chains by number: flop count, first and last flop, and for the top
    the listed elements in shift order (kind, cell or partition chain,
    instance)."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        top = TOP_CHAIN_LINE.match(line.strip())
        element = ELEMENT_LINE.match(line)
        if match:
            chain, length, first, last = match.groups()
            chains[int(chain)] = Chain(int(length), unescape(first), unescape(last), None)
            current = None
        elif top:
            chain, flops, latches, segments, scan_in, scan_out = map(int, top.groups())
            if scan_in != chain or scan_out != chain:
                raise CheckError(f"{path}: chain {chain} is listed from scan_in[{scan_in}] to scan_out[{scan_out}]")
            current = Chain(flops, None, None, [])
            chains[chain] = current
            counts = {"flop": flops, "lockup": latches, "partition": segments}
        elif element and current is not None:
            index, kind, detail, name = element.groups()
            if int(index) != len(current.elements) + 1:
                raise CheckError(f"{path}: chain {chain} element {index} is out of order")
            current.elements.append((kind, detail, unescape(name)))
            counts[kind] -= 1
            if not any(counts.values()):
                current = None
        elif line.startswith("# "):
            continue
        elif line.strip():
            raise CheckError(f"{path}: unreadable line: {line.strip()}")
    if not chains:
        raise CheckError(f"no chains in {path}")
    for chain, listed in chains.items():
        if listed.elements is not None:
            kinds = [kind for kind, _, _ in listed.elements]
            if kinds.count("flop") != listed.flops or not kinds:
                raise CheckError(f"{path}: chain {chain} lists {len(kinds)} elements against its header")
    return chains


def successors(netlist, net, block=None):
    """Scan inputs and output ports that a net reaches through buffers and
    inverters, with the number of inverters passed. On the top a chain also
    enters lockup latches and the scan inputs of partition instances."""
    found = []
    queue = [(netlist.net(net), 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.scan_out_bits:
            found.append(("port", netlist.scan_out_bits[current], inversions))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                following = netlist.output(instance, "Y")
                if following:
                    queue.append((following, inversions + (1 if INVERTER.match(cell) else 0)))
            elif block and LATCH.match(cell) and pin == "D":
                found.append(("lockup", instance, inversions))
            elif block and cell == block and pin.startswith("scan_in["):
                found.append(("partition", f"{instance}/{pin}", inversions))
    return found


def trace_chain(netlist, chain, block=None):
    """Elements of one chain in order, from scan_in[chain] to
    scan_out[chain], and the inversions along it outside the partitions
    (every SDFH stage inverts)."""
    elements = []
    inversions = 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        found = successors(netlist, net, block)
        if len(found) != 1:
            names = ", ".join(target for _, target, _ in found) or "nothing"
            where = elements[-1][2] if elements else f"scan_in[{chain}]"
            raise CheckError(f"chain {chain}: after {where} (position {len(elements)}) the chain reaches {names}")
        kind, target, passed = found[0]
        inversions += passed
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends on {target}")
            return elements, inversions
        if target in visited:
            raise CheckError(f"chain {chain} loops back to {target}")
        visited.add(target)
        if kind == "partition":
            instance, pin = target.split("/")
            bit = int(pin[len("scan_in["):-1])
            elements.append((kind, f"chain {bit}", instance))
            net = netlist.output(instance, f"scan_out[{bit}]")
        elif kind == "lockup":
            elements.append((kind, netlist.cells[target], target))
            net = netlist.output(target, "Q")
        else:
            elements.append((kind, netlist.cells[target], target))
            inversions += 1
            net = netlist.output(target, "QN")
        if net is None:
            raise CheckError(f"chain {chain}: {target} has no output net")


def flops_of(elements):
    return [name for kind, _, name in elements if kind == "flop"]


def enable_source(netlist, net):
    """The port that drives a net through buffers and inverters, with the
    inversions passed, or None."""
    inversions = 0
    for _ in range(100):
        net = netlist.net(net)
        if netlist.ports.get(net, ("", 0))[0] == "input":
            return net, inversions
        drivers = [(instance, pin) for instance, pin in netlist.loads.get(net, [])
                   if pin == "Y" and (BUFFER.match(netlist.cells[instance]) or INVERTER.match(netlist.cells[instance]))]
        if len(drivers) != 1:
            return None, inversions
        instance = drivers[0][0]
        inversions += 1 if INVERTER.match(netlist.cells[instance]) else 0
        inputs = netlist.pins[instance].get("A", [])
        if not inputs:
            return None, inversions
        net = inputs[0]
    return None, inversions


# The kit's threshold flavours of one cell share its function, footprint
# and pins; the timing ECO stages change them after the chain list is
# written at placement, so elements compare without the flavour.
FLAVOUR = re.compile(r"_ASAP7_75t_(?:SL|L|R)$")


def element_key(element):
    kind, detail, name = element
    return kind, FLAVOUR.sub("", detail), name


def check_structure(netlist, chain_list, enable_port, block=None):
    problems = []
    traced = {}
    for chain in sorted(chain_list):
        try:
            elements, inversions = trace_chain(netlist, chain, block)
        except CheckError as error:
            problems.append(str(error))
            continue
        traced[chain] = (elements, inversions)
        listed = chain_list[chain]
        order = flops_of(elements)
        if listed.elements is not None:
            mismatch = next((index for index, pair in enumerate(zip(elements, listed.elements))
                             if element_key(pair[0]) != element_key(pair[1])),
                            min(len(elements), len(listed.elements)))
            if len(elements) != len(listed.elements) or mismatch < len(elements):
                found = " ".join(elements[mismatch]) if mismatch < len(elements) else "the end"
                expected = " ".join(listed.elements[mismatch]) if mismatch < len(listed.elements) else "the end"
                problems.append(f"chain {chain}: element {mismatch + 1} is {found} in the netlist, "
                                f"{expected} in the chain list")
        elif len(order) != listed.flops:
            problems.append(f"chain {chain}: {len(order)} flops in the netlist, {listed.flops} in the chain list")
        elif order[0] != listed.first or order[-1] != listed.last:
            problems.append(f"chain {chain}: runs from {order[0]} to {order[-1]}, "
                            f"the chain list says {listed.first} to {listed.last}")

    flops = [instance for instance, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    chained = sum(len(flops_of(elements)) for elements, _ in traced.values())
    if len(traced) == len(chain_list) and chained != len(flops):
        problems.append(f"{len(flops) - chained} scan flops are on no chain")

    # every partition chain and lockup latch on one top chain
    partitions = []
    if block:
        partitions = sorted(instance for instance, cell in netlist.cells.items() if cell == block)
        all_segments = {(instance, f"chain {bit}") for instance in partitions
                        for bit in range(netlist.pin_width(instance, "scan_in"))}
        all_latches = {instance for instance, cell in netlist.cells.items() if LATCH.match(cell)}
        elements = [element for chain_elements, _ in traced.values() for element in chain_elements]
        segments = {(name, detail) for kind, detail, name in elements if kind == "partition"}
        latches = {name for kind, _, name in elements if kind == "lockup"}
        if len(traced) == len(chain_list):
            if segments != all_segments:
                problems.append(f"{len(all_segments - segments)} partition chains are on no top chain")
            if latches != all_latches:
                problems.append(f"{len(all_latches - latches)} lockup latches are on no chain")

    # Every scan enable, of the flops, the clock gates and the partitions,
    # comes from the scan_en port without inversion.
    wrong = []
    gates = [instance for instance, cell in netlist.cells.items() if CLOCK_GATE.match(cell)]
    enables = [(instance, "SE") for instance in flops + gates] + [(instance, "scan_en") for instance in partitions]
    for instance, pin in enables:
        nets = netlist.pins[instance].get(pin, [])
        source, inversions = enable_source(netlist, nets[0]) if nets else (None, 0)
        if source != enable_port or inversions % 2:
            wrong.append(instance)
    if wrong:
        problems.append(f"{len(wrong)} SE pins are not driven from {enable_port}, first {wrong[0]}")
    held = f"{len(partitions)} partitions, " if block else ""
    print(f"netlist: {len(netlist.cells)} cells, {len(flops)} scan flops, {len(gates)} clock gates, {held}"
          f"{len(traced)} of {len(chain_list)} chains traced, SE from {enable_port} on "
          f"{len(enables) - len(wrong)} of {len(enables)} pins")
    return traced, gates, problems


def make_fault(netlist, traced, kind, path):
    """A bad copy of the netlist: two neighbouring flops of one chain with
    their SI nets swapped, or one SI cut from its chain and tied low."""
    chain = 3 if kind == "swap" else 5
    if chain not in traced:
        raise CheckError(f"fault: chain {chain} could not be traced in the good netlist")
    order = flops_of(traced[chain][0])
    text = netlist.text
    if kind == "swap":
        first, second = order[len(order) // 2], order[len(order) // 2 + 1]
        (a_start, a_end), (b_start, b_end) = netlist.spans[first]["SI"], netlist.spans[second]["SI"]
        a_net, b_net = text[a_start:a_end], text[b_start:b_end]
        edits = sorted([(a_start, a_end, b_net), (b_start, b_end, a_net)], reverse=True)
        description = f"SI of {first} and {second} (chain {chain}, positions {len(order) // 2} and {len(order) // 2 + 1}) swapped"
    else:
        victim = order[len(order) // 3]
        start, end = netlist.spans[victim]["SI"]
        edits = [(start, end, "1'b0")]
        description = f"SI of {victim} (chain {chain}, position {len(order) // 3}) tied low"
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    path.write_text(text)
    print(f"fault: {path} has the {description}")


def make_top_fault(netlist, traced, kind, path):
    """A bad copy of the top netlist with one hop between partitions
    broken: two chains crossed at a partition's scan inputs, a lockup latch
    input tied low, a lockup latch bypassed, or a lockup latch that is open
    while clk is high."""
    chain, number = {"swap": (2, 1), "cut": (5, 2), "latch": (6, 1), "phase": (7, 2)}[kind]
    if chain not in traced:
        raise CheckError(f"fault: chain {chain} could not be traced in the good netlist")
    elements = traced[chain][0]
    hops = [(elements[index][2], elements[index + 1][2]) for index in range(len(elements) - 1)
            if elements[index][0] == "lockup" and elements[index + 1][0] == "partition"]
    if len(hops) <= number:
        raise CheckError(f"fault: chain {chain} has {len(hops)} hops between partitions")
    latch, partition = hops[number]
    bit = int(elements[[name for _, _, name in elements].index(partition)][1].split()[1])
    text = netlist.text

    # Escaped names end at white space, so every replacement gets a space.
    if kind == "swap":
        (a_start, a_end), (b_start, b_end) = (netlist.bus_span(partition, "scan_in", bit),
                                              netlist.bus_span(partition, "scan_in", bit + 1))
        edits = [(a_start, a_end, text[b_start:b_end] + " "), (b_start, b_end, text[a_start:a_end] + " ")]
        description = f"scan inputs {bit} and {bit + 1} of {partition} swapped (chains {chain} and {chain + 1})"
    elif kind == "cut":
        start, end = netlist.spans[latch]["D"]
        edits = [(start, end, "1'b0 ")]
        description = f"D of {latch} (chain {chain}, ahead of {partition}) tied low"
    elif kind == "latch":
        start, end = netlist.bus_span(partition, "scan_in", bit)
        source_start, source_end = netlist.spans[latch]["D"]
        edits = [(start, end, text[source_start:source_end] + " "), (source_start, source_end, "1'b0 ")]
        description = f"lockup latch {latch} bypassed (chain {chain}, {partition}/scan_in[{bit}] on its D net)"
    else:
        cell = netlist.cells[latch]
        found = list(re.finditer(rf"(?m)^\s*({re.escape(cell)})\s+{re.escape(latch)}\s*\(", text))
        if len(found) != 1:
            raise CheckError(f"fault: {latch} is declared {len(found)} times")
        edits = [(found[0].start(1), found[0].end(1), cell.replace("DLL", "DHL"))]
        description = f"lockup latch {latch} (chain {chain}, ahead of {partition}) open while clk is high"
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    path.write_text(text)
    print(f"fault: {path} has the {description}")


def write_figures(netlist, chains_file, shifted, path):
    figures = {
        "design": netlist.name,
        "chain_list": str(chains_file),
        "ports": {name: [direction, width] for name, (direction, width) in netlist.ports.items()},
        "chains": [{"chain": chain, "length": shifted[chain][0], "parity": shifted[chain][1]} for chain in sorted(shifted)],
    }
    path.write_text(json.dumps(figures, indent=1) + "\n")
    print(f"chain figures: {path}")


def read_figures(path):
    """Measured chains of a partition: its name, ports, and chain -> (length, parity)."""
    try:
        data = json.loads(path.read_text())
        design, ports = data["design"], {name: tuple(value) for name, value in data["ports"].items()}
        figures = {int(entry["chain"]): (int(entry["length"]), int(entry["parity"])) for entry in data["chains"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"unreadable chain figures {path}: {error}")
    count = len(figures)
    if sorted(figures) != list(range(count)) or any(length < 2 or parity not in (0, 1) for length, parity in figures.values()):
        raise CheckError(f"{path}: the chain figures are incomplete or out of range")
    for name, direction in (("clk", "input"), ("scan_en", "input"), ("scan_in", "input"), ("scan_out", "output")):
        if ports.get(name, ("", 0))[0] != direction:
            raise CheckError(f"{path}: {design} has no {direction} {name}")
    if ports["scan_in"][1] != count or ports["scan_out"][1] != count:
        raise CheckError(f"{path}: {count} chains for {ports['scan_in'][1]} scan inputs")
    return design, ports, figures


def write_partition_model(netlist, design, ports, figures, path, longer=None):
    """A module in place of every partition instance, with one shift
    register per chain at the partition's measured length and parity.
    longer names a chain that is given one stage too many."""
    instances = [instance for instance, cell in netlist.cells.items() if cell == design]
    if not instances:
        raise CheckError(f"the netlist has no {design} instance")
    for instance in instances:
        connected = {pin: netlist.pin_width(instance, pin) for pin in netlist.pins[instance]}
        expected = {name: width for name, (_, width) in ports.items()}
        if connected != expected:
            different = sorted(set(connected.items()) ^ set(expected.items()))
            raise CheckError(f"{instance} does not match the ports of the measured {design}: {different[:4]}")

    declarations = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} logic {vector}{name}")
    lines = ["// Generated by scripts/scan_shift.py: chains of the measured partition", "`timescale 1ns/1ps",
             f"module {design} (", ",\n".join(declarations), ");"]
    stages = {chain: length + (1 if chain == longer else 0) for chain, (length, _) in figures.items()}
    for chain, length in stages.items():
        vector = f"[{length - 2}:0] " if length > 2 else ""
        lines.append(f"  logic {vector}chain_{chain};")
    lines += [
        "",
        "  // Outputs change 0.5 ns after the clock edge and scan_in is sampled",
        "  // 2 ns after it, as if the next partition's clock arrived 1.5 ns",
        "  // late. A hop without a lockup latch, or with a latch that is open",
        "  // while clk is high, then loses one stage.",
        "  always @(posedge clk) begin",
        "    #0.5;",
    ]
    for chain, length in stages.items():
        last = f"[{length - 2}]" if length > 2 else ""
        lines.append(f"    scan_out[{chain}] = chain_{chain}{last} ^ 1'b{figures[chain][1]};")
    for name, (direction, width) in ports.items():
        if direction == "output" and name != "scan_out":
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            lines.append(f"    {name} = {width}'({{{words}}});")
    lines.append("    #1.5;")
    for chain, length in stages.items():
        shifted = f"{{chain_{chain}[{length - 3}:0], " if length > 2 else "{"
        lines.append(f"    chain_{chain} = {shifted}scan_en ? scan_in[{chain}] : 1'($urandom)}};")
    lines += ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))
    extra = f", chain {longer} one stage longer than measured" if longer is not None else ""
    print(f"partition model: {len(instances)} {design} instances, {len(figures)} chains of "
          f"{min(stages.values())} to {max(stages.values())} stages{extra}")


def write_bench(netlist, gates, cycles, pattern_file, path, enable_port):
    clock = "clk"
    scan_in = "scan_in"
    lines = [
        "// Generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        f"module {BENCH_TOP};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int GATES = {len(gates)};",
    ]
    inputs = []
    for name, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
        if direction == "input" and name not in (clock, scan_in, enable_port):
            inputs.append((name, width))
    chains = netlist.ports[scan_in][1]
    lines += [
        f"  logic [{chains - 1}:0] pattern [0:CYCLES-1];",
        "  int clock_edges;",
        "  int gate_edges [0:GATES-1];",
        "",
        f"  {netlist.name} dut (",
        ",\n".join(f"    .{name}({name})" for name in netlist.ports),
        "  );",
        "",
        f"  initial {clock} = 1'b0;",
        f"  always #{SHIFT_HALF_PERIOD_NS} {clock} = ~{clock};",
        "",
        "  // edges at the clock pin and behind every clock gate",
        f"  always @(posedge {clock}) clock_edges++;",
    ]
    for index, instance in enumerate(gates):
        lines.append(f"  always @(posedge dut.\\{netlist.output(instance, 'GCLK')} ) gate_edges[{index}]++;")

    def randomize():
        statements = []
        for name, width in inputs:
            words = (width + 31) // 32
            value = ", ".join(["$urandom"] * words)
            statements.append(f"    {name} = {width}'({{{value}}});")
        return statements

    lines += [
        "",
        "  // Functional inputs change every cycle, so that the shift is seen",
        "  // not to depend on them.",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        "    clock_edges = 0;",
        "    for (int gate = 0; gate < GATES; gate++) gate_edges[gate] = 0;",
        f"    {enable_port} = 1'b1;",
        f"    {scan_in} = pattern[0];",
    ] + randomize() + [
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      @(negedge {clock});",
        f'      $display("OUT %0d %b", cycle, scan_out);',
        f"      if (cycle < CYCLES) {scan_in} = pattern[cycle];",
    ] + ["  " + line for line in randomize()] + [
        "    end",
        '    $display("EDGES %0d", clock_edges);',
        "    for (int gate = 0; gate < GATES; gate++) begin",
        '      $display("GATE %0d %0d", gate, gate_edges[gate]);',
        "    end",
        '    $display("SCAN SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def run(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    log.write_text(" ".join(command) + "\n" + result.stdout)
    return result, time.monotonic() - start


def simulate(simulator, netlist_file, models, bench, out, threads, seed):
    sources = [str(bench), str(netlist_file)] + models
    if simulator == "icarus":
        image = out / "icarus.vvp"
        built, build_seconds = run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + sources,
                                   out / "icarus_compile.log", 600)
        if built.returncode != 0 or not image.is_file():
            raise CheckError(f"Icarus compile failed (exit {built.returncode}), see {out / 'icarus_compile.log'}")
        command = ["vvp", "-n", str(image)]
    else:
        build = out / "verilator"
        shutil.rmtree(build, ignore_errors=True)
        built, build_seconds = run(["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
                                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MODDUP",
                                    "--Mdir", str(build), "--top-module", BENCH_TOP, "-CFLAGS", "-O0"] + sources,
                                   out / "verilator_build.log", 1500)
        binary = build / f"V{BENCH_TOP}"
        if built.returncode != 0 or not binary.is_file():
            raise CheckError(f"Verilator build failed (exit {built.returncode}), see {out / 'verilator_build.log'}")
        command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    result, run_seconds = run(command, out / "simulation.log", 1800)
    if result.returncode != 0 or "SCAN SHIFT DONE" not in result.stdout:
        raise CheckError(f"the simulation did not finish (exit {result.returncode}), see {out / 'simulation.log'}")
    print(f"simulation: {simulator} build {build_seconds:.0f} s, run {run_seconds:.1f} s")
    return result.stdout


def measure(stimulus, outputs, chain):
    """Every delay and polarity under which the output repeats the input
    from the delay on. The input is pseudo-random and much longer than a
    chain, so a healthy chain gives exactly one."""
    sent = "".join(str(bits[chain]) for bits in stimulus)
    seen = "".join(outputs[cycle][chain] for cycle in range(1, len(outputs)))
    flipped = sent.translate(str.maketrans("01", "10"))
    matches = []
    for delay in range(1, len(seen) - MIN_WINDOW + 2):
        window = seen[delay - 1:]
        if window == sent[:len(window)]:
            matches.append((delay, 0))
        if window == flipped[:len(window)]:
            matches.append((delay, 1))
    return matches


def segment_figures(elements, figures):
    """Stages and inversions of the partition segments among elements."""
    stages = parity = 0
    for kind, detail, name in elements:
        if kind == "partition":
            if int(detail.split()[1]) not in figures:
                raise CheckError(f"{name} has no measured {detail}")
            length, inverted = figures[int(detail.split()[1])]
            stages += length
            parity += inverted
    return stages, parity


def check_shift(output, stimulus, chain_list, traced, gates, figures=None):
    chains = len(stimulus[0])
    outputs = {}
    gate_edges = {}
    clock_edges = None
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"] and len(fields) == 3:
            # Icarus shows the unknown power-up state as x, which matches
            # no input bit
            bits = fields[2].lower()
            if len(bits) != chains or set(bits) - set("01xz"):
                raise CheckError(f"unreadable output line: {line}")
            outputs[int(fields[1])] = list(reversed(bits))
        elif fields[:1] == ["GATE"] and len(fields) == 3:
            gate_edges[int(fields[1])] = int(fields[2])
        elif fields[:1] == ["EDGES"] and len(fields) == 2:
            clock_edges = int(fields[1])
    cycles = len(stimulus)
    if sorted(outputs) != list(range(1, cycles + 1)) or clock_edges is None or len(gate_edges) != len(gates):
        raise CheckError("the simulation output is incomplete")
    outputs[0] = ["x"] * chains
    ordered = [outputs[cycle] for cycle in range(cycles + 1)]

    problems = []
    shifted = {}
    print(f"{'chain':>5} {'listed':>7} {'traced':>7} {'shifted':>8} {'parity':>7} {'inverted':>9} {'result':>7}")
    for chain in range(chains):
        listed = chain_list.get(chain)
        elements, inversions = traced.get(chain, (None, None))
        order = flops_of(elements) if elements is not None else None

        # Expected stages: the listed flops and the partition segments at
        # their measured length. Expected inversions: one per listed flop,
        # the segments' own, and the netlist's inverters between them where
        # the chain could be traced.
        length = parity = None
        if listed is not None:
            stages, inverted = segment_figures(listed.elements or [], figures)
            length = listed.flops + stages
            inverters = inversions - len(order) if order is not None else 0
            parity = (listed.flops + inverted + inverters) % 2

        matches = measure(stimulus, ordered, chain)
        if len(matches) == 1:
            shifted[chain] = matches[0]
        measured, polarity = matches[0] if len(matches) == 1 else ("none" if not matches else "several", "-")
        verdict = "ok"
        if length is None:
            problems.append(f"chain {chain} is not in the chain list")
            verdict = "FAIL"
        elif len(matches) != 1:
            problems.append(f"chain {chain}: the output follows the input under {len(matches)} delays, not one")
            verdict = "FAIL"
        elif matches[0] != (length, parity):
            problems.append(f"chain {chain}: shifts through {measured} stages with parity {polarity}, "
                            f"expected {length} with parity {parity}")
            verdict = "FAIL"
        netlist_length = len(order) + segment_figures(elements, figures)[0] if order is not None else "broken"
        print(f"{chain:>5} {length if length is not None else '-':>7} {netlist_length:>7} {measured:>8} "
              f"{parity if parity is not None else '-':>7} {polarity:>9} {verdict:>7}")

    stopped = [gates[index] for index, count in gate_edges.items() if count != clock_edges]
    print(f"clock gates: {len(gates) - len(stopped)} of {len(gates)} passed all {clock_edges} shift edges")
    if stopped:
        problems.append(f"{len(stopped)} clock gates stopped the clock in shift, first {stopped[0]}")
    return problems, shifted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="placed netlist written from the database")
    parser.add_argument("--chains", required=True, type=Path, help="chain list written by the flow")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--threads", default=3, type=int)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus runs the kit's own scan flop model, in about five minutes")
    parser.add_argument("--partition-figures", type=Path,
                        help="chain figures of a passing partition run, for a top netlist")
    parser.add_argument("--fault", choices=["swap", "cut", "latch", "phase", "length"],
                        help="check a bad copy of the netlist or, for length, of the partition model")
    args = parser.parse_args()

    # paths below are the repository's own
    args.netlist, args.chains, args.out = args.netlist.resolve(), args.chains.resolve(), args.out.resolve()
    top = args.partition_figures is not None
    if top:
        args.partition_figures = args.partition_figures.resolve()
    figures_file = args.out / "chain_figures.json"
    os.chdir(Path(__file__).resolve().parent.parent)

    start = time.monotonic()
    problems = []
    try:
        if not top and not args.fault:
            figures_file.unlink(missing_ok=True)
        tools = ["verilator", "iverilog", "vvp"] if args.simulator == "verilator" else ["iverilog", "vvp"]
        missing = [tool for tool in tools if shutil.which(tool) is None]
        if missing:
            raise CheckError(f"missing tools: {', '.join(missing)}")
        for path in (args.netlist, args.chains):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        args.out.mkdir(parents=True, exist_ok=True)
        if not top and args.fault in ("latch", "phase", "length"):
            raise CheckError(f"the {args.fault} fault needs a top netlist")
        block, figures = None, {}
        if top:
            if not args.partition_figures.is_file():
                raise CheckError(f"{args.partition_figures} is missing, so the partition check has not passed")
            block, block_ports, figures = read_figures(args.partition_figures)
        chain_list = read_chain_list(args.chains)
        netlist = Netlist(args.netlist.read_text())
        netlist_file = args.netlist.resolve()
        if args.fault and args.fault != "length":
            good_traced, _, good_problems = check_structure(netlist, chain_list, args.enable, block)
            if good_problems:
                raise CheckError("the good netlist fails already: " + "; ".join(good_problems))
            netlist_file = (args.out / f"fault_{args.fault}.v").resolve()
            (make_top_fault if top else make_fault)(netlist, good_traced, args.fault, netlist_file)
            netlist = Netlist(netlist_file.read_text())
        for port in ("clk", "scan_in", "scan_out", args.enable):
            if port not in netlist.ports:
                raise CheckError(f"the netlist has no {port} port")
        if netlist.ports["scan_in"][1] != len(chain_list):
            raise CheckError(f"{netlist.ports['scan_in'][1]} scan inputs, {len(chain_list)} chains in the list")

        traced, gates, structure_problems = check_structure(netlist, chain_list, args.enable, block)
        problems += structure_problems
        models = cell_models(netlist, args.out, args.simulator == "verilator", block)
        if top:
            model = args.out / "partition_model.sv"
            longer = 4 if args.fault == "length" else None
            write_partition_model(netlist, block, block_ports, figures, model, longer)
            models.append(str(model))
        if args.simulator == "verilator":
            check_flop_model(args.out, args.seed)

        longest = max(listed.flops + segment_figures(listed.elements or [], figures)[0] for listed in chain_list.values())
        cycles = longest + EXTRA_CYCLES
        generator = random.Random(args.seed)
        stimulus = [[generator.getrandbits(1) for _ in chain_list] for _ in range(cycles)]
        pattern_file = args.out / "pattern.txt"
        pattern_file.write_text("".join("".join(str(bit) for bit in reversed(bits)) + "\n" for bits in stimulus))
        bench = args.out / "scan_shift_tb.sv"
        write_bench(netlist, gates, cycles, pattern_file.resolve(), bench, args.enable)

        output = simulate(args.simulator, netlist_file, models, bench, args.out, args.threads, args.seed)
        shift_problems, shifted = check_shift(output, stimulus, chain_list, traced, gates, figures)
        problems += shift_problems
        if not top and not args.fault and not problems:
            write_figures(netlist, args.chains, shifted, figures_file)
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"scan shift: {verdict}, {time.monotonic() - start:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
