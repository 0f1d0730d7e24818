#!/bin/bash
# each bench builds in its own folder under BUILD
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit-top}
jobs=${JOBS:-3}
rtl=$root/rtl
icg=$here/ICGx1_ASAP7_75t_R.v

declare -A files
files[lane_pipe]="$rtl/top_lane_pipe.v $rtl/top_syn_assemble.v $rtl/rxpcs_clock_gate.v $icg"
files[deskew]="$rtl/top_deskew.v $rtl/rxpcs_clock_gate.v $icg"
files[readout]="$rtl/top_readout.v $rtl/top_extract.v $rtl/rxpcs_sram_64x64.v $root/tb/fakeregfile_64x64.v $rtl/rxpcs_clock_gate.v $icg"
files[ring]="$rtl/top_ring.v $rtl/rxpcs_ring_node.v $rtl/rxpcs_snapshot.v $rtl/rxpcs_sync.v"
files[snapshot]="$rtl/rxpcs_snapshot.v $rtl/rxpcs_sync.v"
files[lane_ring]="$rtl/lane_ring.v $rtl/rxpcs_ring_node.v $rtl/rxpcs_snapshot.v $rtl/rxpcs_sync.v"

# runs of a bench, as test or test:seed, where a seed gives every flip-flop a random start
powerup="powerup:1 powerup:2 powerup:3 powerup:4 powerup:5 powerup:6 powerup:7 powerup:8"
declare -A runs
runs[snapshot]="handshake $powerup"
runs[ring]="main $powerup"
runs[lane_ring]="handshake $powerup"

passed=0
failed=0
for bench in lane_pipe deskew readout ring snapshot lane_ring; do
  dir=$build/$bench
  mkdir -p "$dir"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
       --top-module "${bench}_tb" -Mdir "$dir/obj" \
       "$here/${bench}_tb.sv" ${files[$bench]} > "$dir/build.log" 2>&1; then
    echo "FAIL $bench: build (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  for run in ${runs[$bench]:-main}; do
    test=${run%%:*}
    plusargs=""
    name=$bench
    if [ "$run" != main ]; then
      plusargs="+test=$test"
      name="$bench $run"
    fi
    if [ "$run" != "$test" ]; then
      plusargs="$plusargs +verilator+rand+reset+2 +verilator+seed+${run##*:}"
    fi
    log=$dir/${run/:/-}.log
    "$dir/obj/V${bench}_tb" $plusargs > "$log" 2>&1
    if [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
      echo "PASS $name"
      passed=$((passed + 1))
    else
      echo "FAIL $name (see $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
