set level $::env(LEVEL)
set out $::env(OUT)
source flow/platform.tcl
source flow/config/$level.tcl

# a timing view is written with its one corner alone loaded
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}

set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message ODB 394
# the fast rvt library of the kit is a later release with more arcs than the slow one
suppress_message STA 1111

# libraries and views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_libs $corner] $macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}

proc load_checkpoint {name} {
  global out
  read_db $out/$name.odb
}

proc save_checkpoint {name} {
  global out
  write_db $out/$name.odb
}

# a name in the sdc that matches nothing stops the flow
proc read_constraints {} {
  global sdc_func
  utl::teeStringBegin
  read_sdc $sdc_func
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $log]
  if {$misses} {
    error "$sdc_func: $misses names match nothing"
  }
}

# every endpoint, input and output must be timed
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  }
  set report [string trim $report]
  if {$report ne ""} {
    puts $report
    error "constraints leave parts of the design untimed"
  }
}

proc wire_parasitics {} {
  global kit
  source $kit/setRC.tcl
}

# per clock, at the slow corner, with the bounded crossings apart
proc report_clock_slack {file} {
  set stream [open $file w]
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] [list "path delay"]] {
    set worst ""
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
      set slack [get_property $end slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    if {$worst eq ""} {
      continue
    }
    puts $stream [format "%-12s wns %8.1f ps  tns %10.1f ps  failing %d" $group $worst $total $count]
  }
  close $stream
}

# vias up to M7 need a wider cut pitch than pdngen's default to meet the spacing rule
proc pdn_cut_pitch {pair} {
  if {"M7" in $pair} {
    return {-cut_pitch {0.34 0.08}}
  }
  return {}
}
