proc macros_of {master} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc snap {value {up 0}} {
  global macro_grid
  set steps [expr {$value / $macro_grid}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$steps * $macro_grid}
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# lanes in a row along the south edge, lane 0 at the west, each under its own pma pins
lassign $lane_origin lane_x lane_y
set index 0
foreach lane [macros_of $lane_master] {
  place_at $lane [expr {$lane_x + $index * $lane_pitch}] $lane_y R0
  incr index
}

# srams in lane order at the east end of the leg, upright, pin edges facing in pairs across a shared channel;
# lane l writes sram l at x8, so lane 0's sram is the westmost
set srams [macros_of $sram_master]
set sram [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pairs [expr {[llength $srams] / 2}]
lassign $leg leg_x1 leg_y1 leg_x2 leg_y2
set row_width [expr {$pairs * $pair_width + ($pairs - 1) * $sram_back_gap}]
set row_x [snap [expr {$leg_x2 - $sram_margin - $row_width}]]
set row_y [snap [expr {$leg_y1 + ($leg_y2 - $leg_y1 - $sram_height) / 2}]]
foreach {west east} $srams {
  set east_x [snap [expr {$row_x + $sram_width + $sram_channel}]]
  place_at $west $row_x $row_y MY
  place_at $east $east_x $row_y R0
  set row_x [snap [expr {$east_x + $sram_width + $sram_back_gap}] 1]
}

# every macro inside the core, on the grid, apart from the others and in its orientation
set core [$block getCoreArea]
set grid [expr {round($macro_grid * $dbu)}]
set placed [concat [macros_of $lane_master] $srams]
foreach inst $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the $macro_grid um grid"
  }
  if {[$inst getOrient] ni [dict get $macro_orientations [[$inst getMaster] getName]]} {
    error "$name is [$inst getOrient]"
  }
  foreach other $placed {
    set next [$other getBBox]
    if {$other ne $inst && [$next xMin] < [$box xMax] && [$next xMax] > [$box xMin] && [$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} {
      error "$name overlaps [$other getName]"
    }
  }
}

# pma pins straight under the lane pins that they feed
foreach lane [macros_of $lane_master] {
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shape [$iterm getBBox]
    if {[$shape yMin] != [$lane_box yMin]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set layer [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
      set layer [[lindex $layer 0] getTechLayer]
      set width [expr {([$shape xMax] - [$shape xMin]) / double($dbu)}]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0] \
        -pin_size [list $width $pma_pin_length] -force_to_die_boundary
    }
  }
}
