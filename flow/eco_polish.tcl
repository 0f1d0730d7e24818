# Polish stage: the last eco stage, on the ease stage's database. It takes up what the ease stage's
# extraction and last router report left, each at its cause, and holds every other wire where it is
# (flow/held_route.tcl); it lists what it changed in polish_changes.txt. On the release-5 database
# the ease stage left 20 router violations, one hold miss and four pins over the slew target:
#
# 1. Slew (limit 320 ps): four D pins of u_pipe5.u_assemble at 340 to 348 ps at SS. As in the mend
#    and ease stages, the driver takes a faster Vt of the same pins where that brings the net
#    within the target, and else a buffer stands midway to the loads over it.
# 2. Hold at FF: u_lane3/syn_data[11] to u_assemble3.syn_data[11] at -1.4 ps, a lane output with
#    16 ps of wire and no cell between. Each endpoint below the target gets a delay cell in front
#    of its data pin, the smallest of the kit's hold cells that brings it to the target while its
#    setup slack at SS stays above the setup target; an endpoint that none can mend is listed.
# 3. The router's violations: the nets that the report names are routed again, alone. A spacing
#    marker between a net and a macro on a layer, where the net has no pin on that macro (M3 at the
#    lanes' top edge, y = 93.312 um, in that run), gets a blockage on that layer over the marker,
#    grown by 0.5 um along the edge and one pitch across it, for that route only, so that the wire
#    keeps off the macro's edge there; where a pin of the macro lies within that box, none is set.
# 4. Setup at SS: the ease stage's rule (3), on the stage's own extraction after routing.
#
# The procedures below are those of flow/eco_ease.tcl, under the same names.
#
# Sessions: this one edits, places and names the nets to route again (polish_placed.odb,
# polish_nets.txt); POLISH_ROUTE=placed routes them; POLISH_ROUTE=<n> routes the nets that the last
# report names, alone, again; POLISH_REPORT_FROM checks antennas, extracts, takes the setup step,
# reports; POLISH_APPLY_FROM writes polished.odb from the routed database with those swaps.
source flow/common.tcl
source flow/stage_report.tcl
source flow/held_route.tcl

set ease_slew_target 300.0
set ease_slew_nets 30
set ease_buffer_master BUFx4_ASAP7_75t_L
set ease_setup_target_placed 10.0
set ease_setup_target_routed 3.0
set ease_setup_swaps 120
# hold at FF (ps) that each endpoint is brought to, over the constraints' own hold uncertainty, and
# the hold cells tried, smallest first
set polish_hold_target 3.0
set polish_hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set polish_hold_endpoints 20
# rounds of the named nets alone after the first routing, each stopped after 20 minutes
set polish_rounds 2
set polish_round_seconds 1200

proc connections {net} {
  lsort [concat [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc ease_timing {spef} {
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

proc ease_layers {} {
  global routing_layers clock_routing_layers route_adjustments
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc ease_violations {report} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# worst slack of one check at one corner (ps), over every path group, and that path
proc ease_worst_path {check corner} {
  set worst 1e9
  set found ""
  foreach path [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1] {
    if {[get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set found $path
    }
  }
  return [list $worst $found]
}

proc ease_worst {check corner} {
  lindex [ease_worst_path $check $corner] 0
}

# the next faster Vt of a master (R to L, L to SL) if the kit has it with the same size and pins
proc ease_faster {master} {
  if {![regexp {^(.*_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return ""
  }
  set faster [[ord::get_db] findMaster $stem[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$faster eq "NULL" || ![held_route_same_pins $master $faster]} {
    return ""
  }
  return $faster
}

# the worst slew (ps) over a net's pins at any corner
proc ease_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && $pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# the nets with a pin over the slew target at any corner, worst first: {net worst {iterm id -> slew}};
# read from the timer's own slew check with the limit set to the target, then set back to 320 ps
proc ease_slew_nets {block target} {
  set_max_transition $target [current_design]
  set report [with_output_to_variable text {report_check_types -max_slew -violators -digits 1}]
  set_max_transition 320 [current_design]
  set nets {}
  set lines 0
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    incr lines
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit slew slack]} {
      error "polish: a slew report line not read: $line"
    }
    set pin [sta::find_pin $name]
    set iterm [expr {$pin eq "" || $pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "polish: the slew report names $name, which is neither a cell pin nor a port here"
      }
      set net [$bterm getNet]
      set id bterm
    } else {
      set net [$iterm getNet]
      set id [$iterm getId]
    }
    if {$net eq "NULL"} {
      error "polish: $name has no net"
    }
    set key [$net getName]
    if {![dict exists $nets $key]} {
      dict set nets $key [list 0.0 {}]
    }
    lassign [dict get $nets $key] worst over
    dict set over $id $slew
    dict set nets $key [list [expr {max($worst, $slew)}] $over]
  }
  puts "polish: [dict size $nets] nets with $lines pins over [format %.0f $target] ps of slew"
  set list {}
  dict for {key value} $nets {
    lappend list [list $key {*}$value]
  }
  return [lsort -real -decreasing -index 1 $list]
}

# 3. the setup step: returns the list of swaps {cell from to reason}
proc ease_setup_swaps {block target steps} {
  set swapped {}
  set refused {}
  set hold_before [ease_worst min fast]
  set hold_floor [expr {min($hold_before, 5.0)}]
  for {set step 0} {$step < $steps} {} {
    lassign [ease_worst_path max slow] worst path
    if {$worst >= $target} {
      break
    }
    # the cells on the path, each with the delay from the point before its output
    set chosen ""
    set chosen_delay -1.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        if {[catch {sta::sta_to_db_pin $pin} iterm]} {
          set iterm NULL
        }
        if {$iterm ne "NULL" && $iterm ne ""} {
          set inst [$iterm getInst]
          set delay [expr {$arrival - $previous}]
          if {![dict exists $refused [$inst getName]] && [ease_faster [$inst getMaster]] ne "" && $delay > $chosen_delay} {
            set chosen $inst
            set chosen_delay $delay
          }
        }
      }
      set previous $arrival
    }
    if {$chosen eq ""} {
      puts [format "polish: the worst setup path (%.1f ps) has no cell with a faster Vt left" $worst]
      break
    }
    set old [$chosen getMaster]
    set faster [ease_faster $old]
    $chosen swapMaster $faster
    set hold [ease_worst min fast]
    if {$hold < $hold_floor} {
      $chosen swapMaster $old
      dict set refused [$chosen getName] 1
      puts [format "polish: %s %s -> %s undone (hold %.1f ps)" [$chosen getName] [$old getName] [$faster getName] $hold]
      continue
    }
    incr step
    set after [ease_worst max slow]
    lappend swapped [list [$chosen getName] [$old getName] [$faster getName] [format "setup %.1f to %.1f ps at SS" $worst $after]]
    puts [format "polish: %s %s -> %s; setup %.1f -> %.1f ps at SS, hold %.1f ps at FF" [$chosen getName] [$old getName] \
      [$faster getName] $worst $after $hold]
  }
  return $swapped
}

# the notch's blockage widened by one pitch for a route, as in the mend stage
proc ease_notch_margins {block} {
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
  return $margins
}

# a freed clock net other than the trunk's (its own rule) is routed with the default spacing, as in
# the mend stage's cleanup rounds: it runs within one gate's leaf tree, and the extraction times it
# as routed
proc ease_plain_clocks {block names} {
  set plain {}
  foreach name $names {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
      $net setNonDefaultRule NULL
      lappend plain $name
    }
  }
  return $plain
}


# 3. blockages for a route over spacing markers between a net and a macro (see the header): {obstruction ...}
proc polish_edge_blockages {block report} {
  set dbu [$block getDefUnits]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set blockages {}
  foreach {- sources x1 y1 x2 y2 layer_name} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {![regexp {inst:(\S+)} $sources - inst_name] || ![regexp {net:(\S+)} $sources - net_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
      error "polish: the report names $net_name, which is not in the database"
    }
    set own 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        set own 1
      }
    }
    if {$own} {
      puts "polish: [$net getName] has a pin on [$inst getName]; no blockage at ($x1, $y1) um"
      continue
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set pitch [$layer getPitch]
    set along [expr {round(0.5 * $dbu)}]
    lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] mx1 my1 mx2 my2
    if {[$layer getDirection] eq "VERTICAL"} {
      set box [list [expr {$mx1 - $along}] [expr {$my1 - $pitch}] [expr {$mx2 + $along}] [expr {$my2 + $pitch}]]
    } else {
      set box [list [expr {$mx1 - $pitch}] [expr {$my1 - $along}] [expr {$mx2 + $pitch}] [expr {$my2 + $along}]]
    }
    lassign $box bx1 by1 bx2 by2
    set clash 0
    foreach iterm [$inst getITerms] {
      set pin [$iterm getBBox]
      if {[$pin xMax] > $bx1 && [$pin xMin] < $bx2 && [$pin yMax] > $by1 && [$pin yMin] < $by2} {
        set clash 1
        break
      }
    }
    if {$clash} {
      puts "polish: a pin of [$inst getName] lies within the box at ($x1, $y1) um; no blockage"
      continue
    }
    lappend blockages [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
    puts [format "polish: %s blocked at (%.3f %.3f %.3f %.3f) um beside %s for this route" $layer_name \
      [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] [expr {$bx2 / double($dbu)}] [expr {$by2 / double($dbu)}] [$inst getName]]
  }
  return $blockages
}

# ---- routing sessions
if {[info exists ::env(POLISH_ROUTE)]} {
  set round $::env(POLISH_ROUTE)
  load_checkpoint [expr {$round eq "placed" ? "polish_placed" : $::env(POLISH_FROM)}]
  if {[file exists flow/config/$level.route.tcl]} {
    source flow/config/$level.route.tcl
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  if {$round eq "placed"} {
    set changed {}
    set stream [open $out/polish_nets.txt]
    foreach name [split [string trim [read $stream]] \n] {
      dict set changed $name 1
    }
    close $stream
    set result polish_routed
    set drc $out/polish_drc.rpt
  } else {
    # the nets that the last report names, alone, within guides over their own wires
    set report $::env(POLISH_REPORT)
    set changed [held_route_marker_nets $block $report -1 0]
    set result polish_clean$round
    set drc $out/polish_drc$round.rpt
    held_route_wire_guides $block [dict keys $changed]
  }
  set plain [ease_plain_clocks $block [dict keys $changed]]
  puts "polish ($round): [llength $plain] clock nets routed with the default spacing: $plain"
  set touched 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "polish: $name is not in the database"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
    if {$round eq "placed"} {
      $net clearGuides
    }
  }
  puts "polish ($round): [dict size $changed] nets routed again, $touched of them had wires"
  set held [held_route_hold $block $changed]
  held_route_clear_pin_access $block
  set margins [ease_notch_margins $block]
  set blockages [polish_edge_blockages $block [expr {$round eq "placed" ? "$out/ease_final_drc.rpt" : $report}]]
  if {$round eq "placed"} {
    ease_layers
    global_route -congestion_report_file $out/polish_congestion.rpt
  }
  detailed_route -output_drc $drc -verbose 1 {*}[expr {[info exists eco_detail_options] ? $eco_detail_options : {}}]
  foreach obstruction [concat $margins $blockages] {
    odb::dbObstruction_destroy $obstruction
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
  exit
}

# ---- the writing session: extraction drops the router's patches (the M2 end caps) from the
# database that it reads, so the stage's database is written from the routed one, read afresh, with
# the report session's swaps (of the same pins, so that no wire changes) applied to it
if {[info exists ::env(POLISH_APPLY_FROM)]} {
  load_checkpoint $::env(POLISH_APPLY_FROM)
  set block [ord::get_db_block]
  set stream [open $out/polish_swaps.txt]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set count 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "polish: $name of the swaps is not in the database"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "polish: $name is [[$inst getMaster] getName], not $from"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr count
  }
  puts "polish: $count swaps applied to the routed database"
  save_checkpoint polished
  exit
}

# ---- the last session: antennas, extraction, the setup step again, and the stage's timing report
if {[info exists ::env(POLISH_REPORT_FROM)]} {
  load_checkpoint $::env(POLISH_REPORT_FROM)
  set block [ord::get_db_block]
  check_antennas -report_file $out/polish_antenna.rpt
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/polish_after.spef
  ease_timing $out/polish_after.spef
  puts [format "polish: at the stage's extraction, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
    [ease_worst max slow] [ease_worst min fast]]
  set swapped [ease_setup_swaps $block $ease_setup_target_routed $ease_setup_swaps]
  set stream [open $out/polish_changes.txt a]
  puts $stream "cells given a faster Vt in place after routing: cell, from, to, reason"
  foreach entry $swapped {
    puts $stream [join $entry "  "]
  }
  close $stream
  puts "polish: [llength $swapped] cells given a faster Vt after routing"
  set stream [open $out/polish_swaps.txt w]
  foreach entry $swapped {
    puts $stream [lrange $entry 0 2]
  }
  close $stream
  report_stage polish_after
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/polish_after_electrical.txt
  exit
}

# ---- the first session: edits, placement and the nets to route again
file delete {*}[glob -nocomplain $out/polish_*.odb $out/polish_drc*.rpt $out/polish_after*] $out/polished.odb $out/polish_nets.txt $out/polish_changes.txt
load_checkpoint eased
if {[file exists flow/config/$level.route.tcl]} {
  source flow/config/$level.route.tcl
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

ease_timing $out/ease_after.spef
set setup_before [ease_worst max slow]
set hold_before [ease_worst min fast]
puts [format "polish: at the ease stage's extraction, worst setup %.1f ps at SS, worst hold %.1f ps at FF" $setup_before $hold_before]
set swapped {}
set buffered {}

# 2. slew
set index 0
foreach entry [lrange [ease_slew_nets $block $ease_slew_target] 0 [expr {$ease_slew_nets - 1}]] {
  lassign $entry net_name worst over
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set strip 0
  foreach clock_name $clock_strip_trees {
    if {[string match ${clock_name}_* $net_name]} {
      set strip 1
    }
  }
  if {[$net getSigType] eq "CLOCK" && !$strip} {
    puts [format "polish: clock net %s at %.1f ps of slew is left to the tree" $net_name $worst]
    continue
  }
  if {$driver eq ""} {
    puts [format "polish: %s at %.1f ps of slew has no cell driver; left" $net_name $worst]
    continue
  }
  if {!$strip && ![[[$driver getInst] getMaster] isBlock]
      && [set faster [ease_faster [[$driver getInst] getMaster]]] ne ""} {
    set inst [$driver getInst]
    set old [$inst getMaster]
    $inst swapMaster $faster
    set after [ease_net_slew $net]
    if {$after <= $ease_slew_target} {
      lappend swapped [list [$inst getName] [$old getName] [$faster getName] [format "slew on %s, %.1f to %.1f ps" $net_name $worst $after]]
      puts [format "polish: %s %s -> %s; slew on %s %.1f -> %.1f ps" [$inst getName] [$old getName] [$faster getName] $net_name $worst $after]
      continue
    }
    $inst swapMaster $old
  }
  set taken [lmap iterm $loads {expr {[dict exists $over [$iterm getId]] ? $iterm : [continue]}}]
  if {![llength $taken]} {
    puts [format "polish: %s at %.1f ps of slew has no cell load over the target; left" $net_name $worst]
    continue
  }
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$strip} {
    # a strip tree: each load of the driver gets a buffer of its own, the loads under the target too,
    # so that every branch below the driver keeps the same stages
    set groups [lmap iterm $loads {list $iterm}]
    set master $clock_root_buffer
  } else {
    set groups [list $taken]
    set master $ease_buffer_master
  }
  foreach group $groups {
    set lx 0.0
    set ly 0.0
    foreach iterm $group {
      set box [$iterm getBBox]
      set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $group]}]
      set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2.0 / [llength $group]}]
    }
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    set pins [lmap iterm $group {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set buffer [insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name ease_buffer_$index -net_name ease_net_$index]
    # with one load pin the resizer names the new net itself (RSZ-0069): it is read off the buffer
    set new_net "NULL"
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_net [$iterm getNet]
      }
    }
    if {$new_net eq "NULL"} {
      error "polish: [get_full_name $buffer] drives no net"
    }
    if {$strip} {
      $new_net setSigType CLOCK
    }
    lappend buffered [list [get_full_name $buffer] $master $net_name [llength $group] [llength $loads] $worst]
    puts [format "polish: %s (%s) at (%.1f, %.1f) um for %d of the %d loads of %s (%.1f ps)" [get_full_name $buffer] \
      $master $x $y [llength $group] [llength $loads] $net_name $worst]
    incr index
  }
}

# 4. setup, on the ease stage's extraction with the new nets unextracted
set swapped [concat $swapped [ease_setup_swaps $block $ease_setup_target_placed $ease_setup_swaps]]
puts [format "polish: after the edits, worst setup %.1f ps at SS, worst hold %.1f ps at FF" [ease_worst max slow] [ease_worst min fast]]

# 2. hold: each endpoint below the target at FF, the worst first, gets a delay cell in front of its
# data pin, the smallest that brings it to the target with setup at SS above the target there
set held_cells {}
set hold_index 0
# the endpoints and their slacks are read first: an edit updates the timing and frees the path objects
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count $polish_hold_endpoints -endpoint_path_count 1 -slack_max $polish_hold_target] {
  set end_pin [get_property $path endpoint]
  if {[catch {sta::sta_to_db_pin $end_pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    puts [format "polish: %s (%.1f ps at FF) is not a cell pin; left" [get_full_name $end_pin] [get_property $path slack]]
    continue
  }
  lappend ends [list $iterm [get_full_name $end_pin] [get_property $path slack]]
}
foreach end $ends {
  lassign $end iterm name before_hold
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set done 0
  set buffer [insert_buffer -buffer_cell [lindex $polish_hold_masters 0] -load_pins [list $pin] -buffer_name polish_hold_$hold_index]
  set buffer_name [get_full_name $buffer]
  foreach master $polish_hold_masters {
    replace_cell $buffer_name $master
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
    if {$hold >= $polish_hold_target && $setup >= $ease_setup_target_placed} {
      set done 1
      break
    }
  }
  if {$done} {
    set box [$iterm getBBox]
    [$block findInst $buffer_name] setLocation [$box xMin] [$box yMin]
    lappend held_cells [list $buffer_name $master $name [format "hold %.1f to %.1f ps at FF, setup %.1f ps at SS" $before_hold $hold $setup]]
    puts [format "polish: %s (%s) before %s; hold %.1f -> %.1f ps at FF, setup %.1f ps at SS" $buffer_name $master $name $before_hold $hold $setup]
  } else {
    # remove_buffers strips every buffer when its argument matches nothing: the name is checked
    if {[$block findInst $buffer_name] eq "NULL"} {
      error "polish: the hold cell $buffer_name is not in the database"
    }
    remove_buffers [list $buffer_name]
  }
  incr hold_index
  if {!$done} {
    puts [format "polish: no hold cell mends %s (%.1f ps at FF); left" $name $before_hold]
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

set stream [open $out/polish_changes.txt w]
puts $stream "cells given a faster Vt in place: cell, from, to, reason"
foreach entry $swapped {
  puts $stream [join $entry "  "]
}
puts $stream "buffers midway: buffer, master, net, loads taken, loads, worst slew (ps) before"
foreach entry $buffered {
  puts $stream [join $entry "  "]
}
puts $stream "hold cells: cell, master, endpoint, result"
foreach entry $held_cells {
  puts $stream [join $entry "  "]
}
close $stream
puts "polish: [llength $swapped] cells given a faster Vt, [llength $buffered] buffers, [llength $held_cells] hold cells; polish_changes.txt"

# nets to route: those whose pins changed, those of the new cells, those with a wire on M1 or M2 over
# a new cell (grown by two M2 pitches), and those named in the ease stage's last router report
set changed {}
set footprints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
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
set changed [dict merge $changed [held_route_marker_nets $block $out/ease_final_drc.rpt -1 40]]
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set changed [dict merge $changed [held_route_footprint_nets $block $footprints [expr {2 * $pitch}] {1 2} 40]]
puts "polish: [llength $footprints] cells added, [dict size $changed] nets to route again"
set stream [open $out/polish_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
save_checkpoint polish_placed
if {[info exists ::env(POLISH_PLACE_ONLY)]} {
  exit
}
set session [list openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]]
exec env POLISH_ROUTE=placed {*}$session >@ stdout 2>@ stderr

# rounds of the named nets alone, ended when a round leaves no fewer violations than the one before
# it, whose database is then kept
set name polish_routed
set report $out/polish_drc.rpt
set count [ease_violations $report]
puts "polish: $count violations after the first routing"
for {set round 1} {$round <= $polish_rounds && $count > 0} {incr round} {
  if {[catch {exec timeout $polish_round_seconds env POLISH_ROUTE=$round POLISH_FROM=$name POLISH_REPORT=$report {*}$session >@ stdout 2>@ stderr} message]} {
    puts "polish: round $round stopped ($message); the stage keeps the database before it"
    break
  }
  set next [ease_violations $out/polish_drc$round.rpt]
  puts "polish: $next violations after round $round"
  if {$next >= $count} {
    break
  }
  set name polish_clean$round
  set report $out/polish_drc$round.rpt
  set count $next
}
puts "polish: the stage keeps $name.odb, $count violations ([file tail $report])"
file copy -force $report $out/polish_final_drc.rpt
exec env POLISH_REPORT_FROM=$name {*}$session >@ stdout 2>@ stderr
exec env POLISH_APPLY_FROM=$name {*}$session >@ stdout 2>@ stderr
