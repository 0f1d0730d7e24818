source flow/common.tcl
load_checkpoint floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# every flop takes its scan twin, with the scan input left open until the chains are stitched
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      error "[$inst getName]: $master has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

report_design_area
save_checkpoint scan
