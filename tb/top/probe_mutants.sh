#!/usr/bin/env bash
# Lifetime probe checks against planted RTL faults
set -uo pipefail
build=${BUILD:-build}
jobs=${JOBS:-3}
scratch=$build/probe_mutants
mkdir -p "$scratch"
passed=0
failed=0

# name, file, line as it stands, line as planted, case, failure text that must appear in its log
mutants=(
  "visible_when_taken@rtl/egress/egress_queue.sv@      visible_words <= visible_words + pointer_t'(retired_words) - pointer_t'(fetch);@      visible_words <= visible_words + pointer_t'(write_valid) - pointer_t'(fetch);@tb_lifetime_case_01@probe: early_take"
  "no_write_bypass@rtl/buffer/refcount_manager.sv@    write_match = modify_valid && modify_kind != KIND_ABORT && modify_head == select_head;@    write_match = 1'b0;@tb_lifetime_case_03@probe: count_mismatch"
  "no_retired_bypass@rtl/buffer/refcount_manager.sv@    retired_match = write_valid && write_kind != KIND_ABORT && write_head == select_head;@    retired_match = 1'b0;@tb_lifetime_case_04@probe: read_collision"
  "admit_one_more@rtl/buffer/refcount_manager.sv@      settled_value <= select_amount;@      settled_value <= select_amount + 1'b1;@tb_lifetime_case_07@probe: admit_total"
  "zero_not_written@rtl/buffer/refcount_manager.sv@    count_write_enable = sweeping || (write_valid && write_kind != KIND_ABORT);@    count_write_enable = sweeping || (write_valid && write_kind != KIND_ABORT && !write_zero);@tb_lifetime_case_15@probe: table_nonzero"
  "walker_one_more@rtl/buffer/refcount_manager.sv@  assign walker_last = walker_busy && walker_left == cell_count_t'(1);@  assign walker_last = walker_busy && walker_left == cell_count_t'(0);@tb_lifetime_case_12@probe: push_twice"
  "no_reclaim_credit@rtl/buffer/refcount_manager.sv@  assign credit = select_valid ? room_for_two : room_for_one;@  assign credit = 1'b1;@tb_lifetime_case_13@probe: queue_overflow"
  "released_first@rtl/buffer/refcount_manager.sv@  assign released_pop = walker_take && unadmitted_level == '0 && released_level != '0;@  assign released_pop = walker_take && released_level != '0;@tb_lifetime_case_13@probe: walk_order"
  "early_flush@rtl/egress/egress_queue.sv@      visible_words <= visible_words + pointer_t'(retired_words) - pointer_t'(fetch);@      visible_words <= visible_words + pointer_t'(write_valid) - pointer_t'(fetch);@tb_lifetime_case_02@underflow="
  "transmit_gap_13@rtl/mac/mac_tx.sv@  localparam int GAP_BYTES = 12;@  localparam int GAP_BYTES = 13;@tb_burst_storm@: below line rate"
  "transmit_gap_13_pushed@rtl/mac/mac_tx.sv@  localparam int GAP_BYTES = 12;@  localparam int GAP_BYTES = 13;@tb_line_rate_full@, below line rate"
  "tpid_other_epoch@rtl/egress/egress.sv@    record_tpid <= outer_tpid[tpid_epoch];@    record_tpid <= outer_tpid[!tpid_epoch];@tb_push_tpid_queued@matches no predicted copy"
  "readback_outer_kept@rtl/host/host_records.sv@          {staged_outer, staged_record[63:45]} <= shadow_read_data[34:0];@          staged_record[63:45] <= shadow_read_data[18:0];@tb_push_record_read@RECORD_OUTER after a read"
)

# run only the named faults when names are given
selected=" $* "
for mutant in "${mutants[@]}"; do
  IFS='@' read -r name file original planted test message <<< "$mutant"
  if [ $# -gt 0 ] && [[ "$selected" != *" $name "* ]]; then
    continue
  fi
  tree=$scratch/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r rtl "$tree/rtl"

  # plant the fault on exactly one line
  if [ "$(grep -cxF -- "$original" "$file")" != 1 ]; then
    echo "probe_mutants: FAIL $name, the line to plant is not in $file exactly once"
    failed=$((failed + 1))
    continue
  fi
  ORIGINAL="$original" PLANTED="$planted" python3 -c '
import os, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
lines = [os.environ["PLANTED"] if line == os.environ["ORIGINAL"] else line for line in lines]
open(path, "w").write("\n".join(lines))' "$tree/$file"

  # build the router image on the planted copy and run the case that must catch it
  echo "probe_mutants: $name in $file, building"
  files=$(grep -v '^#' rtl/router.f | sed "s|^rtl/|$tree/rtl/|" | tr '\n' ' ')
  if ! make -s TB_TOP_BUILD="$tree/tb" ROUTER_FILES="$files" JOBS="$jobs" "$tree/tb/router/tb_top" \
      > "$tree/build.log" 2>&1; then
    echo "probe_mutants: FAIL $name does not build, see $tree/build.log"
    failed=$((failed + 1))
    continue
  fi
  echo "probe_mutants: $name, running $test"
  timeout 900 "$tree/tb/router/tb_top" +test="$test" +verilator+error+limit+1000000 > "$tree/$test.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qF -- "$message" "$tree/$test.log"; then
    echo "probe_mutants: ok   $name caught by $test: $(grep -m1 -F -- "$message" "$tree/$test.log")"
    passed=$((passed + 1))
  else
    echo "probe_mutants: FAIL $name not caught by $test as $message (exit $status)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
