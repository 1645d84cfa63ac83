#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Shift simulation through every scan chain
# ==============================================================================
"""Each chain's length and inversion come from a trace of the netlists, or
from --table to hold a changed netlist to the chains of the good one.  The
SDFH scan flop has only QN, so a chain inverts once per flop and once per
inverter on its path.

Usage: scan_shift.py --top T.v --lane L.v --out DIR --cells C.v --build "CMD"
                     [--models M.v ...] [--table F | --trace-only]
"""

import argparse
import random
import re
import subprocess
import sys

CHAINS = 36
LANES = 8
LANE_CHAINS = 4
EXTRA_CYCLES = 256
SEED = 7

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|\S")

# Cells on a scan path: buffers and delay cells, inverters, scan flops
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole signal, most significant first."""
        if name not in self.width:
            return [name]
        high, low = self.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith("//")]
    modules = {}
    position = 0

    def expect(text):
        nonlocal position
        if tokens[position] != text:
            raise NetlistError(f"{path}: '{text}' expected, '{tokens[position]}' found")
        position += 1

    def reference(module):
        """One signal reference, as a list of bit names."""
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            bits = []
            while True:
                bits += reference(module)
                token = tokens[position]
                position += 1
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{path}: ',' expected in a concatenation, '{token}' found")
        if "'" in token:
            return ["1'b1" if token.endswith("1") else "1'b0"]
        if tokens[position] == "[":
            index = tokens[position + 1]
            expect_at = position + 2
            if tokens[expect_at] != "]":
                raise NetlistError(f"{path}: part selects are not read ({token})")
            position += 3
            return [f"{token}[{index}]"]
        return module.bits(token)

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: 'module' expected, '{tokens[position]}' found")
        module = Module(tokens[position + 1])
        position += 2
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if width:
                        module.width[name] = width
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if tokens[position] == ";":
                        position += 1
                        break
                    expect(",")
            elif keyword == "assign":
                position += 1
                left = reference(module)
                expect("=")
                right = reference(module)
                expect(";")
                module.assigns += list(zip(left, right))
            else:
                cell, name = tokens[position], tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = reference(module) if tokens[position] != ")" else []
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

class Graph:
    """Loads of every net of one module, with assigns as buffers."""

    def __init__(self, module):
        self.module = module
        self.loads = {}
        self.flops = set()
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell, name, pin, len(bits) - 1 - offset, pins))
            # Spare flops are tied off and in no chain by design
            if SCAN_FLOP.match(cell) and not name.lstrip("\\").startswith("spare_"):
                self.flops.add(name)
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, "A", 0, {"Y": [left]}))

    def successors(self, net):
        """Scan inputs, block scan inputs and scan outputs reached from a net."""
        found = []
        for cell, name, pin, bit, pins in self.loads.get(net, []):
            inverted = bool(INVERTERS.match(cell))
            if cell == "assign" or ((BUFFERS.match(cell) or inverted) and pin == "A"):
                for kind, target, parity in self.successors(pins["Y"][0]):
                    found.append((kind, target, parity ^ inverted))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", (name, pins["QN"][0]), 0))
            elif pin == "scan_in":
                found.append(("block", (name, bit, pins), 0))
        if re.match(r"scan_out\[\d+\]$", net):
            found.append(("port", net, 0))
        return found


def trace(graph, start, blocks, visited):
    """Walk one chain from a net: (scan output, flops, parity)."""
    net, flops, parity = start, 0, 0
    while True:
        next_steps = graph.successors(net)
        if len(next_steps) != 1:
            raise NetlistError(f"{graph.module.name}: {len(next_steps)} scan successors of net {net}")
        kind, target, inverted = next_steps[0]
        parity ^= inverted
        if kind == "port":
            return target, flops, parity
        if kind == "flop":
            name, output = target
            if name in visited:
                raise NetlistError(f"{graph.module.name}: {name} is passed twice")
            visited.add(name)
            flops += 1
            parity ^= 1
            net = output
        else:
            name, bit, pins = target
            exit_port, length, inner = blocks[f"scan_in[{bit}]"]
            exit_bit = int(re.match(r"scan_out\[(\d+)\]", exit_port).group(1))
            out_bits = pins["scan_out"]
            net = out_bits[len(out_bits) - 1 - exit_bit]
            flops += length
            parity ^= inner


def chain_table(modules, top_name, lane_name):
    lane = Graph(modules[lane_name])
    lane_visited = set()
    lane_chains = {}
    for bit in range(LANE_CHAINS):
        port = f"scan_in[{bit}]"
        lane_chains[port] = trace(lane, port, {}, lane_visited)
    if lane_visited != lane.flops:
        raise NetlistError(f"{lane_name}: {len(lane.flops - lane_visited)} scan flops on no chain")

    top = Graph(modules[top_name])
    top_visited = set()
    table = []
    for chain in range(CHAINS):
        exit_port, length, parity = trace(top, f"scan_in[{chain}]", lane_chains, top_visited)
        if exit_port != f"scan_out[{chain}]":
            raise NetlistError(f"chain {chain} ends at {exit_port}")
        table.append((chain, length, parity))
    if top_visited != top.flops:
        raise NetlistError(f"{top_name}: {len(top.flops - top_visited)} scan flops on no chain")
    expected = len(top.flops) + LANES * len(lane.flops)
    if sum(length for _, length, _ in table) != expected:
        raise NetlistError(f"chains hold {sum(length for _, length, _ in table)} flops of {expected}")
    return table


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def write_testbench(path, top, table):
    cycles = max(length for _, length, _ in table) + EXTRA_CYCLES
    generator = random.Random(SEED)
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "presetn": "1'b1"}
    held.update({f"tx_rst{lane}_n": "1'b1" for lane in range(LANES)})

    connections = []
    for port in top.ports:
        if port == "scan_clk":
            connections.append(".scan_clk(scan_clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif top.direction[port] == "input":
            connections.append(f".{port}({held.get(port, chr(39) + '0')})")
        else:
            connections.append(f".{port}()")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic         scan_clk = 1'b0;",
        f"  logic [{CHAINS - 1}:0]  scan_in;",
        f"  wire  [{CHAINS - 1}:0]  scan_out;",
        f"  logic [CYCLES-1:0] pattern [{CHAINS}];",
        f"  int           length [{CHAINS}];",
        f"  logic         parity [{CHAINS}];",
        f"  int           misses [{CHAINS}];",
        f"  int           first  [{CHAINS}];",
        "",
        f"  {top.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
    ]
    for chain, length, parity in table:
        bits = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits[::-1]};")
        lines.append(f"    length[{chain}] = {length}; parity[{chain}] = 1'b{parity};"
                     f" misses[{chain}] = 0; first[{chain}] = -1;")
    lines += [
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      for (int chain = 0; chain < {CHAINS}; chain++)",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      #5 scan_clk = 1'b1;",
        "      #1;",
        f"      for (int chain = 0; chain < {CHAINS}; chain++)",
        "        if (cycle >= length[chain] - 1) begin",
        "          if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ parity[chain])) begin",
        "            if (first[chain] < 0) first[chain] = cycle;",
        "            misses[chain]++;",
        "          end",
        "        end",
        "      #4 scan_clk = 1'b0;",
        "    end",
        f"    for (int chain = 0; chain < {CHAINS}; chain++)",
        "      $display(\"CHAIN %0d length %0d inverted %0d checked %0d misses %0d first %0d\",",
        "               chain, length[chain], parity[chain], CYCLES - length[chain] + 1, misses[chain], first[chain]);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")
    return cycles


def clock_gate_models(path, modules):
    """Latch-based models of the kit's clock gates found in the netlists."""
    names = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                    if cell.startswith("ICG")})
    text = ["`timescale 1ns/1ps", ""]
    for name in names:
        text += [
            f"module {name} (output GCLK, input ENA, input SE, input CLK);",
            "  reg enable;",
            "  always @* if (!CLK) enable = ENA | SE;",
            "  assign GCLK = CLK & enable;",
            "endmodule",
            "",
        ]
    open(path, "w").write("\n".join(text))
    return names


# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="further models (memories)")
    parser.add_argument("--table", help="chain table to check against, instead of the trace")
    parser.add_argument("--trace-only", action="store_true", help="write the chain table and stop")
    options = parser.parse_args()

    modules = read_netlist(options.top)
    modules.update(read_netlist(options.lane))
    if "injector" not in modules or "lane" not in modules:
        raise NetlistError(f"modules injector and lane expected, found {sorted(modules)}")

    if options.table:
        table = [tuple(int(field) for field in line.split()) for line in open(options.table)
                 if line.strip() and not line.startswith("#")]
        print(f"scan_shift: chains taken from {options.table}")
    else:
        table = chain_table(modules, "injector", "lane")
        with open(f"{options.out}/chains.txt", "w") as handle:
            handle.write("# chain flops inverted\n")
            for row in table:
                handle.write("%d %d %d\n" % row)
    if len(table) != CHAINS:
        raise NetlistError(f"{len(table)} chains in the table, not {CHAINS}")
    if options.trace_only:
        print(f"scan_shift: {CHAINS} chains traced, {sum(row[1] for row in table)} flops")
        return 0

    cycles = write_testbench(f"{options.out}/scan_shift_tb.sv", modules["injector"], table)
    gates = clock_gate_models(f"{options.out}/clock_gates.v", modules)
    print(f"scan_shift: {CHAINS} chains, {cycles} shift cycles, clock gate models {gates}")

    files = [options.cells, f"{options.out}/clock_gates.v", *options.models,
             options.lane, options.top, f"{options.out}/scan_shift_tb.sv"]
    build = subprocess.run(options.build.split() + files, stdout=open(f"{options.out}/build.log", "w"),
                           stderr=subprocess.STDOUT)
    if build.returncode:
        print(open(f"{options.out}/build.log").read()[-3000:])
        raise NetlistError(f"the simulator build failed with code {build.returncode}")
    run = subprocess.run([f"{options.out}/obj/scan_shift", "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"],
                         capture_output=True, text=True)
    open(f"{options.out}/run.log", "w").write(run.stdout + run.stderr)

    results = re.findall(r"^CHAIN (\d+) length (\d+) inverted (\d+) checked (\d+) misses (\d+) first (-?\d+)$",
                         run.stdout, re.M)
    if run.returncode or "SHIFT DONE" not in run.stdout or len(results) != CHAINS:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        raise NetlistError(f"the simulation ended with code {run.returncode} and {len(results)} chain results")

    failed = 0
    for chain, length, inverted, checked, misses, first in results:
        status = "PASS" if int(misses) == 0 and int(checked) > 0 else "FAIL"
        failed += status == "FAIL"
        detail = f", first at cycle {first}" if int(misses) else ""
        print(f"{status} chain {int(chain):2d}  {int(length):5d} flops  inverted {inverted}  "
              f"{int(checked):5d} bits checked  {int(misses):5d} misses{detail}")
    if failed:
        print(f"scan_shift: {failed} chains failed")
        return 1
    print(f"scan_shift: every chain shifted its pattern ({sum(int(r[1]) for r in results)} flops)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_shift: {error}")
        sys.exit(1)
