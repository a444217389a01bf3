#!/usr/bin/env python3
"""Build capsule_tb with Verilator and run the capsule tests, or the planted-input runs."""
import argparse
import os
import sys
from pathlib import Path

from cocotb_tools.runner import get_results, get_runner

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    "rtl/common/nvmetcp_pkg.sv",
    "rtl/core/capsule_queue_pkg.sv",
    "rtl/core/capsule_queue_crc.sv",
    "rtl/core/capsule_queue_rx.sv",
    "rtl/core/capsule_queue.sv",
    "rtl/core/frame_router.sv",
    "tests/unit/capsule/capsule_tb.sv",
]

# each planted input breaks one test, which must then fail
PLANTS = {
    "reassembly": "reassembly_across_splits",
    "digest": "bad_header_digest",
    "shares": "shares_under_hogging_port",
    "budget": "budget_with_closed_window",
    "ordering": "completion_follows_data",
    "retrain": "retrain_error_completion",
    "abort": "abort_and_reuse",
    "late": "late_work_after_release",
    "behind": "abort_behind_streamed_command",
    "reset": "reset_aborts_every_number",
    "limits": "icreq_parameters_and_oversize",
    "dword": "generated_cqe_dword2",
    "release": "ended_mid_capsule_frees_chunks",
    "small_window": "icreq_through_small_window",
    "cap": "connect_under_window_cap",
    "drained": "drained_after_last_answer",
    "teardown": "teardown_reset_at_once",
    "space": "stalled_space_port_alone",
    "response": "stalled_response_port_alone",
    "port_share": "connect_beside_hogging_port",
    "chain": "broken_chain_flush",
    "fin_order": "fin_behind_last_capsule",
    "zero_read": "connect_over_budget",
    "digest_count": "digest_error_events",
}

# tests without a planted input of their own
UNPLANTED = ["abort_done_behind_tag_scan", "close_and_abort_done_bursts"]

# tests that need the connection count of variant B
VARIANT_B = ["icreq_through_small_window"]
VARIANTS = {"a": 32, "b": 128}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--plants", action="store_true", help="run every planted input and expect each to fail")
    args = parser.parse_args()

    build = Path(args.build).resolve() / "capsule"
    runner = get_runner("verilator")
    for variant, connections in VARIANTS.items():
        runner.build(
            sources=[ROOT / source for source in SOURCES],
            hdl_toplevel="capsule_tb",
            parameters={"CONNECTIONS_PER_PORT": connections},
            build_dir=build / f"sim_{variant}",
            build_args=["-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "--x-assign", "unique", "--x-initial", "unique"],
            always=False,
        )

    if not args.plants:
        tests_a = [test for test in PLANTS.values() if test not in VARIANT_B] + UNPLANTED
        runs = [("a", "test_capsule", tests_a), ("b", "test_capsule", VARIANT_B)]
        if (HERE / "test_pool.py").exists():
            runs += [("a", "test_pool", None), ("b", "test_pool", None)]
        else:
            print("test_pool.py is not present, so its tests were not run")
        total_all = failed_all = 0
        for variant, module, tests in runs:
            results = runner.test(hdl_toplevel="capsule_tb", test_module=module, test_dir=HERE, testcase=tests,
                                  build_dir=build / f"sim_{variant}", extra_env={"POOL_VARIANT": variant.upper()},
                                  results_xml=str(build / f"results_{module}_{variant}.xml"))
            total, failed = get_results(results)
            print(f"{module} on variant {variant.upper()}: {total - failed} passed, {failed} failed")
            total_all += total
            failed_all += failed
        return 1 if failed_all or total_all < len(PLANTS) else 0

    missed = []
    for plant, test in PLANTS.items():
        variant = "b" if test in VARIANT_B else "a"
        results = runner.test(hdl_toplevel="capsule_tb", test_module="test_capsule", test_dir=HERE,
                              build_dir=build / f"sim_{variant}", testcase=test, extra_env={"CAPSULE_PLANT": plant},
                              results_xml=str(build / f"plant_{plant}.xml"))
        total, failed = get_results(results)
        caught = total == 1 and failed == 1
        print(f"plant {plant:12s} {test:30s} {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(plant)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
