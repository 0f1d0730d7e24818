source flow/common.tcl
source flow/stage_report.tcl
load_checkpoint placed
read_constraints
wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# Synthesis leaves a buffer on each module's clock input. They are removed, because the tree builder
# would otherwise build a separate tree under each of them and leave the branches unbalanced.
proc clock_buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[clock_buffers_below [$output getNet]]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set synthesis_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend synthesis_buffers {*}[clock_buffers_below [$block findNet [get_full_name $source]]]
  }
}
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

# clock wires are estimated on the layer that the trunks take
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load
set_propagated_clock [all_clocks]

# port budgets count from the trees, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The functional constraints hold the scan controls by case analysis, and repair skips a constant net,
# which left scan_en driving 2,717 pins unbuffered. They are freed here so that their nets are buffered
# and shift paths get hold repair.
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_clock_nets

# setup, then hold, at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_checkpoint cts
