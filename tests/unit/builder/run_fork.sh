#!/usr/bin/env bash
# window_fork bench on three seeds, then on each planted copy, which must fail
unit=window_fork
out=${BUILD:-build}/builder/fork
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
packages="$root/rtl/common/nvmetcp_pkg.sv"
bench=$here/tb_window_fork.sv
. "$here/planted_bench.sh"

run_clean

plant wake_conn "wake_conn <= current.conn;" "wake_conn <= queue[0].conn;"
plant wake_repeat "        wake_valid <= 1'b1;
        wake_due <= 1'b0;" "        wake_valid <= 1'b1;"
plant wake_before_credit "if (wake_due && credit_done && capsule_done) begin" "if (wake_due && capsule_done) begin"
plant queue_order "else if (queue_push && queue_count == 2'd0)" "else if (queue_push)"
plant credit_twice "      if (credit_ready)
        credit_valid <= 1'b0;" "      if (credit_ready && capsule_ready)
        credit_valid <= 1'b0;"
plant ready_in_reset "assign event_ready = queue_open && !rst;" "assign event_ready = queue_open;"


exit $status
