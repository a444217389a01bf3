#!/usr/bin/env python3
"""Summarise place-and-route seeds: every clock's Fmax and hold, and utilisation."""
import argparse
import os
import re
import sys


FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
ROUTED = re.compile(r"^Info: (Routing complete\.|Router2 time|Finished routing)", re.M)
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):", re.M)
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):", re.M)
HOLD_TOTAL = re.compile(r"^Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s", re.M)
PATH_REPORT = re.compile(r"^Info: Critical path report for ", re.M)


def clock_name(event):
    return event.split(" ", 1)[1] if event.startswith(("posedge ", "negedge ")) else event


def read_hold(log):
    # nextpnr prints hold only in the analysis after routing, and nothing when
    # no path fails, so that analysis's critical path reports show it ran
    routed = list(ROUTED.finditer(log))
    if not routed:
        return {"ran": False, "reason": "routing did not finish"}
    final = log[routed[-1].end():]
    reports = len(PATH_REPORT.findall(final))
    if reports == 0:
        return {"ran": False, "reason": "no timing analysis after routing"}

    counts = [int(count) for count in HOLD_COUNT.findall(final)]
    starts = [match.start() for match in HOLD_PATH.finditer(final)] + [len(final)]
    worst = {}
    for index, match in enumerate(HOLD_PATH.finditer(final)):
        capture = clock_name(match.group(1) or match.group(3))
        totals = HOLD_TOTAL.findall(final[match.end():starts[index + 1]])
        if not totals:
            return {"ran": False, "reason": f"hold path into {capture} has no hold line"}
        slack = float(totals[-1][1])
        worst[capture] = min(slack, worst.get(capture, slack))
    shown = len(starts) - 1
    if (counts and shown == 0) or (shown and not counts):
        return {"ran": False, "reason": "hold violation lines could not be read"}
    return {"ran": True, "violations": sum(counts), "shown": shown, "worst": worst, "reports": reports}


def read_seed(folder):
    log_path = os.path.join(folder, "pnr.log")
    if not os.path.isfile(log_path):
        raise ValueError(f"{log_path} missing")
    with open(log_path) as f:
        log = f.read()

    clocks = {}
    for name, achieved, verdict, target in FMAX.findall(log):
        clocks[name] = (float(achieved), verdict, float(target))
    if not clocks:
        raise ValueError(f"{log_path} has no Fmax lines (run did not reach timing analysis)")

    usage = dict(re.findall(r"^Info:\s+(\w+):\s+(\d+/\s*\d+)", log, re.M))
    hold = read_hold(log)
    return {"clocks": clocks, "hold": hold, "usage": usage, "routed": bool(ROUTED.search(log))}


def hold_lines(clocks, hold):
    if not hold["ran"]:
        return [f"hold NOT CHECKED ({hold['reason']})"]
    lines = []
    for name in sorted(set(clocks) | set(hold["worst"])):
        if name in hold["worst"]:
            lines.append(f"hold {name}: worst slack {hold['worst'][name]:.2f} ns")
        else:
            lines.append(f"hold {name}: no violation")
    if hold["violations"] > hold["shown"]:
        lines.append(f"hold: {hold['violations']} violations, {hold['shown']} of them listed by nextpnr")
    if not hold["violations"]:
        lines.append(f"hold analysed after routing ({hold['reports']} path reports, no hold violation line)")
    return lines


def hold_only(log_path, expect_violation):
    with open(log_path) as f:
        log = f.read()
    clocks = {name: None for name, *_ in FMAX.findall(log)}
    hold = read_hold(log)
    print(log_path)
    for line in hold_lines(clocks, hold):
        print(f"  {line}")
    if not hold["ran"]:
        return 1
    found = hold["violations"] > 0
    if expect_violation:
        print("pnr_summary: hold violation found as expected" if found
              else "pnr_summary: expected a hold violation, found none")
        return 0 if found else 1
    return 1 if found else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant")
    parser.add_argument("--hold", metavar="LOG", help="report hold of one nextpnr log only")
    parser.add_argument("--expect-violation", action="store_true")
    parser.add_argument("--committed", default="1", help="the committed seed of the variant")
    parser.add_argument("seeds", nargs="*")
    args = parser.parse_args()
    committed = f"seed{args.committed}"

    if args.hold:
        return hold_only(args.hold, args.expect_violation)
    if not args.variant or not args.seeds:
        parser.error("--variant and at least one seed folder are needed")

    results = {}
    failed_reading = False
    for folder in args.seeds:
        try:
            results[os.path.basename(folder)] = read_seed(folder)
        except ValueError as error:
            print(f"pnr_summary: {error}")
            failed_reading = True
    if committed not in results:
        print("pnr_summary: the committed seed could not be read, so the variant fails")
        return 1

    met = {}
    print(f"variant {args.variant}")
    for seed, result in sorted(results.items()):
        hold = result["hold"]
        clean = result["routed"] and hold["ran"] and hold["violations"] == 0 and all(
            verdict == "PASS" for _, verdict, _ in result["clocks"].values())
        met[seed] = clean
        clocks = ", ".join(f"{name} {achieved:.1f}/{target:.1f}"
                           for name, (achieved, _, target) in sorted(result["clocks"].items()))
        routed = "routed" if result["routed"] else "NOT ROUTED"
        print(f"  {seed}: {'met' if clean else 'NOT MET'}; {routed}; {clocks}")
        for line in hold_lines(result["clocks"], hold):
            print(f"    {line}")
    usage = results[committed]["usage"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL"):
        print(f"  {cell}: {usage.get(cell, 'not reported')}")

    others = [seed for seed in met if seed != committed and met[seed]]
    if failed_reading:
        print(f"variant {args.variant}: a seed could not be read, so the variant fails")
        return 1
    if met[committed] and others:
        print(f"variant {args.variant}: timing met on {committed} and {', '.join(others)}")
        return 0
    print(f"variant {args.variant}: timing not met on the committed seed and one other")
    return 1


if __name__ == "__main__":
    sys.exit(main())
