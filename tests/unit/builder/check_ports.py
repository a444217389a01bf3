#!/usr/bin/env python3
"""Check in a synth_ecp5 netlist that no input port reaches an output port through logic
and that the named handshake outputs come from one flip-flop, gated at most by the reset."""
import argparse
import fnmatch
import json
import sys
from collections import defaultdict

# cells whose outputs hold no path from their inputs
REGISTERED = {"TRELLIS_FF", "DP16KD"}
# cells with every input on a path to every output
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
# distributed RAM reads its address straight through, its write side is clocked
PARTIAL = {"TRELLIS_DPR16X4": {"RAD0", "RAD1", "RAD2", "RAD3"}}
IGNORED = {"$scopeinfo"}


def load(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    if top not in netlist["modules"]:
        sys.exit(f"check_ports: module {top} not in {path}")
    return netlist["modules"][top]


def build_graph(module):
    """Arcs from a net bit to the net bits that it drives through one cell, and the driver of
    each bit as (cell type, inputs)."""
    arcs = defaultdict(set)
    drivers = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        if kind not in REGISTERED | COMBINATIONAL | set(PARTIAL):
            sys.exit(f"check_ports: cell {name} of unknown type {kind}")
        directions = cell["port_directions"]
        inputs, outputs = [], []
        for port, bits in cell["connections"].items():
            bits = [bit for bit in bits if isinstance(bit, int)]
            if directions[port] == "output":
                outputs += bits
            elif kind in COMBINATIONAL or port in PARTIAL.get(kind, ()):
                inputs += bits
        for bit in outputs:
            drivers[bit] = (kind, inputs)
            for source in inputs:
                arcs[source].add(bit)
    return arcs, drivers


def port_bits(module, direction):
    bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == direction:
            for bit in port["bits"]:
                if isinstance(bit, int):
                    bits[bit] = name
    return bits


def allowed(rules, source, sink):
    return any(fnmatch.fnmatch(source, a) and fnmatch.fnmatch(sink, b) for a, b in rules)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", action="append", default=[],
                        help="INPUT:OUTPUT pattern pair of a path that is accepted")
    parser.add_argument("--registered", action="append", default=[],
                        help="output port pattern that must come from one flip-flop")
    parser.add_argument("--reset", default="rst", help="input that may gate a registered output")
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    arcs, drivers = build_graph(module)
    inputs = port_bits(module, "input")
    outputs = port_bits(module, "output")
    rules = [tuple(rule.split(":", 1)) for rule in args.allow]
    faults = []

    # paths from each input port through logic to an output port
    paths = set()
    for start, source in inputs.items():
        seen = {start}
        frontier = [start]
        while frontier:
            bit = frontier.pop()
            if bit in outputs and bit != start:
                paths.add((source, outputs[bit]))
            for next_bit in arcs[bit]:
                if next_bit not in seen:
                    seen.add(next_bit)
                    frontier.append(next_bit)
    for source, sink in sorted(paths):
        if not allowed(rules, source, sink):
            faults.append(f"path from input {source} to output {sink}")

    # handshake outputs, each bit one flip-flop and at most the reset
    patterns = args.registered
    checked = 0
    for bit, name in outputs.items():
        if not any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            continue
        checked += 1
        leaves, seen, frontier = set(), {bit}, [bit]
        while frontier:
            current = frontier.pop()
            if current in inputs:
                leaves.add(("input", inputs[current]))
                continue
            kind, cell_inputs = drivers.get(current, (None, []))
            if kind is None:
                leaves.add(("undriven", current))
            elif kind in REGISTERED:
                leaves.add(("register", current))
            else:
                for source in cell_inputs:
                    if source not in seen:
                        seen.add(source)
                        frontier.append(source)
        registers = [leaf for leaf in leaves if leaf[0] == "register"]
        others = [leaf for leaf in leaves if leaf[0] != "register" and leaf != ("input", args.reset)]
        if len(registers) != 1 or others:
            faults.append(f"output {name} comes from {len(registers)} registers and "
                          f"{', '.join(str(leaf[1]) for leaf in others) or 'no other input'}")
    if patterns and checked == 0:
        faults.append("no output matches the registered patterns")

    for fault in sorted(set(faults)):
        print(f"{args.top}: {fault}")
    print(f"{args.top}: {len(paths)} input-to-output paths, {checked} registered output bits checked, "
          f"{len(set(faults))} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
