# Trim stage: the last eco stage, on the ease stage's database. It changes as little as the sign-off
# command's findings on the ease stage's layout allow, and holds every other wire where it is
# (flow/held_route.tcl); it lists what it changed in trim_changes.txt. On the release-5 database
# (run top-ease-1) sign-off left 20 router violations (35 entries), 8 shorts, one hold miss of
# -1.4 ps at FF, four pins of one net over the slew limit, and the project's clock tree check read
# core_clk at 608.4 ps of insertion and 103.3 ps of skew at SS. The polish stage's answer to the same
# findings (six buffers and four hold cells for nets and endpoints within the limits too, and every
# named net given a new global route) ended at 133 violations; this stage acts only on what is over
# a limit, and routes again by the nets' own wires wherever a net keeps its pins.
#
# 1. core_clk insertion at SS: the mend stage's rule. While the latest top register is over the
#    target, the cell nearest to it on its branch that has a faster Vt of the same pins takes it (R
#    to L, L to SL; wires kept), undone if setup or hold slack falls below the lower of its value
#    before and +2 ps (setup) or the value before (hold).
# 2. Slew: each net with a pin over the sign-off limit (320 ps) has its driver take a faster Vt where
#    that suffices. Else its loads over the limit are split by place, again and again at the median
#    of the longer side, into groups of at most 12 loads within 40 um of half perimeter, and each
#    group gets a BUFx4 a quarter of the way from its centre to the driver, which then drives that
#    group alone.
# 3. Hold at FF: each endpoint below +0.5 ps, after step 1, gets the smallest hold cell in front of
#    its data pin that brings it to +5 ps with setup at SS above +10 ps.
# 4. The router's checker over the ease stage's database (trim_check.rpt): every marker that names
#    two parties (net, cell or obstruction) of a short, cut short, metal spacing, end-of-line
#    spacing or end-of-line keep-out. Over the whole die of the release-5 database it also gave 86
#    corner-spacing markers and 746 markers that name one net alone (end-of-line, end-of-line
#    keep-out, metal spacing, minimum width); sign-off run top-ease-1 listed none of those (its 35
#    entries are all among the two-party markers), so they are not taken. Of the nets that the
#    taken markers name, those chosen by trim_marker_nets (signal nets, clock nets below a clock gate
#    or next to the registers, and the taps only where a marker has no other net) are routed again
#    within guides over their own wires
#    (held_route_wire_guides), with the nets of the new cells, which get a global route.
# 5. The lanes' top edge: five of the markers were spacings on M3 between a lane's obstruction,
#    which covers M1 to M5 up to its top edge, and a top net's V2 landing on an M2 wire on the first
#    track above that edge (y = 93.33 um, 18 nm above it). For each routing of this stage, M2 is
#    blocked one pitch deep along the top edge of each macro that a taken marker names, where its
#    obstruction covers M2 up to that edge and it has no M2 pin; the lanes' pins are on M3 and M5,
#    so none is reached through that track.
# 6. Cleanup rounds, each on the best database so far: the nets that its router report names, chosen
#    as in (4) with 40 pins at most, from the second round also the signal nets with a wire on M1 to
#    M4 within 0.2 um of a marker (1 um in the fourth round), and from the third round nets of any
#    size, within guides over their own wires; a fifth round takes the first round's rule again.
#    The best database is kept.
# 7. Setup at SS after routing: the ease stage's rule (3) on the stage's own extraction, target +3 ps.
# 8. Hold at FF after routing: while the worst endpoint is below +1 ps, a cell on its data path
#    takes a slower Vt of the same pins (SL to L, L to R; wires kept), the one nearest the endpoint
#    that raises that endpoint's slack while the worst setup slack at SS stays at or above the lower
#    of its value before and the setup target. In the second run of this stage the routing left one
#    endpoint at -2.3 ps whose path already held the kit's largest hold cell.
# 9. Slew after routing, on the stage's extraction: each net over 315 ps has its driver take a
#    faster Vt in place where that suffices (hold at FF kept at or above the lower of its value and
#    +1 ps). The other nets get buffers as in (2) in a session of its own, which is legalized,
#    routed as in (4) with the nets over the new cells, cleaned up as in (6) and reported again, and
#    the slew is read again on that report's extraction. A second such round takes the nets that the
#    first left over the target. The stage keeps a round's database if it has no more router
#    violations than the one before it.
#
# Sessions: TRIM_CHECK runs the router's checker on the ease stage's database; the first session
# edits, places and names the nets to route again (trim_placed.odb, trim_nets.txt, trim_named.txt);
# TRIM_ROUTE=placed routes them; TRIM_ROUTE=<n> runs the cleanup rounds; TRIM_REPORT_FROM checks
# antennas, extracts, takes the setup, hold and slew steps and reports; TRIM_SLEW_FROM buffers the
# nets left over the slew target for a slew round (TRIM_TAG=slew or slew2, then TRIM_ROUTE);
# TRIM_APPLY_FROM writes trimmed.odb from the routed database with those swaps (extraction drops the router's
# patches from the database that it reads, as found in the ease stage).
source flow/common.tcl
source flow/stage_report.tcl
source flow/held_route.tcl

# the latest core_clk arrival at a top register at SS that the stage leaves (ps): the project's
# limit of 600 less 8, as in the mend stage
set trim_insertion_target 592.0
set trim_clock_swaps 40
# the sign-off limit on slew (ps); a net over it is mended
set trim_slew_target 320.0
set trim_slew_nets 10
# after routing, a net over this (ps) is mended; the stage's extraction read sign-off's slew within
# 1 ps in run top-trim-1
set trim_slew_late_target 315.0
set trim_buffer_master BUFx4_ASAP7_75t_L
# each buffer of the slew step drives at most this many of a net's loads, lying within this half
# perimeter (um); a larger group is split again at the median of its longer side
set trim_slew_group_loads 12
set trim_slew_group_span 40.0
# slew rounds after routing, each on the nets that the round before it left over the target
set trim_slew_rounds 2
# hold at FF (ps): endpoints below the first are mended to the second
set trim_hold_select 0.5
set trim_hold_target 5.0
set trim_hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set trim_hold_endpoints 10
# setup at SS (ps) that a hold cell must leave at its endpoint, and the target of the setup step
set trim_setup_hold_cell 10.0
set trim_setup_target 3.0
set trim_setup_swaps 120
# hold at FF (ps) that the stage's extraction is brought to by slower Vt in place, and at most
# this many such steps
set trim_hold_floor 1.0
set trim_hold_swaps 20
# the marker types taken from the checker's report
set trim_marker_types {Short {Cut Short} {Metal Spacing} Lef58SpacingEndOfLine Lef58EolKeepOut}
set trim_max_pins 40
# cleanup rounds after the first routing, each stopped after 40 minutes; the router's passes
set trim_rounds 5
set trim_round_seconds 2400
set trim_detail_options {-droute_end_iter 30}

proc connections {net} {
  lsort [concat [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc trim_timing {spef} {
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

proc trim_layers {} {
  global routing_layers clock_routing_layers route_adjustments
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc trim_violations {report} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# worst slack of one check at one corner (ps), over every path group, and that path
proc trim_worst_path {check corner} {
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

proc trim_worst {check corner} {
  lindex [trim_worst_path $check $corner] 0
}

# the next faster Vt of a master (R to L, L to SL) if the kit has it with the same size and pins
proc trim_faster {master} {
  if {![regexp {^(.*_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return ""
  }
  set faster [[ord::get_db] findMaster $stem[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$faster eq "NULL" || ![held_route_same_pins $master $faster]} {
    return ""
  }
  return $faster
}

# the next slower Vt of a master (SL to L, L to R) if the kit has it with the same size and pins
proc trim_slower {master} {
  if {![regexp {^(.*_75t_)(SL|L)$} [$master getName] -> stem vt]} {
    return ""
  }
  set slower [[ord::get_db] findMaster $stem[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$slower eq "NULL" || ![held_route_same_pins $master $slower]} {
    return ""
  }
  return $slower
}

# 8. the hold step after routing: returns the list of swaps {cell from to reason}
proc trim_hold_swaps {block floor steps setup_target} {
  set swapped {}
  set refused {}
  set setup_floor [expr {min([trim_worst max slow], $setup_target)}]
  for {set step 0} {$step < $steps} {} {
    lassign [trim_worst_path min fast] worst path
    if {$worst >= $floor} {
      break
    }
    set end_pin [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [catch {sta::sta_to_db_pin $pin} iterm]
          || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $refused [$inst getName]] && [trim_slower [$inst getMaster]] ne ""} {
        set cells [linsert $cells 0 $inst]
      }
    }
    set done 0
    foreach inst $cells {
      set old [$inst getMaster]
      set slower [trim_slower $old]
      $inst swapMaster $slower
      set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $end_pin] 0] slack]
      set setup [trim_worst max slow]
      if {$hold > $worst && $setup >= $setup_floor} {
        lappend swapped [list [$inst getName] [$old getName] [$slower getName] \
          [format "hold at %s %.1f to %.1f ps at FF, worst setup %.1f ps at SS" [get_full_name $end_pin] $worst $hold $setup]]
        puts [format "trim: %s %s -> %s; hold at %s %.1f -> %.1f ps at FF, worst setup %.1f ps at SS" [$inst getName] \
          [$old getName] [$slower getName] [get_full_name $end_pin] $worst $hold $setup]
        set done 1
        break
      }
      $inst swapMaster $old
      dict set refused [$inst getName] 1
    }
    if {!$done} {
      puts [format "trim: no cell on the worst hold path to %s (%.1f ps) takes a slower Vt; left" [get_full_name $end_pin] $worst]
      break
    }
    incr step
  }
  return $swapped
}

# the slack (ps) of the worst path of one check at one corner to a pin, empty where none reaches it
proc trim_slack_to {pin check corner} {
  set paths [find_timing_paths -path_delay $check -corner $corner -to $pin]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# the worst slew (ps) over a net's pins at any corner
proc trim_net_slew {net} {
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
proc trim_slew_nets {block target} {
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
      error "trim: a slew report line not read: $line"
    }
    set pin [sta::find_pin $name]
    set iterm [expr {$pin eq "" || $pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "trim: the slew report names $name, which is neither a cell pin nor a port here"
      }
      set net [$bterm getNet]
      set id bterm
    } else {
      set net [$iterm getNet]
      set id [$iterm getId]
    }
    if {$net eq "NULL"} {
      error "trim: $name has no net"
    }
    set key [$net getName]
    if {![dict exists $nets $key]} {
      dict set nets $key [list 0.0 {}]
    }
    lassign [dict get $nets $key] worst over
    dict set over $id $slew
    dict set nets $key [list [expr {max($worst, $slew)}] $over]
  }
  puts "trim: [dict size $nets] nets with $lines pins over [format %.0f $target] ps of slew"
  set list {}
  dict for {key value} $nets {
    lappend list [list $key {*}$value]
  }
  return [lsort -real -decreasing -index 1 $list]
}

proc trim_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# loads split in two at the median along the longer side of their box, again and again, until each
# group has at most max_loads within a half perimeter of max_span (dbu)
proc trim_split_loads {loads max_loads max_span} {
  set points [lmap iterm $loads {list $iterm {*}[trim_pin_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $max_loads && $width + $height <= $max_span)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set upper [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [trim_split_loads $lower $max_loads $max_span] [trim_split_loads $upper $max_loads $max_span]]
}

# 2. slew: each net with a pin over the target, worst first, up to count nets; its driver takes a
# faster Vt where that suffices, else its loads over the target are split by place into groups,
# each with a buffer a quarter of the way from the group's centre to the driver. Returns the swaps
# {cell from to reason} and the buffers.
proc trim_mend_slew {block target count prefix} {
  global trim_buffer_master trim_slew_group_loads trim_slew_group_span
  set dbu [$block getDefUnits]
  set index 0
  set swapped {}
  set buffered {}
  foreach entry [lrange [trim_slew_nets $block $target] 0 [expr {$count - 1}]] {
    lassign $entry net_name worst over
    set net [$block findNet $net_name]
    if {[$net getSigType] eq "CLOCK"} {
      puts [format "trim: clock net %s at %.1f ps of slew is left to the tree" $net_name $worst]
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      puts [format "trim: %s at %.1f ps of slew has no cell driver; left" $net_name $worst]
      continue
    }
    if {![[[$driver getInst] getMaster] isBlock] && [set faster [trim_faster [[$driver getInst] getMaster]]] ne ""} {
      set inst [$driver getInst]
      set old [$inst getMaster]
      $inst swapMaster $faster
      set after [trim_net_slew $net]
      if {$after <= $target} {
        lappend swapped [list [$inst getName] [$old getName] [$faster getName] [format "slew on %s, %.1f to %.1f ps" $net_name $worst $after]]
        puts [format "trim: %s %s -> %s; slew on %s %.1f -> %.1f ps" [$inst getName] [$old getName] [$faster getName] $net_name $worst $after]
        continue
      }
      $inst swapMaster $old
    }
    set taken [lmap iterm $loads {expr {[dict exists $over [$iterm getId]] ? $iterm : [continue]}}]
    if {![llength $taken]} {
      puts [format "trim: %s at %.1f ps of slew has no cell load over the target; left" $net_name $worst]
      continue
    }
    lassign [trim_pin_point $driver] dx dy
    set groups [trim_split_loads $taken $trim_slew_group_loads [expr {$trim_slew_group_span * $dbu}]]
    puts [format "trim: %s (%.1f ps): %d loads over the target in %d groups" $net_name $worst [llength $taken] [llength $groups]]
    foreach group $groups {
      set lx 0.0
      set ly 0.0
      foreach iterm $group {
        lassign [trim_pin_point $iterm] px py
        set lx [expr {$lx + $px / [llength $group]}]
        set ly [expr {$ly + $py / [llength $group]}]
      }
      set x [expr {($lx + ($dx - $lx) / 4.0) / $dbu}]
      set y [expr {($ly + ($dy - $ly) / 4.0) / $dbu}]
      set pins [lmap iterm $group {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set buffer [insert_buffer -buffer_cell $trim_buffer_master -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [list $x $y] -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index]
      lappend buffered [list [get_full_name $buffer] $trim_buffer_master $net_name [llength $group] [llength $loads] $worst]
      puts [format "trim: %s (%s) at (%.1f, %.1f) um for %d of the %d loads of %s" [get_full_name $buffer] \
        $trim_buffer_master $x $y [llength $group] [llength $loads] $net_name]
      incr index
    }
  }
  return [list $swapped $buffered]
}

# the new and resized cells legalized, every other cell where it is
proc trim_legalize {block before} {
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
}

# the nets to route again, written to PREFIX_nets.txt (a global route: those whose pins changed and
# those of the new cells) and PREFIX_named.txt (within their own wires' guides: the named ones and
# those with a wire on M1 or M2 over a new cell, grown by two M2 pitches)
proc trim_write_nets {block before pins_before named prefix} {
  global out trim_max_pins
  set changed {}
  set footprints {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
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
  set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
  if {[llength $footprints]} {
    set named [dict merge $named [held_route_footprint_nets $block $footprints [expr {2 * $pitch}] {1 2} $trim_max_pins]]
  }
  puts "trim: [llength $footprints] cells added, [dict size $changed] nets with a global route, [dict size $named] more within their own wires' guides"
  set stream [open $out/${prefix}_nets.txt w]
  puts $stream [join [lsort [dict keys $changed]] \n]
  close $stream
  set stream [open $out/${prefix}_named.txt w]
  puts $stream [join [lsort [dict keys $named]] \n]
  close $stream
}

# 6. cleanup rounds from a routed database and its report, each on the best database so far, since
# each round frees more than the one before it; returns the best {name report count}
proc trim_cleanup {name report tag} {
  global out session trim_rounds trim_round_seconds
  set count [trim_violations $report]
  puts "trim: $count violations after routing $name"
  for {set round 1} {$round <= $trim_rounds && $count > 0} {incr round} {
    if {[catch {exec timeout $trim_round_seconds env TRIM_ROUTE=$round TRIM_TAG=$tag TRIM_FROM=$name TRIM_REPORT=$report {*}$session >@ stdout 2>@ stderr} message]} {
      puts "trim: round $tag$round stopped ($message); the next goes on from the best database so far"
      continue
    }
    set next [trim_violations $out/trim_drc$tag$round.rpt]
    puts "trim: $next violations after round $tag$round"
    if {$next >= $count} {
      continue
    }
    set name trim_clean$tag$round
    set report $out/trim_drc$tag$round.rpt
    set count $next
  }
  puts "trim: best so far $name.odb, $count violations ([file tail $report])"
  return [list $name $report $count]
}

# the swaps of a report session {cell from to} applied to a database
proc trim_apply_swaps {block file} {
  set count 0
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "trim: $name of the swaps is not in the database"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "trim: $name is [[$inst getMaster] getName], not $from"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr count
  }
  close $stream
  puts "trim: $count swaps applied to the routed database"
}

# the setup step: returns the list of swaps {cell from to reason}
proc trim_setup_swaps {block target steps} {
  set swapped {}
  set refused {}
  set hold_before [trim_worst min fast]
  set hold_floor [expr {min($hold_before, 5.0)}]
  for {set step 0} {$step < $steps} {} {
    lassign [trim_worst_path max slow] worst path
    if {$worst >= $target} {
      break
    }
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
          if {![dict exists $refused [$inst getName]] && [trim_faster [$inst getMaster]] ne "" && $delay > $chosen_delay} {
            set chosen $inst
            set chosen_delay $delay
          }
        }
      }
      set previous $arrival
    }
    if {$chosen eq ""} {
      puts [format "trim: the worst setup path (%.1f ps) has no cell with a faster Vt left" $worst]
      break
    }
    set old [$chosen getMaster]
    set faster [trim_faster $old]
    $chosen swapMaster $faster
    set hold [trim_worst min fast]
    if {$hold < $hold_floor} {
      $chosen swapMaster $old
      dict set refused [$chosen getName] 1
      puts [format "trim: %s %s -> %s undone (hold %.1f ps)" [$chosen getName] [$old getName] [$faster getName] $hold]
      continue
    }
    incr step
    set after [trim_worst max slow]
    lappend swapped [list [$chosen getName] [$old getName] [$faster getName] [format "setup %.1f to %.1f ps at SS" $worst $after]]
    puts [format "trim: %s %s -> %s; setup %.1f -> %.1f ps at SS, hold %.1f ps at FF" [$chosen getName] [$old getName] \
      [$faster getName] $worst $after $hold]
  }
  return $swapped
}

# the core_clk arrival at each top register's clock pin at SS (ps), as the project's clock tree check
# takes it
proc trim_core_arrivals {} {
  set all [::clock_arrival::latencies]
  if {![dict exists $all core_clk]} {
    error "trim: core_clk reaches no register"
  }
  set found {}
  dict for {pin corners} [dict get $all core_clk] {
    if {[dict exists $corners slow]} {
      dict set found [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {![dict size $found]} {
    error "trim: no core_clk arrival at the slow corner"
  }
  return $found
}

proc trim_span {arrivals} {
  set earliest 1e9
  set latest -1e9
  set latest_pin ""
  dict for {pin time} $arrivals {
    set earliest [expr {min($earliest, $time)}]
    if {$time > $latest} {
      set latest $time
      set latest_pin $pin
    }
  }
  return [list $earliest $latest $latest_pin]
}

# the cells that drive a clock pin, from the nearest up to the clock port
proc trim_clock_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" ? $candidate : [continue]}
    }]
    set next "NULL"
    foreach candidate $inputs {
      if {[[$candidate getNet] getSigType] eq "CLOCK"} {
        set next [$candidate getNet]
        break
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    set net $next
  }
  return $cells
}

# the notch's blockage widened by one pitch for a route, as in the mend stage
proc trim_notch_margins {block} {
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

# the macros that the checker's taken markers name
proc trim_marker_macros {block report types} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set macros {}
  foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n} $text] {
    if {[string trim $type] ni $types || [regexp -all {(net|inst|obstruction):} $sources] < 2} {
      continue
    }
    foreach {- name} [regexp -all -inline {inst:(\S+)} $sources] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
      }
    }
  }
  return [dict values $macros]
}

# 5. M2 blocked one pitch deep along the top edge of each macro that a taken marker names, whose
# obstruction covers M2 up to that edge and that has no pin on M2 (placed R0)
proc trim_edge_bands {block macros} {
  set layer [[ord::get_db_tech] findLayer M2]
  set pitch [$layer getPitch]
  set bands {}
  foreach inst $macros {
    set master [$inst getMaster]
    set m2_pin 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} {
            set m2_pin 1
          }
        }
      }
    }
    set covered 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer && [$box yMax] == [$master getHeight]} {
        set covered 1
      }
    }
    if {$m2_pin || !$covered || [$inst getOrient] ne "R0"} {
      continue
    }
    set box [$inst getBBox]
    lappend bands [odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pitch}]]
  }
  puts "trim: M2 blocked one pitch deep along the top edge of [llength $bands] macros for this route: [lmap inst $macros {$inst getName}]"
  return $bands
}

# a freed clock net other than the trunk's (its own rule) is routed with the default spacing, as in
# the mend and ease stages' cleanup rounds
proc trim_plain_clocks {block names} {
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

# a clock net whose driver is a clock gate, or a buffer or inverter below one, or whose every load
# is a register's clock pin
proc trim_free_clock {net} {
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && (![$master isSequential] || [$master getType] ne "CORE"
        || [string match ICG* [$master getName]])} {
      set leaf 0
    }
  }
  if {$leaf} {
    return 1
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $name]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# 4. the nets to route again for a report's markers of the given types (all types where none are
# given) that name two parties. Of each marker, the signal nets of at most max_pins pins are freed;
# where that frees none of its parties, its signal nets of any size are. Its clock nets below a
# clock gate or next to the registers (trim_free_clock) are freed too, and those above, the taps and
# the trunk, only where the marker names no signal net. A held clock net's wires are not reported
# by the router, so leaf nets held beside freed signal nets were left shorted to them (sign-off of
# run top-trim-1); a tap net routed again within the held wires, on the other hand, came out 20 ps
# slower (first run of top-trim-1, hold -19.1 ps on 44 endpoints at FF). The markers left out are
# counted by type.
proc trim_marker_nets {block report types max_pins} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  set taken 0
  set left {}
  foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n} $text] {
    set type [string trim $type]
    set parties [regexp -all {(net|inst|obstruction):} $sources]
    if {([llength $types] && $type ni $types) || $parties < 2} {
      dict incr left "$type, $parties part[expr {$parties == 1 ? "y" : "ies"}]"
      continue
    }
    incr taken
    set signals {}
    set clocks {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "trim: the report names $name, which is not in the database"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set rule [$net getNonDefaultRule]
      if {[$net getSigType] eq "CLOCK"} {
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
          continue
        }
        if {[trim_free_clock $net]} {
          dict set names [$net getName] 1
        } else {
          lappend clocks [$net getName]
        }
      } else {
        lappend signals $net
      }
    }
    set freed 0
    foreach net $signals {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $max_pins} {
        dict set names [$net getName] 1
        incr freed
      }
    }
    if {!$freed && [llength $signals]} {
      foreach net $signals {
        puts "trim: [$net getName] of over $max_pins pins is freed, the only signal net of a $type marker"
        dict set names [$net getName] 1
      }
    } elseif {![llength $signals]} {
      foreach name $clocks {
        dict set names $name 1
      }
    }
  }
  dict for {key count} $left {
    puts "trim: $count markers not taken ($key)"
  }
  puts "trim: $taken markers taken; [dict size $names] nets named by them"
  return $names
}

proc trim_read_names {file} {
  set names {}
  set stream [open $file]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $stream
  return $names
}

proc trim_check_open {block} {
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [connections $net]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] nets have no wire after detailed routing: [lrange $open 0 19]"
  }
}

# ---- the checker's session
if {[info exists ::env(TRIM_CHECK)]} {
  load_checkpoint eased
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net clearGuides
  }
  set die [$block getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $out/trim_check.rpt -marker_name trim
  puts "trim: [trim_violations $out/trim_check.rpt] markers on the ease stage's database (trim_check.rpt)"
  exit
}

# ---- routing sessions
if {[info exists ::env(TRIM_ROUTE)]} {
  set round $::env(TRIM_ROUTE)
  set tag [expr {[info exists ::env(TRIM_TAG)] ? $::env(TRIM_TAG) : ""}]
  set prefix [expr {$tag eq "" ? "trim" : "trim_$tag"}]
  load_checkpoint [expr {$round eq "placed" ? "${prefix}_placed" : $::env(TRIM_FROM)}]
  if {[file exists flow/config/$level.route.tcl]} {
    source flow/config/$level.route.tcl
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  if {$round eq "placed"} {
    # the new cells' nets get a global route, the named ones guides over their own wires
    set changed [trim_read_names $out/${prefix}_nets.txt]
    set named [trim_read_names $out/${prefix}_named.txt]
    foreach name [dict keys $changed] {
      dict unset named $name
    }
    set result ${prefix}_routed
    set drc $out/[expr {$tag eq "" ? "trim_drc" : "trim_drc_$tag"}].rpt
  } else {
    set report $::env(TRIM_REPORT)
    set changed {}
    # from the third round, nets of any size: on the release-5 database the two shorts left after
    # round 1 each lay beside a held net of over 40 pins (an M2 wire of net13325 across the upper
    # track of an AO221 cell whose inputs it left one track for, and net14885 itself)
    # the rules go round after the fourth round: the fifth frees what the first did
    set phase [expr {($round - 1) % 4 + 1}]
    set limit [expr {$phase >= 3 ? 1000000 : $trim_max_pins}]
    set named [trim_marker_nets $block $report {} $limit]
    if {$phase > 1} {
      set stream [open $report]
      set text [read $stream]
      close $stream
      set boxes {}
      foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      }
      set radius [expr {$phase >= 4 ? $dbu : $dbu / 5}]
      set named [dict merge $named [held_route_footprint_nets $block $boxes $radius {1 2 3 4} $limit]]
    }
    set result trim_clean$tag$round
    set drc $out/trim_drc$tag$round.rpt
  }
  # guides over the named nets' own wires, kept aside before the wires go
  held_route_wire_guides $block [dict keys $named]
  set kept {}
  foreach name [dict keys $named] {
    set net [$block findNet $name]
    dict set kept $name [lmap guide [$net getGuides] {
      list [$guide getLayer] [[$guide getBox] xMin] [[$guide getBox] yMin] [[$guide getBox] xMax] [[$guide getBox] yMax]
    }]
  }
  set all [dict merge $changed $named]
  set plain [trim_plain_clocks $block [dict keys $all]]
  puts "trim ($round): [llength $plain] clock nets routed with the default spacing: $plain"
  set touched 0
  foreach name [dict keys $all] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trim: $name is not in the database"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  foreach name [dict keys $changed] {
    [$block findNet $name] clearGuides
  }
  puts "trim ($round): [dict size $changed] nets with a global route, [dict size $named] within their own wires' guides; $touched had wires"
  set held [held_route_hold $block $all]
  held_route_clear_pin_access $block
  set margins [trim_notch_margins $block]
  set bands [trim_edge_bands $block [trim_marker_macros $block $out/trim_check.rpt $trim_marker_types]]
  if {[dict size $changed]} {
    trim_layers
    global_route -congestion_report_file $out/trim_congestion.rpt
    # the global route writes guides for every net that it routes: the named nets get theirs back
    dict for {name guides} $kept {
      set net [$block findNet $name]
      $net clearGuides
      foreach guide $guides {
        lassign $guide layer x1 y1 x2 y2
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
      }
    }
  }
  detailed_route -output_drc $drc -verbose 1 {*}$trim_detail_options
  foreach obstruction [concat $margins $bands] {
    odb::dbObstruction_destroy $obstruction
  }
  held_route_release $held
  trim_check_open $block
  save_checkpoint $result
  exit
}

# ---- the writing session: the stage's database from the routed one with the report session's swaps
if {[info exists ::env(TRIM_APPLY_FROM)]} {
  load_checkpoint $::env(TRIM_APPLY_FROM)
  trim_apply_swaps [ord::get_db_block] $out/trim_swaps.txt
  save_checkpoint trimmed
  exit
}

# ---- the slew session: the report session's swaps, then buffers on each net over the target
# after routing, placed for the slew round TRIM_TAG (slew, slew2, ...)
if {[info exists ::env(TRIM_SLEW_FROM)]} {
  set tag $::env(TRIM_TAG)
  load_checkpoint $::env(TRIM_SLEW_FROM)
  if {[file exists flow/config/$level.route.tcl]} {
    source flow/config/$level.route.tcl
  }
  set block [ord::get_db_block]
  trim_apply_swaps $block $out/trim_swaps.txt
  set before {}
  set pins_before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [connections $net]
    }
  }
  trim_timing $out/trim_after.spef
  lassign [trim_mend_slew $block $trim_slew_late_target $trim_slew_nets [string map {slew trim_late} $tag]] swapped buffered
  trim_legalize $block $before
  set stream [open $out/trim_changes.txt a]
  puts $stream "after routing, cells given a faster Vt in place for slew: cell, from, to, reason"
  foreach entry $swapped {
    puts $stream [join $entry "  "]
  }
  puts $stream "after routing, buffers for slew: buffer, master, net, loads taken, loads, worst slew (ps) before"
  foreach entry $buffered {
    puts $stream [join $entry "  "]
  }
  close $stream
  puts "trim: after routing, [llength $swapped] cells given a faster Vt and [llength $buffered] buffers for slew"
  trim_write_nets $block $before $pins_before {} trim_$tag
  save_checkpoint trim_${tag}_placed
  exit
}

# ---- the report session: antennas, extraction, the setup step, and the stage's timing report
if {[info exists ::env(TRIM_REPORT_FROM)]} {
  load_checkpoint $::env(TRIM_REPORT_FROM)
  set block [ord::get_db_block]
  check_antennas -report_file $out/trim_antenna.rpt
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/trim_after.spef
  trim_timing $out/trim_after.spef
  puts [format "trim: at the stage's extraction, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
    [trim_worst max slow] [trim_worst min fast]]
  set arrivals [trim_core_arrivals]
  lassign [trim_span $arrivals] earliest latest latest_pin
  puts [format "trim: core_clk at the top's registers %.1f to %.1f ps at SS (%s)" $earliest $latest $latest_pin]
  set swapped [trim_setup_swaps $block $trim_setup_target $trim_setup_swaps]
  set slowed [trim_hold_swaps $block $trim_hold_floor $trim_hold_swaps $trim_setup_target]
  set stream [open $out/trim_changes.txt a]
  puts $stream "cells given a faster Vt in place after routing: cell, from, to, reason"
  foreach entry $swapped {
    puts $stream [join $entry "  "]
  }
  puts $stream "cells given a slower Vt in place after routing: cell, from, to, reason"
  foreach entry $slowed {
    puts $stream [join $entry "  "]
  }
  close $stream
  puts "trim: [llength $swapped] cells given a faster Vt and [llength $slowed] a slower one after routing"
  set swapped [concat $swapped $slowed]

  # 9. slew after routing: a faster driver in place where that suffices; the other nets are listed
  # for the slew session
  set late {}
  set hold_floor [expr {min([trim_worst min fast], $trim_hold_floor)}]
  foreach entry [trim_slew_nets $block $trim_slew_late_target] {
    lassign $entry net_name worst
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && ![[$driver getMaster] isBlock] && [set faster [trim_faster [$driver getMaster]]] ne ""} {
      set old [$driver getMaster]
      $driver swapMaster $faster
      set after [trim_net_slew $net]
      if {$after <= $trim_slew_late_target && [trim_worst min fast] >= $hold_floor} {
        lappend swapped [list [$driver getName] [$old getName] [$faster getName] [format "slew on %s, %.1f to %.1f ps" $net_name $worst $after]]
        puts [format "trim: %s %s -> %s; slew on %s %.1f -> %.1f ps" [$driver getName] [$old getName] [$faster getName] $net_name $worst $after]
        continue
      }
      $driver swapMaster $old
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts [format "trim: clock net %s at %.1f ps of slew after routing is left" $net_name $worst]
      continue
    }
    lappend late $net_name
  }
  set stream [open $out/trim_slew_left.txt w]
  puts $stream [join $late \n]
  close $stream
  puts "trim: after routing, [llength $late] nets over [format %.0f $trim_slew_late_target] ps of slew need a buffer"

  set stream [open $out/trim_swaps.txt w]
  foreach entry $swapped {
    puts $stream [lrange $entry 0 2]
  }
  close $stream
  report_stage trim_after
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/trim_after_electrical.txt
  exit
}

# ---- the first session: the checker, edits, placement and the nets to route again
file delete {*}[glob -nocomplain $out/trim_*.odb $out/trim_drc*.rpt $out/trim_after* $out/trim_check.rpt $out/trim_slew*.txt] \
  $out/trimmed.odb $out/trim_nets.txt $out/trim_named.txt $out/trim_changes.txt $out/trim_swaps.txt $out/trim_swaps_routed.txt
set session [list openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]]
exec env TRIM_CHECK=1 {*}$session >@ stdout 2>@ stderr

load_checkpoint eased
if {[file exists flow/config/$level.route.tcl]} {
  source flow/config/$level.route.tcl
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set named [trim_marker_nets $block $out/trim_check.rpt $trim_marker_types $trim_max_pins]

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

trim_timing $out/ease_after.spef
set setup_before [trim_worst max slow]
set hold_before [trim_worst min fast]
puts [format "trim: at the ease stage's extraction, worst setup %.1f ps at SS, worst hold %.1f ps at FF" $setup_before $hold_before]
set swapped {}
set buffered {}
set held_cells {}

# 1. core_clk insertion
set arrivals [trim_core_arrivals]
lassign [trim_span $arrivals] earliest latest latest_pin
puts [format "trim: core_clk at the top's registers %.1f to %.1f ps at SS (%s), target %.1f ps" $earliest $latest $latest_pin $trim_insertion_target]
set refused {}
set steps 0
while {$latest > $trim_insertion_target && $steps < $trim_clock_swaps} {
  set chosen ""
  foreach inst [trim_clock_path [sta::sta_to_db_pin [sta::find_pin $latest_pin]]] {
    if {![dict exists $refused [$inst getName]] && [set faster [trim_faster [$inst getMaster]]] ne ""} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    puts "trim: no cell on the clock branch of $latest_pin has a faster Vt left"
    break
  }
  set old [$chosen getMaster]
  $chosen swapMaster $faster
  set setup [trim_worst max slow]
  set hold [trim_worst min fast]
  if {$setup < min($setup_before, 2.0) || $hold < $hold_before} {
    $chosen swapMaster $old
    dict set refused [$chosen getName] 1
    puts [format "trim: %s %s -> %s undone (setup %.1f ps, hold %.1f ps)" [$chosen getName] [$old getName] [$faster getName] $setup $hold]
    continue
  }
  incr steps
  lappend swapped [list [$chosen getName] [$old getName] [$faster getName] "clock of $latest_pin at [format %.1f $latest] ps"]
  set arrivals [trim_core_arrivals]
  lassign [trim_span $arrivals] earliest latest latest_pin
  puts [format "trim: %s %s -> %s; core_clk %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
    [$chosen getName] [$old getName] [$faster getName] $earliest $latest $setup $hold]
}
if {$latest > $trim_insertion_target} {
  puts [format "trim: core_clk still reaches %s at %.1f ps, over the target" $latest_pin $latest]
}

# 2. slew
lassign [trim_mend_slew $block $trim_slew_target $trim_slew_nets trim] slew_swaps buffered
set swapped [concat $swapped $slew_swaps]

# 3. hold
set hold_index 0
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count $trim_hold_endpoints -endpoint_path_count 1 -slack_max $trim_hold_select] {
  set end_pin [get_property $path endpoint]
  if {[catch {sta::sta_to_db_pin $end_pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    puts [format "trim: %s (%.1f ps at FF) is not a cell pin; left" [get_full_name $end_pin] [get_property $path slack]]
    continue
  }
  lappend ends [list $iterm [get_full_name $end_pin] [get_property $path slack] $end_pin]
}
foreach end $ends {
  lassign $end iterm name before_hold pin
  set done 0
  set buffer [insert_buffer -buffer_cell [lindex $trim_hold_masters 0] -load_pins [list $pin] -buffer_name trim_hold_$hold_index]
  set buffer_name [get_full_name $buffer]
  foreach master $trim_hold_masters {
    replace_cell $buffer_name $master
    set hold [trim_slack_to $pin min fast]
    set setup [trim_slack_to $pin max slow]
    if {$hold eq ""} {
      puts "trim: no hold path reaches $name through the hold cell"
      break
    }
    if {$setup eq ""} {
      set setup 1e9
    }
    if {$hold >= $trim_hold_target && $setup >= $trim_setup_hold_cell} {
      set done 1
      break
    }
  }
  if {$done} {
    set box [$iterm getBBox]
    [$block findInst $buffer_name] setLocation [$box xMin] [$box yMin]
    lappend held_cells [list $buffer_name $master $name [format "hold %.1f to %.1f ps at FF, setup %.1f ps at SS" $before_hold $hold $setup]]
    puts [format "trim: %s (%s) before %s; hold %.1f -> %.1f ps at FF, setup %.1f ps at SS" $buffer_name $master $name $before_hold $hold $setup]
  } else {
    if {[$block findInst $buffer_name] eq "NULL"} {
      error "trim: the hold cell $buffer_name is not in the database"
    }
    remove_buffers [list $buffer_name]
    puts [format "trim: no hold cell mends %s (%.1f ps at FF); left" $name $before_hold]
  }
  incr hold_index
}
puts [format "trim: after the edits, worst setup %.1f ps at SS, worst hold %.1f ps at FF" [trim_worst max slow] [trim_worst min fast]]

trim_legalize $block $before

set stream [open $out/trim_changes.txt w]
puts $stream "cells given a faster Vt in place: cell, from, to, reason"
foreach entry $swapped {
  puts $stream [join $entry "  "]
}
puts $stream "buffers for slew: buffer, master, net, loads taken, loads, worst slew (ps) before"
foreach entry $buffered {
  puts $stream [join $entry "  "]
}
puts $stream "hold cells: cell, master, endpoint, result"
foreach entry $held_cells {
  puts $stream [join $entry "  "]
}
close $stream
puts "trim: [llength $swapped] cells given a faster Vt, [llength $buffered] buffers, [llength $held_cells] hold cells; trim_changes.txt"

trim_write_nets $block $before $pins_before $named trim
save_checkpoint trim_placed
if {[info exists ::env(TRIM_PLACE_ONLY)]} {
  exit
}
exec env TRIM_ROUTE=placed {*}$session >@ stdout 2>@ stderr

set name trim_routed
set report $out/trim_drc.rpt
lassign [trim_cleanup $name $report ""] name report count
file copy -force $report $out/trim_final_drc.rpt
exec env TRIM_REPORT_FROM=$name {*}$session >@ stdout 2>@ stderr

# 9. slew after routing: nets still over the target get buffers in a session of their own, which
# is routed like the first routing, cleaned up, and reported again, whose slew is read again for
# the next round; the stage keeps a round only if its router leaves no more violations than before
for {set round 1} {$round <= $trim_slew_rounds} {incr round} {
  set late [trim_read_names $out/trim_slew_left.txt]
  if {![dict size $late]} {
    break
  }
  set tag [expr {$round == 1 ? "slew" : "slew$round"}]
  puts "trim: round $tag, [dict size $late] nets over [format %.0f $trim_slew_late_target] ps of slew after routing: [dict keys $late]"
  file copy -force $out/trim_swaps.txt $out/trim_swaps_routed.txt
  exec env TRIM_SLEW_FROM=$name TRIM_TAG=$tag {*}$session >@ stdout 2>@ stderr
  exec env TRIM_ROUTE=placed TRIM_TAG=$tag {*}$session >@ stdout 2>@ stderr
  lassign [trim_cleanup trim_${tag}_routed $out/trim_drc_$tag.rpt $tag] slew_name slew_report slew_count
  if {$slew_count > $count} {
    puts "trim: the slew round $tag left $slew_count violations against $count; the stage keeps $name.odb"
    file copy -force $out/trim_swaps_routed.txt $out/trim_swaps.txt
    break
  }
  set name $slew_name
  set count $slew_count
  file copy -force $slew_report $out/trim_final_drc.rpt
  exec env TRIM_REPORT_FROM=$name {*}$session >@ stdout 2>@ stderr
}
if {[dict size [trim_read_names $out/trim_slew_left.txt]]} {
  puts "trim: nets still over [format %.0f $trim_slew_late_target] ps of slew: [dict keys [trim_read_names $out/trim_slew_left.txt]]"
}
puts "trim: the stage keeps $name.odb, $count violations"
exec env TRIM_APPLY_FROM=$name {*}$session >@ stdout 2>@ stderr
