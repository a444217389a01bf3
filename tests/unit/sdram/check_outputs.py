#!/usr/bin/env python3
"""Check in a synth_ecp5 netlist that every bit of the named output ports is the Q of a flip-flop."""
import argparse
import fnmatch
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port name pattern")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"check_outputs: module {args.top} not in {args.netlist}")
    module = modules[args.top]

    # driver of each net bit
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = (cell["type"], port, name)
    inputs = {bit for port in module["ports"].values() if port["direction"] != "output"
              for bit in port["bits"] if isinstance(bit, int)}

    faults = []
    checked = 0
    for pattern in args.port:
        names = [name for name, port in module["ports"].items()
                 if port["direction"] == "output" and fnmatch.fnmatch(name, pattern)]
        if not names:
            faults.append(f"no output port matches {pattern}")
        for name in names:
            for index, bit in enumerate(module["ports"][name]["bits"]):
                checked += 1
                if not isinstance(bit, int):
                    faults.append(f"{name}[{index}] is the constant {bit}")
                elif bit in inputs:
                    faults.append(f"{name}[{index}] is an input")
                elif bit not in drivers:
                    faults.append(f"{name}[{index}] is undriven")
                elif drivers[bit][:2] != ("TRELLIS_FF", "Q"):
                    kind, port, cell = drivers[bit]
                    faults.append(f"{name}[{index}] comes from {kind}.{port} ({cell})")

    for fault in faults:
        print(f"{args.top}: {fault}")
    print(f"{args.top}: {checked} output bits checked, {len(faults)} not straight from a flip-flop")
    return 1 if faults or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
