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
source flow/held_route.tcl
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
# differ by 2 ps, being the wire's). The leaf buffer of such a pin moves to the centre of its sinks'
# bounding box, which shortens the longest wire from it, and no cell is added. The first routing of
# this round fed a new buffer at the far sinks from the leaf's input net instead: it left 201
# violations, 190 of them on those input nets, which carry the trees' double-spacing rule and had
# to leave the cluster of leaf buffers in the strip between the lanes and the srams for the new
# buffers 30 to 50 um away; a moved leaf extends its input net by one branch-free run. With the
# leaves moved (a second routing), 104 of the 118 violations left still lay on those input nets,
# between their drivers in the strip and the moved leaves: the input net of a moved leaf therefore
# drops the double-spacing rule and is routed with the default one. It is the only net that changes
# length in that tree, a run of 20 to 55 um from a BUFx12 to one BUFx12.
set far_leaves {}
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
  dict incr far_leaves [$net getName]
}
set leaf_moves 0
dict for {net_name far} $far_leaves {
  set net [$block findNet $net_name]
  set leaf [[$net getFirstOutput] getInst]
  set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  dict set hand_changed $net_name 1
  dict set hand_changed [[$input getNet] getName] 1
  set from [location_um $leaf]
  $leaf setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $leaf setPlacementStatus PLACED
  set rule [[$input getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    [$input getNet] setNonDefaultRule NULL
  }
  puts "close: $net_name ($far of [llength $xs] sinks far): [$leaf getName] moves from $from to [location_um $leaf][expr {$rule ne "NULL" ? "; [[$input getNet] getName] drops [$rule getName]" : ""}]"
  incr leaf_moves
}
set leaf_count 0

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

# Every other routed net is held where it is (flow/held_route.tcl), so that the router neither
# moves the nets of cells beside the changed ones nor needs their pins. The nets routed again lose
# their wires and guides, and the global route, which sees none of the held wires, gives them guides
# along their own Steiner trees.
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
puts "close: $split tie cells and $leaf_count leaf buffers added, $leaf_moves leaf buffers moved, [expr {[llength [$block getInsts]] - $cells_before}] cells in all, [dict size $changed] nets routed again, $touched of them had wires"
set held [held_route_hold $block $changed]
held_route_clear_pin_access $block

# The notch's routing blockage: the eco stage left an M2 wire of net13384 that touches its west edge
# (spacing marker at 269.994, 113.481 um in run top-signoff-4), and a first routing of that net with
# every other net held put one at 269.987, 107.406 um. For this route only, each routing layer's
# blockage is widened by one track pitch beyond the edges that face the core.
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
  set west [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [$box yMin] [$box xMin] [$box yMax]]
  set south [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] [$box xMax] [$box yMin]]
  lappend margins $west $south
}
puts "close: [llength $margins] routing blockage margins for this route"

global_route -congestion_report_file $out/close_congestion.rpt
# Guides of the nets routed again. Run top-close-1 routed net11724 (pins within 86 x 28 um) down to
# y = 0.5 um and up to y = 172 um, round the die's edge, and a parent clock net the same way: its
# extraction read 90.3 fF in place of 37.6. The incremental global route of that run found the strip
# between the lanes and the srams full, where the detailed route of the eco stage had found room (M4
# 47 to 65% and M6 63 to 83% of the tracks used, run top-close-2); its guides then led the net to the
# die's edge. The global route here sees no held wire, so its guides should stay near the pins; the
# check stays. A net whose guides reach more than 20 um beyond its pins' box (the sum of the growth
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
held_route_release $held

# A few violations left: the small nets that they name (8 pins at most) are routed once more from
# their pins, every other net held as before. Their wires are kept aside: if the router stops, they
# get them back and the stage goes on with the first routing. A first run of this second routing
# also took the nets of the cells under each violation, among them a scan enable net of 63 pins,
# and the router stopped on its guides (DRT-0218).
set stream [open $out/close_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
puts "close: $markers violations after the first routing"
if {$markers > 0 && $markers <= 50} {
  file copy -force $out/close_drc.rpt $out/close_drc_first.rpt
  set again [held_route_marker_nets $block $out/close_drc_first.rpt -1 8]
  set kept {}
  foreach name [dict keys $again] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      lappend kept [list $net $wire]
    }
    $net clearGuides
  }
  set held [held_route_hold $block $again]
  held_route_clear_pin_access $block
  if {[catch {
    global_route
    detailed_route -output_drc $out/close_drc.rpt -verbose 1 {*}$eco_detail_options
  } message]} {
    puts "close: the second routing stopped ($message); its nets get their first wires back"
    file copy -force $out/close_drc_first.rpt $out/close_drc.rpt
    held_route_release $held
    foreach pair $kept {
      lassign $pair net wire
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $wire attach $net
    }
  } else {
    held_route_release $held
    foreach pair $kept {
      odb::dbWire_destroy [lindex $pair 1]
    }
  }
}
foreach margin $margins {
  odb::dbObstruction_destroy $margin
}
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
