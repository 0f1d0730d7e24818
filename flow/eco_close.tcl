# Closing eco round on the eco stage's database. The eco stage repaired timing with the nets that its
# own first step had changed estimated, and the whole sign-off run of its finished layout (run
# top-signoff-4) found what that left: setup -22.2 ps at SS on 4 endpoints and hold -6.7 ps at FF on 5,
# 17 buffers that the repair had placed as hold cells (HB1xp67) before 150 um wires, 54 fF against
# 23 fF, one tie cell driving 12 buffers and 512 SRAM pins across the core (7.5 ns at the buffers),
# 11 register clock pins at 76 to 121 ps of slew at TT (limit 60) behind leaf buffers 50 to 75 um
# away, and one M2 spacing marker against the notch. This round starts from every net extracted and
# changes only what those findings name, then routes again the nets it touched.
source flow/common.tcl
source flow/stage_report.tcl
load_checkpoint eco

# the database is extracted in a session of its own, as in the eco stage
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/close_before.spef
  exit
}
file delete $out/close_before.spef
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
if {[file exists flow/config/$level.route.tcl]} {
  source flow/config/$level.route.tcl
}
wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $corners {
  read_spef -corner $corner $out/close_before.spef
}
report_stage close_before

proc connections {net} {
  lsort [concat [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc location_um {inst} {
  lmap value [$inst getLocation] {expr {$value / 1000.0}}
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
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Tie cells: synthesis maps every constant to one cell, and its net ran across the core to 12
# buffers and to the write masks of all eight SRAMs. Each further cell (or macro) that a tie net
# reaches gets a tie cell of its own beside its pins; the one nearest the original keeps it.
set split 0
set hand_changed {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  lassign [$inst getLocation] tie_x tie_y
  set places {}
  dict for {name iterms} $groups {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    lappend places [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $x $y $iterms]
  }
  dict set hand_changed [$net getName] 1
  foreach place [lrange [lsort -integer -index 0 $places] 1 end] {
    lassign $place - x y iterms
    set name tie_split_$split
    set tie [odb::dbInst_create $block [$inst getMaster] $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tie_net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr split
  }
  puts "close: [$inst getName] ([$net getName]) keeps 1 of [dict size $groups] loads; [expr {[dict size $groups] - 1}] new tie cells"
}

# Leaf clock nets: a register clock pin whose slew at SS exceeds 50 ps lies far from its leaf buffer
# (the eleven pins over 60 ps at TT in run top-signoff-4 sat 50 to 75 um away, where SS and TT slew
# differ by 2 ps, being the wire's). Such pins get a buffer of the leaf's own size at their centroid,
# driven from the leaf buffer's input net, so that the long wire moves to the stronger net above it
# and the arrival stays that of a leaf.
set far_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 50.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getType] ne "CORE" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict lappend far_sinks [$net getName] $iterm
}
set leaf_count 0
dict for {net_name iterms} $far_sinks {
  set net [$block findNet $net_name]
  set leaf [[$net getFirstOutput] getInst]
  set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
  set output [$net getFirstOutput]
  dict set hand_changed $net_name 1
  dict set hand_changed [[$input getNet] getName] 1
  set name clock_close_$leaf_count
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$buffer findITerm [[$output getMTerm] getName]] connect $buffer_net
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $buffer_net
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  puts "close: $net_name ([$leaf getName] at [location_um $leaf]) gives [llength $iterms] sinks to $name at [location_um $buffer]"
  incr leaf_count
}

# The repair estimates every net that it changes from placement. The eco stage's repair made no
# estimate first and so timed the nets it changed with no wire at all (EST-0027 in its log), which
# is how a hold cell came to drive 150 um. Here every net is estimated once, the extraction is read
# again in place of the estimates, and the nets changed above keep theirs, their extraction no
# longer matching their pins.
estimate_parasitics -placement
set stream [open $out/close_changed_nets.txt w]
puts $stream [join [dict keys $hand_changed] \n]
close $stream
exec python3 flow/spef_drop_nets.py $out/close_before.spef $out/close_kept.spef $out/close_changed_nets.txt >@ stdout
foreach corner $corners {
  read_spef -corner $corner $out/close_kept.spef
}
file delete $out/close_kept.spef

# Repair. The platform's list of cells not to use (hold cells among them) holds for the electrical
# and setup repair, which chose HB1xp67 for wire buffers in the eco stage; the hold repair keeps its
# hold cells. New and changed nets are estimated, not extracted, so the repair keeps 10% of the slew
# and capacitance limits and 10 ps of setup in hand.
set_dont_use $dont_use
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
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

# every net whose pins changed, or that reaches a cell that was added, resized or moved, is routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [connections $net]} {
    dict set changed $name 1
  }
}

# The router computes pin access again only for the pins of the nets that it routes. A first run of
# this stage stopped in its second pass with DRT-1231 (no access point) on the scan enable of a flop
# that nothing here had touched, as the eco stage did on two others. The nets of every cell within
# 1 um and one row of an added, resized or moved cell are therefore routed again too.
set new_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu * 27 / 100}] \
      [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu * 27 / 100}]]
  }
}
set bin [expr {20 * $dbu}]
set bins {}
foreach box $new_boxes {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend bins $bx,$by $box
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set candidates {}
  foreach bx [lsort -unique [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]]] {
    foreach by [lsort -unique [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]]] {
      if {[dict exists $bins $bx,$by]} {
        lappend candidates {*}[dict get $bins $bx,$by]
      }
    }
  }
  foreach near $candidates {
    lassign $near x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] 1
        }
      }
      incr neighbours
      break
    }
  }
}
puts "close: nets of $neighbours cells beside [llength $new_boxes] added, resized or moved ones are routed again"
foreach name {{u_assemble3.syn_tag\[13\]$_DFF_P_/SE}} {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name is not a connected pin"
  }
  dict set changed [[$iterm getNet] getName] 1
}

# nets named in the eco stage's remaining violations are routed again
set flagged 0
set stream [open $out/eco_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
      incr flagged
      break
    }
  }
}
close $stream
puts "close: $flagged nets from the eco stage's violations are routed again"

set touched 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "close: $split tie cells and $leaf_count leaf buffers added, [expr {[llength [$block getInsts]] - $cells_before}] cells in all, [dict size $changed] nets routed again, $touched of them had wires"
global_route -end_incremental -congestion_report_file $out/close_congestion.rpt

# Guides of the nets routed again. Run top-close-1 routed net11724 (pins within 86 x 28 um) down to
# y = 0.5 um and up to y = 172 um, round the die's edge, and a parent clock net the same way: its
# extraction read 90.3 fF in place of 37.6. The incremental global route finds the strip between
# the lanes and the srams full, where the detailed route of the eco stage had found room (M4 47 to
# 65% and M6 63 to 83% of the tracks used, run top-close-2); its guides then lead the net to the
# die's edge. A net whose guides reach more than 20 um beyond its pins' box (the sum of the growth
# on all four sides) gets, in their place, one guide over that box grown by four gcells on each
# routing layer (on M4 and above for a clock net, with M1 to M3 only round its pins), so that the
# detailed router searches the box itself. Run top-close-2 stalled in its last detailed pass with
# such guides (52 violations, cause not found). The stage stops if any guide still reaches out that far.
proc guide_growth {net} {
  global dbu
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  if {[llength $boxes] < 2} {
    return {}
  }
  set pins [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
  if {[llength $guides] == 0} {
    return [list 1e9 $pins {}]
  }
  set reach [list [tcl::mathfunc::min {*}[lmap box $guides {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $guides {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $guides {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $guides {$box yMax}]]]
  lassign $pins px1 py1 px2 py2
  lassign $reach gx1 gy1 gx2 gy2
  set growth [expr {(max(0, $px1 - $gx1) + max(0, $gx2 - $px2) + max(0, $py1 - $gy1) + max(0, $gy2 - $py2)) / double($dbu)}]
  return [list $growth $pins $reach]
}
proc um_box {box} {
  global dbu
  lmap value $box {format %.3f [expr {$value / double($dbu)}]}
}
# a box snapped outwards to whole gcells, grown by $cells of them, within the die
set gcell_x [[$block getGCellGrid] getGridX]
set gcell_y [[$block getGCellGrid] getGridY]
set die [$block getDieArea]
proc gcell_box {box cells} {
  global gcell_x gcell_y die
  lassign $box x1 y1 x2 y2
  set result {}
  foreach {low high grid last} [list $x1 $x2 $gcell_x [$die xMax] $y1 $y2 $gcell_y [$die yMax]] {
    set from 0
    set to [llength $grid]
    for {set index 0} {$index < [llength $grid]} {incr index} {
      if {[lindex $grid $index] <= $low} {
        set from $index
      }
      if {[lindex $grid $index] >= $high && $to == [llength $grid]} {
        set to $index
      }
    }
    set from [expr {max(0, $from - $cells)}]
    set to [expr {$to + $cells}]
    lappend result [lindex $grid $from] [expr {$to >= [llength $grid] ? $last : [lindex $grid $to]}]
  }
  lassign $result x1 x2 y1 y2
  return [list $x1 $y1 $x2 $y2]
}
set tech [ord::get_db_tech]
set guide_layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
set detours {}
set boxed 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set measure [guide_growth $net]
  if {$measure eq "" || [lindex $measure 0] <= 20.0} {
    continue
  }
  lassign $measure growth pins reach
  set box [gcell_box $pins 4]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  $net clearGuides
  foreach layer $guide_layers {
    if {$clock && [$layer getRoutingLevel] < 4} {
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        lassign [gcell_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] 1] x1 y1 x2 y2
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
      }
    } else {
      lassign $box x1 y1 x2 y2
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
  }
  set after [lindex [guide_growth $net] 0]
  lappend detours [list $growth $after $name "pins [um_box $pins] guides [expr {$reach eq {} ? {none} : [um_box $reach]}]"]
  incr boxed
}
set stream [open $out/close_guides.rpt w]
puts $stream "nets routed again whose global-route guides reached more than 20 um beyond their pins' box: [llength $detours]"
puts $stream "growth (um) of the global route's guides, then of the box guides that replace them"
foreach detour [lsort -real -decreasing -index 0 $detours] {
  puts $stream [format "%10.1f %6.1f  %s  %s" {*}$detour]
}
close $stream
puts "close: $boxed of [dict size $changed] nets routed again had guides over 20 um beyond their pins and are given their pins' box (close_guides.rpt)"
set still [lmap detour $detours {expr {[lindex $detour 1] > 20.0 ? [lindex $detour 2] : [continue]}}]
if {[llength $still]} {
  error "[llength $still] nets keep guides over 20 um beyond their pins: [lrange $still 0 9]"
}
if {[info exists ::env(CLOSE_GUIDES_ONLY)]} {
  exit
}
detailed_route -output_drc $out/close_drc.rpt -verbose 1 {*}$eco_detail_options
check_antennas -report_file $out/close_antenna.rpt

set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [connections $net]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "[llength $open] nets have no wire after detailed routing: [lrange $open 0 19]"
}

save_checkpoint closed

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/close_after.spef
foreach corner $corners {
  read_spef -corner $corner $out/close_after.spef
}
report_stage close_after
