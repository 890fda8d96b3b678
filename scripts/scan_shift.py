#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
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
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops, (\S+) to (\S+)$")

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
        self.alias = {}
        self._parse()
        self.scan_out_bits = set(self.port_bits("scan_out")) if "scan_out" in self.ports else set()
        self.loads = {}
        for instance, connections in self.pins.items():
            for pin, nets in connections.items():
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
                while peek()[1] == ".":
                    take(".")
                    pin = take()[1]
                    take("(")
                    parts = expression()
                    take(")")
                    connections[pin] = [part[0] for part in parts if "'" not in part[0]]
                    if len(parts) == 1:
                        spans[pin] = (parts[0][1], parts[0][2])
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.cells[instance] = cell
                self.pins[instance] = connections
                self.spans[instance] = spans
        if not self.cells:
            raise CheckError("netlist: no cell instances")

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]

    def output(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return self.net(nets[0]) if nets else None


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


def cell_models(netlist, out, own_flop):
    """Every cell type must have a model. Scan flops take the project's
    model in Verilator, L and SL cells a wrapper around the kit's R model
    (the kit models only R), and macros the project's models. Everything
    else is the kit's own."""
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
    print(f"cell models: {len(used)} cell types, {len(wrappers) - len(flops)} flavour wrappers, "
          f"{where}, macros {', '.join(sorted(macros & set(used)))} from {MACRO_MODELS}")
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
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            chain, length, first, last = match.groups()
            chains[int(chain)] = (int(length), unescape(first), unescape(last))
    if not chains:
        raise CheckError(f"no chains in {path}")
    return chains


def successors(netlist, net):
    """Scan inputs and output ports that a net reaches through buffers and
    inverters, with the number of inverters passed."""
    found = []
    queue = [(netlist.net(net), 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.scan_out_bits:
            found.append(("port", current, inversions))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                following = netlist.output(instance, "Y")
                if following:
                    queue.append((following, inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def trace_chain(netlist, chain):
    """Flops of one chain in order, from scan_in[chain] to scan_out[chain],
    and the inversions along it (every SDFH stage inverts)."""
    order = []
    inversions = 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        found = successors(netlist, net)
        if len(found) != 1:
            names = ", ".join(target for _, target, _ in found) or "nothing"
            where = order[-1] if order else f"scan_in[{chain}]"
            raise CheckError(f"chain {chain}: after {where} (position {len(order)}) the chain reaches {names}")
        kind, target, passed = found[0]
        inversions += passed
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends on {target}")
            return order, inversions
        if target in visited:
            raise CheckError(f"chain {chain} loops back to {target}")
        visited.add(target)
        order.append(target)
        inversions += 1
        net = netlist.output(target, "QN")
        if net is None:
            raise CheckError(f"chain {chain}: {target} has no QN net")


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


def check_structure(netlist, chain_list, enable_port):
    problems = []
    traced = {}
    for chain in sorted(chain_list):
        try:
            order, inversions = trace_chain(netlist, chain)
        except CheckError as error:
            problems.append(str(error))
            continue
        traced[chain] = (order, inversions)
        length, first, last = chain_list[chain]
        if len(order) != length:
            problems.append(f"chain {chain}: {len(order)} flops in the netlist, {length} in the chain list")
        elif order[0] != first or order[-1] != last:
            problems.append(f"chain {chain}: runs from {order[0]} to {order[-1]}, the chain list says {first} to {last}")

    flops = [instance for instance, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    chained = sum(len(order) for order, _ in traced.values())
    if len(traced) == len(chain_list) and chained != len(flops):
        problems.append(f"{len(flops) - chained} scan flops are on no chain")

    # Every scan enable, of the flops and of the clock gates, comes from the
    # scan_en port without inversion.
    wrong = []
    gates = [instance for instance, cell in netlist.cells.items() if CLOCK_GATE.match(cell)]
    for instance in flops + gates:
        nets = netlist.pins[instance].get("SE", [])
        source, inversions = enable_source(netlist, nets[0]) if nets else (None, 0)
        if source != enable_port or inversions % 2:
            wrong.append(instance)
    if wrong:
        problems.append(f"{len(wrong)} SE pins are not driven from {enable_port}, first {wrong[0]}")
    print(f"netlist: {len(netlist.cells)} cells, {len(flops)} scan flops, {len(gates)} clock gates, "
          f"{len(traced)} of {len(chain_list)} chains traced, SE from {enable_port} on "
          f"{len(flops) + len(gates) - len(wrong)} of {len(flops) + len(gates)} pins")
    return traced, gates, problems


def make_fault(netlist, traced, kind, path):
    """A bad copy of the netlist: two neighbouring flops of one chain with
    their SI nets swapped, or one SI cut from its chain and tied low."""
    chain = 3 if kind == "swap" else 5
    if chain not in traced:
        raise CheckError(f"fault: chain {chain} could not be traced in the good netlist")
    order = traced[chain][0]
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


def check_shift(output, stimulus, chain_list, traced, gates):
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
    print(f"{'chain':>5} {'listed':>7} {'traced':>7} {'shifted':>8} {'parity':>7} {'inverted':>9} {'result':>7}")
    for chain in range(chains):
        length = chain_list[chain][0] if chain in chain_list else None
        order, inversions = traced.get(chain, (None, None))

        # expected inversions: one per listed flop, and the netlist's
        # inverters between them where the chain could be traced
        inverters = inversions - len(order) if order is not None else 0
        parity = (length + inverters) % 2 if length is not None else None

        matches = measure(stimulus, ordered, chain)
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
        netlist_length = len(order) if order is not None else "broken"
        print(f"{chain:>5} {length if length is not None else '-':>7} {netlist_length:>7} {measured:>8} "
              f"{parity if parity is not None else '-':>7} {polarity:>9} {verdict:>7}")

    stopped = [gates[index] for index, count in gate_edges.items() if count != clock_edges]
    print(f"clock gates: {len(gates) - len(stopped)} of {len(gates)} passed all {clock_edges} shift edges")
    if stopped:
        problems.append(f"{len(stopped)} clock gates stopped the clock in shift, first {stopped[0]}")
    return problems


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
    parser.add_argument("--fault", choices=["swap", "cut"],
                        help="check a bad copy of the netlist made in the output folder")
    args = parser.parse_args()

    # paths below are the repository's own
    args.netlist, args.chains, args.out = args.netlist.resolve(), args.chains.resolve(), args.out.resolve()
    os.chdir(Path(__file__).resolve().parent.parent)

    start = time.monotonic()
    problems = []
    try:
        tools = ["verilator", "iverilog", "vvp"] if args.simulator == "verilator" else ["iverilog", "vvp"]
        missing = [tool for tool in tools if shutil.which(tool) is None]
        if missing:
            raise CheckError(f"missing tools: {', '.join(missing)}")
        for path in (args.netlist, args.chains):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        args.out.mkdir(parents=True, exist_ok=True)
        chain_list = read_chain_list(args.chains)
        netlist = Netlist(args.netlist.read_text())
        netlist_file = args.netlist.resolve()
        if args.fault:
            good_traced, _, good_problems = check_structure(netlist, chain_list, args.enable)
            if good_problems:
                raise CheckError("the good netlist fails already: " + "; ".join(good_problems))
            netlist_file = (args.out / f"fault_{args.fault}.v").resolve()
            make_fault(netlist, good_traced, args.fault, netlist_file)
            netlist = Netlist(netlist_file.read_text())
        for port in ("clk", "scan_in", "scan_out", args.enable):
            if port not in netlist.ports:
                raise CheckError(f"the netlist has no {port} port")
        if netlist.ports["scan_in"][1] != len(chain_list):
            raise CheckError(f"{netlist.ports['scan_in'][1]} scan inputs, {len(chain_list)} chains in the list")

        traced, gates, structure_problems = check_structure(netlist, chain_list, args.enable)
        problems += structure_problems
        models = cell_models(netlist, args.out, args.simulator == "verilator")
        if args.simulator == "verilator":
            check_flop_model(args.out, args.seed)

        longest = max(length for length, _, _ in chain_list.values())
        cycles = longest + EXTRA_CYCLES
        generator = random.Random(args.seed)
        stimulus = [[generator.getrandbits(1) for _ in chain_list] for _ in range(cycles)]
        pattern_file = args.out / "pattern.txt"
        pattern_file.write_text("".join("".join(str(bit) for bit in reversed(bits)) + "\n" for bits in stimulus))
        bench = args.out / "scan_shift_tb.sv"
        write_bench(netlist, gates, cycles, pattern_file.resolve(), bench, args.enable)

        output = simulate(args.simulator, netlist_file, models, bench, args.out, args.threads, args.seed)
        problems += check_shift(output, stimulus, chain_list, traced, gates)
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"scan shift: {verdict}, {time.monotonic() - start:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
