#!/usr/bin/env python3
"""Check in a synth_ecp5 -noflatten netlist that every net between a parent module and one of
its instances leaves a flip-flop and passes at most a given number of LUTs on the other side."""
import argparse
import json
import sys
from collections import defaultdict
from functools import lru_cache

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
PARTIAL = {"TRELLIS_DPR16X4": {"RAD0", "RAD1", "RAD2", "RAD3"}}
# a port of the parent counts as registered, because its other side is timed on its own
REGISTERED = {"TRELLIS_FF", "port"}


def graph(module):
    """Arcs through combinational cells, and the cell type that drives each bit."""
    arcs = defaultdict(set)
    drivers = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        inputs, outputs = [], []
        for port, bits in cell["connections"].items():
            bits = [bit for bit in bits if isinstance(bit, int)]
            if directions.get(port) == "output":
                outputs += bits
            elif kind in COMBINATIONAL or port in PARTIAL.get(kind, ()):
                inputs += bits
        for bit in outputs:
            drivers[bit] = kind
            for source in inputs:
                arcs[source].add(bit)
    for port in module["ports"].values():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = "port"
    return arcs, drivers


def depth_of(arcs):
    @lru_cache(maxsize=None)
    def depth(bit):
        return max((1 + depth(next_bit) for next_bit in arcs.get(bit, ())), default=0)
    return depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--parent", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--luts", type=int, default=1)
    parser.add_argument("--skip", action="append", default=["clk", "rst"],
                        help="instance port left out of the check")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    parent = modules[args.parent]
    cell = parent["cells"].get(args.instance)
    if cell is None:
        sys.exit(f"check_boundary: no instance {args.instance} in {args.parent}")
    child = modules[cell["type"]]

    parent_arcs, parent_drivers = graph(parent)
    child_arcs, child_drivers = graph(child)
    parent_depth = depth_of(parent_arcs)
    child_depth = depth_of(child_arcs)

    failures = 0
    for port, bits in cell["connections"].items():
        if port in args.skip:
            continue
        direction = child["ports"][port]["direction"]
        child_bits = child["ports"][port]["bits"]
        if direction == "output":
            source = {child_drivers.get(bit) for bit in child_bits if isinstance(bit, int)}
            far = max((parent_depth(bit) for bit in bits if isinstance(bit, int)), default=0)
        else:
            source = {parent_drivers.get(bit) for bit in bits if isinstance(bit, int)}
            far = max((child_depth(bit) for bit in child_bits if isinstance(bit, int)), default=0)
        good = source <= REGISTERED and far <= args.luts
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {port:16s} {direction:6s} from {','.join(sorted(map(str, source)))}"
              f", {far} LUT levels after")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
