#!/usr/bin/env python3
"""Trace the combinational paths of a flattened ECP5 netlist of one unit.

Reports, for the unit's ports, every output bit that an input reaches through
logic, every valid or ready output that is not driven straight from a flip-flop,
and the deepest flip-flop to flip-flop path of each clock. Depth counts LUT4,
CCU2C and distributed RAM read cells.
"""
import argparse
import json
import re
import sys

COMBINATIONAL = {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21"}
# distributed RAM reads through its address, not through its write pins
DPR_READ_INPUTS = {"RAD0", "RAD1", "RAD2", "RAD3"}
HANDSHAKE = re.compile(r"(_valid|_ready)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the flattened unit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-input-depth", type=int, default=None,
                        help="fail if an input reaches an output through more LUT levels than this")
    parser.add_argument("--handshakes-registered", action="store_true",
                        help="fail if a valid or ready output is not a flip-flop or a constant")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the trace fails")
    parser.add_argument("--list", metavar="LEVELS", type=int, default=None,
                        help="also list every register input of at least this depth")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"handoff_depth.py: cannot read {args.top} from {args.netlist}: {error}")

    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    inputs = set()
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            inputs.update(b for b in port["bits"] if isinstance(b, int))

    # (depth from any register, depth from any input or None, register at the start)
    memo = {}

    def trace(bit):
        if not isinstance(bit, int):
            return 0, None, None
        if bit in memo:
            return memo[bit]
        memo[bit] = (0, None, None)
        if bit in inputs:
            result = (0, 0, None)
        elif bit not in driver:
            result = (0, None, None)
        else:
            name, _ = driver[bit]
            cell = cells[name]
            if cell["type"] not in COMBINATIONAL:
                result = (0, None, name)
            else:
                depth, from_input, start = 0, None, None
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) != "input":
                        continue
                    if cell["type"] == "TRELLIS_DPR16X4" and port not in DPR_READ_INPUTS:
                        continue
                    for source in bits:
                        d, i, s = trace(source)
                        if d + 1 > depth:
                            depth, start = d + 1, s
                        if i is not None and (from_input is None or i + 1 > from_input):
                            from_input = i + 1
                result = (depth, from_input, start)
        memo[bit] = result
        return result

    sys.setrecursionlimit(100000)
    failures = 0

    # ports
    deepest = (0, None)
    for name, port in sorted(module["ports"].items()):
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
            depth, from_input, _ = trace(bit)
            if from_input is not None and from_input > 0:
                print(f"input to output: {label} through {from_input} levels")
                if deepest[1] is None or from_input > deepest[0]:
                    deepest = (from_input, label)
            if HANDSHAKE.search(name) and isinstance(bit, int) and depth > 0:
                print(f"handshake through logic: {label}, {depth} levels")
                if args.handshakes_registered:
                    failures += 1
    if deepest[1] is None:
        print("deepest input to output path: none")
    else:
        print(f"deepest input to output path: {deepest[0]} levels, to {deepest[1]}")
        if args.max_input_depth is not None and deepest[0] > args.max_input_depth:
            failures += 1

    # register to register, per clock
    worst = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = names.get(cell["connections"]["CLK"][0], "?")
        for port in ("DI", "M", "CE", "LSR"):
            for bit in cell["connections"].get(port, [])[:1]:
                depth, _, start = trace(bit)
                if args.list is not None and depth >= args.list:
                    print(f"  {clock}: {depth} levels, {start} -> {name}.{port}")
                if depth > worst.get(clock, (-1,))[0]:
                    worst[clock] = (depth, start, f"{name}.{port}")
    for clock, (depth, start, end) in sorted(worst.items()):
        print(f"deepest {clock}: {depth} levels, {start} -> {end}")

    print(f"handoff_depth: {failures} failures")
    if args.expect_fail:
        print("handoff_depth: bad input " + ("rejected" if failures else "was accepted"))
        return 0 if failures else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
