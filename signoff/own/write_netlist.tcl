source flow/platform.tcl
set database $::env(DATABASE)
set netlist $::env(NETLIST)
if {![file isfile $database]} {
  error "$database is missing"
}

# the kit's libraries come first, because openroad writes spef in the units of the first one read
foreach lib [kit_libs slow] {
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist

# placement estimate, before routing
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
  source $kit/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE)
  if {![file isfile $::env(ESTIMATE)] || [file size $::env(ESTIMATE)] == 0} {
    error "no parasitics written to $::env(ESTIMATE)"
  }
}
