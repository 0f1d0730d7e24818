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
foreach {scan_input scan_output clock} $scan_chains {
  dict lappend chains $clock [list $scan_input $scan_output]
}
set stitched 0
dict for {clock ports} $chains {
  set members {}
  dict for {inst source} $domain {
    if {$source eq $clock} {
      lassign [$inst getLocation] x y
      set column [expr {int($x / ($scan_column_width * [$block getDefUnits]))}]
      set key [expr {$column % 2 ? $y : -$y}]
      lappend members [list $column $key $inst]
    }
  }
  set order [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {lindex $member 2}]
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
    puts "$scan_input to $scan_output: [llength $chain] flops on $clock"
  }
}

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
