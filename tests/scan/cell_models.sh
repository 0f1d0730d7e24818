#!/bin/bash
# Verilator takes no UDP tables, so the cells are modelled from the functions in the kit's Liberty
# files. Yosys skips the clock gate, whose function is a state table, so its latch is written here.
set -eu
out=$1
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

files=""
for flavour in R L SL; do
  files="$files $libs/asap7sc7p5t_AO_${flavour}VT_TT_nldm_211120.lib.gz"
  files="$files $libs/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz"
  files="$files $libs/asap7sc7p5t_OA_${flavour}VT_TT_nldm_211120.lib.gz"
  files="$files $libs/asap7sc7p5t_SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz"
  files="$files $libs/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib"
done
yosys -q -p "read_liberty -ignore_miss_func $files; write_verilog -noattr $out/cells.v"

for flavour in R L SL; do
  for size in x1 x2 x3 x4 x5; do
  cat <<MODEL

module ICG${size}_ASAP7_75t_$flavour (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
MODEL
  done
done >> "$out/cells.v"
