source flow/common.tcl
load_checkpoint global
set block [ord::get_db_block]

# the driver behind buffers and inverters: a port name or an instance
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [driver_of [[$inst findITerm A] getNet]]
    }
    if {[regexp {^ICG} $master]} {
      return [driver_of [[$inst findITerm CLK] getNet]]
    }
    return $inst
  }
  return ""
}

proc port_buffer_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# scan flops by clock domain
set domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain $inst [driver_of [[$inst findITerm CLK] getNet]]
  }
}

set clocks [lmap {scan_input scan_output clock} $scan_chains {set clock}]
dict for {inst source} $domain {
  if {$source ni $clocks} {
    error "[$inst getName] is clocked from $source, which has no chain"
  }
}

# a first synchronizer stage takes its data from another domain or an asynchronous port
proc first_stage {inst} {
  global domain async_inputs
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$source in $async_inputs} {
    return 1
  }
  return [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}]
}

# chains run through columns of the core, down one and up the next
proc serpentine {members} {
  global scan_column_width block
  set keyed [lmap member $members {
    lassign $member x y
    set column [expr {int($x / ($scan_column_width * [$block getDefUnits]))}]
    list $column [expr {$column % 2 ? $y : -$y}] {*}$member
  }]
  return [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
}

# A level with a designed clock trunk (flow/clock_trunk.tcl) clocks its registers from one tap per
# tile, and each clock gate gets a copy at each tap. In run release-4 the taps' arrivals differed by up
# to 56 ps at FF, and the scan links between registers of different taps or gate copies took at
# least 1,366 hold cells (HB4xp67), most of them in the strip between the lanes and the srams,
# which reached 88 to 96% of its rows there and held 258 of the eco stage's 266 router violations.
# Such a level (one whose configuration names a clock trunk) orders each chain by tile, then by
# clock net (a gate's output, or the root for free registers) within the tile, and in columns within
# each group, so that a chain changes tap or gate only between groups. Tiles are those of the trunk: columns split halfway between the lanes, the
# strip below the leg, and the leg cut into rows.
set group_order [info exists clock_trunk]
if {$group_order} {
  set dbu [$block getDefUnits]
  set lane_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      lappend lane_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set lane_edges [lsort -integer -index 0 $lane_edges]
  set tile_edges {}
  for {set i 1} {$i < [llength $lane_edges]} {incr i} {
    lappend tile_edges [expr {([lindex $lane_edges [expr {$i - 1}] 1] + [lindex $lane_edges $i 0]) / 2.0}]
  }
  lassign $leg leg_x0 leg_y0 leg_x1 leg_y1
  set leg_bottom [expr {$leg_y0 * $dbu}]
  set leg_row [expr {($leg_y1 - $leg_y0) * $dbu / $clock_trunk_leg_rows}]
  proc tile_of {inst} {
    global tile_edges leg_bottom leg_row clock_trunk_leg_rows
    lassign [$inst getLocation] x y
    set column 0
    while {$column < [llength $tile_edges] && $x >= [lindex $tile_edges $column]} {
      incr column
    }
    set row [expr {$y < $leg_bottom ? 0 : 1 + min($clock_trunk_leg_rows - 1, int(($y - $leg_bottom) / $leg_row))}]
    return [list $column $row]
  }
}

foreach {scan_input scan_output clock} $scan_chains {
  dict lappend chains $clock [list $scan_input $scan_output]
}
set stitched 0
set crossings 0
dict for {clock ports} $chains {
  set members {}
  dict for {inst source} $domain {
    if {$source eq $clock} {
      lappend members [list {*}[$inst getLocation] $inst]
    }
  }
  if {$group_order} {
    # groups in the order of their centres along the columns, registers in columns within each
    set groups {}
    foreach member $members {
      set inst [lindex $member 2]
      dict lappend groups [list {*}[tile_of $inst] [[[$inst findITerm CLK] getNet] getName]] $member
    }
    set centres [lmap {key group} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      list $x $y $key
    }]
    # the groups of each tile in column order, and the tiles in the order of their registers' centres
    set tiles {}
    foreach centre [serpentine $centres] {
      dict lappend tiles [lrange [lindex $centre 4] 0 1] [lindex $centre 4]
    }
    set tile_centres [lmap tile [dict keys $tiles] {
      set inside [concat {*}[lmap key [dict get $tiles $tile] {dict get $groups $key}]]
      list [expr {[tcl::mathop::+ {*}[lmap member $inside {lindex $member 0}]] / [llength $inside]}] \
        [expr {[tcl::mathop::+ {*}[lmap member $inside {lindex $member 1}]] / [llength $inside]}] $tile
    }]
    set order {}
    foreach tile [lmap entry [serpentine $tile_centres] {lindex $entry 4}] {
      foreach key [dict get $tiles $tile] {
        lappend order {*}[lmap member [serpentine [dict get $groups $key]] {lindex $member 4}]
      }
    }
    puts "$clock: [llength $members] flops in [dict size $groups] clock groups over [dict size $tiles] tiles"
  } else {
    set order [lmap member [serpentine $members] {lindex $member 4}]
  }
  set count [llength $ports]
  set size [expr {([llength $order] + $count - 1) / $count}]
  foreach pair $ports {
    lassign $pair scan_input scan_output
    set chain [lrange $order 0 [expr {$size - 1}]]
    set order [lrange $order $size end]
    if {![llength $chain]} {
      error "$scan_input: no flops on $clock"
    }

    # no chain may end on a first synchronizer stage
    set last [expr {[llength $chain] - 1}]
    while {[first_stage [lindex $chain $last]]} {
      incr last -1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [[$block findBTerm $scan_input] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }
    # the last flop drives the output's port buffer in place of the tie
    set output [$block findBTerm $scan_output]
    set buffer [port_buffer_of [$output getNet]]
    if {$buffer ne ""} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      $output disconnect
      $output connect $previous
    }
    incr stitched [llength $chain]
    set changes 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
      if {[[[lindex $chain $i] findITerm CLK] getNet] ne [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr changes
      }
    }
    incr crossings $changes
    puts "$scan_input to $scan_output: [llength $chain] flops on $clock, $changes links between clock nets"
  }
}

puts "scan links between clock nets: $crossings"
if {$stitched != [dict size $domain]} {
  error "$stitched of [dict size $domain] scan flops stitched"
}

# scan inputs were unused until now and the scan controls sit under case analysis, so neither has a port buffer yet
set scan_inputs [concat [lmap {scan_input scan_output clock} $scan_chains {set scan_input}] $scan_controls]
foreach name $scan_inputs {
  set bterm [$block findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  set label [regsub -all {\W} $name _]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $port_buffer -location $location \
    -buffer_name port_buffer_$label -net_name port_net_$label
}

save_checkpoint stitch
