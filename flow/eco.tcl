source flow/common.tcl
source flow/stage_report.tcl
source flow/held_route.tcl

proc connections {net} {
  lsort [concat [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# timing with the extracted parasitics of a routed database
proc eco_timing {spef} {
  global scan_controls clock_wire_layer corners
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  foreach port $scan_controls {
    unset_case_analysis [get_ports $port]
  }
  # The lanes' timing views carry no slew limit on their pins, so repair left long nets into them
  # unbuffered (1.2 ns at the scan input of lane 6 on the closure layout). They are held to the kit's
  # default limit.
  set_max_transition 320 [current_design]
  wire_parasitics
  set_wire_rc -clock -layer $clock_wire_layer
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# the routing sessions (flow/held_route_session.tcl)
if {[info exists ::env(HELD_ROUTE)]} {
  set held_stage eco
  source flow/held_route_session.tcl
  exit
}

# the last session: the stage's result, its antenna check, extraction and timing report
if {[info exists ::env(ECO_REPORT)]} {
  load_checkpoint eco
  if {[file exists flow/config/$level.route.tcl]} {
    source flow/config/$level.route.tcl
  }
  check_antennas -report_file $out/eco_antenna.rpt
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/eco_after.spef
  eco_timing $out/eco_after.spef
  report_stage eco_after
  exit
}

file delete {*}[glob -nocomplain $out/eco_*.odb $out/eco_drc*.rpt $out/eco_after*] $out/eco.odb $out/eco_nets.txt
load_checkpoint routed

# Legalization can take a clock gate copy away from both its driver and its registers: two gates of
# tap 4_strip ended 50 um away in a lane channel, behind a delay cell, and their registers came 120 ps
# late. Such a gate goes back beside its driver, with every other cell held in place, and its nets lose
# their wires. Both sessions of this stage make the same move.
set block [ord::get_db_block]
set far_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
  }] 0]
  if {$clock_pin eq ""} {
    continue
  }
  set output [[$clock_pin getNet] getFirstOutput]
  set gated [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || $gated eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  set loads [lmap iterm [$gated getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {![llength $loads]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 0}]] / [llength $loads]}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 1}]] / [llength $loads]}]
  set limit [expr {20 * [$block getDefUnits]}]
  if {abs($x - $driver_x) + abs($y - $driver_y) > $limit && abs($x - $load_x) + abs($y - $load_y) > $limit
      && abs($driver_x - $load_x) + abs($driver_y - $load_y) < $limit} {
    lappend far_gates [list $inst [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y]
  } elseif {abs($x - $load_x) + abs($y - $load_y) > $limit} {
    lappend far_gates [list $inst $x $y]
  }
}

# A gate whose leaf tree starts more than 20 um away drives that wire itself: an ICGx1 gave 150 ps of
# slew there and 80 ps of delay. Such a gate takes the ICGx4 of its flavour.
set db [ord::get_db]
foreach entry $far_gates {
  lassign $entry inst x y
  set master [$inst getMaster]
  lassign [$inst getLocation] now_x now_y
  if {$x == $now_x && $y == $now_y} {
    $inst swapMaster [$db findMaster [regsub {^ICGx1_} [$master getName] ICGx4_]]
  }
}
if {[llength $far_gates]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach entry $far_gates {
    lassign $entry inst x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach entry $far_gates {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
  }
}

# Extraction orders every wire in place and drops the router's patches, and the detailed router then
# found about 1,800 untouched nets broken and crashed. The routed database is therefore extracted in a
# session of its own, which this script starts on itself.
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/eco_before.spef
  exit
}
file delete $out/eco_before.spef
exec env ECO_EXTRACT=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr

set block [ord::get_db_block]
# the routing settings of the route stage
if {[file exists flow/config/$level.route.tcl]} {
  source flow/config/$level.route.tcl
}
eco_timing $out/eco_before.spef
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_stage eco_before

# cells as routed stay where they are, so that only new and resized cells move
set before {}
set pins_before {}
set unrouted {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins [connections $net]
    dict set pins_before [$net getName] $pins
    if {[$net getWire] eq "NULL" && [llength $pins] > 1} {
      lappend unrouted [$net getName]
    }
  }
}
if {[llength $unrouted]} {
  puts "eco: [llength $unrouted] nets come without wires and are routed again: [lrange $unrouted 0 19]"
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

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

# every net whose pins changed, or that reaches a cell that was resized or moved, is routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  # given another Vt in place: its wires still meet its pins (below)
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
      && [held_route_same_pins [[ord::get_db] findMaster [lindex [dict get $before $name] 0]] [$inst getMaster]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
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
foreach name $unrouted {
  dict set changed $name 1
}

# nets that the route stage left with violations, and the data nets of cells named in them, are routed again
set flagged {}
if {[file exists $out/route_drc.rpt]} {
  set stream [open $out/route_drc.rpt]
  foreach {- kind name} [regexp -all -inline {(net|inst):(\S+)} [read $stream]] {
    set plain [string map {\\ {}} $name]
    if {$kind eq "net"} {
      foreach candidate [list $name $plain] {
        set net [$block findNet $candidate]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set flagged [$net getName] 1
          break
        }
      }
    } else {
      foreach candidate [list $name $plain] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
              dict set flagged [$net getName] 1
            }
          }
          break
        }
      }
    }
  }
  close $stream
}
puts "eco: [dict size $flagged] nets from the route's violations are routed again"

# The router stopped with DRT-1231 (a pin without access point) on these pins in the third pass of the
# eco stage of run top-route-4, on nets that nothing else had touched. Their nets are routed again.
foreach name [expr {$level eq "rxpcs" ? {{u_readout.data_3\[23\]$_DFF_P_/SE} {u_chien.root_omega\[192\]$_DFF_P_/SE}} : {}}] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name is not a connected pin"
  }
  dict set changed [[$iterm getNet] getName] 1
}
foreach name [dict keys $flagged] {
  dict set changed $name 1
}

# The changed nets are routed with every other routed net held where it is (flow/held_route.tcl,
# flow/held_route_session.tcl), as in the later eco stages: the stage's first form routed them with
# one detailed route of the whole database, which took 112 minutes in run top-route-4 (1,112 nets),
# moved wires of nets that no change had touched and stopped once on DRT-1231 at the pins of two
# such nets. ECO_REROUTE=all routes every signal net again on its guides in that first form, a
# slower fallback for a database whose wires the router cannot take over.
set reroute held
if {[info exists ::env(ECO_REROUTE)]} {
  set reroute $::env(ECO_REROUTE)
}
if {$reroute eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, every signal net routed again"
  global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1 {*}$eco_detail_options
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [connections $net]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] nets have no wire after detailed routing: [lrange $open 0 19]"
  }
  save_checkpoint eco
  exec env ECO_REPORT=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
  exit
} elseif {$reroute ne "held"} {
  error "ECO_REROUTE is $reroute, not held or all"
}

# A cell that the repair gave another threshold voltage in place keeps its nets' wires: the kit's
# L, R and SL cells of one function have the same size and pin shapes (held_route_same_pins), so
# the wires still meet the pins (the retouch stage's fifth run, run top-close-4). The nets of every
# other added, resized or moved cell are routed again (above), and so are those with a wire on M1
# or M2 over such a cell, grown by two M2 pitches (held_route_footprint_nets), since a held wire
# there is a fixed shape in the way of the cell's pin access.
set footprints {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
      && [held_route_same_pins [[ord::get_db] findMaster [lindex [dict get $before $name] 0]] [$inst getMaster]]} {
    incr swapped
    continue
  }
  set box [$inst getBBox]
  lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set changed [dict merge $changed [held_route_footprint_nets $block $footprints [expr {2 * $pitch}] {1 2} 40]]
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $footprints] cells added, moved or resized, $swapped given another Vt in place, [dict size $changed] nets to route again"
set stream [open $out/eco_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
save_checkpoint eco_placed

# the first routing, then cleanup rounds as in the retouch stage: at most three, each stopped after
# 20 minutes, ended when a round leaves no fewer violations than the one before it, whose database
# is then kept
proc eco_violations {report} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}
set session [list openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]]
exec env HELD_ROUTE=placed {*}$session >@ stdout 2>@ stderr
set name eco_routed
set report $out/eco_drc_first.rpt
file rename -force $out/eco_drc.rpt $report
set count [eco_violations $report]
puts "eco: $count violations after the first routing"
for {set round 1} {$round <= 3 && $count > 0} {incr round} {
  if {[catch {exec timeout 1200 env HELD_ROUTE=$round HELD_FROM=$name HELD_REPORT=$report {*}$session >@ stdout 2>@ stderr} message]} {
    puts "eco: cleanup round $round stopped ($message); the stage keeps the database before it"
    break
  }
  set next [eco_violations $out/eco_drc$round.rpt]
  puts "eco: $next violations after cleanup round $round"
  if {$next >= $count} {
    break
  }
  set name eco_clean$round
  set report $out/eco_drc$round.rpt
  set count $next
}
puts "eco: the stage keeps $name.odb, $count violations ([file tail $report])"
# the closing round reads the stage's last router report as eco_drc.rpt
file copy -force $report $out/eco_drc.rpt
file copy -force $out/$name.odb $out/eco.odb
exec env ECO_REPORT=1 {*}$session >@ stdout 2>@ stderr
