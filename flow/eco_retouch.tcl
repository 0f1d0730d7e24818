# Last eco stage on the closing round's database: the router's violations that the closing round
# left, and the timing that its extraction shows, fixed with every net extracted and every net not
# touched here held where it is (flow/held_route.tcl).
#
# The closing round's own second routing of the nets named in its violations stopped on DRT-0218
# (guides not reaching their pins) each time: the global route, called a second time in one
# session, does not route the nets it is given as the first call does. Here the global route runs
# once, for the nets that the timing repair changed and those named in the closing round's
# violations together.
#
# Its first two runs (run top-close-3's record) stopped in the setup repair on a segmentation fault
# in grt::GlobalRouter::addDirtyNet, called when a pin swap disconnected a pin, whether the global
# router was set up before the repair or after it. The closing round's repair on the eco stage's
# database, whose nets all have guides, did not stop so; most nets of the closing round's database
# have none (the held nets' guides are cleared for its routing). So a global route of every net
# now comes first, and the nets routed again get guides over their pins' box in place of a second
# global route. The third run got through its repair (setup +10.1 ps and hold +10.0 ps estimated,
# 23 cells resized, 33 hold cells) and routed 153 nets down to 75 violations in three passes; its
# fourth pass then ran on one thread for over 15 minutes at 20% and the run was stopped. Not in use.
source flow/common.tcl
source flow/stage_report.tcl
source flow/held_route.tcl
load_checkpoint closed

if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/retouch_before.spef
  exit
}
file delete $out/retouch_before.spef
exec env ECO_EXTRACT=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
set_max_transition 320 [current_design]
source flow/config/$level.route.tcl
wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
foreach corner $corners {
  read_spef -corner $corner $out/retouch_before.spef
}
report_stage retouch_before
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

proc connections {net} {
  lsort [concat [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set before {}
set pins_before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [connections $net]
  }
}

# Nets on the failing setup paths whose wire runs more than 20 um beyond their pins' box are routed
# again from their pins: the setup path to u_deskew.lanes_ready passes net11989, which the eco
# stage's global route led 30 um beyond its pins (30.7 fF at a BUFx2, 154 ps of slew, in the closing
# round's extraction).
proc wire_growth {net} {
  global dbu
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {[$net getWire] eq "NULL" || [llength $boxes] < 2} {
    return 0
  }
  set px1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set py1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set px2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set py2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set gx1 $px1
  set gy1 $py1
  set gx2 $px2
  set gy2 $py2
  foreach shape [held_route_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape - - x1 y1 x2 y2
      set gx1 [expr {min($gx1, $x1)}]
      set gy1 [expr {min($gy1, $y1)}]
      set gx2 [expr {max($gx2, $x2)}]
      set gy2 [expr {max($gy2, $y2)}]
    }
  }
  return [expr {($px1 - $gx1 + $gx2 - $px2 + $py1 - $gy1 + $gy2 - $py2) / double($dbu)}]
}
set detoured {}
foreach path [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 200 -endpoint_path_count 1 -slack_max 10 -corner slow] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $detoured [$net getName]]} {
      set growth [wire_growth $net]
      if {$growth > 20.0} {
        dict set detoured [$net getName] $growth
        puts "retouch: [$net getName] runs [format %.1f $growth] um beyond its pins' box"
      }
    }
  }
}

# Repair with every net extracted, except the detoured nets, which are estimated as routed afresh.
set_dont_use $dont_use
if {[dict size $detoured]} {
  set stream [open $out/retouch_detoured.txt w]
  puts $stream [join [dict keys $detoured] \n]
  close $stream
  estimate_parasitics -placement
  exec python3 flow/spef_drop_nets.py $out/retouch_before.spef $out/retouch_kept.spef $out/retouch_detoured.txt >@ stdout
  foreach corner $corners {
    read_spef -corner $corner $out/retouch_kept.spef
  }
  file delete $out/retouch_kept.spef
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# guides over a net's pins' box grown by cells gcells, on M1 to M7, within the die
proc retouch_box_guides {block names cells} {
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set die [$block getDieArea]
  set layers [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 ? $layer : [continue]}
  }]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $boxes] < 2} {
      continue
    }
    set x1 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $cells * $step)}]
    set y1 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $cells * $step)}]
    set x2 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $cells * $step)}]
    set y2 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $cells * $step)}]
    $net clearGuides
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    incr count
  }
  puts "retouch: guides over the pins' box for $count nets"
}

# nets to route: those of added, resized or moved cells, those whose pins changed, the detoured
# ones, and the small nets (8 pins at most) named in the closing round's violations
set changed $detoured
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [connections $net])} {
    dict set changed [$net getName] 1
  }
}
set changed [dict merge $changed [held_route_marker_nets $block $out/close_drc.rpt -1 8]]
set touched 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
    $net clearGuides
  }
}
puts "retouch: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets routed again, $touched of them had wires"
set held [held_route_hold $block $changed]
held_route_clear_pin_access $block
retouch_box_guides $block [dict keys $changed] 2

# the notch's blockage widened by one pitch for this route, as in the closing round
set margins {}
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7
      || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
    continue
  }
  set pitch [$layer getPitch]
  lappend margins [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [$box yMin] [$box xMin] [$box yMax]]
  lappend margins [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] [$box xMax] [$box yMin]]
}
detailed_route -output_drc $out/retouch_drc.rpt -verbose 1 {*}$eco_detail_options
foreach margin $margins {
  odb::dbObstruction_destroy $margin
}
held_route_release $held
check_antennas -report_file $out/retouch_antenna.rpt

set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [connections $net]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "[llength $open] nets have no wire after detailed routing: [lrange $open 0 19]"
}

save_checkpoint retouched

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/retouch_after.spef
foreach corner $corners {
  read_spef -corner $corner $out/retouch_after.spef
}
report_stage retouch_after
