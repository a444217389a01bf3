#!/usr/bin/env python3
"""Check the routed Fmax of each link clock in a nextpnr-ecp5 log against its floor."""
import argparse
import re
import sys

# clock name in the log, and the floor in MHz: a third above the clock's frequency
FLOORS = {
    "link.left.sclk": 200.0,
    "link.sclk_right": 200.0,
    "clk_core": 120.0,
}

LINE = re.compile(r"Max frequency for clock\s+'(?:\$glbnet\$)?(\S+)':\s+([0-9.]+) MHz")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
    except OSError as error:
        sys.exit(f"check_fmax.py: {error}")

    # the last report in the log is the one after routing
    found = {}
    for match in LINE.finditer(text):
        found[match.group(1)] = float(match.group(2))

    failed = False
    for clock, floor in FLOORS.items():
        if clock not in found:
            print(f"FAIL {clock}: no Fmax in {args.log}")
            failed = True
            continue
        verdict = "PASS" if found[clock] >= floor else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {clock}: {found[clock]:.2f} MHz, floor {floor:.0f} MHz")
    for clock in sorted(set(found) - set(FLOORS)):
        print(f"FAIL {clock}: clock without a floor")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
