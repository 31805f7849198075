#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_check.py : trace and shift every scan chain of a netlist
# ------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

MAX_CHAIN_LENGTH = 1000
PATTERN_TAIL     = 64
PATTERN_SEED     = 7

SCAN_FLOP   = re.compile(r"^SDFH")
ANY_FLOP    = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
RESET_FLOP  = re.compile(r"^DFFASRHQN")
PASS_CELL   = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING   = re.compile(r"^(INV|CKINV)")
SEQUENTIAL  = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN)")
VT_SUFFIX   = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise CheckError(f"unexpected character {match.group()!r} at offset {match.start()}")
        tokens.append((kind, match.group()))
    return tokens


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.at = 0
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise CheckError("netlist ends early")
        value = self.tokens[self.at][1]
        if expected is not None and value != expected:
            raise CheckError(f"expected {expected!r}, found {value!r} (token {self.at})")
        self.at += 1
        return value

    def identifier(self):
        kind, value = self.tokens[self.at]
        if kind == "escaped":
            self.at += 1
            return value
        if kind == "name":
            self.at += 1
            return value
        raise CheckError(f"expected a name, found {value!r} (token {self.at})")

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                raise CheckError("no endmodule")
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.identifier()
            if width:
                self.widths[name] = width
            if kind != "wire":
                self.ports[name] = (kind, width)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    # A net expression becomes a list of bit names, most significant first
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.tokens[self.at]
        if kind == "number":
            self.at += 1
            if "'" not in value:
                raise CheckError(f"bare number {value} in a connection")
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [f"{name}[{bit}]" for bit in span(high, low)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.widths:
            return [f"{name}[{bit}]" for bit in span(*self.widths[name])]
        return [name]

    def assignment(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            raise CheckError(f"assign of {len(source)} bits to {len(target)}")
        self.assigns.extend(zip(target, source))

    def instance(self):
        cell = self.identifier()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def bit_of(pins, pin, index=0):
    bits = pins.get(pin, [])
    if not bits:
        return None
    return bits[len(bits) - 1 - index]


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, block_cells):
        self.netlist = netlist
        self.block_cells = block_cells
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            if SCAN_FLOP.match(cell):
                self.load(bit_of(pins, "SI"), ("flop", name))
            elif PASS_CELL.match(cell):
                self.load(bit_of(pins, "A"), ("pass", name))
            elif cell in block_cells:
                for index, net in enumerate(reversed(pins.get("scan_in", []))):
                    self.load(net, ("block", name, index))
        for target, source in netlist.assigns:
            self.load(source, ("assign", target))
        for bit in self.port_bits("scan_out"):
            self.load(bit, ("port", bit))

    def load(self, net, end):
        if net is not None:
            self.loads.setdefault(net, []).append(end)

    def port_bits(self, port):
        if port not in self.netlist.ports:
            raise CheckError(f"no port {port}")
        width = self.netlist.ports[port][1]
        if width is None:
            return [port]
        return [f"{port}[{bit}]" for bit in sorted(span(*width))]

    # Scan ends reachable from a net through buffers, inverters and
    # assigns, each with its count of inversions
    def reach(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for end in self.loads.get(current, []):
                if end[0] == "pass":
                    cell, pins = self.netlist.instances[end[1]]
                    output = bit_of(pins, "Y")
                    if output is not None:
                        stack.append((output, inversions + bool(INVERTING.match(cell))))
                elif end[0] == "assign":
                    stack.append((end[1], inversions))
                else:
                    found.append((end, inversions))
        return found

    def segment(self, net, where):
        ends = {}
        for end, inversions in self.reach(net):
            ends.setdefault(end, inversions)
        if not ends:
            raise CheckError(f"{where}: the chain is cut, no scan input or scan output follows")
        if len(ends) > 1:
            names = ", ".join(describe(end) for end in sorted(ends))
            raise CheckError(f"{where}: the chain forks to {names}")
        end, inversions = next(iter(ends.items()))
        return end, inversions

    def chain(self, scan_in):
        instances = self.netlist.instances
        flops = []
        inversions = 0
        blocks = []
        net = scan_in
        where = scan_in
        while True:
            try:
                end, count = self.segment(net, where)
            except CheckError as error:
                error.blocks = blocks
                raise
            inversions += count
            if end[0] == "port":
                return flops, inversions, blocks, end[1]
            if end[0] == "block":
                name, index = end[1], end[2]
                pins = instances[name][1]
                blocks.append((name, index, len(flops), inversions))
                net = bit_of(pins, "scan_out", index)
                where = f"{name}/scan_out[{index}]"
                if net is None:
                    raise CheckError(f"{where} is not connected")
                continue
            name = end[1]
            if name in flops:
                raise CheckError(f"{scan_in}: the chain loops at {name}")
            flops.append(name)
            inversions += 1
            net = bit_of(instances[name][1], "QN")
            where = name
            if net is None:
                raise CheckError(f"{name}/QN is not connected")


def describe(end):
    if end[0] == "block":
        return f"{end[1]}/scan_in[{end[2]}]"
    return end[1] if end[0] == "port" else f"{end[1]}/SI"


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

def write_patterns(out, chains):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    bits = 4 * ((longest + 3) // 4) + PATTERN_TAIL
    cycles = bits + longest
    generator = random.Random(PATTERN_SEED)

    # 0011 repeated, turned by the chain's index so that two chains never
    # carry the same bits, then a random tail
    patterns = []
    for index in range(count):
        head = [(((cycle + index) >> 1) & 1) for cycle in range(bits - PATTERN_TAIL)]
        tail = [generator.getrandbits(1) for _ in range(PATTERN_TAIL)]
        filler = [generator.getrandbits(1) for _ in range(cycles - bits)]
        patterns.append(head + tail + filler)

    stimulus, expected, compare = [], [], []
    checks = 0
    for cycle in range(cycles):
        stimulus.append([patterns[index][cycle] for index in range(count)])
        row_expected, row_compare = [], []
        for index, chain in enumerate(chains):
            source = cycle - chain["length"]
            if 0 <= source < bits:
                row_expected.append(patterns[index][source] ^ (chain["inversions"] & 1))
                row_compare.append(1)
                checks += 1
            else:
                row_expected.append(0)
                row_compare.append(0)
        expected.append(row_expected)
        compare.append(row_compare)

    for name, rows in (("stimulus", stimulus), ("expected", expected), ("compare", compare)):
        with open(os.path.join(out, f"{name}.mem"), "w") as handle:
            for row in rows:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return cycles, bits, checks


def write_header(out, netlist, chains, cycles, checks, clocks, resets):
    connections = [f".{clock}(clock)" for clock in clocks]
    connections += [f".{reset}(reset_n)" for reset in resets]
    connections += [".scan_en(scan_en)", ".scan_mode(scan_mode)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for port in clocks + resets + ["scan_en", "scan_mode", "scan_in", "scan_out"]:
        if port not in netlist.ports:
            raise CheckError(f"{netlist.module} has no port {port}")
    width = netlist.ports["scan_in"][1]
    if width is None or sorted(span(*width)) != list(range(len(chains))):
        raise CheckError("scan_in is not a vector from 0")
    with open(os.path.join(out, "scan_bench.svh"), "w") as handle:
        handle.write("// scan_bench.svh : written by scripts/scan_shift_check.py\n")
        handle.write(f"localparam int    CHAINS        = {len(chains)};\n")
        handle.write(f"localparam int    CYCLES        = {cycles};\n")
        handle.write(f"localparam int    CHECKS        = {checks};\n")
        for name in ("stimulus", "expected", "compare"):
            path = os.path.abspath(os.path.join(out, f"{name}.mem"))
            handle.write(f'localparam string {name.upper()}_FILE = "{path}";\n')
        handle.write(f"`define SCAN_DESIGN {netlist.module} dut ({', '.join(connections)});\n")


# Hardened blocks are black boxes in the level's netlist. Each gets a
# stand-in with one flop a chain, so that the top's wiring to and from
# the block is shifted too.
def write_block_stub(handle, cell, netlist, clock_pin):
    widths = {}
    for _, (instance_cell, pins) in netlist.instances.items():
        if instance_cell == cell:
            for pin, bits in pins.items():
                widths[pin] = max(widths.get(pin, 0), len(bits), 1)
    if "scan_in" not in widths or "scan_out" not in widths or clock_pin not in widths:
        raise CheckError(f"{cell} has no scan_in, scan_out or {clock_pin} pin in the netlist")
    handle.write(f"module {cell} ({', '.join(sorted(widths))});\n")
    for pin in sorted(widths):
        direction = "output" if pin == "scan_out" else "input"
        vector = f"[{widths[pin] - 1}:0] " if widths[pin] > 1 else ""
        handle.write(f"  {direction} {vector}{pin};\n")
    handle.write(f"  reg [{widths['scan_in'] - 1}:0] stage;\n")
    handle.write(f"  always @(posedge {clock_pin}) stage <= #0.020 scan_in;\n")
    handle.write("  assign scan_out = stage;\n")
    handle.write("endmodule\n\n")


def kit_modules(paths):
    modules = {}
    primitives = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.append((match.group(1), match.group(0)))
    return modules, primitives


def write_models(out, netlist, block_cells, block_clock, sources):
    used = sorted({cell for cell, _ in netlist.instances.values()})
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    kit_files = sorted(os.path.join(kit_dir, name) for name in os.listdir(kit_dir)
                       if name.startswith("asap7sc7p5t_")) if os.path.isdir(kit_dir) else []
    if not kit_files:
        raise CheckError(f"no cell models in {kit_dir}")
    kit, primitives = kit_modules(kit_files)
    own, _ = kit_modules([os.path.join(ROOT, "tests/scan/scan_flops.v"),
                          os.path.join(ROOT, "tests/models/ICGx2_ASAP7_75t_R.v")])
    empty, _ = kit_modules([os.path.join(kit_dir, "empty.v")])

    files = [os.path.join(ROOT, path) for path in sources]
    with open(os.path.join(out, "cells.v"), "w") as handle:
        handle.write("// cells.v : written by scripts/scan_shift_check.py from the kit's models\n")
        handle.write("`timescale 1ns/1ps\n\n")
        seen = set()
        for name, text in primitives:
            if name not in seen:
                seen.add(name)
                handle.write(text + "\n\n")
        for cell in used:
            if cell in block_cells:
                write_block_stub(handle, cell, netlist, block_clock)
                continue
            if cell.startswith("fakeram"):
                continue
            match = VT_SUFFIX.match(cell)
            if not match:
                raise CheckError(f"no model for cell {cell}")
            base = f"{match.group(1)}_ASAP7_75t_R"
            if cell in empty:
                text = empty[cell]
            elif base in empty:
                text = empty[base]
            elif base in own:
                text = own[base]
            elif SEQUENTIAL.match(cell):
                raise CheckError(f"no delayed model for flop {cell}")
            elif base in kit:
                text = kit[base]
            else:
                raise CheckError(f"no model for cell {cell}")
            text = re.sub(r"^(module\s+)" + re.escape(base) + r"\b", r"\g<1>" + cell, text)
            handle.write(text + "\n\n")
    files.append(os.path.join(out, "cells.v"))
    for path in files:
        if not os.path.exists(path):
            raise CheckError(f"missing model {path}")
    return files


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def write_netlist(args):
    netlist = os.path.join(args.out, "netlist.v")
    environment = dict(os.environ, NETLIST_KIT=args.kit, NETLIST_DEF=args.layout,
                       NETLIST_OUT=netlist, NETLIST_BLOCKS=" ".join(args.block_lef))
    log = os.path.join(args.out, "netlist.log")
    with open(log, "w") as handle:
        status = subprocess.call([args.openroad, "-no_splash", "-exit",
                                  os.path.join(ROOT, "scripts/def_to_verilog.tcl")],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(netlist):
        raise CheckError(f"no netlist written from {args.layout} (log {log})")
    return netlist


def check(args):
    os.makedirs(args.out, exist_ok=True)
    if args.netlist:
        path = args.netlist
    else:
        if args.layout.endswith(".odb"):
            args.layout = args.layout[:-4] + ".def"
        if not os.path.exists(args.layout):
            raise CheckError(f"no layout {args.layout}")
        path = write_netlist(args)
    netlist = Netlist(path)
    tracer = Tracer(netlist, set(args.block_cell))
    report = [f"netlist     {path}", f"module      {netlist.module}"]
    problems = []

    # Chains
    chains = []
    in_chain = set()
    block_links = []
    for scan_in in tracer.port_bits("scan_in"):
        index = bit_index(scan_in)
        try:
            flops, inversions, blocks, scan_out = tracer.chain(scan_in)
        except CheckError as error:
            problems.append(str(error))
            chains.append({"index": index, "length": 0, "inversions": 0, "broken": True})
            for name, lane_chain, before, _ in getattr(error, "blocks", []):
                block_links.append((index, name, lane_chain, before))
            continue
        if bit_index(scan_out) != index:
            problems.append(f"{scan_in} ends at {scan_out}")
        if len(flops) > args.max_length:
            problems.append(f"{scan_in}: {len(flops)} flip-flops, more than {args.max_length}")
        for flop in flops:
            if flop in in_chain:
                problems.append(f"{flop} lies in two chains")
            in_chain.add(flop)
        length = len(flops) + len(blocks)
        chains.append({"index": index, "length": length, "inversions": inversions,
                       "flops": len(flops), "blocks": blocks, "broken": False})
        for name, lane_chain, before, _ in blocks:
            block_links.append((index, name, lane_chain, before))

    # Block wiring: top chain 8k + i runs straight through lane k's chain i
    if args.block_cell:
        blocks = sorted(name for name, (cell, _) in netlist.instances.items() if cell in args.block_cell)
        expected_links = set()
        for name in blocks:
            number = int(re.search(r"(\d+)$", name).group(1))
            for lane_chain in range(args.block_chains):
                expected_links.add((number * args.block_chains + lane_chain, name, lane_chain))
        found_links = set()
        for index, name, lane_chain, before in block_links:
            found_links.add((index, name, lane_chain))
            if before:
                problems.append(f"scan_in[{index}] passes {before} top flip-flops before {name}")
        for chain in chains:
            if chain.get("blocks") and chain["flops"]:
                problems.append(f"scan_in[{chain['index']}] holds {chain['flops']} top flip-flops besides a block")
            if len(chain.get("blocks", [])) > 1:
                problems.append(f"scan_in[{chain['index']}] passes more than one block")
        for index, name, lane_chain in sorted(expected_links - found_links):
            problems.append(f"scan_in[{index}] does not run through {name}/scan_in[{lane_chain}]")
        for index, name, lane_chain in sorted(found_links - expected_links):
            problems.append(f"scan_in[{index}] runs through {name}/scan_in[{lane_chain}], out of place")
        report.append(f"block links {len(found_links & expected_links)} of {len(expected_links)} as assigned")

    # Flip-flops outside every chain
    flops = [name for name, (cell, _) in netlist.instances.items() if ANY_FLOP.match(cell)]
    resets = [name for name in flops if RESET_FLOP.match(netlist.instances[name][0])]
    outside = sorted(name for name in flops if name not in in_chain and name not in resets)
    for name in outside[:20]:
        problems.append(f"{name} ({netlist.instances[name][0]}) is in no chain")
    if len(outside) > 20:
        problems.append(f"{len(outside) - 20} more flip-flops are in no chain")

    report.append(f"flip-flops  {len(flops)} ({len(in_chain)} in chains, {len(resets)} reset synchronizer)")
    report.append("")
    report.append("chain  flip-flops  inversions  through")
    for chain in chains:
        if chain["broken"]:
            report.append(f"{chain['index']:>5}  broken")
            continue
        through = ", ".join(f"{name}/{lane_chain}" for name, lane_chain, _, _ in chain["blocks"]) or "-"
        report.append(f"{chain['index']:>5}  {chain['flops']:>10}  {chain['inversions']:>10}  {through}")
    own = [chain["flops"] for chain in chains if not chain["broken"] and chain["flops"]]
    if own:
        report.append(f"longest chain {max(own)}, shortest {min(own)}")

    # Shift
    if not problems and args.simulate:
        cycles, bits, checks = write_patterns(args.out, chains)
        write_header(args.out, netlist, chains, cycles, checks, args.clock, args.reset)
        files = write_models(args.out, netlist, set(args.block_cell), args.block_clock, args.model)
        files += [path, os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")]
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
            handle.write("\n".join(os.path.abspath(file) for file in files) + "\n")
        log = os.path.join(args.out, "shift.log")
        status = subprocess.call([os.path.join(ROOT, args.simulator), os.path.abspath(args.out),
                                  "scan_shift_tb", log])
        text = open(log).read() if os.path.exists(log) else ""
        report.append("")
        report.append(f"shift of {bits} pattern bits over {cycles} cycles of 10 ns, log {log}")
        misses = re.findall(r"^chain (\d+) misses (\d+) first (-?\d+)", text, re.M)
        for index, count, first in misses:
            if int(count):
                problems.append(f"scan_out[{index}]: {count} bits differ, the first at cycle {first}")
        checked = re.search(r"^checks (\d+) of (\d+)", text, re.M)
        if checked:
            report.append(f"bits compared {checked.group(1)} of {checked.group(2)}")
        verdict = "SCAN SHIFT PASS" in text.splitlines()
        if status != 0 or not verdict or len(misses) != len(chains) or checked is None \
                or int(checked.group(1)) != checks:
            if not any(problem.startswith("scan_out[") for problem in problems):
                problems.append(f"the shift did not end with a pass (status {status}, log {log})")

    report.append("")
    for problem in problems:
        report.append(f"FAIL {problem}")
    verdict = "SCAN CHECK FAIL" if problems else "SCAN CHECK PASS"
    report.append(f"{verdict} {args.level}")
    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", help="placed or routed DEF (or the .odb beside it)")
    parser.add_argument("--netlist", help="netlist to check instead of the layout's")
    parser.add_argument("--kit", default=os.path.join(ROOT, "build/kit"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="behavioural model, such as a macro")
    parser.add_argument("--block-cell", action="append", default=[])
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--block-clock", default="merge_clk")
    parser.add_argument("--block-chains", type=int, default=8)
    parser.add_argument("--max-length", type=int, default=MAX_CHAIN_LENGTH)
    parser.add_argument("--simulator", default="tools/scan_shift_sim.sh")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--no-simulate", dest="simulate", action="store_false")
    args = parser.parse_args()
    if not args.netlist and not args.layout:
        parser.error("give --layout or --netlist")
    try:
        return check(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot check {args.level}: {error}")
        print(f"SCAN CHECK FAIL {args.level}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
