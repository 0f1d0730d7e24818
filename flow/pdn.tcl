source flow/common.tcl
load_checkpoint scan
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# horizontal straps from the leg's south edge up, so that none run over the partitions
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set leg_straps [expr {[info exists pdn_leg_straps] ? $pdn_leg_straps : {}}]
foreach {layer width spacing pitch first} $leg_straps {
  set leg_bottom [lindex $leg 1]
  set count [expr {int(($core_top - $leg_bottom - $first - 2 * $width - $spacing) / $pitch) + 1}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$leg_bottom - $core_bottom + $first}] -number_of_straps $count
}
# horizontal straps from the core's south edge up to the leg, so that the cells between and above the
# partitions reach the top straps within one strap pitch
set south_straps [expr {[info exists pdn_south_straps] ? $pdn_south_straps : {}}]
foreach {layer width spacing pitch offset} $south_straps {
  set leg_bottom [lindex $leg 1]
  set count [expr {int(($leg_bottom - $core_bottom - $offset - 2 * $width - $spacing) / $pitch) + 1}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count
}
foreach pair $pdn_connects {
  add_pdn_connect -grid core -layers $pair {*}[pdn_cut_pitch $pair]
}

# macros
foreach {name cells halo straps connects} $pdn_macro_grids {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
  foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach pair $connects {
    add_pdn_connect -grid $name -layers $pair {*}[pdn_cut_pitch $pair]
  }
}

pdngen

# every supply pin must reach the grid
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_checkpoint pdn
