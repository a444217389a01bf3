#!/usr/bin/env python3
"""Resource figures of a synthesized variant against the specification's budget."""
import argparse
import re
import sys

BUDGET_LUTS = 48700
BUDGET_EBR = {"A": 114, "B": 138}
DEVICE_LUTS = 83640
DEVICE_EBR = 208


def cell_counts(text):
    counts = {}
    for line in text.splitlines():
        match = re.match(r"^\s+(\d+)\s+(?:[\d.]+\s+)?(\$?[A-Za-z_]\w*)\s*$", line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    return counts


def read_counts(path):
    with open(path) as f:
        text = f.read()
    top = text.split("=== design hierarchy ===")[-1] if "design hierarchy" in text else text
    counts = cell_counts(top)
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        raise ValueError(f"no LUT4 or TRELLIS_FF count in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True, choices=sorted(BUDGET_EBR))
    parser.add_argument("--stat", required=True, action="append",
                        help="statistics of one netlist; the totals are summed over every --stat")
    args = parser.parse_args()
    counts = {}
    try:
        for path in args.stat:
            for name, count in read_counts(path).items():
                counts[name] = counts.get(name, 0) + count
    except (OSError, ValueError) as error:
        print(f"utilization: {error}")
        return 1

    luts = counts["LUT4"] + 2 * counts.get("CCU2C", 0) + 2 * counts.get("TRELLIS_DPR16X4", 0)
    ebr = counts.get("DP16KD", 0)
    print(f"variant {args.variant}: LUT4 {counts['LUT4']}, CCU2C {counts.get('CCU2C', 0)}, "
          f"DPR16X4 {counts.get('TRELLIS_DPR16X4', 0)}, FF {counts['TRELLIS_FF']}, EBR {ebr}, "
          f"MULT18X18D {counts.get('MULT18X18D', 0)}")
    print(f"variant {args.variant}: LUT equivalents {luts} of budget {BUDGET_LUTS} "
          f"({100 * luts / BUDGET_LUTS:.0f}%), device {DEVICE_LUTS}")
    print(f"variant {args.variant}: EBR {ebr} of budget {BUDGET_EBR[args.variant]}, device {DEVICE_EBR}")
    if luts > DEVICE_LUTS or ebr > DEVICE_EBR:
        print("utilization: design does not fit the device")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
