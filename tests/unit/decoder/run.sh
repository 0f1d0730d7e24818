#!/bin/bash
set -e
cd "$(dirname "$0")/../../.."
out=${OUT:-build/unit-decoder}
mkdir -p $out/vectors
python3 tests/unit/decoder/gen_vectors.py $out/vectors --seed ${SEED:-1}
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module decoder_tb -Mdir $out/decoder \
  tests/unit/decoder/decoder_tb.sv tests/unit/top/ICGx1_ASAP7_75t_R.v rtl/rxpcs_clock_gate.v \
  rtl/top_synsum.v rtl/top_synsum_weight.v rtl/top_kes.v rtl/top_kes_pe.v \
  rtl/top_chien.v rtl/top_chien_eval.v rtl/top_chien_scale.v rtl/top_chien_divider.v \
  rtl/top_gf_mult.v rtl/top_gf_mult_half.v rtl/top_gf_const_mult.v > $out/decoder.build.log 2>&1 || { tail -20 $out/decoder.build.log; exit 1; }
fail=0
for run in x8_aligned x8_skewed x8_tight x4_skewed x4_aligned x1 x8_clear x8_spread x8_burst_clear x8_spread_clear x8_backlog x8_hole x4_hole x1_hole; do
  $out/decoder/Vdecoder_tb +run=$run +vectors=$out/vectors > $out/$run.log 2>&1 || true
  grep -v "^- " $out/$run.log | tail -3 | head -2
  grep -q "^BENCH PASS" $out/$run.log || { fail=1; echo "FAIL $run"; }
done
exit $fail
