set top rxpcs

# synthesis, with the lanes and the srams as black boxes
set synth_units {top_lane_pipe top_syn_assemble top_ring top_deskew top_synsum top_kes top_chien top_readout top_extract}
set synth_blackbox_parameters {EB_DEPTH}
set synth_blackboxes {rxpcs_lane}
set synth_delay_ps 1000
set synth_load_ff 4
# registers that hold copies of others (u_deskew.active, u_readout.sram_read_enable) stay apart,
# since the rtl check pairs registers by name
set synth_keep_registers 1

# constraints
set sdc_func constraints/rxpcs.func.sdc
set sdc_shift constraints/rxpcs.shift.sdc

# views of the lane partition and the srams
set lane_master rxpcs_lane
set sram_master fakeregfile_64x64
set macro_lefs [list build/rxpcs_lane/views/rxpcs_lane.lef $sram_lef]
set macro_libs(slow) [list build/rxpcs_lane/views/rxpcs_lane_slow.lib $sram_lib]
set macro_libs(fast) [list build/rxpcs_lane/views/rxpcs_lane_fast.lib $sram_lib]
set macro_libs(typical) [list build/rxpcs_lane/views/rxpcs_lane_typical.lib $sram_lib]

# floorplan: an L of 432 x 174.96 um without its north-east notch; the leg is 70 um tall, because at the
# planned 56 um its logic spilled into the lane channels and 14% of the routing tiles overflowed
set die_area {0 0 432 174.96}
set core_space 0.54
set notch {270 104.976 432 174.96}
set leg {0 104.976 270 174.96}
set notch_margin 0.54

# macros sit on a 0.432 um grid, common to the M3, M5 and row pitches, so that lane pins stay on the top's tracks
set macro_grid 0.432
set macro_halo 1.08
set lane_origin {4.32 4.32}
set lane_pitch 54
set sram_channel 12
set sram_back_gap 2.16
set sram_margin 2.16
set max_channel 12
set macro_orientations {rxpcs_lane R0 fakeregfile_64x64 {R0 MY}}

# receiving registers of lanes 4 to 7 (prefix and the sram that the lane writes), in regions from 10.8 um
# below the leg's south edge up to the sram, reaching 5.4 um into the sram's channel
set receive_groups {u_pipe4 u_sram4.u_macro u_pipe5 u_sram5.u_macro u_pipe6 u_sram6.u_macro u_pipe7 u_sram7.u_macro}
set receive_below 10.8
set receive_reach 5.4

# pins: pma pins under their lanes, the rest on the west edge, none on the notch
set pma_pin_length 0.2
set lane_pins {^(?:rxclk|rst_rx|pma_data)(\d)}
set lane_instance u_lane%d
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_regions {
  ll_* left:104.976-174.96
  * left:*
}
set pin_exclude {-exclude top:270-432 -exclude right:104.976-174.96}

# routing
set routing_layers {M2 M7}

# scan: the top's own chains; lane chains pass through scan_in and scan_out bits 3l to 3l+2
set scan_enable_port scan_en
set scan_controls {scan_en scan_mode}
set scan_chains {
  scan_in[24] scan_out[24] core_clk
  scan_in[25] scan_out[25] core_clk
  scan_in[26] scan_out[26] core_clk
  scan_in[27] scan_out[27] core_clk
  scan_in[28] scan_out[28] ring_clk
}
# lane l's chain c passes from scan_in[3l+c] to scan_out[3l+c]
set scan_through {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend scan_through "scan_in\[$bit\]" "scan_out\[$bit\]" u_lane[expr {$bit / 3}] [expr {$bit % 3}]
}
set scan_column_width 10.0
set async_inputs {rst_core_n rst_ring_n}

# power grid: layer width spacing pitch offset, power pins on M7.
# the M7 line must stay first, since signoff/power_sources.py reads the feed points from it. M3 pairs
# sit halfway between the M7 pairs and take current off the rails by single vias; M6 pairs run over
# the leg alone and join M3 to M7. The rails get no via stacks of their own to M7: under each 0.544 um
# M7 strap such a stack covers four M3 tracks on every second rail, and in run top-route-2 the stacks'
# pads on M3 to M6 took part in most of the 7,416 first-pass violations with a supply.
# The srams get dense M5 and M6 of their own, since their current is nine tenths of the leg's.
# Over the lanes one thin M6 pair every 10.8 um is enough for 4.7 mA a lane.
set pdn_pin_layers M7
set pdn_straps {
  M7 0.544 0.096 5.4 4.58
  M3 0.09 0.126 5.4 1.88
}
set pdn_leg_straps {
  M6 0.288 0.096 5.4 1.35
}
# Below the leg the M3 pairs met no M6 (run top-signoff-3: 3.0% at cells in the channel between lanes 2
# and 3, 38 um of M3 below the leg), so M6 pairs run across the whole width there, on the lanes' own M6
# pairs (first pair 1.35 um above each lane's origin, every 10.8 um), which they only overlap over the lanes.
set pdn_south_straps {
  M6 0.16 0.096 10.8 5.13
}
set pdn_connects {{M1 M2} {M2 M3} {M3 M6} {M6 M7}}
set pdn_macro_grids {
  lanes rxpcs_lane {0 0 0 0} {M6 0.16 0.096 10.8 1.35} {{M5 M6} {M6 M7}}
  srams fakeregfile_64x64 {1.08 1.08 1.08 1.08} {M5 0.216 0.072 2.0 0.5 M6 0.416 0.096 2.7 0.6} {{M4 M5} {M5 M6} {M6 M7}}
}

# placement
# routability mode cost the top 15 minutes of global routes and left the overflow where it was, since that
# follows from the leg's height
set place_options {-timing_driven}
# Each cell is placed globally as if one site wider on each side. Unpadded, the cells round the
# receiving registers under SRAMs 4 to 7 and in the strip stood at 80 to 104% of the rows (placed
# database of run top-place-4), where most of the first detailed pass's violations lay (M2 end-of-line
# and shorts at pin access). The padding takes about a fifth onto the cells' area, so the density
# target rises from 0.60 to 0.65 to stay above the padded utilization of about 58%.
# The legalizer keeps no padding, since the receiving registers and the clock trunk are set by script.
set place_padding 1
set place_density 0.65
set setup_margin 0

# clock trees: core_clk gets a designed trunk (flow/clock_trunk.tcl) from the west pin along the top
# strip, with a column node over each lane, a tap per tile, clock gates copied to the taps and delay
# cells that bring every branch to the latest one; ring_clk gets a balanced line along the strip.
# Wires are estimated on M6, the horizontal layer of least resistance. The trunk's buffers stand
# 110 um apart, since at 135 um the last trunk pin reached the 60 ps slew limit at TT
set clock_wire_layer M6
set clock_routing_layers {M4 M7}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
# Leaf clusters of 30 um put up to 16 ps of M4/M5 wire behind a leaf buffer, and 13 register clock pins
# of u_synsum reached 63.7 ps of slew at TT (run top-signoff-2, limit 60), so clusters are smaller.
set clock_cluster_size 16
set clock_cluster_diameter 20
set clock_trunk core_clk
set clock_trunk_spacing 110
set clock_trunk_leg_rows 2
set clock_trunk_free_buffer BUFx2_ASAP7_75t_L
set clock_trunk_pad_cells {HB4xp67_ASAP7_75t_L 63 HB3xp67_ASAP7_75t_L 53 HB2xp67_ASAP7_75t_L 43 HB1xp67_ASAP7_75t_L 34}
set clock_strip_trees ring_clk
set clock_gate_masters ICG*
set clock_gate_min_sinks 8
set clock_gate_max_sinks 100
set hold_margin 10
set sram_clock_terms {wclk rclk}
set sram_clock_root core_clk

# routing: the partitions leave only M6 and M7 over them
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# finish: the srams' views have no layout, the lanes' come from their own finished layout
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set macro_gds {build/rxpcs_lane/final.gds}
set gds_allow_empty {fakeregfile_64x64}
