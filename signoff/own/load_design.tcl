source flow/platform.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "$name: $path is missing or empty"
  }
  return $path
}

# limits can only be tightened
proc limit {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [expr {min($value, double($::env($name)))}]
  }
  return $value
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set corner [setting CORNER]
if {$corner ni {slow fast}} {
  error "CORNER is slow or fast, not $corner"
}
set mode [setting MODE func]
set clocking [setting CLOCKS propagated]
if {$clocking ni {propagated ideal}} {
  error "CLOCKS is propagated or ideal, not $clocking"
}
set flat [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]
set design [expr {$flat ? "rxpcs" : "rxpcs_lane"}]

# The kit's clock gates pass a rising edge only under a condition, which disables the arc where the
# case analysis holds ENA or SE at 1 (shift mode), so gated registers would go untimed. A copy of each
# flop library without that condition is read instead, as the sign-off command does.
proc mended {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $lib
  }
  set folder [setting LIBERTY_FOLDER build/own/liberty]
  file mkdir $folder
  set copy $folder/[file tail $lib]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}

# libraries of one corner
foreach lib [kit_libs $corner] {
  read_liberty [mended $lib]
}
if {$flat} {
  read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
}

# netlists and parasitics
read_verilog [input_file LANE_NETLIST]
if {$flat} {
  read_verilog [input_file TOP_NETLIST]
}
# a port that the lane's netlist lacks or does not connect links with a warning only, which would
# leave a mismatched pair of netlists timed silently
sta::redirect_string_begin
link_design $design
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {[regexp -line {^Warning.*(not found|does not match|not a port)} $link_log]} {
  error "the netlists do not match at their ports"
}

set lanes {}
if {$flat} {
  set lanes [lsort -dictionary [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq "rxpcs_lane" ? [get_full_name $cell] : [continue]}
  }]]
  if {![llength $lanes]} {
    error "[setting TOP_NETLIST] holds no rxpcs_lane instance"
  }
  read_spef [input_file TOP_PARASITICS]
  foreach lane $lanes {
    read_spef -path $lane [input_file LANE_PARASITICS]
  }
} else {
  read_spef [input_file LANE_PARASITICS]
}

# each lane's own exceptions, recorded from its sdc and replayed on the instance with the lane's rxclk
namespace eval lane_sdc {
  variable references {}
  variable calls {}

  proc reference {kind args} {
    variable references
    set token @reference[dict size $references]
    dict set references $token [list $kind [lindex $args end]]
    return $token
  }

  proc record {command args} {
    variable calls
    lappend calls [list $command $args]
  }

  proc property {token name} {
    return [get_property [resolve $token $::lane_sdc::instance $::lane_sdc::rxclk] $name]
  }

  proc resolve {token instance rxclk} {
    variable references
    lassign [dict get $references $token] kind pattern
    switch $kind {
      clock {
        return [get_clocks [expr {$pattern eq "rxclk" ? $rxclk : $pattern}]]
      }
      cell {
        return [get_cells $instance/$pattern]
      }
      pin {
        return [get_pins $instance/$pattern]
      }
      port {
        return ""
      }
    }
    error "no $kind references in a lane exception"
  }

  proc read {file instance rxclk} {
    set ::lane_sdc::instance $instance
    set ::lane_sdc::rxclk $rxclk
    set recorder [interp create]
    $recorder eval {
      set ::rxpcs_timing_view 1
      rename source real_source
      proc source {file} {
        if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
          return
        }
        uplevel 1 [list real_source $file]
      }
    }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_input_delay set_output_delay
                     set_timing_derate set_driving_cell set_load set_clock_latency set_clock_transition} {
      $recorder alias $command ::lane_sdc::ignore
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition} {
      $recorder alias $command ::lane_sdc::record $command
    }
    foreach {command kind} {get_clocks clock get_cells cell get_pins pin get_ports port} {
      $recorder alias $command ::lane_sdc::reference $kind
    }
    $recorder alias all_clocks ::lane_sdc::reference all_clocks
    $recorder alias at_mean_arrival ::lane_sdc::ignore
    $recorder alias get_property ::lane_sdc::property
    $recorder eval [list source $file]
    interp delete $recorder
  }

  proc ignore {args} {
  }

  # port exceptions are left out: the top's sdc bounds the same paths from its own ports
  proc apply {instance rxclk} {
    variable calls
    variable references
    set ::lane_sdc::instance $instance
    set ::lane_sdc::rxclk $rxclk
    set applied 0
    foreach call $calls {
      lassign $call command arguments
      set mapped {}
      set skip 0
      foreach argument $arguments {
        if {[dict exists $references $argument]} {
          if {[lindex [dict get $references $argument] 0] eq "port"} {
            set skip 1
          }
          set argument [resolve $argument $instance $rxclk]
        }
        lappend mapped $argument
      }
      if {!$skip} {
        $command {*}$mapped
        incr applied
      }
    }
    return $applied
  }
}

# clock path slew limits, {} for every clock
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lmap word $args {expr {[string match -* $word] ? [continue] : $word}}]
    lassign $words value objects
    set clocks [lmap object $objects {expr {[sta::object_type $object] eq "Clock" ? [get_name $object] : [continue]}}]
    if {![llength $clocks]} {
      set clocks [list {}]
    }
    foreach clock $clocks {
      if {![dict exists $::clock_slew_limits $clock] || $value < [dict get $::clock_slew_limits $clock]} {
        dict set ::clock_slew_limits $clock $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}

# constraints
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}
# the top's port budgets count from the mean clock arrival at its own registers, as where the lanes
# are macros, so the lanes' registers are hidden from that mean while the sdc is read
if {$flat} {
  rename sta::all_registers sta::every_register
  proc sta::all_registers {args} {
    lmap object [sta::every_register {*}$args] {
      expr {[regexp {^([^/]+)/} [get_full_name $object] -> instance] && $instance in $::lanes ? [continue] : $object}
    }
  }
}
read_sdc constraints/$design.$mode.sdc
if {$flat} {
  rename sta::all_registers {}
  rename sta::every_register sta::all_registers
  foreach lane $lanes {
    set lane_clocks {}
    foreach pin [get_pins -of_objects [get_nets $lane/rxclk]] {
      foreach clock [get_property $pin clocks] {
        lappend lane_clocks [get_name $clock]
      }
    }
    set lane_clocks [lsort -unique $lane_clocks]
    if {[llength $lane_clocks] != 1} {
      error "$lane/rxclk is reached by [llength $lane_clocks] clocks"
    }
    dict set lane_clock $lane [lindex $lane_clocks 0]
  }
  lane_sdc::read constraints/rxpcs_lane.$mode.sdc [lindex $lanes 0] [dict get $lane_clock [lindex $lanes 0]]
  dict for {lane clock} $lane_clock {
    set applied [lane_sdc::apply $lane $clock]
  }
  puts "lane exceptions: $applied on each of [llength $lanes] lanes"
}
foreach clock [all_clocks] {
  if {$clocking eq "propagated"} {
    set_propagated_clock $clock
  } else {
    unset_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# drivers without parasitics, constants aside, and clock nets while clocks are ideal
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  set counts {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      lappend counts $count
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      lappend drivers $driver
    } elseif {![regexp {^(  \S+)?$} $line]} {
      error "report_parasitic_annotation: $line"
    }
  }
  if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $drivers]} {
    error "cannot read report_parasitic_annotation"
  }
  return $drivers
}

set unannotated {}
foreach driver [unannotated_drivers] {
  set pin [sta::get_port_pin_error driver $driver]
  if {[sta::pin_sim_logic_value $pin] in {0 1} || $clocking eq "ideal" && [sta::is_clock $pin]} {
    continue
  }
  lappend unannotated $driver
}
puts [format "design %s, %s corner, %s mode, %s clocks, %d drivers without parasitics" \
  $design $corner $mode $clocking [llength $unannotated]]
