#!/usr/bin/env python3
# ==============================================================================
# shift_exit.py    Chain table and shift patterns of the shift-mode run
# ==============================================================================
"""Writes, into DIR, the chain table as scan_shift.py traces it (chains.txt),
the clock gate models (clock_gates.v) and the testbench include
shift_chains.svh with each chain's length, inversion and random pattern.

The last bits of the patterns are chosen so that the shift leaves every
bank's chip enable and both write enables of the memory write bus at 1, with
row EXIT_ROW on both row copies.  Every SRAM then writes that row at the
first core_clk edge after the exit, and only the reload repairs it.

Usage: shift_exit.py --top T.v --lane L.v --out DIR
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (CHAINS, EXTRA_CYCLES, LANE_CHAINS, Graph, NetlistError, chain_table,  # noqa: E402
                        clock_gate_models, read_netlist, trace)

SEED = 11
EXIT_ROW = 8


def exit_state():
    """Register bits of the top and the value that the shift leaves in each."""
    state = {f"u_mem_write_bus.enable_q[{bank}]": 1 for bank in range(16)}
    for copy in range(2):
        state[f"u_mem_write_bus.write_q[{copy}]"] = 1
        for bit in range(8):
            state[f"u_mem_write_bus.row_q[{copy}][{bit}]"] = (EXIT_ROW >> bit) & 1
    state["u_slot_sched.u_loop.check_q"] = 0
    return state


def chain_order(graph, start, blocks):
    """Register bits of one chain from its input on, each with the inversion
    between the chain's input and its scan input; a lane's flops are None."""
    net, parity, order = start, 0, []
    while True:
        kind, target, inverted = graph.successors(net)[0]
        parity ^= inverted
        if kind == "port":
            return order
        if kind == "flop":
            name, output = target
            order.append((name.lstrip("\\").split("$")[0], parity))
            parity ^= 1
            net = output
        else:
            name, bit, pins = target
            exit_port, length, inner = blocks[f"scan_in[{bit}]"]
            order += [(None, None)] * length
            parity ^= inner
            out_bits = pins["scan_out"]
            net = out_bits[len(out_bits) - 1 - int(exit_port[9:-1])]


def spare(name):
    return name.lstrip("\\").startswith("spare_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    modules = read_netlist(options.top)
    modules.update(read_netlist(options.lane))
    if "injector" not in modules or "lane" not in modules:
        raise NetlistError(f"modules injector and lane expected, found {sorted(modules)}")

    # Spare cells sit on no chain
    spares = 0
    for module in modules.values():
        kept = [instance for instance in module.instances if not spare(instance[1])]
        spares += len(module.instances) - len(kept)
        module.instances = kept

    table = chain_table(modules, "injector", "lane")
    if len(table) != CHAINS:
        raise NetlistError(f"{len(table)} chains traced, not {CHAINS}")
    with open(f"{options.out}/chains.txt", "w") as handle:
        handle.write("# chain flops inverted\n")
        for row in table:
            handle.write("%d %d %d\n" % row)
    gates = clock_gate_models(f"{options.out}/clock_gates.v", modules)

    # Each chain's pattern, bit c shifted in at scan_clk cycle c
    cycles = max(length for _, length, _ in table) + EXTRA_CYCLES
    generator = random.Random(SEED)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]

    # Flop k of a chain holds the bit shifted in k cycles before the end
    lane = Graph(modules["lane"])
    blocks = {f"scan_in[{bit}]": trace(lane, f"scan_in[{bit}]", {}, set()) for bit in range(LANE_CHAINS)}
    top = Graph(modules["injector"])
    state = exit_state()
    for chain in range(CHAINS):
        for position, (name, parity) in enumerate(chain_order(top, f"scan_in[{chain}]", blocks), 1):
            if name in state:
                patterns[chain][cycles - position] = state.pop(name) ^ parity
    if state:
        raise NetlistError(f"registers on no chain of {options.top}: {sorted(state)}")

    # Testbench include
    lines = [
        "// shift_chains.svh, written by scripts/shift_exit.py from",
        f"//   {options.top}",
        f"//   {options.lane}",
        "",
        f"localparam int SHIFT_CYCLES = {cycles};",
        "localparam int CHAIN_LENGTH [%d] = '{%s};" % (CHAINS, ", ".join(str(row[1]) for row in table)),
        "localparam bit CHAIN_INVERTED [%d] = '{%s};" % (CHAINS, ", ".join(str(row[2]) for row in table)),
        "",
        f"function automatic void chain_patterns(output logic [SHIFT_CYCLES-1:0] pattern [{CHAINS}]);",
    ]
    for chain, _, _ in table:
        bits = "".join(str(bit) for bit in patterns[chain])
        lines.append(f"  pattern[{chain}] = {cycles}'b{bits[::-1]};")
    lines += ["endfunction", ""]
    with open(f"{options.out}/shift_chains.svh", "w") as handle:
        handle.write("\n".join(lines))

    flops = sum(length for _, length, _ in table)
    print(f"shift_exit: {CHAINS} chains, {flops} flops, {cycles} shift cycles, {spares} spare cells left out "
          f"of the trace, every bank left to write row {EXIT_ROW} at the exit, clock gate models {gates}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"shift_exit: {error}")
        sys.exit(1)
