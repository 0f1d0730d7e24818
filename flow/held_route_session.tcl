# Routing sessions of the eco stages that route only what they changed, every routed net not named
# for the routing held where it is (flow/held_route.tcl). The stage's script sets held_stage (eco,
# retouch) and sources this file in an OpenROAD session of its own, started with HELD_ROUTE set; the
# files below carry the stage's name as their prefix (shown for the retouch stage).
#
# HELD_ROUTE=placed: the repaired and placed database (retouch_placed.odb) and the nets that the
# stage's first session named (retouch_nets.txt); writes retouch_routed.odb and retouch_drc.rpt. The
# nets get their guides from a global route, the first of the session: a global route called a
# second time in one session gave guides that missed the pins of the nets it routed (DRT-0218, run
# top-close-3). The global route sees none of the held wires; no guide is replaced.
#
# HELD_ROUTE=<n> (a cleanup round, 1 and up): the database HELD_FROM and the router's report
# HELD_REPORT that it left; the nets named in its violations (40 pins at most) and those with a
# wire on M1 to M4 within 0.2 um of one (held_route_footprint_nets, clock nets not taken) are
# routed again, since a violation between a net routed again and a held one can only be removed by
# routing the held one too; writes retouch_clean<n>.odb and retouch_drc<n>.rpt. Each such net is
# routed within guides over its own wire grown by one gcell (held_route_wire_guides), with no
# global route: with the global route's guides, which take no account of the held wires, the
# retouch stage's second and third runs (run top-close-4) freed 555 nets round 22 violations and
# 77 round 5, and their first passes gave 8,639 and 1,253 violations, 945 and 76 after six to
# eight passes, neither converging.
set round $::env(HELD_ROUTE)
if {$round eq "placed"} {
  load_checkpoint ${held_stage}_placed
} else {
  load_checkpoint $::env(HELD_FROM)
}
if {[file exists flow/config/$level.route.tcl]} {
  source flow/config/$level.route.tcl
}
if {![info exists eco_detail_options]} {
  set eco_detail_options {}
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set changed {}
if {$round eq "placed"} {
  set stream [open $out/${held_stage}_nets.txt]
  foreach name [split [string trim [read $stream]] \n] {
    dict set changed $name 1
  }
  close $stream
  set result ${held_stage}_routed
  set drc $out/${held_stage}_drc.rpt
} else {
  set report $::env(HELD_REPORT)
  set changed [held_route_marker_nets $block $report -1 40]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  if {$round > 1} {
    set changed [dict merge $changed [held_route_footprint_nets $block $boxes [expr {$dbu / 5}] {1 2 3 4} 40]]
  }
  set result ${held_stage}_clean$round
  set drc $out/${held_stage}_drc$round.rpt
  held_route_wire_guides $block [dict keys $changed]
}
set touched 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$held_stage: $name is not in the database"
  }
  if {![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
    if {$round eq "placed"} {
      $net clearGuides
    }
  }
}
puts "$held_stage ($round): [dict size $changed] nets routed again, $touched of them had wires"
set held [held_route_hold $block $changed]
held_route_clear_pin_access $block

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
puts "$held_stage ($round): [llength $margins] routing blockage margins for this route"

if {$round eq "placed"} {
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $out/${held_stage}_congestion.rpt
}

# the reach of the guides beyond each net's pins' box (sum over four sides), written for reading
set growths {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  if {[llength $boxes] < 2 || [llength $guides] == 0} {
    continue
  }
  set growth 0
  foreach {low high} {xMin xMax yMin yMax} {
    set pin_low [tcl::mathfunc::min {*}[lmap box $boxes {$box $low}]]
    set pin_high [tcl::mathfunc::max {*}[lmap box $boxes {$box $high}]]
    set guide_low [tcl::mathfunc::min {*}[lmap box $guides {$box $low}]]
    set guide_high [tcl::mathfunc::max {*}[lmap box $guides {$box $high}]]
    set growth [expr {$growth + max(0, $pin_low - $guide_low) + max(0, $guide_high - $pin_high)}]
  }
  lappend growths [list [expr {$growth / double($dbu)}] $name]
}
set stream [open $out/${held_stage}_guides$round.rpt w]
puts $stream "growth (um) of the global route's guides beyond each routed net's pins' box"
foreach entry [lsort -real -decreasing -index 0 $growths] {
  puts $stream [format "%10.1f  %s" {*}$entry]
}
close $stream
puts "$held_stage ($round): [llength [lmap entry $growths {expr {[lindex $entry 0] > 20.0 ? 1 : [continue]}}]] nets have guides over 20 um beyond their pins (${held_stage}_guides$round.rpt)"

detailed_route -output_drc $drc -verbose 1 {*}$eco_detail_options
foreach margin $margins {
  odb::dbObstruction_destroy $margin
}
held_route_release $held

set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [connections $net]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "[llength $open] nets have no wire after detailed routing: [lrange $open 0 19]"
}
save_checkpoint $result
