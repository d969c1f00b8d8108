#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = {
    "fakeram_256x64": ROOT / "models/fakeram_256x64.sv",
    "fakeregfile_128x64": ROOT / "models/fakeregfile_128x64.sv",
}
SYNCHRONIZERS = ("dcp_sync_2ff", "dcp_reset_sync")
MARGIN = 64

# read_liberty leaves out the integrated clock gates, so each ICG cell that
# the netlist uses gets this model of its function.
CLOCK_GATE_MODEL = """\
module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(f"    {line}" for line in tail))
        fail(f"{Path(command[0]).name} exited with {result.returncode} (log {log})")


# NETLIST READER
# Reads the flat structural Verilog that OpenROAD writes: port and wire
# declarations, assigns of one bit to another, and cell instances with named
# connections. Anything else stops the check.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{source}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            result.append((kind, match.group(kind)))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> (direction, msb, lsb) with msb None for a scalar
        self.ranges = {}        # bus name -> (msb, lsb), ports and wires
        self.instances = {}     # name -> (master, {pin bit: net bit})
        self.assigns = {}       # net bit -> net bit that drives it

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(text):
    width, _, digits = text.partition("'")
    if not digits:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    digits = digits.lstrip("sS")
    base, value = digits[0].lower(), digits[1:].replace("_", "")
    if base != "b":
        if any(char in "xXzZ?" for char in value):
            fail(f"constant {text} not understood")
        value = format(int(value, {"h": 16, "d": 10, "o": 8}[base]), "b")
    width = int(width) if width else len(value)
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in value]


class Reader:
    def __init__(self, text, source):
        self.items = tokens(text, source)
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None or (expected is not None and value != expected):
            fail(f"{self.source}: expected '{expected}' but found '{value}' near token {self.position}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind == "escaped":
            self.position += 1
            return value
        if kind == "name":
            self.position += 1
            return value
        fail(f"{self.source}: expected a name, found '{value}'")

    def integer(self):
        return int(self.take())

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.position += 1
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                second = self.integer()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{bit}]" for bit in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path, pin_ranges):
    text = Path(path).read_text()
    reader = Reader(text, path)
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("module")
        module = Module(reader.identifier())
        reader.take("(")
        while reader.peek()[1] != ")":
            reader.identifier()
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            keyword = reader.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                bus = reader.range()
                while True:
                    name = reader.identifier()
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports[name] = (keyword, *(bus or (None, None)))
                    if reader.peek()[1] != ",":
                        break
                    reader.take(",")
                reader.take(";")
            elif keyword == "assign":
                reader.take()
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.update(zip(left, right))
            else:
                master = reader.identifier()
                if reader.peek()[1] == "#":
                    fail(f"{path}: parameters on instance of {master}")
                name = reader.identifier()
                reader.take("(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    bits = reader.expression(module) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    if len(bits) == 1 and (master, pin) not in pin_ranges:
                        pins[pin] = bits[0]
                    elif bits:
                        msb, lsb = pin_ranges.get((master, pin), (len(bits) - 1, 0))
                        step = -1 if msb >= lsb else 1
                        indices = list(range(msb, lsb + step, step))
                        if len(indices) != len(bits):
                            fail(f"{path}: {name}.{pin} has {len(bits)} bits, expected {len(indices)}")
                        pins.update({f"{pin}[{index}]": bit for index, bit in zip(indices, bits)})
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[name] = (master, pins)
        reader.take("endmodule")
        modules[module.name] = module
    return modules


# CELL LIBRARY
# The platform's Verilog cell models cover RVT alone, while the netlists hold
# LVT and SLVT cells too. Every cell is therefore modelled from the SS Liberty
# files of all three Vt, once per set of files.
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[(\d+):(\d+)\])?\s*([\w\s,]+?)\s*[;,)\n]")


def model_ports(text):
    result = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        ports = {}
        for port in PORT_DECLARATION.finditer(body):
            for port_name in re.split(r"[\s,]+", port.group(5).strip()):
                if port_name and port_name not in ("input", "output", "inout"):
                    bus = (int(port.group(3)), int(port.group(4))) if port.group(2) else None
                    ports[port_name] = (port.group(1), bus)
        result[name] = ports
    return result


def cell_library(out, timeout):
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    libraries = sorted(path for path in glob.glob(str(platform / "asap7sc7p5t_*_SS_nldm_*.lib*"))
                       if "FAKE" not in path and "SRAM" not in path)
    if len(libraries) != 15:
        fail(f"expected 15 SS Liberty files (5 groups, 3 Vt) under {platform}, found {len(libraries)}")
    digest = hashlib.sha256("\n".join(libraries).encode()).hexdigest()[:16]
    cells = out / f"cells_{digest}.v"
    if not cells.is_file():
        script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
        run(["yosys", "-q", "-p", f"{script} opt -purge; write_verilog -noattr {cells}.tmp"],
            out / "yosys_cells.log", timeout)
        os.replace(f"{cells}.tmp", cells)
    return cells


# TRACING
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(DFF|SDF)")


class Design:
    def __init__(self, module, directions):
        self.module = module
        driver = {}
        loads = {}
        for bit, source in module.assigns.items():
            driver[bit] = ("assign", source)
            loads.setdefault(source, []).append(("assign", bit))
        for name, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    driver[bit] = ("port", bit)
                else:
                    loads.setdefault(bit, []).append(("port", bit))
        for name, (master, pins) in module.instances.items():
            ports = directions.get(master)
            if ports is None:
                fail(f"no model for {master} (instance {name})")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base not in ports:
                    fail(f"{master} has no pin {base} (instance {name})")
                if ports[base][0] == "output":
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = ("pin", name, pin)
                else:
                    loads.setdefault(net, []).append(("pin", name, pin))
        self.driver = driver
        self.loads = loads

    def master(self, instance):
        return self.module.instances[instance][0]

    def pin(self, instance, pin):
        return self.module.instances[instance][1].get(pin)

    # source of a net behind buffers, inverters and assigns
    def back(self, net):
        inversions = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net), inversions
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), inversions
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] == "port":
                return source, inversions
            _, instance, pin = source
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                inversions ^= bool(INVERTER.match(master))
                net = self.pin(instance, "A")
                if net is None:
                    return ("undriven", f"{instance}.A"), inversions
                continue
            return source, inversions
        fail(f"loop of buffers behind {net}")

    # A register clocked through an odd number of inverters shifts on the
    # falling edge, so its clock is named as a clock of its own.
    def clock_root(self, net):
        inverted = 0
        for _ in range(1000):
            if net is None:
                return "unconnected"
            source, inversions = self.back(net)
            inverted ^= inversions
            if source[0] == "port":
                return source[1] + (" inverted" if inverted else "")
            if source[0] in ("undriven", "constant"):
                return f"{source[0]} {source[1]}"
            _, instance, pin = source
            if CLOCK_GATE.match(self.master(instance)) and pin == "GCLK":
                net = self.pin(instance, "CLK")
                continue
            return f"{self.master(instance)} {instance}"
        fail(f"clock of {net} not traced")


class Chain:
    def __init__(self, index):
        self.index = index
        self.registers = []      # (name, clock) from scan_in to scan_out
        self.inversions = 0
        self.problems = []

    @property
    def length(self):
        return len(self.registers)


def chain_count(module):
    for name in ("scan_in", "scan_out"):
        if name not in module.ports:
            fail(f"{module.name} has no {name} port")
        direction, msb, lsb = module.ports[name]
        if msb is not None and (lsb != 0 or msb < lsb):
            fail(f"{module.name}: {name} is declared [{msb}:{lsb}], expected [N-1:0]")
    widths = [len(module.port_bits(name)) for name in ("scan_in", "scan_out")]
    if widths[0] != widths[1]:
        fail(f"{module.name}: scan_in has {widths[0]} bits and scan_out {widths[1]}")
    return widths[0]


# Each chain is walked back from scan_out to scan_in, and through the chains
# of any block instance on the way.
def trace_chains(design, blocks):
    module = design.module
    chains = []
    owner = {}
    scan_in = module.port_bits("scan_in")[::-1]
    scan_out = module.port_bits("scan_out")[::-1]
    for index in range(chain_count(module)):
        chain = Chain(index)
        chains.append(chain)
        net = scan_out[index]
        if net not in design.driver:
            chain.problems.append(f"{net} is unconnected")
            continue
        if scan_in[index] not in design.loads:
            chain.problems.append(f"{scan_in[index]} is unconnected")
            continue
        registers = []
        while True:
            source, inversions = design.back(net)
            chain.inversions ^= inversions
            if source[0] == "undriven":
                chain.problems.append(f"unterminated: {source[1]} has no driver after {len(registers)} registers")
                break
            if source[0] == "constant":
                chain.problems.append(f"unterminated: tied to {source[1]} after {len(registers)} registers")
                break
            if source[0] == "port":
                if source[1] != scan_in[index]:
                    chain.problems.append(f"reaches port {source[1]} instead of {scan_in[index]}")
                elif not registers:
                    chain.problems.append("holds no register: scan_in is wired to scan_out")
                break
            _, instance, pin = source
            master = design.master(instance)
            if SCAN_FLOP.match(master) and pin == "QN":
                if instance in owner:
                    chain.problems.append(f"{instance} is already on chain {owner[instance]}")
                    break
                owner[instance] = index
                chain.inversions ^= 1
                registers.append((instance, design.clock_root(design.pin(instance, "CLK"))))
                net = design.pin(instance, "SI")
                if net is None:
                    chain.problems.append(f"unterminated: SI of {instance} is unconnected")
                    break
                continue
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if master in blocks and match:
                block_chain = blocks[master][int(match.group(1))]
                if block_chain.problems:
                    chain.problems.append(f"passes through broken chain {block_chain.index} of {instance}")
                    break
                chain.inversions ^= block_chain.inversions
                for name, clock in reversed(block_chain.registers):
                    clock_net = design.pin(instance, clock)
                    root = design.clock_root(clock_net) if clock_net else f"unconnected {instance}.{clock}"
                    registers.append((f"{instance}/{name}", root))
                net = design.pin(instance, f"scan_in[{match.group(1)}]")
                if net is None:
                    chain.problems.append(f"unterminated: {instance}.scan_in[{match.group(1)}] is unconnected")
                    break
                continue
            chain.problems.append(f"driven by {master} {instance}.{pin} after {len(registers)} registers")
            break
        chain.registers = list(reversed(registers))
    return chains


def synchronizer_first_stages():
    names = set()
    for source in (ROOT / "rtl").glob("*.sv"):
        text = source.read_text()
        for module in SYNCHRONIZERS:
            names.update(re.findall(r"^\s*" + module + r"\b(?:\s*#\s*\(.*?\))?\s+(\w+)\s*\(", text, re.M | re.S))
    if not names:
        fail("no synchronizer instances found in rtl/")
    return re.compile(r"(^|[./])(" + "|".join(sorted(names)) + r")[./]first_stage\b")


def judge_chains(chains, first_stage):
    for chain in chains:
        if chain.problems:
            continue
        clocks = sorted({clock for _, clock in chain.registers})
        if len(clocks) > 1:
            chain.problems.append(f"mixes clocks {' and '.join(clocks)}")
        if any(" " in clock or clock == "unconnected" for clock in clocks):
            chain.problems.append(f"register clocks not all traced to a port, rising edge ({', '.join(clocks)})")
        last = chain.registers[-1][0]
        if first_stage.search(last.replace("\\", "")):
            chain.problems.append(f"ends on a synchronizer's first stage ({last})")


# SIMULATION
# A B0 SDC sources the A0 file beside it and creates no clock of its own, so
# that file's text is read in place of the source line.
BESIDE = re.compile(r"^[ \t]*source[ \t]+\[file join \[file dirname \[info script\]\] ([\w.]+)\][ \t]*$", re.M)


def sdc_text(path):
    text = Path(path).read_text()
    return BESIDE.sub(lambda match: sdc_text(Path(path).parent / match.group(1)), text)


def read_sdc(path):
    text = sdc_text(path)
    clocks = {}
    for match in re.finditer(r"create_clock\s+.*?-period\s+([\d.]+)\s+\[get_ports\s+\{?([\w\s]+?)\}?\]", text):
        for port in match.group(2).split():
            clocks[port] = float(match.group(1))
    held = {}
    for match in re.finditer(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\s]+?)\}?\]", text):
        for port in match.group(2).split():
            held[port] = int(match.group(1))
    if not clocks:
        fail(f"{path} creates no clock")
    if held.get("scan_en") != 1:
        fail(f"{path} does not hold scan_en at 1")
    return clocks, held


# Icarus evaluates a register's whole cone each time the register toggles,
# so the background changes only every 32 cycles. On the slice this runs
# about three times faster than alternating bits. Single flipped bits at
# positions that differ from chain to chain pin each chain's length and
# identity.
def patterns(count, cycles):
    result = []
    for chain in range(count):
        markers = random.Random(chain + 1)
        result.append([(cycle // 32 + chain) % 2 ^ (markers.random() < 0.02) for cycle in range(cycles)])
    return result


def testbench(module, clocks, held, cycles, count, pattern_file, period):
    lines = ["module scan_shift_tb;"]
    connections = []
    for name, (direction, msb, lsb) in module.ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            lines.append(f"  reg {width}{name};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    for name, (direction, msb, lsb) in module.ports.items():
        if direction != "input" or name == "scan_in":
            continue
        if name in clocks:
            value = 0
        elif name in held:
            value = held[name]
        elif re.search(r"(rst_n|resetn)$", name):
            value = 1
        else:
            value = 0
        width = 1 if msb is None else abs(msb - lsb) + 1
        lines.append(f"    {name} = {{{width}{{1'b{value}}}}};")
    half = period / 2
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append(f"      #{half:g};")
    for name in clocks:
        lines.append(f"      {name} = 1;")
    lines.append(f"      #{half:g};")
    lines.append("      $display(\"OUT %0d %b\", cycle, scan_out);")
    for name in clocks:
        lines.append(f"      {name} = 0;")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(out, top, sources, clocks, held, chains, timeout):
    count = len(chains)
    cycles = max(chain.length for chain in chains) + MARGIN
    bits = patterns(count, cycles)
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join(
        "".join(str(bits[chain][cycle]) for chain in reversed(range(count))) + "\n" for cycle in range(cycles)))
    periods = set(clocks.values())
    if len(periods) != 1:
        fail(f"shift clocks have different periods: {clocks}")
    bench = out / "scan_shift_tb.v"
    bench.write_text(testbench(top, clocks, held, cycles, count, pattern_file, periods.pop() / 1000))
    print(f"scan_shift: shifting {cycles} cycles at {next(iter(clocks.values())) / 1000:g} ns into {count} chains, "
          f"holding {' '.join(f'{name}={value}' for name, value in held.items())}")

    started = time.time()
    binary = out / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", *map(str, sources), str(bench)],
        out / "iverilog.log", timeout)
    run(["vvp", "-n", str(binary)], out / "vvp.log", timeout)
    log = (out / "vvp.log").read_text()
    if "SHIFT DONE" not in log:
        fail(f"simulation did not finish (log {out / 'vvp.log'})")
    observed = {}
    for line in log.splitlines():
        match = re.fullmatch(r"OUT (\d+) ([01xXzZ]+)", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
    if len(observed) != cycles:
        fail(f"simulation gave {len(observed)} of {cycles} cycles")
    print(f"scan_shift: simulation took {time.time() - started:.0f} s")

    # Bit t of the pattern leaves scan_out after edge t + length - 1, inverted
    # once for every register and inverter on the way.
    for chain in chains:
        parity = chain.inversions
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(chain.length - 1, cycles):
            value = observed[cycle][chain.index]
            expected = bits[chain.index][cycle + 1 - chain.length] ^ parity
            if value not in "01":
                unknown += 1
            elif int(value) == expected:
                continue
            mismatches += 1
            first = cycle if first is None else first
        chain.checked = cycles - chain.length + 1
        if mismatches:
            found = find_shift(observed, bits[chain.index], chain.index, cycles)
            chain.problems.append(f"{mismatches} of {chain.checked} bits wrong ({unknown} unknown), first at cycle "
                                  f"{first}; output matches {found}")


def find_shift(observed, bits, index, cycles):
    for length in range(1, cycles - MARGIN // 2):
        for parity in (0, 1):
            if all(observed[cycle][index] == str(bits[cycle + 1 - length] ^ parity)
                   for cycle in range(length - 1, cycles)):
                return f"a chain of {length} registers with parity {parity}"
    return "no chain length"


# MAIN
def netlist_from(database, name, out, timeout):
    if not Path(database).is_file():
        fail(f"no database {database}")
    netlist = out / f"{name}.v"
    env = dict(os.environ, SCAN_DB=str(Path(database).resolve()), SCAN_NETLIST=str(netlist))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts/scan_shift_netlist.tcl")]
    run(command, out / f"{name}_netlist.log", timeout, env)
    return netlist


def report(level, chains, listing=None):
    if listing:
        with open(listing, "w") as output:
            for chain in chains:
                for position, (register, clock) in enumerate(chain.registers):
                    output.write(f"{chain.index} {position} {clock} {register}\n")
    print(f"scan_shift: {level}")
    print(f"  {'chain':>5} {'length':>6} {'inverting':>9}  {'clock':<6} first and last register")
    for chain in chains:
        clocks = sorted({clock for _, clock in chain.registers}) or ["-"]
        ends = f"{chain.registers[0][0]} ... {chain.registers[-1][0]}" if chain.registers else "-"
        print(f"  {chain.index:>5} {chain.length:>6} {('yes' if chain.inversions else 'no'):>9}  "
              f"{'/'.join(clocks):<6} {ends.replace(chr(92), '')}")
    for chain in chains:
        for problem in chain.problems:
            print(f"  chain {chain.index}: {problem}")


def add_clock_gates(module, directions, gates):
    for master, _ in module.instances.values():
        if CLOCK_GATE.match(master) and master not in directions:
            directions[master] = {"GCLK": ("output", None), "ENA": ("input", None),
                                  "SE": ("input", None), "CLK": ("input", None)}
        if CLOCK_GATE.match(master):
            gates.add(master)
    return directions


def check_unchained(design, chains, name):
    on_chains = {register for chain in chains for register, _ in chain.registers}
    scan = [instance for instance, (master, _) in design.module.instances.items() if SCAN_FLOP.match(master)]
    other = [instance for instance, (master, _) in design.module.instances.items()
             if FLOP.match(master) and not SCAN_FLOP.match(master)]
    loose = [instance for instance in scan if instance not in on_chains]
    print(f"scan_shift: {name} has {len(scan)} scan registers and {len(other)} other registers")
    if other:
        listed = " ".join(instance.replace("\\", "") for instance in sorted(other)[:12])
        print(f"  not scan: {listed}{' ...' if len(other) > 12 else ''}")
    if loose and not any(chain.problems for chain in chains):
        fail(f"{len(loose)} scan registers of {name} are on no chain, for example {loose[0]}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database of the level under test")
    source.add_argument("--netlist", help="netlist already written from that database")
    block = parser.add_mutually_exclusive_group()
    block.add_argument("--block-odb", help="database of dcp_slice, for a top that holds it")
    block.add_argument("--block-netlist", help="netlist of dcp_slice, for a top that holds it")
    parser.add_argument("--sdc", required=True, help="shift-mode SDC of the level")
    parser.add_argument("--out", required=True, help="folder for netlists, testbench and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for any one tool")
    arguments = parser.parse_args()

    started = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        for tool in ("yosys", "iverilog", "vvp") + (("openroad",) if arguments.odb or arguments.block_odb else ()):
            if not shutil.which(tool):
                fail(f"{tool} not on PATH")
        for path in [arguments.netlist, arguments.block_netlist, arguments.sdc, *MACRO_MODELS.values()]:
            if path and not Path(path).is_file():
                fail(f"no file {path}")

        # NETLISTS
        if arguments.netlist:
            top_netlist = Path(arguments.netlist)
        else:
            top_netlist = netlist_from(arguments.odb, "level", out, arguments.timeout)
        block_netlist = None
        if arguments.block_odb:
            block_netlist = netlist_from(arguments.block_odb, "block", out, arguments.timeout)
        elif arguments.block_netlist:
            block_netlist = Path(arguments.block_netlist)

        cells = cell_library(out, arguments.timeout)
        directions = model_ports(cells.read_text())
        for name, path in MACRO_MODELS.items():
            ports = model_ports(path.read_text())
            if name not in ports:
                fail(f"{path} does not define {name}")
            directions[name] = ports[name]
        sources = [cells, *MACRO_MODELS.values()]

        # BLOCK CHAINS
        blocks = {}
        block_modules = {}
        if block_netlist:
            block_modules = read_netlist(block_netlist, {})
            for name, module in block_modules.items():
                directions[name] = {port: (direction, None if msb is None else (msb, lsb))
                                    for port, (direction, msb, lsb) in module.ports.items()}
        first_stage = synchronizer_first_stages()
        gates = set()
        for name, module in block_modules.items():
            design = Design(module, add_clock_gates(module, directions, gates))
            chains = trace_chains(design, {})
            judge_chains(chains, first_stage)
            report(f"block {name} ({block_netlist})", chains, out / f"chains_block_{name}.txt")
            check_unchained(design, chains, name)
            blocks[name] = chains

        # LEVEL CHAINS
        pin_ranges = {(block, port): bus for block in block_modules
                      for port, (_, bus) in directions[block].items() if bus}
        modules = read_netlist(top_netlist, pin_ranges)
        if len(modules) != 1:
            fail(f"{top_netlist} holds {len(modules)} modules, expected one")
        module = next(iter(modules.values()))
        for master in {master for master, _ in module.instances.values()}:
            if directions.get(master) is None and not CLOCK_GATE.match(master):
                if master == "dcp_slice":
                    fail(f"{module.name} holds {master}, so its netlist or database must be given")
                fail(f"no model for {master}")
        design = Design(module, add_clock_gates(module, directions, gates))
        chains = trace_chains(design, blocks)
        judge_chains(chains, first_stage)
        check_unchained(design, chains, module.name)
        structural = [chain for chain in chains if chain.problems]
        if structural:
            report(f"level {module.name} ({top_netlist})", chains, out / f"chains_{module.name}.txt")
            fail(f"{len(structural)} of {len(chains)} chains of {module.name} are broken")

        gate_models = out / "clock_gates.v"
        gate_models.write_text("".join(CLOCK_GATE_MODEL.format(name=name) for name in sorted(gates)))
        sources.append(gate_models)
        if block_netlist:
            sources.append(block_netlist)
        sources.append(top_netlist)
        clocks, held = read_sdc(arguments.sdc)
        missing = [name for name in [*clocks, *held] if name not in module.ports]
        if missing:
            fail(f"{arguments.sdc} names ports that {module.name} does not have: {' '.join(missing)}")
        simulate(out, module, sources, clocks, held, chains, arguments.timeout)
        report(f"level {module.name} ({top_netlist})", chains, out / f"chains_{module.name}.txt")
        broken = [chain for chain in chains if chain.problems]
        if broken:
            fail(f"{len(broken)} of {len(chains)} chains of {module.name} failed the shift")
        print(f"SCAN SHIFT PASS: {module.name}, {len(chains)} chains, "
              f"{sum(chain.length for chain in chains)} registers ({time.time() - started:.0f} s)")
    except CheckFailed as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
