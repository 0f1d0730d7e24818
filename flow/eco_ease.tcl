# Ease stage: the last eco stage, on the mend stage's database. It takes up what the top's sign-off
# read on the mend stage's layout in run release-5 (second part), each at its cause, and holds every
# other wire where it is (flow/held_route.tcl). It lists what it changed in ease_changes.txt.
#
# 1. Registers stacked beside a supply stripe (routing, lvs and drc checks). Of the 88 router
#    violations left, 75 lay in x 229.4 to 230.3 um, y 97 to 118 um: M4 wires ending and M2 and V3
#    pieces on the first M3 tracks east of the M3 supply pair at x 229.2 to 229.5 um. Against that
#    pair's east edge stood 81 scan flops of u_pipe5's receiving registers, one in each row, all at
#    x = 229.5 um (read on the retouch stage's database), so that the pins at their west edges in
#    every row reached M3 only on the few tracks between the pair and the next column of flops.
#    A first run of this stage moved the 133 cells that reached into a band of 0.54 um beside the
#    pair out of it in one legalization, every other cell locked; the rows round it being full,
#    they went 16 um on the median and up to 22.7 um, and the routing of the 1,021 nets that this
#    touched stood at 13,889 / 7,267 / 6,491 / 5,511 / 4,801 / 4,360 / 4,212 violations after its
#    first seven passes, when it was stopped. The flop's CLK, SE, D and SI pins lie in its west
#    half and its QN at its east edge, so the rule now mirrors in place: where the mend stage's
#    last router report has at least ease_band_markers violations within 1 um of one side of an
#    M3 supply stripe, each cell within one site of that side, over the rows of those violations
#    (grown by 1 um), whose connected inputs lie in its half toward the stripe takes the mirrored
#    orientation, so that only its output faces the stripe.
# 2. Slew (electrical check, limit 320 ps). The ring clock's strip line: ring_clk_west_2 drove the
#    two BUFx12 of the next level 108 um away on each side over 418 um of wire, 215 um of it on M4
#    and M5 (ring_clk_e/A 406.2 ps at SS, ring_clk_w/A 326.5 ps). A net of a strip tree with a pin
#    over the target gets a buffer of the trunk's master midway between its driver and each of its
#    loads over the target; both sides of one driver are buffered alike, so the tree stays
#    balanced. Other nets as in the mend stage: the driver takes a faster Vt of the same pins where
#    that brings the net within the target, and else a buffer stands midway to the loads over it.
# 3. Setup at SS (slack check): -20.5 ps on two endpoints in u_synsum after the mend stage's cleanup
#    round. While the worst setup slack at SS is below the target, the cell on the worst path with
#    the largest delay that has a faster Vt of the same pins takes it (R to L, L to SL), wires kept;
#    a step that takes the worst hold slack at FF below the lower of its value before and +5 ps is
#    undone and that cell is not tried again. The step runs on the mend stage's extraction before
#    routing, and again on the stage's own extraction after it, where a swap changes no wire.
#
# Sessions: this one edits, places and names the nets to route again (ease_placed.odb,
# ease_nets.txt); EASE_ROUTE=placed routes them, its global route the first of its session;
# EASE_ROUTE=<n> runs cleanup rounds as the mend stage does; EASE_REPORT_FROM checks antennas,
# extracts, takes the setup step again and reports; EASE_APPLY_FROM writes eased.odb from the
# routed database with those swaps.
source flow/common.tcl
source flow/stage_report.tcl
source flow/held_route.tcl

# slew (ps) above which a net is mended: the limit of 320 less 20, as in the mend stage
set ease_slew_target 300.0
set ease_slew_nets 30
set ease_buffer_master BUFx4_ASAP7_75t_L
# worst setup slack at SS (ps) that the setup step leaves on the mend stage's extraction, before
# routing (the mend stage's cleanup round cost 24.9 ps: +4.4 at its edits, -20.5 at its extraction);
# what routing costs is taken up after it, where a faster Vt keeps the wires
set ease_setup_target_placed 10.0
# and on the stage's own extraction, after routing
set ease_setup_target_routed 3.0
set ease_setup_swaps 120
# the violations within 1 um of a supply stripe's side that call for the rule
set ease_band_markers 10
# cleanup rounds: at most two, each stopped after 40 minutes
set ease_rounds 2
set ease_round_seconds 2400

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
      error "ease: a slew report line not read: $line"
    }
    set pin [sta::find_pin $name]
    set iterm [expr {$pin eq "" || $pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ease: the slew report names $name, which is neither a cell pin nor a port here"
      }
      set net [$bterm getNet]
      set id bterm
    } else {
      set net [$iterm getNet]
      set id [$iterm getId]
    }
    if {$net eq "NULL"} {
      error "ease: $name has no net"
    }
    set key [$net getName]
    if {![dict exists $nets $key]} {
      dict set nets $key [list 0.0 {}]
    }
    lassign [dict get $nets $key] worst over
    dict set over $id $slew
    dict set nets $key [list [expr {max($worst, $slew)}] $over]
  }
  puts "ease: [dict size $nets] nets with $lines pins over [format %.0f $target] ps of slew"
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
      puts [format "ease: the worst setup path (%.1f ps) has no cell with a faster Vt left" $worst]
      break
    }
    set old [$chosen getMaster]
    set faster [ease_faster $old]
    $chosen swapMaster $faster
    set hold [ease_worst min fast]
    if {$hold < $hold_floor} {
      $chosen swapMaster $old
      dict set refused [$chosen getName] 1
      puts [format "ease: %s %s -> %s undone (hold %.1f ps)" [$chosen getName] [$old getName] [$faster getName] $hold]
      continue
    }
    incr step
    set after [ease_worst max slow]
    lappend swapped [list [$chosen getName] [$old getName] [$faster getName] [format "setup %.1f to %.1f ps at SS" $worst $after]]
    puts [format "ease: %s %s -> %s; setup %.1f -> %.1f ps at SS, hold %.1f ps at FF" [$chosen getName] [$old getName] \
      [$faster getName] $worst $after $hold]
  }
  return $swapped
}

# the M3 supply stripes, pairs closer than 0.3 um taken as one: {x1 x2 y1 y2} in dbu
proc ease_stripes {block} {
  set dbu [$block getDefUnits]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M3" || [$box getDY] < 10 * $dbu} {
          continue
        }
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set merged {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x1 x2 y1 y2
    if {[llength $merged]} {
      lassign [lindex $merged end] mx1 mx2 my1 my2
      if {$x1 - $mx2 < 0.3 * $dbu && $y1 < $my2 && $y2 > $my1} {
        lset merged end [list $mx1 [expr {max($mx2, $x2)}] [expr {min($my1, $y1)}] [expr {max($my2, $y2)}]]
        continue
      }
    }
    lappend merged $box
  }
  return $merged
}

# 1. the sides of supply stripes with ease_band_markers violations or more within 1 um of them:
# {side x y1 y2} in dbu, the rows of those violations grown by 1 um
proc ease_bands {block report} {
  global ease_band_markers
  set dbu [$block getDefUnits]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend markers [list [expr {($x1 + $x2) / 2.0 * $dbu}] [expr {($y1 + $y2) / 2.0 * $dbu}]]
  }
  set reach [expr {1.0 * $dbu}]
  set bands {}
  foreach stripe [ease_stripes $block] {
    lassign $stripe sx1 sx2 sy1 sy2
    foreach side {west east} {
      set ys {}
      foreach marker $markers {
        lassign $marker x y
        if {$y < $sy1 || $y > $sy2} {
          continue
        }
        if {($side eq "east" && $x >= $sx2 - 0.05 * $dbu && $x <= $sx2 + $reach)
            || ($side eq "west" && $x <= $sx1 + 0.05 * $dbu && $x >= $sx1 - $reach)} {
          lappend ys $y
        }
      }
      if {[llength $ys] < $ease_band_markers} {
        continue
      }
      set y1 [expr {round([tcl::mathfunc::min {*}$ys] - $reach)}]
      set y2 [expr {round([tcl::mathfunc::max {*}$ys] + $reach)}]
      set edge [expr {$side eq "east" ? $sx2 : $sx1}]
      puts [format "ease: %d violations within 1 um %s of the M3 stripe at x %.3f to %.3f um, over y %.3f to %.3f um" \
        [llength $ys] $side [expr {$sx1 / double($dbu)}] [expr {$sx2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
      lappend bands [list $side $edge $y1 $y2]
    }
  }
  return $bands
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

# ---- routing sessions
if {[info exists ::env(EASE_ROUTE)]} {
  set round $::env(EASE_ROUTE)
  load_checkpoint [expr {$round eq "placed" ? "ease_placed" : $::env(EASE_FROM)}]
  if {[file exists flow/config/$level.route.tcl]} {
    source flow/config/$level.route.tcl
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  if {$round eq "placed"} {
    set changed {}
    set stream [open $out/ease_nets.txt]
    foreach name [split [string trim [read $stream]] \n] {
      dict set changed $name 1
    }
    close $stream
    set result ease_routed
    set drc $out/ease_drc.rpt
  } else {
    # the nets named in the last round's violations, and every net of at most 40 pins with a wire on
    # M1 to M5 within 2 um of one, within guides over their own wires; nets with a pin on a lane or
    # an sram are held unless a violation names them (the mend stage's cleanup rounds)
    set report $::env(EASE_REPORT)
    set changed [held_route_marker_nets $block $report -1 40]
    set stream [open $report]
    set text [read $stream]
    close $stream
    set boxes {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
    set near [held_route_footprint_nets $block $boxes [expr {2 * $dbu}] {1 2 3 4 5} 40]
    set kept 0
    foreach name [dict keys $near] {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          dict unset near $name
          incr kept
          break
        }
      }
    }
    puts "ease ($round): $kept nets near the violations with a pin on a macro are held"
    set changed [dict merge $changed $near]
    set result ease_clean$round
    set drc $out/ease_drc$round.rpt
    held_route_wire_guides $block [dict keys $changed]
  }
  set plain [ease_plain_clocks $block [dict keys $changed]]
  puts "ease ($round): [llength $plain] clock nets routed with the default spacing: $plain"
  set touched 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ease: $name is not in the database"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
    if {$round eq "placed"} {
      $net clearGuides
    }
  }
  puts "ease ($round): [dict size $changed] nets routed again, $touched of them had wires"
  set held [held_route_hold $block $changed]
  held_route_clear_pin_access $block
  set margins [ease_notch_margins $block]
  if {$round eq "placed"} {
    ease_layers
    global_route -congestion_report_file $out/ease_congestion.rpt
  }
  detailed_route -output_drc $drc -verbose 1 {*}[expr {[info exists eco_detail_options] ? $eco_detail_options : {}}]
  foreach obstruction $margins {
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
if {[info exists ::env(EASE_APPLY_FROM)]} {
  load_checkpoint $::env(EASE_APPLY_FROM)
  set block [ord::get_db_block]
  set stream [open $out/ease_swaps.txt]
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
      error "ease: $name of the swaps is not in the database"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "ease: $name is [[$inst getMaster] getName], not $from"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr count
  }
  puts "ease: $count swaps applied to the routed database"
  save_checkpoint eased
  exit
}

# ---- the last session: antennas, extraction, the setup step again, and the stage's timing report
if {[info exists ::env(EASE_REPORT_FROM)]} {
  load_checkpoint $::env(EASE_REPORT_FROM)
  set block [ord::get_db_block]
  check_antennas -report_file $out/ease_antenna.rpt
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/ease_after.spef
  ease_timing $out/ease_after.spef
  puts [format "ease: at the stage's extraction, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
    [ease_worst max slow] [ease_worst min fast]]
  set swapped [ease_setup_swaps $block $ease_setup_target_routed $ease_setup_swaps]
  set stream [open $out/ease_changes.txt a]
  puts $stream "cells given a faster Vt in place after routing: cell, from, to, reason"
  foreach entry $swapped {
    puts $stream [join $entry "  "]
  }
  close $stream
  puts "ease: [llength $swapped] cells given a faster Vt after routing"
  set stream [open $out/ease_swaps.txt w]
  foreach entry $swapped {
    puts $stream [lrange $entry 0 2]
  }
  close $stream
  report_stage ease_after
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/ease_after_electrical.txt
  exit
}

# ---- the first session: edits, placement and the nets to route again
file delete {*}[glob -nocomplain $out/ease_*.odb $out/ease_drc*.rpt $out/ease_after*] $out/eased.odb $out/ease_nets.txt $out/ease_changes.txt
load_checkpoint mended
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

ease_timing $out/mend_after.spef
set setup_before [ease_worst max slow]
set hold_before [ease_worst min fast]
puts [format "ease: at the mend stage's extraction, worst setup %.1f ps at SS, worst hold %.1f ps at FF" $setup_before $hold_before]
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
    puts [format "ease: clock net %s at %.1f ps of slew is left to the tree" $net_name $worst]
    continue
  }
  if {$driver eq ""} {
    puts [format "ease: %s at %.1f ps of slew has no cell driver; left" $net_name $worst]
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
      puts [format "ease: %s %s -> %s; slew on %s %.1f -> %.1f ps" [$inst getName] [$old getName] [$faster getName] $net_name $worst $after]
      continue
    }
    $inst swapMaster $old
  }
  set taken [lmap iterm $loads {expr {[dict exists $over [$iterm getId]] ? $iterm : [continue]}}]
  if {![llength $taken]} {
    puts [format "ease: %s at %.1f ps of slew has no cell load over the target; left" $net_name $worst]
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
      error "ease: [get_full_name $buffer] drives no net"
    }
    if {$strip} {
      $new_net setSigType CLOCK
    }
    lappend buffered [list [get_full_name $buffer] $master $net_name [llength $group] [llength $loads] $worst]
    puts [format "ease: %s (%s) at (%.1f, %.1f) um for %d of the %d loads of %s (%.1f ps)" [get_full_name $buffer] \
      $master $x $y [llength $group] [llength $loads] $net_name $worst]
    incr index
  }
}

# 3. setup, on the mend stage's extraction with the new nets unextracted
set swapped [concat $swapped [ease_setup_swaps $block $ease_setup_target_placed $ease_setup_swaps]]
puts [format "ease: after the edits, worst setup %.1f ps at SS, worst hold %.1f ps at FF" [ease_worst max slow] [ease_worst min fast]]

# 1. cells against a crowded side of a supply stripe: each cell that stands within one site of the
# side, over the rows of its violations, and whose connected input pins lie in its half toward the
# stripe, takes the mirrored orientation in place (R0 and MY, MX and R180 swapped; the kit's site
# and cells are symmetric in y), so that those pins face away from the stripe; no cell moves. The
# new cells are legalized with every other cell locked.
set bands [ease_bands $block $out/mend_final_drc.rpt]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set mirrored {}
foreach band $bands {
  lassign $band side edge y1 y2
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || ![$master getSymmetryY]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set gap [expr {$side eq "east" ? [$box xMin] - $edge : $edge - [$box xMax]}]
    if {$gap < 0 || $gap > $site} {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins [expr {$sum / $count}]
    if {($side eq "east" && $pins >= $centre) || ($side eq "west" && $pins <= $centre)} {
      continue
    }
    set x [$box xMin]
    set y [$box yMin]
    set from [$inst getOrient]
    set to [dict get {R0 MY MY R0 MX R180 R180 MX} $from]
    $inst setOrient $to
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      error "ease: [$inst getName] moved when mirrored"
    }
    dict set mirrored [$inst getName] [list [$master getName] $from $to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "ease: [llength $bands] crowded stripe sides, [dict size $mirrored] cells mirrored"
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

set stream [open $out/ease_changes.txt w]
puts $stream "cells given a faster Vt in place: cell, from, to, reason"
foreach entry $swapped {
  puts $stream [join $entry "  "]
}
puts $stream "buffers midway: buffer, master, net, loads taken, loads, worst slew (ps) before"
foreach entry $buffered {
  puts $stream [join $entry "  "]
}
puts $stream "cells mirrored in place against a crowded stripe side: cell, master, from, to, at (um)"
dict for {name entry} $mirrored {
  lassign $entry master from to x y
  puts $stream [format "%s  %s  %s  %s  (%.3f, %.3f)" $name $master $from $to $x $y]
}
close $stream
puts "ease: [llength $swapped] cells given a faster Vt, [llength $buffered] buffers, [dict size $mirrored] cells mirrored; ease_changes.txt"

# nets to route: those whose pins changed, those of the new and mirrored cells, those with a wire on
# M1 or M2 over a new or mirrored cell (grown by two M2 pitches), and those named in the mend stage's
# last router report
set changed {}
set footprints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $mirrored $name]} {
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
set changed [dict merge $changed [held_route_marker_nets $block $out/mend_final_drc.rpt -1 40]]
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set changed [dict merge $changed [held_route_footprint_nets $block $footprints [expr {2 * $pitch}] {1 2} 40]]
puts "ease: [llength $footprints] cells added or mirrored, [dict size $changed] nets to route again"
set stream [open $out/ease_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
save_checkpoint ease_placed
if {[info exists ::env(EASE_PLACE_ONLY)]} {
  exit
}
set session [list openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]]
exec env EASE_ROUTE=placed {*}$session >@ stdout 2>@ stderr

# cleanup rounds, ended when a round leaves no fewer violations than the one before it, whose
# database is then kept
set name ease_routed
set report $out/ease_drc.rpt
set count [ease_violations $report]
puts "ease: $count violations after the first routing"
for {set round 1} {$round <= $ease_rounds && $count > 0} {incr round} {
  if {[catch {exec timeout $ease_round_seconds env EASE_ROUTE=$round EASE_FROM=$name EASE_REPORT=$report {*}$session >@ stdout 2>@ stderr} message]} {
    puts "ease: cleanup round $round stopped ($message); the stage keeps the database before it"
    break
  }
  set next [ease_violations $out/ease_drc$round.rpt]
  puts "ease: $next violations after cleanup round $round"
  if {$next >= $count} {
    break
  }
  set name ease_clean$round
  set report $out/ease_drc$round.rpt
  set count $next
}
puts "ease: the stage keeps $name.odb, $count violations ([file tail $report])"
file copy -force $report $out/ease_final_drc.rpt
exec env EASE_REPORT_FROM=$name {*}$session >@ stdout 2>@ stderr
exec env EASE_APPLY_FROM=$name {*}$session >@ stdout 2>@ stderr
