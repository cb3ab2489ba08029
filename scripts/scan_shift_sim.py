#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("OWNSIM_OUT", ROOT / "build" / "ownsim")) / "scan_shift"
PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_DIR = PDK / "sg13g2_sram" / "verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


STAGES = {"place": "3_place", "final": "6_final"}
STAGE_NAMES = {"place": "placed", "final": "final"}


# The top's flow variant: base for the released top, eco for its metal-only ECO
TOP_VARIANT = "base"


def results(level):
    variant = TOP_VARIANT if level == "tfe_top" else "base"
    return ROOT / "build" / "flow" / level / "results" / "ihp-sg13g2" / level / variant


def database(level, stage="place"):
    return results(level) / f"{STAGES[stage]}.odb"


SHIFT_PERIOD_NS = 40
PATTERN_BITS = 128
OPENROAD_SECONDS = 300

# The final netlists carry every fill cell, so Icarus takes longer on them
COMPILE_SECONDS = {"place": 300, "final": 600}
SIMULATION_SECONDS = {"place": 300, "final": 600}

CLOCK_PORTS = ("core_clk", "adc_clk", "reg_clk")
RESET_PORTS = ("core_rst_n", "adc_rst_n", "reg_rst_n")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+")
SEQUENTIAL = re.compile(r"sg13g2_(df|sdf|dlh|dll)\w+")


class Failure(Exception):
    pass


def local(path):
    relative = os.path.relpath(path, ROOT)
    return str(path) if relative.startswith("..") else relative


TOOL = "scan_shift"


def say(message):
    print(f"{TOOL}: {message}", flush=True)


# The last chain of a slice is on adc_clk and the last of the top on reg_clk.
# The top's first bits carry the four slices' chains in order.
def expected_clock(level, bit, width, slice_width):
    if level == "tfe_slice":
        return "adc_clk" if bit == width - 1 else "core_clk"
    if bit < 4 * slice_width:
        return "adc_clk" if bit % slice_width == slice_width - 1 else "core_clk"
    return "reg_clk" if bit == width - 1 else "core_clk"


# Netlist reading

TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d+'[bB][01xXzZ]+)|([A-Za-z_][\w$]*)|(\d+)|(\S))")


def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped, match.start(1)))
        elif constant is not None:
            tokens.append(("const", constant, match.start(2)))
        elif name is not None:
            tokens.append(("name", name, match.start(3)))
        elif number is not None:
            tokens.append(("number", number, match.start(4)))
        elif symbol is not None:
            tokens.append(("symbol", symbol, match.start(5)))
    return tokens


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.port_order = []
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.directions[name] == direction for bit in self.bits(name)]


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise Failure(f"netlist: expected '{value}' at offset {token[2]}, found '{token[1]}'")
        self.index += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if token[0] == "const":
            self.take()
            digits = token[1].split("'")[1][1:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if token[0] != "name":
            return []
        self.take()
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def modules(self, pin_ranges):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take()[1])
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module, pin_ranges)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module, pin_ranges):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bounds = self.range()
            while True:
                name = self.take()[1]
                if bounds:
                    module.ranges[name] = bounds
                if keyword != "wire":
                    module.directions[name] = keyword
                    module.port_order.append(name)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
            return
        if keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise Failure(f"netlist: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
            return
        cell = self.take()
        instance = Instance(cell[1], self.take()[1], cell[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression(module)
            self.take(")")
            if len(bits) == 1 and (instance.cell, pin) not in pin_ranges:
                instance.pins[pin] = bits[0]
            elif bits:
                msb, lsb = pin_ranges.get((instance.cell, pin), (len(bits) - 1, 0))
                step = -1 if msb >= lsb else 1
                for index, bit in zip(range(msb, lsb + step, step), bits):
                    instance.pins[f"{pin}[{index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";")[2] + 1
        module.instances.append(instance)


def cell_outputs():
    outputs = {}
    name = None
    for line in CELL_MODELS.read_text().splitlines():
        header = re.match(r"\s*module\s+(\w+)", line)
        if header:
            name = header.group(1)
            outputs[name] = set()
        declared = re.match(r"\s*output\s+([^;]+);", line)
        if declared and name:
            outputs[name] |= {pin.strip() for pin in declared.group(1).split(",")}
    return outputs


class Netlist:
    def __init__(self, module, outputs):
        self.module = module
        self.inputs = set(module.port_bits("input"))
        self.outputs = set(module.port_bits("output"))
        self.loads = {}
        self.drivers = {}
        self.assigned_from = {}
        self.assigned_to = {}
        for index, instance in enumerate(module.instances):
            driven = outputs.get(instance.cell, set())
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in driven:
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for left, right in module.assigns:
            self.assigned_from.setdefault(right, []).append(left)
            self.assigned_to[left] = right

    def successors(self, net, blocks):
        found = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            stack += [(left, inverted) for left in self.assigned_from.get(current, [])]
            for index, pin in self.loads.get(current, []):
                instance = self.module.instances[index]
                if BUFFER.fullmatch(instance.cell) and pin == "A":
                    stack.append((instance.pins.get("X", ""), inverted))
                elif INVERTER.fullmatch(instance.cell) and pin == "A":
                    stack.append((instance.pins.get("Y", ""), not inverted))
                elif SCAN_FLOP.fullmatch(instance.cell) and pin == "SCD":
                    found.append(("flop", index, inverted))
                elif instance.cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", index, inverted, int(pin[8:-1])))
        return found

    def clock_source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return net
            if net in self.assigned_to:
                net = self.assigned_to[net]
                continue
            if net not in self.drivers:
                return None
            instance = self.module.instances[self.drivers[net][0]]
            if BUFFER.fullmatch(instance.cell):
                net = instance.pins.get("A")
            elif CLOCK_GATE.fullmatch(instance.cell):
                net = instance.pins.get("CLK")
            else:
                return None
        return None


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.flops = []
        self.clocks = set()
        self.blocks = []
        self.error = None


def trace(netlist, bit, blocks):
    chain = Chain(bit)
    instances = netlist.module.instances
    visited = set()
    net = f"scan_in[{bit}]"
    while True:
        found = netlist.successors(net, blocks)
        if len(found) != 1:
            where = ", ".join(str(item[1]) if item[0] == "port" else instances[item[1]].name for item in found)
            chain.error = f"net {net} after {chain.length} flops reaches {len(found)} scan inputs ({where or 'none'})"
            return chain
        kind = found[0][0]
        if found[0][2]:
            chain.error = f"inverts after {chain.length} flops, which this check does not model"
            return chain
        if kind == "port":
            if found[0][1] != f"scan_out[{bit}]":
                chain.error = f"ends at {found[0][1]} after {chain.length} flops"
            return chain
        index = found[0][1]
        if index in visited:
            chain.error = f"loops back to {instances[index].name}"
            return chain
        visited.add(index)
        instance = instances[index]
        if kind == "flop":
            chain.length += 1
            chain.flops.append(index)
            source = netlist.clock_source(instance.pins.get("CLK", ""))
            chain.clocks.add(source or f"unknown ({instance.name})")
            net = instance.pins.get("Q", "")
        else:
            inner = blocks[instance.cell][found[0][3]]
            if inner.error:
                chain.error = f"enters {instance.name} chain {inner.bit}, which is broken"
                return chain
            chain.length += inner.length
            chain.blocks.append((instance.name, inner.bit))
            for clock in inner.clocks:
                source = netlist.clock_source(instance.pins.get(clock, ""))
                chain.clocks.add(source or f"unknown ({instance.name}/{clock})")
            net = instance.pins.get(f"scan_out[{inner.bit}]", "")


def trace_level(level, netlist, blocks):
    width = len([bit for bit in netlist.outputs if bit.startswith("scan_out[")])
    if width == 0:
        raise Failure(f"{level}: no scan_out port")
    chains = [trace(netlist, bit, blocks) for bit in range(width)]
    slice_width = len(blocks.get("tfe_slice", []))

    problems = []
    for chain in chains:
        wanted = expected_clock(level, chain.bit, width, slice_width)
        if not chain.error and chain.clocks != {wanted}:
            chain.error = f"clocked by {', '.join(sorted(chain.clocks))}, expected {wanted}"
        if not chain.error and level == "tfe_top" and chain.bit < 4 * slice_width:
            route = [(f"u_slice{chain.bit // slice_width}", chain.bit % slice_width)]
            if chain.blocks != route:
                chain.error = f"runs through {chain.blocks}, expected {route}"
        if chain.error:
            problems.append(f"chain {chain.bit}: {chain.error}")

    # Check that no scan flop is left off the chains
    instances = netlist.module.instances
    scan_flops = {index for index, instance in enumerate(instances) if SCAN_FLOP.fullmatch(instance.cell)}
    chained = [index for chain in chains for index in chain.flops]
    other_flops = sum(1 for instance in instances
                      if SEQUENTIAL.fullmatch(instance.cell) and not SCAN_FLOP.fullmatch(instance.cell))
    missing = scan_flops - set(chained)
    if missing and not any(chain.error for chain in chains):
        names = ", ".join(sorted(instances[index].name for index in missing)[:5])
        problems.append(f"{len(missing)} scan flops on no chain ({names})")
    say(f"{level}: {len(scan_flops)} scan flops, {len(set(chained))} on chains, {other_flops} other sequential cells")

    # List the registers off the chains that drive a load, such as a spare
    # flop that an ECO has put to use
    for instance in instances:
        if not SEQUENTIAL.fullmatch(instance.cell) or SCAN_FLOP.fullmatch(instance.cell):
            continue
        driven = sorted(net for pin, net in instance.pins.items()
                        if netlist.drivers.get(net, (None, None))[1] == pin and netlist.loads.get(net))
        if driven:
            say(f"{level}: register on no chain: {instance.name} ({instance.cell}) drives {', '.join(driven)}")
    for chain in chains:
        inside = f", through {' '.join(f'{name}/{bit}' for name, bit in chain.blocks)}" if chain.blocks else ""
        state = f"BROKEN ({chain.error})" if chain.error else "traced"
        say(f"{level}: chain {chain.bit:2d} on {'/'.join(sorted(chain.clocks)) or '-'}, "
            f"{chain.length} flops{inside}, {state}")
    return chains, problems


# Tools

# Kill the whole process group on a time-out, because iverilog runs its
# preprocessor and compiler as children
def kill_group(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


# Run a tool with a time limit, keep its output in a log, and echo the
# lines that match echo
def run(command, seconds, log, environment=None, echo=None):
    say(f"running {' '.join(str(part) for part in command[:3])} ... (log {local(log)})")
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", env=environment, cwd=ROOT, start_new_session=True)
        timer = threading.Timer(seconds, kill_group, [process])
        timer.start()
        try:
            for line in process.stdout:
                stream.write(line)
                if echo and re.match(echo, line):
                    print(line, end="", flush=True)
            process.wait()
        finally:
            timer.cancel()
    elapsed = time.time() - start
    if elapsed >= seconds:
        raise Failure(f"{command[0]} timed out after {seconds} s")
    if process.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-5:]
        raise Failure(f"{command[0]} exited with {process.returncode}: " + " | ".join(tail))
    say(f"{command[0]} took {elapsed:.1f} s")
    return elapsed


def write_netlist(level, folder, stage="place"):
    source = database(level, stage)
    if not source.is_file():
        raise Failure(f"{level}: {STAGE_NAMES[stage]} database {local(source)} is missing")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(source.stat().st_mtime))
    line = f"{level}: {STAGE_NAMES[stage]} database {local(source)} of {stamp}"
    say(line if stage == "place" else f"{line}, sha256 {digest(source)}")

    # Remove the last run's netlist so that a silent OpenROAD failure cannot reuse it
    netlist = folder / f"{level}.v"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_ODB=str(source), SCAN_NETLIST=str(netlist))
    run(["openroad", "-exit", "-no_init", "-threads", "1", ROOT / "scripts" / "scan_shift_sim.tcl"],
        OPENROAD_SECONDS, folder / f"{level}_netlist.log", environment)
    if not netlist.is_file():
        raise Failure(f"{level}: OpenROAD wrote no netlist")
    return netlist


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


# Final netlists

PHYSICAL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


# Check that the written netlist holds every instance of the database, and
# that the flow's own netlist differs from it only by physical cells
def check_final(level, module, folder):
    log = (folder / f"{level}_netlist.log").read_text(errors="replace")
    counted = re.search(r"scan netlist: \S+, (\d+) instances", log)
    if not counted:
        raise Failure(f"{level}: the OpenROAD log gives no instance count")
    if int(counted.group(1)) != len(module.instances):
        raise Failure(f"{level}: the database holds {counted.group(1)} instances, "
                      f"the written netlist {len(module.instances)}")

    flow_netlist = results(level) / "6_final.v"
    if not flow_netlist.is_file():
        raise Failure(f"{level}: final netlist {local(flow_netlist)} is missing")
    flow = {name: cell for cell, name in STATEMENT.findall(flow_netlist.read_text()) if cell != "module"}
    written = {instance.name: instance.cell for instance in module.instances}
    differ = [name for name, cell in flow.items() if written.get(name) != cell]
    extra = [name for name, cell in written.items() if name not in flow and not PHYSICAL.fullmatch(cell)]
    if differ or extra:
        sample = ", ".join((differ + extra)[:5])
        raise Failure(f"{level}: {local(flow_netlist)} and the database disagree on {len(differ)} instances "
                      f"and the database has {len(extra)} more logic instances ({sample})")
    say(f"{level}: {local(flow_netlist)} agrees with the database on its {len(flow)} instances")

    # Count the cells that the flow and the ECO added
    cells = [instance.cell for instance in module.instances]
    names = [instance.name.lstrip("\\") for instance in module.instances]
    groups = [
        ("clock tree buffers", sum(name.startswith(("clkbuf_", "clkload")) for name in names)),
        ("hold buffers", sum(name.startswith("hold") for name in names)),
        ("ECO cells", sum(name.startswith("eco_") for name in names)),
        ("delay cells", sum(bool(re.match(r"sg13g2_dlygate", cell)) for cell in cells)),
        ("antenna diodes", sum(cell == "sg13g2_antennanp" for cell in cells)),
        ("tie cells", sum(bool(re.match(r"sg13g2_tie(hi|lo)$", cell)) for cell in cells)),
        ("fill cells", sum(bool(re.match(r"sg13g2_(fill|decap)_", cell)) for cell in cells)),
    ]
    say(f"{level}: {len(cells)} instances, " + ", ".join(f"{count} {name}" for name, count in groups))


# Give every flop and latch output a 0.1 ns delay. With zero delay, a flop
# behind a clock gate sees its clock a delta later than an ungated neighbour
# and takes the neighbour's new value, so a bit is lost.
def delayed_cell_models(folder):
    text = CELL_MODELS.read_text()
    text, plain = re.subn(r"\bbuf \(Q, int_fwire_IQ\);", "buf #(0.1) (Q, int_fwire_IQ);", text)
    text, inverted = re.subn(r"\bnot \(int_fwire_IQN, int_fwire_IQ\);", "not #(0.1) (int_fwire_IQN, int_fwire_IQ);", text)
    if plain == 0 or inverted == 0:
        raise Failure("cell models: the flop outputs were not found, so no delay could be added")
    for name, body in re.findall(r"module (\w+)(.*?)endmodule", text, re.S):
        if "ihp_dff" in body and "#(0.1)" not in body:
            raise Failure(f"cell models: {name} has no output delay")
    target = folder / "sg13g2_stdcell_delayed.v"
    target.write_text(text)
    say(f"cell models: {plain} outputs delayed by 0.1 ns in {local(target)}")
    return target


# Bench

def bench_text(module, chains):
    count = len(chains)
    longest = max(chain.length for chain in chains)
    cycles = longest + PATTERN_BITS + 4
    clocks = [name for name in CLOCK_PORTS if name in module.directions]
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_bench;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PATTERN = {PATTERN_BITS};",
        "",
    ]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines += [
        "  logic [CHAINS-1:0] scan_in = 'x;",
        "  wire [CHAINS-1:0] scan_out;",
        "  int length [CHAINS];",
        "  int first_known [CHAINS];",
        "  int errors [CHAINS];",
        "  int failures = 0;",
        "",
        "  // Run every clock at the shift period from its own port",
    ]
    for clock in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")
    lines += ["", f"  {module.name} dut ("]
    connections = []
    for name in module.port_order:
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif module.directions[name] != "input":
            connections.append(f"    .{name}()")
        elif name in RESET_PORTS or name in ("scan_en", "test_mode"):
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}('0)")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Hash the chain and bit index into one pattern bit",
        "  function automatic logic pattern_bit(int chain, int index);",
        "    logic [31:0] mixed;",
        "    mixed = index * 32'h9E3779B1 + chain * 32'h7F4A7C15 + 32'h2545F491;",
        "    mixed = mixed ^ (mixed >> 15);",
        "    mixed = mixed * 32'h2C1B3C6D;",
        "    mixed = mixed ^ (mixed >> 12);",
        "    return mixed[31];",
        "  endfunction",
        "",
        "  initial begin",
        "    // Take the traced lengths, -1 where the trace failed",
        *(f"    length[{chain.bit}] = {-1 if chain.error else chain.length};" for chain in chains),
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      first_known[chain] = -1;",
        "      errors[chain] = 0;",
        "    end",
        f"    $display(\"scan_shift: bench: %0d chains, %0d cycles of {SHIFT_PERIOD_NS} ns\", CHAINS, CYCLES);",
        "",
        "    // Sample each scan_out, then set the next scan_in bit, on the falling edge",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1))",
        "          first_known[chain] = cycle;",
        "        if (length[chain] >= 0) begin",
        "          if (cycle < length[chain]) begin",
        "            if (scan_out[chain] !== 1'bx)",
        "              errors[chain]++;",
        "          end else if (cycle < length[chain] + PATTERN) begin",
        "            if (scan_out[chain] !== pattern_bit(chain, cycle - length[chain]))",
        "              errors[chain]++;",
        "          end",
        "        end",
        "        scan_in[chain] = pattern_bit(chain, cycle);",
        "      end",
        "      if (cycle % 100 == 99)",
        "        $display(\"scan_shift: bench: cycle %0d of %0d\", cycle + 1, CYCLES);",
        "    end",
        "",
        "    // Report each chain",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (length[chain] < 0 || first_known[chain] != length[chain] || errors[chain] != 0)",
        "        failures++;",
        "      $display(\"scan_shift: bench: chain %0d traced %0d measured %0d mismatches %0d\",",
        "               chain, length[chain], first_known[chain], errors[chain]);",
        "    end",
        "    $display(\"scan_shift: bench: done, %0d chains failed\", failures);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def simulate(level, folder, netlists, module, chains, cells, stage="place"):
    bench = folder / f"{level}_bench.sv"
    bench.write_text(bench_text(module, chains))
    image = folder / f"{level}.vvp"
    sources = [bench, *netlists, cells, CELL_PRIMITIVES, *(SRAM_DIR / name for name in SRAM_MODELS)]
    for source in sources:
        if not Path(source).is_file():
            raise Failure(f"{source} is missing")
    compile_time = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_bench", "-o", image, *sources],
                       COMPILE_SECONDS[stage], folder / f"{level}_compile.log")
    log = folder / f"{level}_sim.log"
    simulation_time = run(["vvp", "-n", image], SIMULATION_SECONDS[stage], log,
                          echo=r"scan_shift: bench: (cycle|done|\d+ chains)")
    errors = re.findall(r"^(?:VVP ERROR|ERROR|FATAL|Error).*$", log.read_text(errors="replace"), re.M)
    if errors:
        raise Failure(f"{level}: the simulator reported {len(errors)} errors, the first: {errors[0]}")

    # Read the bench's verdict on each chain
    results = {}
    finished = None
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"scan_shift: bench: chain (\d+) traced (-?\d+) measured (-?\d+) mismatches (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
        match = re.match(r"scan_shift: bench: done, (\d+) chains failed", line)
        if match:
            finished = int(match.group(1))
    if finished is None or len(results) != len(chains):
        raise Failure(f"{level}: the bench gave {len(results)} of {len(chains)} chain results and "
                      f"{'no' if finished is None else 'a'} final line")

    failed = 0
    say(f"{level}: chain  clock     traced  measured  mismatches  result")
    for chain in chains:
        traced, measured, mismatches = results[chain.bit]
        good = not chain.error and traced == chain.length and measured == traced and mismatches == 0
        failed += not good
        say(f"{level}: {chain.bit:5d}  {'/'.join(sorted(chain.clocks)) or '-':8s}  {traced:6d}  {measured:8d}  "
            f"{mismatches:10d}  {'pass' if good else 'FAIL'}")
    failed = max(failed, finished)
    say(f"{level}: {len(chains) - failed} of {len(chains)} chains shift correctly "
        f"(compile {compile_time:.0f} s, simulation {simulation_time:.0f} s)")
    return failed


# Faults

def plant_fault(netlist_path, netlist, chains, kind, folder):
    chain = chains[3]
    instance = netlist.module.instances[chain.flops[len(chain.flops) // 2]]
    text = netlist_path.read_text()
    statement = text[instance.start:instance.end]
    if kind == "cut":
        changed, count = re.subn(r"\.SCD\((?:[^()]*)\)", ".SCD()", statement)
        action = "scan input cut"
    else:
        changed, count = re.subn(r"\.SCE\((?:[^()]*)\)", ".SCE(1'b0)", statement)
        action = "scan enable tied low"
    if count != 1:
        raise Failure(f"fault: could not edit {instance.name}")
    faulty = folder / f"{netlist_path.stem}_fault.v"
    faulty.write_text(text[:instance.start] + changed + text[instance.end:])
    say(f"fault: chain {chain.bit}, flop {len(chain.flops) // 2 + 1} of {chain.length} "
        f"({instance.name}), {action}, in {local(faulty)}")
    return faulty


def slice_pin_ranges(slice_module):
    return {("tfe_slice", name): bounds for name, bounds in slice_module.ranges.items()
            if name in slice_module.directions}


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed or final netlists")
    parser.add_argument("--stage", choices=list(STAGES), default="place",
                        help="read 3_place.odb (default) or the routed 6_final.odb of each level")
    parser.add_argument("--level", choices=["tfe_slice", "tfe_top", "both"], default="both")
    parser.add_argument("--top-variant", choices=["base", "eco"], default="base",
                        help="the released top (base) or its metal-only ECO (eco)")
    parser.add_argument("--fault", choices=["cut", "enable"],
                        help="plant a fault in the slice netlist (cut a scan input, or tie a scan enable low)")
    options = parser.parse_args()
    global TOP_VARIANT
    TOP_VARIANT = options.top_variant
    levels = ["tfe_slice", "tfe_top"] if options.level == "both" else [options.level]
    if options.fault:
        levels = ["tfe_slice"]
    folder = BUILD / (f"fault_{options.fault}" if options.fault else "run")
    if options.stage != "place":
        folder = BUILD / (f"{options.stage}_fault_{options.fault}" if options.fault else options.stage)
    if options.top_variant != "base":
        folder = folder.with_name(f"{folder.name}_{options.top_variant}")
    folder.mkdir(parents=True, exist_ok=True)

    start = time.time()
    failed = 0
    try:
        cells = delayed_cell_models(folder)
        outputs = cell_outputs()

        # Write and trace the slice once, since the top needs it too
        slice_path = write_netlist("tfe_slice", folder, options.stage)
        say("tfe_slice: reading netlist")
        slice_module = Parser(slice_path.read_text()).modules({})["tfe_slice"]
        if options.stage == "final":
            check_final("tfe_slice", slice_module, folder)
        slice_netlist = Netlist(slice_module, outputs)
        slice_chains, problems = trace_level("tfe_slice", slice_netlist, {})

        if options.fault:
            slice_path = plant_fault(slice_path, slice_netlist, slice_chains, options.fault, folder)
            slice_module = Parser(slice_path.read_text()).modules({})["tfe_slice"]
            slice_netlist = Netlist(slice_module, outputs)
            slice_chains, problems = trace_level("tfe_slice", slice_netlist, {})

        for problem in problems:
            say(f"tfe_slice: FAIL {problem}")
        failed += len(problems)
        if "tfe_slice" in levels:
            failed += simulate("tfe_slice", folder, [slice_path], slice_module, slice_chains, cells, options.stage)

        if "tfe_top" in levels:
            top_path = write_netlist("tfe_top", folder, options.stage)
            say("tfe_top: reading netlist")
            top_module = Parser(top_path.read_text()).modules(slice_pin_ranges(slice_module))["tfe_top"]
            if options.stage == "final":
                check_final("tfe_top", top_module, folder)
            top_netlist = Netlist(top_module, outputs)
            blocks = {"tfe_slice": slice_chains}
            top_chains, problems = trace_level("tfe_top", top_netlist, blocks)
            for problem in problems:
                say(f"tfe_top: FAIL {problem}")
            failed += len(problems)
            failed += simulate("tfe_top", folder, [top_path, slice_path], top_module, top_chains, cells, options.stage)
    except Failure as error:
        say(f"error: {error}")
        failed += 1
    except Exception as error:
        say(f"error: the check crashed: {error!r}")
        failed += 1

    say(f"finished in {time.time() - start:.0f} s")
    print("PASS" if failed == 0 else "FAIL", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
