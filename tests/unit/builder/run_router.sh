#!/usr/bin/env bash
# frame_router bench on three seeds, then on each planted copy, which must fail
unit=frame_router
out=${BUILD:-build}/builder/router
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
packages="$root/rtl/common/nvmetcp_pkg.sv $root/rtl/core/capsule_queue_pkg.sv"
bench=$here/tb_frame_router.sv
. "$here/planted_bench.sh"

run_clean

plant skid_overrun "payload_open <= !spill_next;
            state <= ROUTE_PAYLOAD;" "payload_open <= 1'b1;
            state <= ROUTE_PAYLOAD;"
plant spill_port "spill_port <= port;" "spill_port <= head_port;"
plant eof_open "payload_open <= !spill_next && !(push && payload_word.eof);" "payload_open <= !spill_next;"
plant lookup_late "            lookup_tag <= frame_tag;
            state <= ROUTE_ISSUE;" "            lookup_tag <= frame_tag;
            state <= ROUTE_LOOKUP;"


exit $status
