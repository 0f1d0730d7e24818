set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set free_master [[ord::get_db] findMaster $clock_trunk_free_buffer]
set root_net [$block findNet [get_full_name [get_property [get_clocks $clock_trunk] sources]]]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {name} {
  return [regsub -all {[][\\]} $name _]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc place {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# one buffer at (x, y) on net input; its output net takes the buffer's name with the suffix _net,
# since Yosys and Verilator refuse a netlist where an instance and a net share a name
proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  place $inst $x $y
  [input_of $inst] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [output_of $inst] connect $net
  lappend ::trunk_buffers $inst
  return $net
}

# repeaters from one point to another, vertical leg first, the last one at the end point
proc add_branch {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::clock_trunk_spacing)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set net [add_buffer [expr {$count > 1 ? "${name}_$i" : $name}] $::trunk_master $x $y $net]
  }
  return $net
}

# columns follow the lanes, split halfway across each channel; the leg is cut into rows
set lanes [lsort -real -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $lane_master ? [list [microns [[$inst getBBox] xMin]] $inst] : [continue]}
}]]
set die [$block getDieArea]
set edges [list [microns [$die xMin]]]
for {set i 1} {$i < [llength $lanes]} {incr i} {
  set left [lindex $lanes [expr {$i - 1}] 1]
  set right [lindex $lanes $i 1]
  lappend edges [expr {([microns [[$left getBBox] xMax]] + [microns [[$right getBBox] xMin]]) / 2}]
}
lappend edges [microns [$die xMax]]
set lane_top [microns [[[lindex $lanes 0 1] getBBox] yMax]]
lassign $leg leg_x0 leg_y0 leg_x1 leg_y1
set strip_y [expr {($lane_top + $leg_y0) / 2}]
set row_height [expr {($leg_y1 - $leg_y0) / $clock_trunk_leg_rows}]

proc tile_of {inst} {
  lassign [$inst getLocation] x y
  return [tile_at [microns $x] [microns $y]]
}

proc tile_at {x y} {
  global edges leg_y0 row_height clock_trunk_leg_rows
  set column 0
  while {$column < [llength $edges] - 2 && $x >= [lindex $edges [expr {$column + 1}]]} {
    incr column
  }
  if {$y < $leg_y0} {
    return [list $column strip]
  }
  return [list $column leg[expr {min($clock_trunk_leg_rows - 1, int(($y - $leg_y0) / $row_height))}]]
}

proc centre {iterms} {
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [microns [expr {$xs / [llength $iterms]}]] [microns [expr {$ys / [llength $iterms]}]]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  return [[$net getFirstOutput] getInst]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A large group would get a deeper leaf tree than the rest and arrive late, so it is halved across its
# longer side until each part is within the limit.
proc split_group {iterms} {
  if {[llength $iterms] <= $::clock_gate_max_sinks} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[[$iterm getInst] getLocation]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

# sinks: the lanes' pins, the clock gates and the free registers, each gate's registers split by tile
set gates {}
set free_groups {}
set lane_pins {}
set groups {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend lane_pins $iterm
  } elseif {[string match $clock_gate_masters $master]} {
    lappend gates $inst
    dict set gate_clock_pin [$inst getName] [[$iterm getMTerm] getName]
    dict set gate_clock_pin_of_master $master [[$iterm getMTerm] getName]
  } else {
    dict lappend free_groups [tile_of $inst] $iterm
  }
}
dict for {tile iterms} $free_groups {
  set part 0
  foreach members [split_group $iterms] {
    dict set groups [list {*}$tile free [incr part]] $members
  }
}
puts "$clock_trunk sinks: [llength $lane_pins] macro pins, [llength $gates] clock gates, [llength [concat {*}[dict values $groups]]] free registers"

# A gate's registers in a tile get a copy of the gate beside that tile's tap. Groups under the minimum
# join the nearest large group of the same gate, to avoid gates that clock one or two registers.
foreach gate $gates {
  set by_tile {}
  foreach iterm [[[output_of $gate] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_tile [tile_of [$iterm getInst]] $iterm
    }
  }
  set large [dict filter $by_tile script {tile iterms} {expr {[llength $iterms] >= $clock_gate_min_sinks}}]
  if {![dict size $large]} {
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap {tile iterms} $by_tile {list $tile [llength $iterms]}]] 0 0]
    set large [dict create $largest [dict get $by_tile $largest]]
  }
  dict for {tile iterms} $by_tile {
    if {[dict exists $large $tile]} {
      continue
    }
    set here [centre $iterms]
    set nearest [lindex [lsort -real -index 1 [lmap other [dict keys $large] {
      list $other [distance $here [centre [dict get $large $other]]]
    }]] 0 0]
    dict lappend large $nearest {*}$iterms
  }
  dict for {tile iterms} $large {
    set part 0
    foreach members [split_group $iterms] {
      dict set groups [list {*}$tile [$gate getName] [incr part]] $members
    }
  }
}

# root buffer at the pin, then the trunk east along the top strip to a binary tree over the columns
set trunk_buffers {}
set pin_box [[lindex [[$block findBTerm [$root_net getName]] getBPins] 0] getBBox]
set pin_x [expr {max([microns [$pin_box xMax]], [microns [$die xMin]] + 1.0)}]
set pin_y [microns [$pin_box yMin]]
set columns {}
for {set column 0} {$column < [llength $lanes]} {incr column} {
  lappend columns [list $column [expr {([lindex $edges $column] + [lindex $edges [expr {$column + 1}]]) / 2}]]
}
set root_x [expr {([lindex $columns 0 1] + [lindex $columns end 1]) / 2}]
set trunk_net [add_buffer clock_trunk_root $trunk_master $pin_x $pin_y $root_net]
foreach iterm [$root_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_trunk_root"} {
    $iterm disconnect
  }
}
set trunk_net [add_branch clock_trunk_west $trunk_net [list $pin_x $pin_y] [list $root_x $strip_y]]

proc add_tree {name input x columns} {
  if {[llength $columns] == 1} {
    return [dict create [lindex $columns 0 0] $input]
  }
  set half [expr {[llength $columns] / 2}]
  set found {}
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] suffix {w e} {
    set child_x [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
    set net [add_branch $name$suffix $input [list $x $::strip_y] [list $child_x $::strip_y]]
    set found [dict merge $found [add_tree $name$suffix $net $child_x $part]]
  }
  return $found
}
set column_nets [add_tree clock_trunk_ $trunk_net $root_x $columns]

# taps: one buffer a tile, at the centre of its registers, and a branch to each lane pin
set tap_nets {}
foreach tile [lsort -unique [lmap key [dict keys $groups] {lrange $key 0 1}]] {
  lassign $tile column row
  set iterms {}
  dict for {key members} $groups {
    if {[lrange $key 0 1] eq $tile} {
      lappend iterms {*}$members
    }
  }
  set where [centre $iterms]
  set column_x [lindex $columns $column 1]
  set net [add_branch clock_tap_${column}_$row [dict get $column_nets $column] [list $column_x $strip_y] $where]
  dict set tap_nets $tile $net
  dict set tap_buffers $tile [driver_of $net]
  dict set tap_where $tile $where
}
set lane_branches {}
foreach iterm $lane_pins {
  set x [lindex [pin_centre $iterm] 0]
  set column 0
  while {$column < [llength $lanes] - 1 && $x >= [lindex $edges [expr {$column + 1}]]} {
    incr column
  }
  set name clock_lane_[plain_name [[$iterm getInst] getName]]
  set net [add_branch $name [dict get $column_nets $column] [list [lindex $columns $column 1] $strip_y] \
    [list $x [expr {$lane_top + 1.0}]]]
  $iterm connect $net
  lappend lane_branches $iterm [driver_of $net]
}

# gate stage: each group hangs on its own gate copy at the tap, and the free registers on a buffer,
# so that every register is the same number of stages from the pin
set leaf_nets {}
set stages {}
set used_gates {}
dict for {key iterms} $groups {
  lassign $key column row gate_name part
  lassign [dict get $tap_where [list $column $row]] x y
  set tap_net [dict get $tap_nets [list $column $row]]
  if {$gate_name eq "free"} {
    set name clock_free_${column}_${row}_$part
    set net [add_buffer $name $free_master $x $y $tap_net]
    set stage [$block findInst $name]
  } else {
    set gate [$block findInst $gate_name]
    set name [plain_name ${gate_name}_${column}_${row}_$part]
    set stage [odb::dbInst_create $block [$gate getMaster] $name]
    place $stage $x $y
    foreach pin [$gate getITerms] {
      set net [$pin getNet]
      if {[$pin isInputSignal] && $net ne "NULL" && $net ne $root_net} {
        [$stage findITerm [[$pin getMTerm] getName]] connect $net
      }
    }
    [$stage findITerm [dict get $gate_clock_pin $gate_name]] connect $tap_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [output_of $stage] connect $net
    dict set used_gates $gate_name 1
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend leaf_nets [$net getName]
  lappend stages [list $stage $iterms [list $column $row]]
}

# Each sram gets a branch of its own from the tap of the tile that holds its clock pins, or else from
# the nearest tap, and is padded like a gate stage. The list is emptied, so that cts.tcl leaves them.
set sram_pins {}
foreach iterm $sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_pins {
  set where [pin_centre [lindex $iterms 0]]
  set tile [tile_at {*}$where]
  if {![dict exists $tap_nets $tile]} {
    set tile [lindex [lsort -real -index 1 [lmap {other at} $tap_where {list $other [distance $where $at]}]] 0 0]
  }
  set net [add_branch clock_sram_[plain_name $name] [dict get $tap_nets $tile] [dict get $tap_where $tile] $where]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend stages [list [driver_of $net] $iterms $tile]
}
set sram_clock_pins {}

# the synthesized gates have handed all their registers to copies
foreach gate_name [dict keys $used_gates] {
  set gate [$block findInst $gate_name]
  set net [[output_of $gate] getNet]
  odb::dbInst_destroy $gate
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "$clock_trunk trunk: [llength $trunk_buffers] buffers, [dict size $tap_nets] taps, [llength $stages] gate stages"

# The tree builder would drive the lanes' pins of these clocks from one buffer across the row, so they
# get a balanced tree along the strip with its last buffer above each lane pin. The top's registers
# hang on a buffer at their centre and get a leaf tree like the trunk's stages.
set strip_nets {}
set strip_lane_pins {}
set strip_registers {}
foreach clock_name $clock_strip_trees {
  set net [$block findNet [get_full_name [get_property [get_clocks $clock_name] sources]]]
  set macro_pins {}
  set register_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
  set box [[lindex [[$block findBTerm [$net getName]] getBPins] 0] getBBox]
  set x [expr {max([microns [$box xMax]], [microns [$die xMin]] + 1.0)}]
  set y [microns [$box yMin]]
  set root [add_buffer ${clock_name}_root $trunk_master $x $y $net]
  foreach iterm [concat $macro_pins $register_pins] {
    $iterm disconnect
  }

  set pin_columns [lsort -real -index 1 [lmap iterm $macro_pins {list $iterm [lindex [pin_centre $iterm] 0]}]]
  set middle [expr {([lindex $pin_columns 0 1] + [lindex $pin_columns end 1]) / 2}]
  set west [add_branch ${clock_name}_west $root [list $x $y] [list $middle $strip_y]]
  dict for {iterm leaf} [add_tree ${clock_name}_ $west $middle $pin_columns] {
    $iterm connect $leaf
  }

  dict set strip_nets $clock_name {}
  dict set strip_lane_pins $clock_name [lmap iterm $macro_pins {
    expr {[[[$iterm getInst] getMaster] getName] eq $lane_master ? $iterm : [continue]}
  }]
  dict set strip_registers $clock_name $register_pins
  if {[llength $register_pins]} {
    set registers [add_buffer ${clock_name}_registers $trunk_master {*}[centre $register_pins] $root]
    foreach iterm $register_pins {
      $iterm connect $registers
    }
    dict set strip_nets $clock_name [$registers getName]
  }
  puts "$clock_name: [llength $macro_pins] macro pins on a strip tree, [llength $register_pins] registers"
}

detailed_placement
estimate_parasitics -placement

# leaf trees below the gate stages; the other clocks get their trees in the same call
set other_nets {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[dict exists $strip_nets $clock_name]} {
    lappend other_nets {*}[dict get $strip_nets $clock_name]
  } elseif {$clock_name ne $clock_trunk} {
    foreach source [get_property $clock sources] {
      lappend other_nets [get_full_name $source]
    }
  }
}
clock_tree_synthesis -clk_nets [concat $leaf_nets $other_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the lane's own insertion delay at the slow corner, midway between its shortest and longest path
proc lane_latency {pin} {
  global macro_libs lane_master
  foreach lib $macro_libs(slow) {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp "cell *\\(\"?$lane_master\"?\\)" $text]} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text]
    set body [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
    set values {}
    foreach kind {min max} {
      regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> value
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  }
  error "no clock tree path for $lane_master/$pin"
}

proc arrival {iterm {clock ""}} {
  if {$clock eq ""} {
    set clock $::clock_trunk
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [expr {[dict get $times $clock slow] * 1e12}]
}

proc mean_arrival {iterms} {
  set times [lmap iterm $iterms {
    expr {[set time [arrival $iterm]] eq "" ? [continue] : $time}
  }]
  if {![llength $times]} {
    puts "no $::clock_trunk arrival at [[lindex $iterms 0] getInst] and [expr {[llength $iterms] - 1}] more"
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc input_of_stage {stage} {
  if {[dict exists $::gate_clock_pin_of_master [[$stage getMaster] getName]]} {
    return [$stage findITerm [dict get $::gate_clock_pin_of_master [[$stage getMaster] getName]]]
  }
  return [input_of $stage]
}

# delay cells ahead of a stage, placed on it
proc add_pads {stage masters} {
  if {![llength $masters]} {
    return
  }
  set input [input_of_stage $stage]
  set net [$input getNet]
  lassign [$stage getLocation] x y
  foreach master $masters {
    set name [plain_name [$stage getName]]_pad[incr ::pad_count]
    set net [add_buffer $name [[ord::get_db] findMaster $master] [microns $x] [microns $y] $net]
    dict lappend ::pads $master [driver_of $net]
  }
  $input disconnect
  $input connect $net
}

# the slowest cell as often as it fits, then the cell that comes nearest to the rest
proc pad_cells {delay} {
  set slowest [lindex [dict keys $::pad_delay] 0]
  set cells {}
  while {$delay >= [dict get $::pad_delay $slowest]} {
    lappend cells $slowest
    set delay [expr {$delay - [dict get $::pad_delay $slowest]}]
  }
  set best ""
  set best_error $delay
  dict for {master step} $::pad_delay {
    set error [expr {$delay - $step}]
    if {abs($error) < abs($best_error)} {
      set best $master
      set best_error $error
    }
  }
  if {$best ne ""} {
    lappend cells $best
  }
  return $cells
}

proc pad_sum {cells} {
  return [tcl::mathop::+ 0.0 {*}[lmap master $cells {dict get $::pad_delay $master}]]
}

# Every gate stage and sram branch is brought to the latest stage's mean register arrival, and each lane
# pin to that arrival less the lane's own insertion delay. What all the branches of a tile lack goes
# ahead of its tap, and the rest ahead of each branch. The second pass keeps the first pass's target,
# so that a branch that came out late does not pull the others after it, and takes each delay cell's
# measured delay.
set pad_count 0
set pads {}
set pad_delay $clock_trunk_pad_cells
foreach pass {1 2} {
  sta::worst_slack_cmd max
  dict for {master insts} $pads {
    set delays [lmap inst $insts {expr {[arrival [output_of $inst]] - [arrival [input_of $inst]]}}]
    dict set pad_delay $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }

  set branches {}
  foreach entry $stages {
    lassign $entry stage iterms tile
    set time [mean_arrival $iterms]
    if {$time ne ""} {
      lappend branches [list $stage $time $tile]
    }
  }
  foreach {iterm buffer} $lane_branches {
    lappend branches [list $buffer [expr {[arrival $iterm] + [lane_latency [[$iterm getMTerm] getName]]}] lane]
  }
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
  }

  set before [llength [concat {*}[dict values $pads]]]
  set shifts {}
  dict for {tile tap} $tap_buffers {
    set times [lmap branch $branches {expr {[lindex $branch 2] eq $tile ? [lindex $branch 1] : [continue]}}]
    if {[llength $times]} {
      set cells [pad_cells [expr {max(0, $target - [tcl::mathfunc::max {*}$times])}]]
      add_pads $tap $cells
      dict set shifts $tile [pad_sum $cells]
    }
  }
  set at_taps [expr {[llength [concat {*}[dict values $pads]]] - $before}]
  foreach branch $branches {
    lassign $branch stage time tile
    set shift [expr {[dict exists $shifts $tile] ? [dict get $shifts $tile] : 0}]
    add_pads $stage [pad_cells [expr {$target - $time - $shift}]]
  }
  puts [format "pass %d: target %.1f ps, earliest branch %.1f ps, %d delay cells at taps, %d at branches, delays %s" \
    $pass $target [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 1}]] $at_taps \
    [expr {[llength [concat {*}[dict values $pads]]] - $before - $at_taps}] \
    [join [lmap {master delay} $pad_delay {format "%s %.1f" $master $delay}] ", "]]
  estimate_parasitics -placement
}

# A strip clock reaches the top's registers from one buffer beside its root, about 200 ps at SS before
# the lanes' registers behind the strip tree, and the hops of the register ring between the two then
# need that much hold margin, which the lanes' timing views give only in part. Delay cells ahead of
# that buffer bring the top's registers to the lanes' mean register arrival.
sta::worst_slack_cmd max
foreach clock_name [dict keys $strip_registers] {
  set registers [dict get $strip_registers $clock_name]
  set lane_pins [dict get $strip_lane_pins $clock_name]
  if {![llength $registers] || ![llength $lane_pins]} {
    continue
  }
  set lane_times [lmap iterm $lane_pins {
    expr {[arrival $iterm $clock_name] + [lane_latency [[$iterm getMTerm] getName]]}
  }]
  set register_times [lmap iterm $registers {
    expr {[set time [arrival $iterm $clock_name]] eq "" ? [continue] : $time}
  }]
  set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set cells [pad_cells [expr {$lane_mean - $register_mean}]]
  add_pads [$block findInst ${clock_name}_registers] $cells
  puts [format "%s: top registers at %.1f ps, lanes' registers at %.1f ps, %d delay cells (%.1f ps)" \
    $clock_name $register_mean $lane_mean [llength $cells] [pad_sum $cells]]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
