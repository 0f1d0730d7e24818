set ::env(MODE) func
source signoff/own/load_design.tcl

set spread_limit [limit SPREAD_LIMIT_PS 150]
set delay_limit [limit DELAY_LIMIT_PS 1000]
set failures {}

proc register_clock_pin {instance} {
  foreach candidate [get_pins -of_objects $instance] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  error "[get_full_name $instance] has no register clock pin"
}

# clock arrival, midway between early and late
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  if {[dict size $arrivals] != 1} {
    error "[get_full_name $pin] is reached by [dict size $arrivals] clocks"
  }
  return [lindex [dict values [lindex [dict values $arrivals] 0]] 0]
}

# every crossing from an rxclk into core_clk whose endpoint has one source register is a synchronizer's
# first stage, and the stages named under one synchronizer form a bus. A path end lasts only until the
# next search, so what is needed of it is kept at once.
set stages {}
set sources {}
set crossings {}
foreach clock [get_clocks rxclk*] {
  foreach end [find_timing_paths -from $clock -to [get_clocks core_clk] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [$end pin]
    set endpoint [get_full_name $pin]
    set source [[get_property $end startpoint] instance]
    dict set sources $endpoint [get_full_name $source] $source
    if {![dict exists $crossings $endpoint]} {
      set delay [expr {[$end data_arrival_time] - [$end source_clk_latency]}]
      dict set crossings $endpoint [list [$pin instance] $delay [get_name $clock]]
    }
  }
}
dict for {endpoint registers} $sources {
  if {[dict size $registers] != 1} {
    continue
  }
  lassign [dict get $crossings $endpoint] stage delay clock
  set name [get_full_name $stage]
  set bus [string range $name 0 [expr {[string last . $name] - 1}]]
  dict lappend stages $bus [list $stage [lindex [dict values $registers] 0] $delay $clock]
}
set buses [lsort -dictionary [lmap {bus bits} $stages {expr {[llength $bits] > 1 ? $bus : [continue]}}]]

# two write pointers per lane
set levels [expr {$flat ? $lanes : [list ""]}]
foreach lane $levels {
  set found [llength [lmap bus $buses {expr {$lane eq "" || [string match $lane/* $bus] ? $bus : [continue]}}]]
  if {$found != 2} {
    lappend failures "[expr {$lane eq "" ? $design : $lane}]: $found gray buses found, two expected"
  }
}

puts [format "%-44s %-8s %4s %10s %10s %14s" bus clock bits delay_ps spread_ps launch_skew_ps]
foreach bus $buses {
  set bits [dict get $stages $bus]
  set arrivals {}
  set delays {}
  set launches {}
  set clocks {}
  foreach bit $bits {
    lassign $bit stage source delay clock
    set launch [ps [clock_arrival [register_clock_pin $source]]]
    set delay [ps $delay]
    lappend delays $delay
    lappend launches $launch
    lappend arrivals [expr {$launch + $delay - [ps [clock_arrival [register_clock_pin $stage]]]}]
    lappend clocks $clock
  }
  set delay [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set launch_spread [expr {[tcl::mathfunc::max {*}$launches] - [tcl::mathfunc::min {*}$launches]}]
  set clock [lsort -unique $clocks]
  puts [format "%-44s %-8s %4d %10.1f %10.1f %14.1f" $bus $clock [llength $bits] $delay $spread $launch_spread]
  if {$delay > $delay_limit} {
    lappend failures [format "%s: delay %.1f ps over %.0f" $bus $delay $delay_limit]
  }
  if {$spread > $spread_limit} {
    lappend failures [format "%s: spread %.1f ps over %.0f" $bus $spread $spread_limit]
  }
}

if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}
foreach failure $failures {
  puts "FAIL  $failure"
}
puts [format "gray_spread %s: %d buses, limits %.0f ps spread and %.0f ps delay: %s" \
  $corner [llength $buses] $spread_limit $delay_limit [expr {[llength $failures] ? "FAIL" : "PASS"}]]
exit [expr {[llength $failures] ? 1 : 0}]
