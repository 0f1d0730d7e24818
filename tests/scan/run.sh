#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/own/scan}
lane_database=${LANE_DATABASE:-$root/build/rxpcs_lane/final.odb}
top_database=${TOP_DATABASE:-$root/build/rxpcs/final.odb}
cd "$root" || exit 1

"$here/cell_models.sh" "$build/cells" || exit 1
cells="$build/cells/cells_R.v $build/cells/cells_L.v $build/cells/cells_SL.v"

failed=0
# $1 level, $2 database, $3 testbench module, $4 further netlists
shift_level() {
  local level=$1 database=$2 bench=$3 more=$4
  local dir=$build/$level
  mkdir -p "$dir"
  if ! DATABASE=$database OUT=$dir LANE_CHAINS=${lane_chains:-} \
       openroad -no_init -no_splash -exit -threads 1 "$here/chains.tcl" > "$dir/chains.log" 2>&1; then
    grep -E "^(FAIL|chain|Error)" "$dir/chains.log"
    echo "FAIL $level: chains not traced from $database (see $dir/chains.log)"
    failed=1
    return
  fi
  grep "^chain" "$dir/chains.log"

  # a wrong length for the first chain must make the simulation fail
  local table=$dir/$level.chains
  if [ "${SCAN_FAULT:-}" = length ]; then
    awk 'NR == 1 { $2 = $2 + 1 } { print }' "$dir/$level.chains" > "$dir/$level.fault.chains"
    table=$dir/$level.fault.chains
  fi

  if ! iverilog -o "$dir/sim" -s "$bench" "$here/$bench.v" "$here/scan_shift.v" "$dir/$level.v" $more $cells \
       > "$dir/build.log" 2>&1; then
    echo "FAIL $level: build (see $dir/build.log)"
    failed=1
    return
  fi
  vvp -n "$dir/sim" +chains="$table" > "$dir/sim.log" 2>&1
  grep -E "^(chain|SCAN)" "$dir/sim.log"
  if [ "$(grep -E '^SCAN (PASS|FAIL)' "$dir/sim.log" | tail -1 | cut -d' ' -f2)" = PASS ]; then
    echo "PASS $level"
  else
    echo "FAIL $level (see $dir/sim.log)"
    failed=1
  fi
}

shift_level rxpcs_lane "$lane_database" scan_lane_tb ""

# the top, with the lane's chain lengths
if [ "${SCAN_LEVELS:-both}" != lane ]; then
  lane_chains=$build/rxpcs_lane/rxpcs_lane.chains
  if [ -s "$lane_chains" ]; then
    shift_level rxpcs "$top_database" scan_top_tb "$build/rxpcs_lane/rxpcs_lane.v $root/tb/fakeregfile_64x64.v"
  else
    echo "FAIL rxpcs: the lane's chains are not known"
    failed=1
  fi
fi

exit $failed
