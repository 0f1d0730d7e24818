# Routing a few nets on a routed database with every other wire held where it is.
#
# The detailed router rips up and moves the wires of nets that an eco round did not touch: the
# closing rounds of runs top-close-1 and top-close-2 each routed 3,834 nets again (the changed nets
# and those of every neighbouring cell) and took 2.5 to 4 hours, and the second stalled. The router
# takes the wires of special nets as fixed shapes and routes only the regular nets. Here every
# routed signal net that is not to be routed again becomes a special net for one global and
# detailed route: its wire's segments, vias and patches are copied as special boxes of the same
# size, and its own wire is detached from it and kept, since the router's write-back destroys the
# regular wire of every net. Afterwards the special boxes are deleted, the nets are regular again
# and get their own wires back. The router also computes the pin access of every cell afresh,
# since with the access points stored from the earlier routes it stopped on a segmentation fault
# while writing its result back (a probe on the eco stage's database, with and without clearing).

# The segments and vias of a wire, from odb's path iterator, which leaves out the router's patches
# (RECT): those are read from the wire's own data, where a patch is an opcode 14 with its first
# offset, then three operands (opcode 11) with the others, all relative to the point before it.
proc held_route_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $pshape]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # patches: the decoder gives the layer and point of each one, the raw data its offsets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set origins {}
  set point {}
  while {[set op [$decoder next]] != 12} {
    if {$op == 4 || $op == 5} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == 8} {
      lappend origins [list [$decoder getLayer] {*}$point]
    }
  }
  if {[llength $origins]} {
    set index 0
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        lassign [lindex $origins $index] layer x y
        set x1 [$wire getData $i]
        set y1 [$wire getData [expr {$i + 1}]]
        set x2 [$wire getData [expr {$i + 2}]]
        set y2 [$wire getData [expr {$i + 3}]]
        lappend shapes [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        incr index
      }
    }
    if {$index != [llength $origins]} {
      error "held_route: [[$wire getNet] getName]: $index patches in the wire's data, [llength $origins] from its decoder"
    }
  }
  return $shapes
}

# Makes every routed signal net special except those in keep (a dict of names); returns a list of
# {net wire} pairs, the wire detached from its net.
proc held_route_hold {block keep} {
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
        || [dict exists $keep [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [held_route_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape - layer x1 y1 x2 y2
        # a shape type other than NONE gives truncated ends, so that the router reads the box at its
        # own size, whichever side it takes for the width
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      }
      incr boxes
    }
    $net setSpecial
    # the router reads the guides of every net and stops on those of a net it does not route
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    lappend held [list $net $wire]
  }
  puts "held_route: [llength $held] nets held as special wiring ($boxes boxes)"
  return $held
}

proc held_route_release {held} {
  foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "held_route: the router wrote a wire on the held net [$net getName]"
    }
    $wire attach $net
  }
  puts "held_route: [llength $held] nets released with their own wires"
}

# The access points stored by the earlier routes, on every master and pin, are cleared.
proc held_route_clear_pin_access {block} {
  set last 0
  foreach inst [$block getInsts] {
    set last [expr {max($last, [$inst getPinAccessIdx])}]
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index <= $last} {incr index} {
        $master clearPinAccess $index
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

# The nets to free around the router's remaining violations (its -output_drc report): the nets that
# each violation names, and, for a radius (um) of zero or more, those of every cell within it. With
# max_pins above zero, only nets of at most that many pins are taken.
proc held_route_marker_nets {block report radius {max_pins 0}} {
  set dbu [$block getDefUnits]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        if {$max_pins <= 0 || [llength [$net getITerms]] + [llength [$net getBTerms]] <= $max_pins} {
          dict set names [$net getName] 1
        }
        break
      }
    }
  }
  set boxes {}
  set grow [expr {round($radius * $dbu)}]
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
      [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
  }
  set cells 0
  if {$radius < 0} {
    puts "held_route: [llength $boxes] violations; [dict size $names] nets named by them are freed"
    return $names
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set names [$net getName] 1
          }
        }
        incr cells
        break
      }
    }
  }
  puts "held_route: [llength $boxes] violations; [dict size $names] nets named by them or on $cells cells within $radius um are freed"
  return $names
}

# The routed nets with a wire shape over the given boxes (dbu, grown by grow) on the given routing
# levels: rectangles on those levels and vias whose bottom layer is one of them. A new, moved or
# resized cell needs its pins reached from M1 through V1 to M2; a held wire above them is a fixed
# shape to the router. In run top-close-3, 11 of the 13 shorts left lay within 0.3 um of such a
# cell, each between a net routed again and a held one. Nets of more than max_pins pins are not
# taken and are listed. Clock nets are not taken: the first run that used this (retouch stage, run
# top-close-4) freed 17 clock nets so, and 20 of its 56 violations were spacings of one of them,
# routed again with its double-spacing rule through the strip between the lanes and the srams.
proc held_route_footprint_nets {block boxes grow levels max_pins} {
  set bucket 5000
  set table {}
  set index 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set grown [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    lassign $grown x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
        dict lappend table $bx,$by $grown
      }
    }
  }
  set names {}
  set large {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL"
        || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    foreach shape [held_route_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        set level [[$via getBottomLayer] getRoutingLevel]
        set x1 $x
        set y1 $y
        set x2 $x
        set y2 $y
      } else {
        lassign $shape - layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
      }
      if {$level ni $levels} {
        continue
      }
      for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket && !$hit} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket && !$hit} {incr by} {
          if {![dict exists $table $bx,$by]} {
            continue
          }
          foreach near [dict get $table $bx,$by] {
            lassign $near nx1 ny1 nx2 ny2
            if {$x2 >= $nx1 && $x1 <= $nx2 && $y2 >= $ny1 && $y1 <= $ny2} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} {
        lappend large [$net getName]
      } else {
        dict set names [$net getName] 1
      }
    }
  }
  puts "held_route: [dict size $names] nets have wires over [llength $boxes] boxes; [llength $large] more of over $max_pins pins are held: $large"
  return $names
}

# Guides over a routed net's own wire, for a net freed around a violation (the retouch stage's
# cleanup rounds): the router then searches near where the net ran, which the held wires leave
# free, in place of a global route that sees none of them. Each segment and via gets a guide on
# its layers, grown by one gcell and kept within the die.
proc held_route_wire_guides {block names} {
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set die [$block getDieArea]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $net clearGuides
    set seen {}
    foreach shape [held_route_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        set box [list $x $y $x $y]
      } else {
        lassign $shape - layer x1 y1 x2 y2
        set layers [list $layer]
        set box [list $x1 $y1 $x2 $y2]
      }
      lassign $box x1 y1 x2 y2
      set x1 [expr {max([$die xMin], $x1 - $step)}]
      set y1 [expr {max([$die yMin], $y1 - $step)}]
      set x2 [expr {min([$die xMax], $x2 + $step)}]
      set y2 [expr {min([$die yMax], $y2 + $step)}]
      foreach layer $layers {
        if {[$layer getType] ne "ROUTING" || [dict exists $seen [$layer getName],$x1,$y1,$x2,$y2]} {
          continue
        }
        dict set seen [$layer getName],$x1,$y1,$x2,$y2 1
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
        incr count
      }
    }
  }
  puts "held_route: $count guides over the wires of [llength $names] freed nets"
}

# Whether two masters have the same size and the same pin shapes, so that a cell swapped from one
# to the other in place keeps its nets' wires (the kit's L, R and SL cells of one function do; the
# check returns 0 for AND2x2 and AND2x4, and for BUFx2 and BUFx3).
proc held_route_same_pins {a b} {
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
