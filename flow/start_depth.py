#!/usr/bin/env python3
"""Deepest paths from the flip-flops of one register to each group of endpoints
in a flattened ECP5 netlist.

Depth is counted in routed nets and in LUT levels. A carry from one CCU2C to
the next is not a routed net, and a distributed RAM is passed only through its
read address. Endpoints are grouped by register name and cell pin.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict, deque

LOGIC = {"LUT4", "PFUMX", "L6MUX21"}


def cell_outputs(cell, port):
    """Output bits that an input pin reaches, each with 1 for a routed net and 0 for a carry."""
    kind = cell["type"]
    pins = cell["connections"]
    if kind in LOGIC:
        return [(bit, 1) for bit in pins["Z"]]
    if kind == "CCU2C":
        if port == "CIN":
            return [(bit, 0) for bit in pins["S0"] + pins["S1"] + pins["COUT"]]
        if port.endswith("0"):
            return [(bit, 1) for bit in pins["S0"] + pins["S1"] + pins["COUT"]]
        return [(bit, 1) for bit in pins["S1"] + pins["COUT"]]
    if kind == "TRELLIS_DPR16X4" and port.startswith("RAD"):
        return [(bit, 1) for bit in pins["DO"]]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the flattened design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--start", required=True, help="regular expression for the register's net name")
    parser.add_argument("--show", type=int, default=10, help="endpoint groups listed, deepest first")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"start_depth.py: cannot read {args.top} from {args.netlist}: {error}")

    labels = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                labels[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)

    def label(bit):
        return min(labels.get(bit, ["?"]), key=lambda name: (name.count("_"), len(name)))

    cells = module["cells"]
    loads = defaultdict(list)
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            for bit in bits:
                if isinstance(bit, int):
                    if direction == "input":
                        loads[bit].append((name, port))
                    else:
                        drivers[bit] = name

    pattern = re.compile(args.start)
    starts = {bit for name, net in module["netnames"].items() if pattern.fullmatch(name)
              for bit in net["bits"] if isinstance(bit, int) and bit in drivers
              and cells[drivers[bit]]["type"] == "TRELLIS_FF"}
    if not starts:
        sys.exit(f"start_depth.py: no flip-flop drives a net named {args.start}")
    fanout = Counter(len(loads[bit]) for bit in starts)
    print(f"{len(starts)} start bits, fanout " + ", ".join(f"{count} on {bits}" for count, bits in sorted(fanout.items())))

    # longest path first reached, walked breadth first; the netlist between
    # flip-flops has no loop
    best = {bit: (1, 0, [label(bit)]) for bit in starts}
    queue = deque(starts)
    ends = {}
    while queue:
        bit = queue.popleft()
        nets, luts, path = best[bit]
        for name, port in loads[bit]:
            cell = cells[name]
            outputs = cell_outputs(cell, port)
            if not outputs:
                if cell["type"] == "TRELLIS_FF":
                    register = re.sub(r"\[\d+\]$", "", label(cell["connections"]["Q"][0]))
                else:
                    register = name
                group = f"{register} {cell['type']}.{re.sub(r'[0-9]+$', '', port)}"
                if group not in ends or (nets, luts) > ends[group][:2]:
                    ends[group] = (nets, luts, path, ends.get(group, (0, 0, None, set()))[3] | {(name, port)})
                else:
                    ends[group][3].add((name, port))
                continue
            level = luts + (cell["type"] in LOGIC)
            for output, routed in outputs:
                depth = nets + routed
                if output not in best or (depth, level) > best[output][:2]:
                    best[output] = (depth, level, path + [label(output)] if routed else path)
                    queue.append(output)

    groups = sorted(ends.items(), key=lambda item: (-item[1][0], -item[1][1], item[0]))
    print(f"{len(groups)} endpoint groups")
    for group, (nets, luts, path, pins) in groups[:args.show]:
        print(f"{nets:3d} nets {luts:2d} LUTs {len(pins):4d} pins  {group}")
        print("      " + " > ".join(path))


if __name__ == "__main__":
    main()
