#!/usr/bin/env python3
"""Build tx_scheduler_tb with Verilator for both connection counts and run the unit tests, or the planted-input runs."""
import argparse
import os
import sys
from pathlib import Path

from cocotb_tools.runner import get_results, get_runner

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    "rtl/common/nvmetcp_pkg.sv",
    "rtl/core/conn_state_pkg.sv",
    "rtl/core/tx_scheduler_pkg.sv",
    "rtl/core/tx_scheduler_gearbox.sv",
    "rtl/core/tx_scheduler_checksum.sv",
    "rtl/core/tx_scheduler_arbiter.sv",
    "rtl/core/tx_scheduler_headers.sv",
    "rtl/core/tx_scheduler.sv",
    "tests/unit/scheduler/tx_scheduler_tb.sv",
]

TESTS = [
    "segments_of_one_pdu", "pdus_span_segments", "window_limits_eligibility",
    "partial_segment_when_nothing_in_flight", "round_robin_fairness", "control_segments",
    "retransmission_from_ring", "ring_lost_mid_retention", "go_back_to_snd_nxt", "arp_reply",
    "reset_without_connection", "abort_discards_pdus", "full_segment_rate", "back_pressure",
    "reset_mid_segment", "no_stale_request_after_reset", "rst_reports", "term_reported",
    "control_while_ring_closed", "control_ahead_of_data", "timeout_request_behind_go_back", "reset_mid_discard",
    "old_pdus_dropped_at_reuse",
]

# the 128-connection build runs the tests that depend on the connection count
WIDE_TESTS = ["round_robin_fairness", "segments_of_one_pdu", "pdus_span_segments",
              "no_stale_request_after_reset"]

# each planted input breaks one test, which must then fail
PLANTS = {
    "psh": ("segments_of_one_pdu", 32),
    "span": ("pdus_span_segments", 32),
    "window": ("window_limits_eligibility", 32),
    "partial": ("partial_segment_when_nothing_in_flight", 32),
    "fairness": ("round_robin_fairness", 128),
    "control": ("control_segments", 32),
    "retransmit": ("retransmission_from_ring", 32),
    "gobackn": ("go_back_to_snd_nxt", 32),
    "arp": ("arp_reply", 32),
    "reset": ("reset_without_connection", 32),
    "abort": ("abort_discards_pdus", 32),
    "rate": ("full_segment_rate", 32),
    "backpressure": ("back_pressure", 32),
    "midreset": ("reset_mid_segment", 32),
    "stale": ("no_stale_request_after_reset", 128),
    "rst": ("rst_reports", 32),
    "term": ("term_reported", 32),
    "ring": ("control_while_ring_closed", 32),
    "order": ("control_ahead_of_data", 32),
}


def build(runner, build, connections):
    directory = build / f"sim{connections}"
    runner.build(
        sources=[ROOT / source for source in SOURCES],
        hdl_toplevel="tx_scheduler_tb",
        build_dir=directory,
        parameters={"CONNECTIONS_PER_PORT": connections},
        build_args=["-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "--x-assign", "unique",
                    "--x-initial", "unique"],
        always=False,
    )
    return directory


def run(runner, directory, connections, tests, results, plant=""):
    env = {"SCHEDULER_CONNECTIONS": str(connections), "SCHEDULER_PLANT": plant}
    outcome = runner.test(hdl_toplevel="tx_scheduler_tb", test_module="test_scheduler", test_dir=HERE,
                          build_dir=directory, testcase=tests, extra_env=env, results_xml=str(results))
    return get_results(outcome)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--plants", action="store_true", help="run every planted input and expect each to fail")
    args = parser.parse_args()

    build_root = Path(args.build).resolve() / "builder" / "scheduler"
    runner = get_runner("verilator")
    directories = {n: build(runner, build_root, n) for n in (32, 128)}

    if not args.plants:
        status = 0
        for connections, tests in ((32, TESTS), (128, WIDE_TESTS)):
            total, failed = run(runner, directories[connections], connections, tests,
                                build_root / f"results{connections}.xml")
            print(f"scheduler tests, {connections} connections: {total - failed} passed, {failed} failed")
            if failed or total != len(tests):
                status = 1
        return status

    missed = []
    for plant, (test, connections) in PLANTS.items():
        total, failed = run(runner, directories[connections], connections, [test],
                            build_root / f"plant_{plant}.xml", plant)
        caught = total == 1 and failed == 1
        print(f"plant {plant:10s} {test:40s} {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(plant)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
