#!/usr/bin/env python3
"""Build builder_tb with Verilator and run the builder tests, or the planted-input runs."""
import argparse
import os
import sys
from pathlib import Path

import cocotb_tools.runner
from cocotb_tools.runner import get_results, get_runner

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    "rtl/common/nvmetcp_pkg.sv",
    "rtl/common/crc32_64.sv",
    "rtl/common/crc32c_64.sv",
    "rtl/core/pdu_builder_alloc.sv",
    "rtl/core/pdu_builder_txb.sv",
    "rtl/core/pdu_builder.sv",
    "tests/unit/builder/builder_tb.sv",
]

TESTS = [
    "c2hdata_lengths_and_digests",
    "responses_every_kind",
    "back_to_back_frames",
    "txb_full_backpressure",
    "allocator_free_and_reuse",
    "response_after_data",
    "response_behind_waiting_context",
    "length_mismatch_flagged",
    "reset_mid_frame",
]

# each planted input breaks one test, which must then fail
PLANTS = {
    "payload": "c2hdata_lengths_and_digests",
    "cqe": "responses_every_kind",
    "gaps": "back_to_back_frames",
    "reserve": "txb_full_backpressure",
    "leak": "allocator_free_and_reuse",
    "order": "response_after_data",
    "length": "length_mismatch_flagged",
    "reset": "reset_mid_frame",
}

# planted copies of the unit, one replaced line each, built apart
RTL_PLANTS = {
    "context_first": ("rtl/core/pdu_builder.sv", "response_room && spare_valid &&\n                       !context_first;",
                      "response_room && spare_valid;", "response_behind_waiting_context"),
    "mark_data": ("rtl/core/pdu_builder_alloc.sv", "assign mark = recorded && recorded_response;",
                  "assign mark = recorded;", "allocator_free_and_reuse"),
    "free_count": ("rtl/core/pdu_builder_alloc.sv", "6'(release_good) - 6'(recorded);",
                   "6'(release_good) - 6'(mark);", "txb_full_backpressure"),
}


def run_plant(runner, build_dir, test, results, extra_env=None):
    """Run one planted test and say whether it failed. An RTL assertion stops the simulator,
    which the runner reports as an error after the results file is written."""
    results.unlink(missing_ok=True)
    try:
        runner.test(hdl_toplevel="builder_tb", test_module="test_builder", test_dir=HERE, build_dir=build_dir,
                    testcase=test, extra_env=extra_env or {}, results_xml=str(results))
    except RuntimeError as error:
        print(f"simulator stopped: {error}")
    if not results.exists():
        return False
    total, failed = get_results(results)
    return total == 1 and failed == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--plants", action="store_true", help="run every planted input and expect each to fail")
    parser.add_argument("--test", help="run one test")
    args = parser.parse_args()

    build = Path(args.build).resolve() / "builder"
    cocotb_tools.runner.MAX_PARALLEL_BUILD_JOBS = 2
    runner = get_runner("verilator")
    runner.build(
        sources=[ROOT / source for source in SOURCES],
        hdl_toplevel="builder_tb",
        build_dir=build / "sim",
        build_args=["-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "--x-assign", "unique",
                    "--x-initial", "unique"],
        always=False,
    )

    if not args.plants:
        results = runner.test(hdl_toplevel="builder_tb", test_module="test_builder", test_dir=HERE,
                              build_dir=build / "sim", testcase=args.test, results_xml=str(build / "results.xml"))
        total, failed = get_results(results)
        print(f"builder tests: {total - failed} passed, {failed} failed")
        expected = 1 if args.test else len(TESTS)
        return 1 if failed or total != expected else 0

    missed = []
    for plant, test in PLANTS.items():
        caught = run_plant(runner, build / "sim", test, build / f"plant_{plant}.xml", {"BUILDER_PLANT": plant})
        print(f"plant {plant:8s} {test:30s} {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(plant)

    for plant, (path, before, after, test) in RTL_PLANTS.items():
        text = (ROOT / path).read_text()
        if before not in text:
            print(f"plant {plant:8s} line not found in {path}")
            missed.append(plant)
            continue
        copy = build / f"plant_{plant}" / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(before, after, 1))
        sources = [copy if source == path else ROOT / source for source in SOURCES]
        runner.build(sources=sources, hdl_toplevel="builder_tb", build_dir=build / f"plant_{plant}" / "sim",
                     build_args=["-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "--x-assign", "unique",
                                 "--x-initial", "unique"],
                     always=True)
        caught = run_plant(runner, build / f"plant_{plant}" / "sim", test, build / f"plant_{plant}.xml")
        print(f"plant {plant:8s} {test:30s} {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(plant)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
