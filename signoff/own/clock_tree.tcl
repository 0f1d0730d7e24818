source signoff/own/load_design.tcl
if {$clocking ne "propagated"} {
  error "the clock trees are measured with propagated clocks"
}

set failures {}
set limits [dict create \
  core_clk [list [limit CORE_SKEW_LIMIT_PS 100] [limit CORE_INSERTION_LIMIT_PS 600]] \
  rxclk [list [limit RX_SKEW_LIMIT_PS 80] [limit RX_INSERTION_LIMIT_PS 350]]]

# sink groups: a lane, the srams or the top
proc sink_group {pin} {
  global flat
  set instance [$pin instance]
  if {[get_property $instance ref_name] eq "fakeregfile_64x64"} {
    return sram
  }
  set name [get_full_name $instance]
  if {$flat && [regexp {^([^/]+)/} $name -> lane]} {
    return $lane
  }
  return [expr {$flat ? "top" : "lane"}]
}

# skew and insertion delay, func mode only
if {$mode eq "func"} {
  set sinks [::clock_arrival::latencies]

  # a write clock has checks and no arc out, so the srams' clock pins are added one by one
  foreach instance [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        dict set sinks $clock $pin $corners
      }
    }
  }
  puts [format "%-10s %-8s %7s %12s %12s" clock group sinks min_ps max_ps]
  foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
    set kind [expr {[string match rxclk* $clock] ? "rxclk" : $clock}]
    if {![dict exists $limits $kind]} {
      continue
    }
    if {![dict exists $sinks $clock]} {
      lappend failures "$clock reaches no register"
      continue
    }
    set groups {}
    dict for {pin corners} [dict get $sinks $clock] {
      dict lappend groups [sink_group $pin] [ps [lindex [dict values $corners] 0]]
    }
    set all {}
    foreach group [lsort -dictionary [dict keys $groups]] {
      set latencies [dict get $groups $group]
      lappend all {*}$latencies
      puts [format "%-10s %-8s %7d %12.1f %12.1f" $clock $group [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set insertion [tcl::mathfunc::max {*}$all]
    lassign [dict get $limits $kind] skew_limit insertion_limit
    puts [format "%-10s %-8s %7d  skew %.1f ps (limit %.0f)  insertion %.1f ps (limit %.0f)" \
      $clock all [llength $all] $skew $skew_limit $insertion $insertion_limit]
    if {$skew > $skew_limit} {
      lappend failures [format "%s: skew %.1f ps over %.0f" $clock $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
      lappend failures [format "%s: insertion delay %.1f ps over %.0f" $clock $insertion $insertion_limit]
    }

    # core_clk across the hierarchy
    if {$clock eq "core_clk" && $flat} {
      foreach group [concat top sram $lanes] {
        if {![dict exists $groups $group]} {
          lappend failures "core_clk reaches no sink in $group"
        }
      }
    }
    if {$kind eq "rxclk" && [dict size $groups] != 1} {
      lappend failures "$clock reaches [join [dict keys $groups] {, }]"
    }
  }
}

# pins of a clock tree
proc tree_pins {clock} {
  set found {}
  set waiting [get_property $clock sources]
  while {[llength $waiting]} {
    set pin [lindex $waiting end]
    set waiting [lreplace $waiting end end]
    if {[dict exists $found $pin]} {
      continue
    }
    dict set found $pin 1
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} {
          lappend waiting [$edge to_pin]
        }
      }
      $edges finish
    }
  }
  return [dict keys $found]
}

# clock slew against the sdc's limit
if {![dict size $clock_slew_limits]} {
  puts "the $mode constraints set no slew limit on clock paths"
}
set slew_override [limit CLOCK_SLEW_LIMIT_PS 1e9]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slew_limit $slew_override
  foreach key [list {} $name] {
    if {[dict exists $clock_slew_limits $key]} {
      set slew_limit [expr {min($slew_limit, [dict get $clock_slew_limits $key])}]
    }
  }
  if {$slew_limit >= 1e9} {
    continue
  }
  set worst 0
  set worst_pin ""
  set over 0
  set pins [tree_pins $clock]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  puts [format "%-10s slew  %6d pins  worst %.1f ps at %s (limit %.0f)" $name [llength $pins] $worst $worst_pin $slew_limit]
  if {$over} {
    lappend failures [format "%s: %d clock pins over %.0f ps of slew, worst %.1f ps at %s" $name $over $slew_limit $worst $worst_pin]
  }
}

if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}
foreach failure $failures {
  puts "FAIL  $failure"
}
puts [format "clock_tree %s %s: %s" $corner $mode [expr {[llength $failures] ? "FAIL" : "PASS"}]]
exit [expr {[llength $failures] ? 1 : 0}]
