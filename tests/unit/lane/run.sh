#!/bin/bash
# Builds the lane testbench with Verilator and runs it on streams from the reference model.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit-lane}
jobs=${JOBS:-3}
rtl=$root/rtl

files="$here/ICGx1_ASAP7_75t_R.v $rtl/rxpcs_sync.v $rtl/rxpcs_reset_sync.v $rtl/rxpcs_clock_gate.v
  $rtl/rxpcs_ring_node.v $rtl/rxpcs_snapshot.v $rtl/lane_gearbox.v $rtl/lane_descram.v
  $rtl/lane_syndrome.v $rtl/lane_fifo.v $rtl/lane_ebuf.v $rtl/lane_synfifo.v $rtl/lane_synbeat.v
  $rtl/lane_clock_monitor.v $rtl/lane_ring.v $rtl/rxpcs_lane.v $here/lane_tb.sv $here/lane_pointer_check.sv"

runs="traffic:stream_exact fallback:stream_exact x1:stream_exact slip:stream_exact
  traffic:clock long:reset long:control long:relock"

passed=0
failed=0

# the sign-off runs read the vector sets kept in tests/cases/lane, which must match the model
rm -rf "$build/cases"
python3 "$root/tests/gen_cases.py" lane --out "$build/cases" > /dev/null || exit 1
if diff -r -q "$root/tests/cases/lane" "$build/cases/lane"; then
  echo "PASS vectors match the model"
  passed=$((passed + 1))
else
  echo "FAIL vectors in tests/cases/lane differ from the model's, rewrite them with tests/gen_cases.py lane"
  failed=$((failed + 1))
fi

# the design's own depth, and 24 entries to take the pointer code off a power of two
for depth in design 24; do
  dir=$build/depth-$depth
  define=""
  [ "$depth" = design ] || define="+define+LANE_EB_DEPTH=$depth"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
       $define -Mdir "$dir/obj" -o lane_tb $files > "$dir/build.log" 2>&1; then
    echo "FAIL build at depth $depth (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  for run in $runs; do
    set=${run%%:*}
    test=${run##*:}
    log=$dir/$set-$test.log
    "$dir/obj/lane_tb" +vectors="$build/cases/lane/$set" +test="$test" > "$log" 2>&1
    if [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS depth $depth $set $test"
      passed=$((passed + 1))
    else
      echo "FAIL depth $depth $set $test (see $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
