#!/usr/bin/env python3
"""Build conn_state and rx_parser with Verilator and run their tests, or run each planted fault and expect its test to fail."""
import argparse
import os
import shutil
import sys
from pathlib import Path

from cocotb_tools.runner import get_results, get_runner

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
UNITS = {
    "conn_state": {
        "sources": ["rtl/common/nvmetcp_pkg.sv", "rtl/core/conn_state_pkg.sv", "rtl/core/conn_state.sv"],
        "tests": ["open_and_send", "receive_and_delayed_ack", "interlock_replay", "retransmission_timeout",
                  "late_resend_after_full_ack", "fast_retransmit", "grant_window_and_persist", "grant_bounded_by_cwnd",
                  "passive_close", "resets_and_sweeps", "syn_while_down", "syn_after_queued_sweep",
                  "open_count_follows_tcbs", "table_full", "event_cycles", "drained_fin_after_flight",
                  "teardown_reset_and_late_send",
                  "term_sent_arms_reset", "reuse_waits_for_rst", "open_waits_for_first_release",
                  "life_flips_at_release", "release_before_term_ack",
                  "control_full_query", "window_full_grant"],
        "module": "test_conn_state",
    },
    "rx_parser": {
        "sources": ["rtl/common/nvmetcp_pkg.sv", "rtl/core/conn_state_pkg.sv", "rtl/common/csum16_64.sv",
                    "rtl/core/rx_parser.sv"],
        "tests": ["arp_reply_request", "open_lookup_and_deliver", "bad_checksum_dropped",
                  "no_connection_reset", "removed_entry_misses", "remove_taken_once", "ipv4_options_skipped",
                  "tcp_options_any_order", "minimum_frames_line_rate", "error_frame_dropped", "payload_full_rate",
                  "reset_mid_traffic", "fin_after_payload"],
        "module": "test_rx_parser",
    },
}

# each fault is one edit of its unit's file, and the named test must catch it
PLANTS = {
    "arp_target": ("rx_parser", "arp_reply_request", r"arp_ok <= arp_ok && low_ip_match;", "arp_ok <= arp_ok;"),
    "realign": ("rx_parser", "open_lookup_and_deliver",
                r"emit_word.data = deliver_shift ? {read_data[47:0], deliver_previous[63:48]} :",
                "emit_word.data = !deliver_shift ? {read_data[47:0], deliver_previous[63:48]} :"),
    "tcp_sum": ("rx_parser", "bad_checksum_dropped", r"tcp_sum_valid ? tcp_sum == 16'hFFFF :", "tcp_sum_valid ? 1'b1 :"),
    "mac_error": ("rx_parser", "bad_checksum_dropped", r"frame_good = !mac_error && !frame_long &&",
                  "frame_good = !frame_long &&"),
    "reset_seq": ("rx_parser", "no_connection_reset", r"reset_seq <= flags[4] ? ack : 32'd0;",
                  "reset_seq <= flags[4] ? seq : 32'd0;"),
    "remove": ("rx_parser", "removed_entry_misses", r"probe_entry[6:0] == remove.conn", "probe_entry[6:0] != remove.conn"),
    "remove_twice": ("rx_parser", "remove_taken_once", r"if (remove_valid && !remove_ready) begin",
                     "if (remove_valid) begin"),
    "ip_half": ("rx_parser", "ipv4_options_skipped", r"tcp_half <= !in_word.data[48];", "tcp_half <= 1'b0;"),
    "option_nop": ("rx_parser", "tcp_options_any_order", r"else if (option_byte != 8'd1)", "else"),
    "drop_rewind": ("rx_parser", "minimum_frames_line_rate", "drop_pulse <= 1'b1;\n            write_pointer <= frame_start;",
                    "drop_pulse <= 1'b1;"),
    "error_word": ("rx_parser", "error_frame_dropped", r"mac_error <= 1'b1;", "mac_error <= mac_error;"),
    "ring_oldest": ("rx_parser", "payload_full_rate", r"oldest = deliver_consume;", "oldest = frame_start;"),
    "refetch": ("rx_parser", "payload_full_rate", r"deliver_fetch <= deliver_consume;", "deliver_fetch <= deliver_fetch;"),
    "half_rate": ("rx_parser", "payload_full_rate", "(!deliver_primed || !spill_valid);",
                  "(!deliver_primed || !out_valid);"),
    "output_reset": ("rx_parser", "reset_mid_traffic", "deliver_inflight <= 1'b0;\n      out_valid <= 1'b0;",
                     "deliver_inflight <= 1'b0;"),
    "fin_order": ("rx_parser", "fin_after_payload", r"if (!deliver_busy && !out_valid)", "if (1'b1)"),
    "fin_refused": ("rx_parser", "fin_after_payload", r"end else if (verdict.deliver && decide_flags[0]) begin",
                    "end else if (decide_flags[0]) begin"),
    "life_carry": ("rx_parser", "fin_after_payload", r"deliver_life <= pending_life;", "deliver_life <= 1'b0;"),
    "slow_start": ("conn_state", "open_and_send", r"          a_cw_slow = 1'b1;", "          a_cw_slow = 1'b0;"),
    "in_order": ("conn_state", "receive_and_delayed_ack", r"    in_order = pair_zero[P_OFF];",
                 "    in_order = pair_zero[P_OFF] || offset_high_zero;"),
    "interlock_busy": ("conn_state", "interlock_replay", r"    pick = !active && (|answers || |oldest && head_room);",
                       "    pick = |answers || |oldest && head_room;"),
    "interlock_epilogue": ("conn_state", "interlock_replay", r"    pick = !active && (|answers || |oldest && head_room);",
                           "    pick = (!active || pc >= PC_EPILOGUE) && (|answers || |oldest && head_room);"),
    "go_back": ("conn_state", "retransmission_timeout", r"          a_go_back = state != TCP_LAST_ACK;",
                "          a_go_back = 1'b0;"),
    "idle_timer": ("conn_state", "late_resend_after_full_ack",
                   r"    if (d_write && synchronized && n1.timer_kind == TIMER_RTO && pair_zero[P_FLT])",
                   "    if (1'b0)"),
    "dupack_count": ("conn_state", "fast_retransmit", r"          if (fl.dupacks == 2'd2 && ack_over) begin",
                     "          if (fl.dupacks == 2'd3 && ack_over) begin"),
    "persist": ("conn_state", "grant_window_and_persist",
                r"      if (waiting && flight_zero && n1.timer_kind != TIMER_PERSIST) begin", "      if (1'b0) begin"),
    "last_ack": ("conn_state", "passive_close", r"              if (tx_held.fin && state == TCP_CLOSE_WAIT)",
                 "              if (1'b0)"),
    "phy_resweep": ("conn_state", "syn_while_down",
                    r"      if (link_down && !link_down_seen && !phy_sweep || "
                    r"source_load[SRC_SEGMENT] && (link_down || phy_sweep))",
                    "      if (link_down && !link_down_seen && !phy_sweep)"),
    "sweep_gate": ("conn_state", "syn_after_queued_sweep",
                   r"  assign phy_sweep = pending_phy || walk_active && walk_kind == WALK_PHY;",
                   "  assign phy_sweep = 1'b0;"),
    "rst_window": ("conn_state", "resets_and_sweeps", r"              end else if (in_window) begin",
                   "              end else if (1'b0) begin"),
    "free_count": ("conn_state", "table_full",
                   r"      no_tcb <= pick_onehot[SRC_SEGMENT] && !segment_held.lookup_hit && free_empty;",
                   "      no_tcb <= 1'b0;"),
    "fin_repeat": ("conn_state", "passive_close",
                   r"              ack_now = segment_held.ack_flag;",
                   "              ack_now = segment_held.ack_flag;\n              d_deliver = segment_held.fin;"),
    "fin_flight": ("conn_state", "drained_fin_after_flight",
                   r"if (d_write && !abort && !body.free_tcb && flight_zero && !control_now && !short_closing) begin",
                   "if (d_write && !abort && !body.free_tcb && !control_now && !short_closing) begin"),
    "fin_once": ("conn_state", "drained_fin_after_flight",
                 r"end else if (n1.fin_wanted && !n1.fin_requested && n1.state == TCP_CLOSE_WAIT) begin",
                 "end else if (n1.fin_wanted && n1.state == TCP_CLOSE_WAIT) begin"),
    "teardown_now": ("conn_state", "teardown_reset_and_late_send", r"else if (synchronized && request_reset)",
                     "else if (synchronized && 1'b0)"),
    "late_send": ("conn_state", "teardown_reset_and_late_send",
                  r"a_tx_max = state >= TCP_ENDED && tx_held.kind == TX_SENT && tx_moves_max;", "a_tx_max = 1'b0;"),
    "closed_teardown": ("conn_state", "teardown_reset_and_late_send",
                        r"d_closed = !(kind == EV_TEARDOWN || n1.reset_wanted);", "d_closed = 1'b1;"),
    "term_arm": ("conn_state", "term_sent_arms_reset", r"              if (tx_held.term)",
                 "              if (tx_held.term || data_sent)"),
    "reuse_early": ("conn_state", "reuse_waits_for_rst", r"      n1.state = TCP_RESETTING;",
                    "      n1.state = TCP_ENDED;"),
    "release_kept": ("conn_state", "release_before_term_ack",
                     r"end else if (state == TCP_RESETTING || synchronized && fl.reset_wanted) begin",
                     "end else if (state == TCP_RESETTING) begin"),
    "boot_free": ("conn_state", "open_waits_for_first_release", "          n1.state = TCP_ENDED;\n        end",
                  "          d_free = 1'b1;\n        end"),
    "closed_life": ("conn_state", "life_flips_at_release", r".push_data({event_life, conn})",
                    ".push_data({1'b1, conn})"),
    "late_send_entry": ("conn_state", "teardown_reset_and_late_send", r"i.jc = B_NO_TX;", "i.jc = B_NOT_SYNC;"),
    "idle_visit": ("conn_state", "event_cycles", r"i.l = L_MSS; i.jc = B_NOT_TIMER_LIVE; i.target = PC_FINISH;",
                   "i.l = L_MSS;"),
    "answer_passes": ("conn_state", "control_full_query",
                      r"      answers[s] = source_valid[s] && (ahead[s] == '0 || head_blocked);",
                      "      answers[s] = source_valid[s] && ahead[s] == '0;"),
    "head_room": ("conn_state", "control_full_query", r"    head_room = !control_full && !closed_full && !remove_full &&",
                  "    head_room = !closed_full && !remove_full &&"),
    "grant_cwnd": ("conn_state", "grant_bounded_by_cwnd",
                   r"    grant_fits = !pair_negative[P_GRANT] && (!pair_negative[P_GCWND] || pair_zero[P_GIDLE]);",
                   "    grant_fits = !pair_negative[P_GRANT];"),
    "grant_room": ("conn_state", "window_full_grant", r"      short_window <= |(pick_onehot & ANSWERED) && window_full;",
                   "      short_window <= 1'b0;"),
}

BUILD_ARGS = ["-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "--x-assign", "unique",
              "--x-initial", "unique"]


def build(runner, unit, sources, build_dir, tcbs):
    parameters = {"CONNECTIONS_PER_PORT": tcbs} if unit == "conn_state" else {}
    runner.build(sources=sources, hdl_toplevel=unit, build_dir=build_dir, parameters=parameters,
                 build_args=BUILD_ARGS, always=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--tcbs", type=int, default=32)
    parser.add_argument("--plants", action="store_true", help="run the planted faults instead")
    parser.add_argument("--only", default="", help="comma-separated plant names")
    args = parser.parse_args()
    os.environ.setdefault("MAKEFLAGS", "-j2")

    base = Path(args.build).resolve() / "conn" / f"unit_{args.tcbs}"
    env = {"CONN_TCBS": str(args.tcbs)}
    runner = get_runner("verilator")

    if not args.plants:
        status = 0
        for unit, spec in UNITS.items():
            build(runner, unit, [ROOT / s for s in spec["sources"]], base / unit, args.tcbs)
            results = runner.test(hdl_toplevel=unit, test_module=spec["module"], test_dir=HERE,
                                  build_dir=base / unit, extra_env=env,
                                  results_xml=str(base / f"{unit}_results.xml"))
            total, failed = get_results(results)
            print(f"{unit} tests: {total - failed} passed, {failed} failed")
            if failed or total != len(spec["tests"]):
                status = 1
        return status

    chosen = [p for p in args.only.split(",") if p] or list(PLANTS)
    missed = []
    for plant in chosen:
        unit, test, old, new = PLANTS[plant]
        spec = UNITS[unit]
        target = spec["sources"][-1]
        original = (ROOT / target).read_text()
        if original.count(old) != 1:
            print(f"plant {plant}: its line is not in {target} exactly once")
            missed.append(plant)
            continue
        directory = base / "plants" / plant
        shutil.rmtree(directory, ignore_errors=True)
        directory.mkdir(parents=True)
        (directory / Path(target).name).write_text(original.replace(old, new))
        sources = [ROOT / s for s in spec["sources"][:-1]] + [directory / Path(target).name]
        try:
            build(runner, unit, sources, directory / "sim", args.tcbs)
        except RuntimeError:
            print(f"plant {plant}: does not build")
            missed.append(plant)
            continue
        results = runner.test(hdl_toplevel=unit, test_module=spec["module"], test_dir=HERE,
                              build_dir=directory / "sim", testcase=test, extra_env=env,
                              results_xml=str(directory / "results.xml"))
        total, failed = get_results(results)
        caught = total == 1 and failed == 1
        print(f"plant {plant:16s} {test:26s} {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(plant)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
