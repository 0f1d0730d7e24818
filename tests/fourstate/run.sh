#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/own/fourstate}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cd "$root" || exit 1
mkdir -p "$build"

# a core reset never asserted must fail
plusargs=""
if [ "${FOURSTATE_FAULT:-}" = core_reset ]; then
  plusargs=+skip_core_reset
fi

failed=0
# $1 name, then the design's files
run() {
  local name=$1
  shift
  local start=$SECONDS
  if ! timeout 900 iverilog -o "$build/$name" -s fourstate_tb "$here/fourstate_tb.v" "$@" "$root/tb/fakeregfile_64x64.v" \
       > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build (see $build/$name.build.log)"
    failed=1
    return
  fi
  timeout 1200 vvp -n "$build/$name" $plusargs > "$build/$name.log" 2>&1
  grep -E "^(checked|FOURSTATE|frame|lane 0)|is [xz]$" "$build/$name.log" | head -12
  if [ "$(grep -E '^FOURSTATE (PASS|FAIL)' "$build/$name.log" | tail -1 | cut -d' ' -f2)" = PASS ]; then
    echo "PASS $name, $((SECONDS - start)) s"
  else
    echo "FAIL $name (see $build/$name.log)"
    failed=1
  fi
}

# rtl
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
run rtl $rtl "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# netlists, when given, without fill and tap cells, which have no pins
if [ -n "${TOP_NETLIST:-}" ] || [ -n "${LANE_NETLIST:-}" ]; then
  if [ ! -s "${TOP_NETLIST:-}" ] || [ ! -s "${LANE_NETLIST:-}" ]; then
    echo "FAIL netlist: TOP_NETLIST and LANE_NETLIST must both name a netlist"
    exit 1
  fi
  grep -vE '^ +(FILLER|TAPCELL|DECAP)\w* +\S+ +\(\);$' "$TOP_NETLIST" > "$build/rxpcs.v"
  grep -vE '^ +(FILLER|TAPCELL|DECAP)\w* +\S+ +\(\);$' "$LANE_NETLIST" > "$build/rxpcs_lane.v"
  "$here/cell_models.sh" "$build/cells" || exit 1
  run netlist "$build/rxpcs.v" "$build/rxpcs_lane.v" "$build/cells/cells_R.v" "$build/cells/cells_L.v" "$build/cells/cells_SL.v"
fi

exit $failed
