source flow/common.tcl
set stage $::env(STAGE)
load_checkpoint $stage
read_constraints
wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# timing at the slow corner, per clock and for the bounded crossings
report_clock_slack $out/${stage}_slack.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout slew cap} -digits 1 > $out/${stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1 > $out/${stage}_hold.txt

# cells by unit and by threshold flavour
set units {}
set flavours {}
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr units macro
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  set unit other
  regexp {^(u_[a-z_]+)} [$inst getName] -> unit
  dict incr units $unit
  dict incr flavours [lindex [split $name _] end]
}
set stream [open $out/${stage}_cells.txt w]
puts $stream [format "cells %d  area %.1f um2" $cells [expr {$area / double($dbu * $dbu)}]]
dict for {flavour count} $flavours {
  puts $stream [format "flavour %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
foreach unit [lsort [dict keys $units]] {
  puts $stream [format "unit %-16s %6d" $unit [dict get $units $unit]]
}
close $stream
report_design_area

# picture: die, cells coloured by unit, macros and signal pins
proc shape {stream kind box} {
  global dbu
  puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set stream [open $out/${stage}_shapes.txt w]
shape $stream die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    shape $stream macro [$inst getBBox]
    continue
  }
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set unit other
  regexp {^(u_[a-z_]+)} [$inst getName] -> unit
  shape $stream $unit [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      shape $stream pin $box
    }
  }
}
close $stream
