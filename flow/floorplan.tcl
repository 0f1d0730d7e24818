source flow/common.tcl

read_verilog $out/synth.v
link_design $top
read_constraints
check_constraints

# die, core and rows
lassign $die_area die_x1 die_y1 die_x2 die_y2
set core_area [list [expr {$die_x1 + $core_space}] [expr {$die_y1 + $core_space}] \
  [expr {$die_x2 - $core_space}] [expr {$die_y2 - $core_space}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $kit/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# the notch belongs to another block: no rows, cells, wires or power in it, and the rows keep a margin from it
# so that their rails stay out of it too
if {[info exists notch]} {
  lassign [lmap value $notch {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2
  set margin [expr {round($notch_margin * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y1 - $margin || [$box xMax] <= $notch_x1 - $margin} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set width [$row_site getWidth]
    set sites [expr {($notch_x1 - $margin - [lindex $origin 0]) / $width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $width
  }
  odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer $notch_x1 $notch_y1 $notch_x2 $notch_y2
    }
  }
}

# macros
if {[llength $macro_lefs]} {
  source flow/macro_place.tcl
}

# taps, with the rows cut back around every macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by edge, the first rule that names a port wins
set free_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend free_ports [$bterm getName]
  }
}
foreach {patterns region} $pin_regions {
  set names {}
  foreach name $free_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set free_ports [lmap name $free_ports {if {$name in $names} continue; set name}]
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region $region
  }
}
if {[llength $free_ports]} {
  error "ports without an edge: $free_ports"
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$pin_exclude

report_design_area
save_checkpoint floorplan
