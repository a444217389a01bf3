#!/usr/bin/env python3
"""Summarise place-and-route seeds: every clock's Fmax, hold, and utilisation."""
import argparse
import os
import re
import sys

COMMITTED_SEED = "seed1"


def read_seed(folder):
    log_path = os.path.join(folder, "pnr.log")
    if not os.path.isfile(log_path):
        raise ValueError(f"{log_path} missing")
    with open(log_path) as f:
        log = f.read()

    clocks = {}
    for name, achieved, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", log):
        clocks[name] = (float(achieved), verdict, float(target))
    if not clocks:
        raise ValueError(f"{log_path} has no Fmax lines (run did not reach timing analysis)")

    # nextpnr-ecp5 0.11.1 reports no hold analysis, and a missing figure is
    # never taken as zero
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_violations = int(hold[-1]) if hold else None
    usage = dict(re.findall(r"^Info:\s+(\w+):\s+(\d+/\s*\d+)", log, re.M))
    routed = "Routing complete" in log or "Router2 time" in log or "Finished routing" in log
    return {"clocks": clocks, "hold": hold_violations, "usage": usage, "routed": routed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    results = {}
    failed_reading = False
    for folder in args.seeds:
        try:
            results[os.path.basename(folder)] = read_seed(folder)
        except ValueError as error:
            print(f"pnr_summary: {error}")
            failed_reading = True
    if COMMITTED_SEED not in results:
        print("pnr_summary: the committed seed could not be read, so the variant fails")
        return 1

    met = {}
    print(f"variant {args.variant}")
    for seed, result in sorted(results.items()):
        clean = result["routed"] and result["hold"] == 0 and all(
            verdict == "PASS" for _, verdict, _ in result["clocks"].values())
        met[seed] = clean
        clocks = ", ".join(f"{name} {achieved:.1f}/{target:.1f}"
                           for name, (achieved, _, target) in sorted(result["clocks"].items()))
        hold = "not reported" if result["hold"] is None else result["hold"]
        routed = "routed" if result["routed"] else "NOT ROUTED"
        print(f"  {seed}: {'met' if clean else 'NOT MET'}; {routed}; hold violations {hold}; {clocks}")
    usage = results[COMMITTED_SEED]["usage"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL"):
        print(f"  {cell}: {usage.get(cell, 'not reported')}")

    others = [seed for seed in met if seed != COMMITTED_SEED and met[seed]]
    if failed_reading:
        print(f"variant {args.variant}: a seed could not be read, so the variant fails")
        return 1
    if met[COMMITTED_SEED] and others:
        print(f"variant {args.variant}: timing met on {COMMITTED_SEED} and {', '.join(others)}")
        return 0
    print(f"variant {args.variant}: timing not met on the committed seed and one other")
    return 1


if __name__ == "__main__":
    sys.exit(main())
