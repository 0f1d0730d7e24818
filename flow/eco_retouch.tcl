# Last eco stage on the closing round's database: the router's violations that the closing round
# left, and the timing that its extraction shows, fixed with every net extracted and every net not
# touched here held where it is (flow/held_route.tcl).
#
# The closing round's own second routing of the nets named in its violations stopped on DRT-0218
# (guides not reaching their pins) each time: the global route, called a second time in one
# session, does not route the nets it is given as the first call does.
#
# Its first two runs (run top-close-3's record) stopped in the setup repair on a segmentation fault
# in grt::GlobalRouter::addDirtyNet, called when a pin swap disconnected a pin, whether the global
# router was set up before the repair or after it. The closing round's repair on the eco stage's
# database, whose nets all have guides, did not stop so; most nets of the closing round's database
# have none (the held nets' guides are cleared for its routing). So a global route of every net
# comes first. The third run then gave the nets routed again guides over their pins' box grown by
# two gcells in place of a second global route; it got through its repair (setup +10.1 ps and hold
# +10.0 ps estimated, 23 cells resized, 33 hold cells) and routed 153 nets down to 75 violations in
# three passes, then its fourth pass ran on one thread for over 15 minutes and was stopped.
#
# The stage therefore runs in two sessions. The first repairs, places and names the nets to route
# again, and saves the database (retouch_placed.odb); the second loads it and routes those nets, its
# global route being the first of that session, as in the closing round, whose routing converged
# to 13 violations. The nets to route again include those with a wire on M1 or M2 over a cell that
# the repair added, moved or resized (held_route_footprint_nets in flow/held_route.tcl): 11 of the
# closing round's 13 shorts lay within 0.3 um of such a cell, between a net routed again and a
# held one.
source flow/common.tcl
source flow/stage_report.tcl
source flow/held_route.tcl

if {[info exists ::env(ECO_EXTRACT)]} {
  load_checkpoint closed
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/retouch_before.spef
  exit
}

proc retouch_timing {spef} {
  global scan_controls clock_wire_layer corners
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  foreach port $scan_controls {
    unset_case_analysis [get_ports $port]
  }
  set_max_transition 320 [current_design]
  wire_parasitics
  set_wire_rc -clock -layer $clock_wire_layer
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc retouch_layers {} {
  global routing_layers clock_routing_layers route_adjustments
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc connections {net} {
  lsort [concat [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

if {[info exists ::env(HELD_ROUTE)]} {
  set held_stage retouch
  source flow/held_route_session.tcl
  exit
}

# the last session: the stage's result, its antenna check, extraction and timing report
if {[info exists ::env(RETOUCH_REPORT)]} {
  load_checkpoint retouched
  source flow/config/$level.route.tcl
  check_antennas -report_file $out/retouch_antenna.rpt
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/retouch_after.spef
  retouch_timing $out/retouch_after.spef
  report_stage retouch_after
  exit
}

proc retouch_violations {report} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

file delete {*}[glob -nocomplain $out/retouch_*.odb $out/retouch_drc*.rpt $out/retouch_after*] $out/retouched.odb $out/retouch_before.spef $out/retouch_nets.txt
exec env ECO_EXTRACT=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
load_checkpoint closed
source flow/config/$level.route.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
retouch_timing $out/retouch_before.spef
report_stage retouch_before
retouch_layers
global_route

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

# Useful skew at two registers. The stage's third run (run top-close-4) left setup misses at two
# registers whose clock arrives early against that of the launching one, read in its extraction:
# u_deskew.lanes_ready -21.1 ps (launched from u_pipe7.out_blk_marker, clock at 615.2 ps against
# 512.0 at SS) and u_chien.root[13] -6.7 ps (from u_readout.chien_beat_valid, 594.8 against 524.8).
# Each has room on its other sides in the same extraction (a session on its database, not part of
# the flow): lanes_ready +491.4 ps setup from it, hold +60.0 ps into it and +13.7 ps from it;
# root[13] +146.9 ps setup from it, hold +11.1 ps into it and +14.0 ps from it. A hold buffer
# between its leaf clock net and its clock pin delays the register's clock alone: the smallest of
# HB1xp67 to HB4xp67 that brings the register's setup slack to +20 ps, or HB4xp67 (a first run with
# HB1xp67 alone brought lanes_ready from -27.0 to -4.0 ps on the closing round's extraction). The
# setup and hold repair that follows sees it (a hold miss into root[13] is the repair's to fix), and
# the stage prints the register's worst setup slack before and after. A register named here that
# meets setup on the layout given gets no cell.
set skew_registers {u_deskew.lanes_ready$_SDFF_PN0_ u_chien.root[13]$_DFF_P_}
set skew_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc register_setup {name} {
  set path [lindex [find_timing_paths -to [get_cells $name] -sort_by_slack -group_path_count 1 -corner slow] 0]
  return [format %.1f [get_property $path slack]]
}
set index 0
foreach name $skew_registers {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "retouch: no register $name"
  }
  set iterm [$inst findITerm CLK]
  set slack [register_setup $name]
  # a rebuilt layout need not miss there: a register that meets setup gets no cell
  if {$slack >= 0.0} {
    puts "retouch: $name setup at SS $slack ps; no delay cell"
    continue
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $skew_masters 0]] clock_skew_$index]
  set branch [odb::dbNet_create $block clock_skew_${index}_net]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach master $skew_masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set after [register_setup $name]
    if {$after >= 20.0} {
      break
    }
  }
  puts "retouch: $name setup at SS $slack ps, then $after ps behind clock_skew_$index ($master)"
  incr index
}

# The notch's inner corner: the leg's nets turn north there (run top-route-1) and the cells of u_pipe7
# and u_synsum sit close, among the hold buffers of their scan links. Of the 22 violations that the
# first routing of this stage's second run left, 19 lay within (264, 100) to (268, 105.1) um, on the
# nets of one hold buffer placed there and of the wires over it; of the closing round's 13, 3 lay
# there. Here, for the repair and the legalization, the cells within 10 um west and 9 um south of
# the corner (2 um east, 4 um north) and their nets are marked do-not-touch, and the box is a
# placement blockage, so that no cell is added, resized or moved there. A miss left in it is
# reported by the stage, not repaired.
lassign $notch notch_x notch_y
set corner [lmap value [list [expr {$notch_x - 10}] [expr {$notch_y - 9}] [expr {$notch_x + 2}] [expr {$notch_y + 4}]] {
  expr {round($value * $dbu)}
}]
lassign $corner cx1 cy1 cx2 cy2
set kept_insts {}
set kept_nets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box xMax] <= $cx1 || [$box xMin] >= $cx2 || [$box yMax] <= $cy1 || [$box yMin] >= $cy2} {
    continue
  }
  $inst setDoNotTouch 1
  lappend kept_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
}
set corner_blockage [odb::dbBlockage_create $block {*}$corner]
puts "retouch: [llength $kept_insts] cells and [llength $kept_nets] nets at the notch's inner corner kept as they are"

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
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
# (the check reads the cells under the blockage as placed off the rows, so it comes after)
odb::dbBlockage_destroy $corner_blockage
check_placement -verbose
set inside 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {!([dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]])
      && [$box xMax] > $cx1 && [$box xMin] < $cx2 && [$box yMax] > $cy1 && [$box yMin] < $cy2} {
    incr inside
    puts "retouch: [$inst getName] ([[$inst getMaster] getName]) added, moved or resized at the notch's inner corner"
  }
}
puts "retouch: $inside cells added, moved or resized at the notch's inner corner"

# nets to route: those of added, resized or moved cells, those whose pins changed, the detoured
# ones, the small nets (8 pins at most) named in the closing round's violations, and those with a
# wire on M1 or M2 over an added, resized or moved cell (grown by two M2 pitches)
#
# A cell that the repair gave another threshold voltage in place keeps its nets' wires: the kit's
# L, R and SL cells of one function have the same size and pin shapes (compared here, master by
# master), so the wires still meet the pins. The stage's fourth run routed again the nets of every
# resized cell, 16 of its 19 resized to a faster Vt in place; each short it left lay on a net routed
# again, 5 of its 7 at the far pins, 12 um away, of u_deskew nets routed again for one cell that
# was resized and moved, so fewer nets routed again leave fewer such places.
proc same_pins {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]
      || [llength [$a getMTerms]] != [llength [$b getMTerms]]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    foreach side [list $mterm $other] {
      set shapes($side) [lsort [concat {*}[lmap mpin [$side getMPins] {
        lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
      }]]]
    }
    if {$shapes($mterm) ne $shapes($other)} {
      return 0
    }
  }
  return 1
}
set changed $detoured
set footprints {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
      && [same_pins [[ord::get_db] findMaster [lindex [dict get $before $name] 0]] [$inst getMaster]]} {
    incr swapped
    continue
  }
  set box [$inst getBBox]
  lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set changed [dict merge $changed [held_route_footprint_nets $block $footprints [expr {2 * $pitch}] {1 2} 40]]
puts "retouch: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $footprints] cells added, moved or resized, $swapped given another Vt in place, [dict size $changed] nets to route again"
set stream [open $out/retouch_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
save_checkpoint retouch_placed
set session [list openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]]
exec env HELD_ROUTE=placed {*}$session >@ stdout 2>@ stderr

# cleanup rounds: each routes again the nets in and round the violations that the last left, every
# other net held; at most three, and they stop when a round leaves no fewer violations than the one
# before it, whose database is then kept. A round that has not ended within 20 minutes is stopped
# and counts as such: the stage's second run freed 555 nets within half a micron of 22 violations
# on every layer, 19 of them at the notch's inner corner; its detailed route came down from 8,639
# to 945 in eight passes and then ran on one thread for over 15 minutes in its ninth.
set name retouch_routed
set report $out/retouch_drc.rpt
set count [retouch_violations $report]
puts "retouch: $count violations after the first routing"
for {set round 1} {$round <= 3 && $count > 0} {incr round} {
  if {[catch {exec timeout 1200 env HELD_ROUTE=$round HELD_FROM=$name HELD_REPORT=$report {*}$session >@ stdout 2>@ stderr} message]} {
    puts "retouch: cleanup round $round stopped ($message); the stage keeps the database before it"
    break
  }
  set next [retouch_violations $out/retouch_drc$round.rpt]
  puts "retouch: $next violations after cleanup round $round"
  if {$next >= $count} {
    break
  }
  set name retouch_clean$round
  set report $out/retouch_drc$round.rpt
  set count $next
}
puts "retouch: the stage keeps $name.odb, $count violations ([file tail $report])"
file copy -force $report $out/retouch_final_drc.rpt
file copy -force $out/$name.odb $out/retouched.odb
exec env RETOUCH_REPORT=1 {*}$session >@ stdout 2>@ stderr
