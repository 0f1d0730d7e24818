# Mend stage: the last eco stage, on the retouch stage's database. It takes up what the whole
# sign-off run top-signoff-5 and the project's own checks top-own-3 left on the layout of run
# top-close-4, each at its cause, and holds every other wire where it is (flow/held_route.tcl). Its
# first runs (run top-close-5) named the cells and nets that they changed, read on that layout; the
# stage now finds them on the layout that it is given, by the rules below, from the retouch stage's
# extraction, and lists what it changed in mend_changes.txt.
#
# 1. core_clk insertion at SS (own clock_tree.tcl; limit 600 ps, skew 100 ps across the hierarchy).
#    On the layout of run top-close-4 the 16 registers over 600 ps (up to 613.3 ps) sat behind one
#    clock gate's leaf buffer and the retouch stage's two useful-skew delay cells; the earliest came
#    at 507.9 ps. Cells on such branches take a faster Vt in place (the kit's L, R and SL cells of
#    one function have the same size and pins, so the wires stay): a session on the sign-off
#    netlist and parasitics with u_synsum.g_slot[0]'s delay cell, clock gate and two leaf buffers at
#    SL, the delay cells one step faster and g_hold[7]'s delay cell at SL (OpenSTA replace_cell,
#    not part of the flow) read 595.1 ps and 87.3 ps at SS and worst setup and hold as before, and
#    the project's check read 599.2 ps on the stage's result. The rule: while the latest top
#    register is over the target, the cell nearest to it on its branch that has a faster Vt takes
#    it, one step at a time, unless setup or hold slack then falls (mend_insertion_target).
# 2. Slew (sign-off's electrical check, limit 320 ps): on that layout 12 pins over on seven nets.
#    Two nets driven by an SDFHx1 flop's QN over 24 fF of wire passed with the flop at SL; a BUFx8
#    net with 12 loads 258 to 186 um across kept 360 ps at its west loads with its driver at SL, and
#    four lane-output nets of 200 um and more read 321 to 334 ps: each of those five took a buffer
#    midway between its driver and the loads over the limit. The rule: each net with a pin over the
#    target, worst first, has its driver take a faster Vt where that brings the net within the
#    target, and else a buffer midway to the loads over it (mend_slew_target).
# 3. The router's one short left (routing and lvs checks): net13172's via on M2 meets an M2
#    obstruction inside u_pipe7.out_blk_data[24] at (265.747, 103.860) um, the same in the retouch
#    stage's two cleanup rounds. The nets named in the retouch stage's last router report are routed
#    again with an M2 blockage over that obstruction of the cell, grown by one pitch, for that
#    route only.
# 4. Rule M6.W.3 (drc check): a 0.544 um piece of the trunk net clock_trunk_west_3 on M6 at its
#    non-default width of twice the minimum; the rule forbids an even multiple of the minimum width
#    on a piece shorter than 0.641 um (0.481 um on M4 and M5). Such pieces of the nets with a
#    non-default rule get an extension on their own track to the rule's length, on the side where
#    no other shape on the layer lies within twice the layer's spacing, as a patch on the net's
#    own wire, written on the routed database. (Special wiring on the net, the first try, is not
#    written to the def, whose SPECIALNETS holds only special nets, and so missed the gds.)
#
# Sessions, as in the retouch stage: this one edits, places and names the nets to route again
# (mend_placed.odb, mend_nets.txt); MEND_ROUTE=placed routes them, its global route the first of its
# session; MEND_ROUTE=<n> runs cleanup rounds; MEND_REPORT adds the extensions, checks antennas,
# extracts and reports, and writes mended.odb.
source flow/common.tcl
source flow/stage_report.tcl
source flow/held_route.tcl

# The cells that the stage changes are found on the layout that it is given, from the retouch
# stage's extraction (retouch_after.spef), not named: the stage's first runs (run top-close-5) named
# them from the layout of run top-close-4, which a rebuilt top need not have.
#
# the latest core_clk arrival at a top register at SS that the stage leaves (ps): the limit of 600
# less 8, since the project's clock tree check read 599.2 ps on the layout where a replace_cell
# session had predicted 595.1 (run top-close-5)
set mend_insertion_target 592.0
# at most this many cells given a faster Vt on the clock branches
set mend_clock_swaps 40
# slew (ps) above which a net is mended: the kit's limit of 320 less 20, since the sign-off command's
# electrical check read 12 pins over 320 ps where the retouch stage's repair had left one
# (run top-signoff-5)
set mend_slew_target 300.0
# at most this many nets mended for slew, the worst first
set mend_slew_nets 30
# the buffer put midway on a long net
set mend_buffer_master BUFx4_ASAP7_75t_L

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc mend_timing {spef} {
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

proc mend_layers {} {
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

proc mend_violations {report} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# the kit's L, R and SL cells of one function have the same size and pin shapes; compared here,
# master by master, as in the retouch stage, so that a cell given another Vt keeps its wires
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

# worst slack of one check at one corner (ps), over every path group
proc mend_worst {check corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# the core_clk arrival at each top register's clock pin at SS (ps), as the project's clock tree check
# takes it: the active edge, midway between early and late
proc mend_core_arrivals {} {
  set all [::clock_arrival::latencies]
  if {![dict exists $all core_clk]} {
    error "mend: core_clk reaches no register"
  }
  set found {}
  dict for {pin corners} [dict get $all core_clk] {
    if {[dict exists $corners slow]} {
      dict set found [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {![dict size $found]} {
    error "mend: no core_clk arrival at the slow corner"
  }
  return $found
}

# earliest and latest arrival, and the pin of the latest
proc mend_span {arrivals} {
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

# the cells that drive a clock pin, from the nearest up to the clock port: each cell's clock input
# is the input on a net of type CLOCK, or its only input
proc mend_clock_path {iterm} {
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

# the next faster Vt of a master (R to L, L to SL) if the kit has it with the same size and pins
proc mend_faster {master} {
  if {![regexp {^(.*_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return ""
  }
  set faster [[ord::get_db] findMaster $stem[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$faster eq "NULL" || ![same_pins $master $faster]} {
    return ""
  }
  return $faster
}

# the worst slew (ps) over a net's pins at any corner
proc mend_net_slew {net} {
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
proc mend_slew_nets {block target} {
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
      error "mend: a slew report line not read: $line"
    }
    set pin [sta::find_pin $name]
    set iterm [expr {$pin eq "" || $pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "mend: the slew report names $name, which is neither a cell pin nor a port here"
      }
      set net [$bterm getNet]
      set id bterm
    } else {
      set net [$iterm getNet]
      set id [$iterm getId]
    }
    if {$net eq "NULL"} {
      error "mend: $name has no net"
    }
    set key [$net getName]
    if {![dict exists $nets $key]} {
      dict set nets $key [list 0.0 {}]
    }
    lassign [dict get $nets $key] worst over
    dict set over $id $slew
    dict set nets $key [list [expr {max($worst, $slew)}] $over]
  }
  puts "mend: [dict size $nets] nets with $lines pins over [format %.0f $target] ps of slew"
  set list {}
  dict for {key value} $nets {
    lappend list [list $key {*}$value]
  }
  return [lsort -real -decreasing -index 1 $list]
}

# Rule W.3 of M4 to M7: pieces shorter than the length given whose width across the layer's
# direction is an even multiple of the layer's minimum width. Each such piece of a net with a
# non-default rule gets a patch on the net's own wire, the first of these whose new area has no other
# shape on the layer within twice the layer's spacing: an extension on its own track to the length
# plus two grid steps on its low side, the same on its high side, half of it on each side, or a width
# of three times the minimum over the piece's length (an odd multiple). In run release-5 the stage
# stopped on a trunk piece on M6 that none of the first two could take (a signal wire crossed the
# piece itself); a piece that none of the four can take is now listed and left, for the sign-off
# command's drc check to judge. Returns the number of pieces mended.
proc mend_width_extensions {block} {
  set dbu [$block getDefUnits]
  set grid [expr {max(1, round(0.001 * $dbu))}]
  set limits {M4 0.481 M5 0.481 M6 0.641 M7 0.641}
  set pieces {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [held_route_shapes [$net getWire]] {
      if {[lindex $shape 0] ne "rect"} {
        continue
      }
      lassign $shape - layer x1 y1 x2 y2
      set name [$layer getName]
      if {![dict exists $limits $name]} {
        continue
      }
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set width [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
      set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
      set minimum [$layer getWidth]
      set limit [expr {round([dict get $limits $name] * $dbu)}]
      if {$width > $minimum && $width % $minimum == 0 && ($width / $minimum) % 2 == 0 && $length < $limit} {
        lappend pieces [list $net $layer $horizontal $x1 $y1 $x2 $y2 [expr {$limit + 2 * $grid - $length}]]
      }
    }
  }
  puts "mend: [llength $pieces] pieces of even-multiple width under rule W.3's length"
  if {![llength $pieces]} {
    return 0
  }
  # every shape on the layers concerned, of regular and special wiring and obstructions
  set layers [lsort -unique [lmap piece $pieces {[lindex $piece 1] getName}]]
  set others {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      foreach shape [held_route_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "rect" && [[lindex $shape 1] getName] in $layers} {
          lappend others [list $net [[lindex $shape 1] getName] {*}[lrange $shape 2 5]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
          lappend others [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
      lappend others [list NULL [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  set left 0
  foreach piece $pieces {
    lassign $piece net layer horizontal x1 y1 x2 y2 need
    set clearance [expr {2 * [$layer getSpacing]}]
    set chosen ""
    set half [expr {($need + 1) / 2}]
    set widen [expr {[$layer getWidth] / 2}]
    # each candidate: its name and its boxes of new area; the patch covers the piece and them
    if {$horizontal} {
      set candidates [list \
        low [list [list [expr {$x1 - $need}] $y1 $x1 $y2]] \
        high [list [list $x2 $y1 [expr {$x2 + $need}] $y2]] \
        both [list [list [expr {$x1 - $half}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $half}] $y2]] \
        wider [list [list $x1 [expr {$y1 - $widen}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $widen}]]]]
    } else {
      set candidates [list \
        low [list [list $x1 [expr {$y1 - $need}] $x2 $y1]] \
        high [list [list $x1 $y2 $x2 [expr {$y2 + $need}]]] \
        both [list [list $x1 [expr {$y1 - $half}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $half}]]] \
        wider [list [list [expr {$x1 - $widen}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $widen}] $y2]]]
    }
    foreach {side boxes} $candidates {
      set free 1
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        foreach other $others {
          lassign $other onet oname ox1 oy1 ox2 oy2
          if {$onet eq $net || $oname ne [$layer getName]} {
            continue
          }
          if {$ox2 > $bx1 - $clearance && $ox1 < $bx2 + $clearance && $oy2 > $by1 - $clearance && $oy1 < $by2 + $clearance} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        set chosen [list $x1 $y1 $x2 $y2]
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          set chosen [list [expr {min([lindex $chosen 0], $bx1)}] [expr {min([lindex $chosen 1], $by1)}] \
            [expr {max([lindex $chosen 2], $bx2)}] [expr {max([lindex $chosen 3], $by2)}]]
        }
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "mend: no room to mend %s's piece on %s at (%.3f %.3f %.3f %.3f) um; left for the drc check" [$net getName] [$layer getName] \
        {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {$v / double($dbu)}}]]
      incr left
      continue
    }
    lassign $chosen bx1 by1 bx2 by2
    # a patch on the net's own wire (a RECT relative to a point at the piece's centre, as the router
    # writes its patches), so that the def and the gds carry it with the net
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {min($x1, $bx1) - $cx}] [expr {min($y1, $by1) - $cy}] [expr {max($x2, $bx2) - $cx}] [expr {max($y2, $by2) - $cy}]
    $encoder end
    puts [format "mend: %s on %s from (%.3f %.3f %.3f %.3f) to (%.3f %.3f %.3f %.3f) um (%s)" [$net getName] [$layer getName] \
      {*}[lmap v [list $x1 $y1 $x2 $y2 [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]] {expr {$v / double($dbu)}}] $side]
    incr count
  }
  if {$left} {
    puts "mend: $left pieces under rule W.3's length left unmended"
  }
  return $count
}

# Blockages for the route over the obstructions, on the violation's layer, of a cell that the last
# router report names in a short with a net, each touching the marker (within 50 nm), grown by one
# pitch; the cell's pins stay outside, so that their access is not blocked.
proc mend_short_blockages {block report} {
  set dbu [$block getDefUnits]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set blockages {}
  foreach {- sources x1 y1 x2 y2 layer_name} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {![regexp {inst:(\S+)} $sources - inst_name] || ![regexp {net:\S+} $sources]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "mend: the report names $inst_name, which is not in the database"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set reach [expr {round(0.05 * $dbu)}]
    lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] mx1 my1 mx2 my2
    # the cell's placed box; rows alternate R0 and MX (mirrored about the x axis)
    set placed [$inst getBBox]
    set ix [$placed xMin]
    set iy [$placed yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "mend: [$inst getName] is placed $orient; only R0, MX, MY and R180 are read here"
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne $layer} {
        continue
      }
      set x1m [$obstruction xMin]
      set x2m [$obstruction xMax]
      set y1m [$obstruction yMin]
      set y2m [$obstruction yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2m}] [expr {$width - $x1m}]] x1m x2m
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2m}] [expr {$height - $y1m}]] y1m y2m
      }
      set ox1 [expr {$x1m + $ix}]
      set oy1 [expr {$y1m + $iy}]
      set ox2 [expr {$x2m + $ix}]
      set oy2 [expr {$y2m + $iy}]
      if {$ox2 < $mx1 - $reach || $ox1 > $mx2 + $reach || $oy2 < $my1 - $reach || $oy1 > $my2 + $reach} {
        continue
      }
      lappend blockages [odb::dbObstruction_create $block $layer [expr {$ox1 - $pitch}] [expr {$oy1 - $pitch}] [expr {$ox2 + $pitch}] [expr {$oy2 + $pitch}]]
      puts [format "mend: %s blocked over %s's obstruction at (%.3f %.3f %.3f %.3f) um for this route" $layer_name [$inst getName] \
        [expr {$ox1 / double($dbu)}] [expr {$oy1 / double($dbu)}] [expr {$ox2 / double($dbu)}] [expr {$oy2 / double($dbu)}]]
    }
  }
  return $blockages
}

# the notch's blockage widened by one pitch for a route, as in the closing round and the retouch stage
proc mend_notch_margins {block} {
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

# ---- routing sessions
if {[info exists ::env(MEND_ROUTE)]} {
  set round $::env(MEND_ROUTE)
  load_checkpoint [expr {$round eq "placed" ? "mend_placed" : $::env(MEND_FROM)}]
  if {[file exists flow/config/$level.route.tcl]} {
    source flow/config/$level.route.tcl
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  if {$round eq "placed"} {
    set changed {}
    set stream [open $out/mend_nets.txt]
    foreach name [split [string trim [read $stream]] \n] {
      dict set changed $name 1
    }
    close $stream
    set result mend_routed
    set drc $out/mend_drc.rpt
  } else {
    # The nets named in the last round's violations, and every net of at most 40 pins with a wire on
    # M1 to M5 within 2 um of one, within guides over their own wires. In run release-5 the first
    # routing left 230 violations, 191 of them in the strip between lanes 4 and 5 and the srams west
    # of the notch, most on the gated clock nets there, whose double spacing from the tree builder
    # found no room between held wires; a round of the named nets alone stood at 342 after eight
    # passes and reached its time limit. Probes of one round on that database (a script outside the
    # flow, 8 and 7 threads) freed the named nets and their neighbours within 0.5 um (1,274 nets) or
    # 2 um (2,862): the first stood at 107 after eight passes, the second came to 13 after twelve
    # (31 minutes).
    # A clock net freed so, other than the trunk's (its own rule), is routed with the default spacing:
    # it runs within one gate's leaf tree, and the extraction that follows times it as routed.
    set report $::env(MEND_REPORT)
    set changed [held_route_marker_nets $block $report -1 40]
    set stream [open $report]
    set text [read $stream]
    close $stream
    set boxes {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
    set near [held_route_footprint_nets $block $boxes [expr {2 * $dbu}] {1 2 3 4 5} 40]
    # nets with a pin on a lane or an sram keep their wires unless a violation names them: the
    # second probe's round freed four lane output nets near the violations, and each came back with
    # a spacing marker on M3 at the lane's edge (its pins lie on M3 within the obstruction's top edge)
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
    puts "mend ($round): $kept nets near the violations with a pin on a macro are held"
    set changed [dict merge $changed $near]
    set plain {}
    foreach name [dict keys $changed] {
      set rule [[$block findNet $name] getNonDefaultRule]
      if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
        [$block findNet $name] setNonDefaultRule NULL
        lappend plain $name
      }
    }
    puts "mend ($round): [llength $plain] clock nets routed with the default spacing: $plain"
    set result mend_clean$round
    set drc $out/mend_drc$round.rpt
    held_route_wire_guides $block [dict keys $changed]
  }
  set touched 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: $name is not in the database"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
    if {$round eq "placed"} {
      $net clearGuides
    }
  }
  puts "mend ($round): [dict size $changed] nets routed again, $touched of them had wires"
  set held [held_route_hold $block $changed]
  held_route_clear_pin_access $block
  set margins [mend_notch_margins $block]
  set blockages {}
  if {$round eq "placed"} {
    set blockages [mend_short_blockages $block $out/retouch_final_drc.rpt]
    mend_layers
    global_route -congestion_report_file $out/mend_congestion.rpt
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

# ---- the last session: extensions, antennas, extraction and the stage's timing report
if {[info exists ::env(MEND_REPORT_FROM)]} {
  load_checkpoint $::env(MEND_REPORT_FROM)
  if {[file exists flow/config/$level.route.tcl]} {
    source flow/config/$level.route.tcl
  }
  set block [ord::get_db_block]
  puts "mend: [mend_width_extensions $block] pieces extended"
  save_checkpoint mended
  check_antennas -report_file $out/mend_antenna.rpt
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/mend_after.spef
  mend_timing $out/mend_after.spef
  report_stage mend_after
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/mend_after_electrical.txt
  exit
}

# ---- the first session: edits, placement and the nets to route again
file delete {*}[glob -nocomplain $out/mend_*.odb $out/mend_drc*.rpt $out/mend_after*] $out/mended.odb $out/mend_nets.txt
load_checkpoint retouched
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

mend_timing $out/retouch_after.spef
set setup_before [mend_worst max slow]
set hold_before [mend_worst min fast]
puts [format "mend: at the retouch stage's extraction, worst setup %.1f ps at SS, worst hold %.1f ps at FF" $setup_before $hold_before]
set swapped {}

# 1. core_clk insertion: while the latest top register's clock arrives after the target, the cell
# nearest to it on its branch that has a faster Vt of the same pins takes it (R to L, L to SL), wires
# kept. A step that takes the worst setup slack at SS below the lower of its value before the stage
# and +2 ps, or the worst hold slack at FF below the lower of its value before and +5 ps, is undone
# and that cell is not tried again.
set arrivals [mend_core_arrivals]
lassign [mend_span $arrivals] earliest latest latest_pin
puts [format "mend: core_clk at the top's registers %.1f to %.1f ps at SS (%s), target %.1f ps" $earliest $latest $latest_pin $mend_insertion_target]
set refused {}
set steps 0
while {$latest > $mend_insertion_target && $steps < $mend_clock_swaps} {
  set chosen ""
  foreach inst [mend_clock_path [sta::sta_to_db_pin [sta::find_pin $latest_pin]]] {
    if {![dict exists $refused [$inst getName]] && [set faster [mend_faster [$inst getMaster]]] ne ""} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    puts "mend: no cell on the clock branch of $latest_pin has a faster Vt left"
    break
  }
  set old [$chosen getMaster]
  $chosen swapMaster $faster
  set setup [mend_worst max slow]
  set hold [mend_worst min fast]
  if {$setup < min($setup_before, 2.0) || $hold < min($hold_before, 5.0)} {
    $chosen swapMaster $old
    dict set refused [$chosen getName] 1
    puts [format "mend: %s %s -> %s undone (setup %.1f ps, hold %.1f ps)" [$chosen getName] [$old getName] [$faster getName] $setup $hold]
    continue
  }
  incr steps
  lappend swapped [list [$chosen getName] [$old getName] [$faster getName] "clock of $latest_pin at [format %.1f $latest] ps"]
  set arrivals [mend_core_arrivals]
  lassign [mend_span $arrivals] earliest latest latest_pin
  puts [format "mend: %s %s -> %s; core_clk %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
    [$chosen getName] [$old getName] [$faster getName] $earliest $latest $setup $hold]
}
if {$latest > $mend_insertion_target} {
  puts [format "mend: core_clk still reaches %s at %.1f ps, over the target" $latest_pin $latest]
}

# 2. slew: each net with a pin over the target at any corner, the worst first. Its driver takes a
# faster Vt of the same pins if it has one and that brings every pin of the net within the target;
# else the driver keeps its cell and a buffer stands midway between the driver and the centre of the
# loads over the target (all of them where every load is over), which it then drives. Clock nets
# are left to the tree and listed.
set buffered {}
set index 0
foreach entry [lrange [mend_slew_nets $block $mend_slew_target] 0 [expr {$mend_slew_nets - 1}]] {
  lassign $entry net_name worst over
  set net [$block findNet $net_name]
  if {[$net getSigType] eq "CLOCK"} {
    puts [format "mend: clock net %s at %.1f ps of slew is left to the tree" $net_name $worst]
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
  if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]
      && [set faster [mend_faster [[$driver getInst] getMaster]]] ne ""} {
    set inst [$driver getInst]
    set old [$inst getMaster]
    $inst swapMaster $faster
    set after [mend_net_slew $net]
    if {$after <= $mend_slew_target} {
      lappend swapped [list [$inst getName] [$old getName] [$faster getName] [format "slew on %s, %.1f to %.1f ps" $net_name $worst $after]]
      puts [format "mend: %s %s -> %s; slew on %s %.1f -> %.1f ps" [$inst getName] [$old getName] [$faster getName] $net_name $worst $after]
      continue
    }
    $inst swapMaster $old
  }
  set taken [lmap iterm $loads {expr {[dict exists $over [$iterm getId]] ? $iterm : [continue]}}]
  if {![llength $taken]} {
    puts [format "mend: %s at %.1f ps of slew has no cell load over the target; left" $net_name $worst]
    continue
  }
  if {$driver ne ""} {
    set box [$driver getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set lx 0.0
  set ly 0.0
  foreach iterm $taken {
    set box [$iterm getBBox]
    set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $taken]}]
    set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2.0 / [llength $taken]}]
  }
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  # the timer's objects by exact name (odb's names carry the escapes that a pattern would read)
  set pins [lmap iterm $taken {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set buffer [insert_buffer -buffer_cell $mend_buffer_master -net [sta::find_net [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name mend_buffer_$index -net_name mend_net_$index]
  lappend buffered [list [get_full_name $buffer] $net_name [llength $taken] [llength $loads] $worst]
  puts [format "mend: %s (%s) at (%.1f, %.1f) um for %d of the %d loads of %s (%.1f ps)" [get_full_name $buffer] \
    $mend_buffer_master $x $y [llength $taken] [llength $loads] $net_name $worst]
  incr index
}
set stream [open $out/mend_changes.txt w]
puts $stream "cells given a faster Vt in place: cell, from, to, reason"
foreach entry $swapped {
  puts $stream [join $entry "  "]
}
puts $stream "buffers midway: buffer, net, loads taken, loads, worst slew (ps) before"
foreach entry $buffered {
  puts $stream [join $entry "  "]
}
close $stream
puts "mend: [llength $swapped] cells given a faster Vt, [llength $buffered] buffers (mend_changes.txt)"

# only the new cells move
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

# nets to route: those whose pins changed, those of the new cells, those with a wire on M1 or M2 over
# a new cell (grown by two M2 pitches), and those named in the retouch stage's last router report
set changed {}
set footprints {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "mend: %s placed at (%.3f, %.3f) um" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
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
set changed [dict merge $changed [held_route_marker_nets $block $out/retouch_final_drc.rpt -1 40]]
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set changed [dict merge $changed [held_route_footprint_nets $block $footprints [expr {2 * $pitch}] {1 2} 40]]
puts "mend: [llength $footprints] cells added, [dict size $changed] nets to route again"
set stream [open $out/mend_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
save_checkpoint mend_placed
set session [list openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]]
exec env MEND_ROUTE=placed {*}$session >@ stdout 2>@ stderr

# cleanup rounds: at most three, each stopped after 45 minutes (a round frees some thousands of nets,
# and the probe's took 31 minutes at 7 threads), ended when a round leaves no fewer violations than
# the one before it, whose database is then kept
set name mend_routed
set report $out/mend_drc.rpt
set count [mend_violations $report]
puts "mend: $count violations after the first routing"
for {set round 1} {$round <= 3 && $count > 0} {incr round} {
  if {[catch {exec timeout 2700 env MEND_ROUTE=$round MEND_FROM=$name MEND_REPORT=$report {*}$session >@ stdout 2>@ stderr} message]} {
    puts "mend: cleanup round $round stopped ($message); the stage keeps the database before it"
    break
  }
  set next [mend_violations $out/mend_drc$round.rpt]
  puts "mend: $next violations after cleanup round $round"
  if {$next >= $count} {
    break
  }
  set name mend_clean$round
  set report $out/mend_drc$round.rpt
  set count $next
}
puts "mend: the stage keeps $name.odb, $count violations ([file tail $report])"
file copy -force $report $out/mend_final_drc.rpt
exec env MEND_REPORT_FROM=$name {*}$session >@ stdout 2>@ stderr
