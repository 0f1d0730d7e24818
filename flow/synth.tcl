yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/platform.tcl
source flow/config/$level.tcl

# kit cells and macros as black boxes
foreach lib [kit_libs slow] {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib

# rtl
set slang_args [list --keep-hierarchy --top $top]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# black boxes are instantiated with their defaults, and the netlist readers downstream take no parameters
foreach module $synth_blackboxes {
  foreach parameter $synth_blackbox_parameters {
    setparam -unset $parameter "t:$module"
  }
}

# units keep their own modules through mapping, so that every cell carries its unit's name
foreach unit $synth_units {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
flatten

# map arrays to word registers before synth can widen them, because a widened array renames its
# flops by row (u_chien.carry[1][0] would hold word 4, bit 0) and the rtl check pairs flops by name
memory -nowiden

# opt_merge and wreduce fold registers that always hold the same value into one, under one name, and
# the rtl check then finds the other rtl registers without a partner. where the level asks for it,
# each register bit stays a cell of its own until mapping, and only unread ones are removed.
set keep_registers [expr {[info exists synth_keep_registers] && $synth_keep_registers}]
if {$keep_registers} {
  simplemap {t:$*dff*}
  setattr -set keep 1 {t:$_*DFF*}
}
synth -top $top -run :fine
synth -top $top -run fine: -noabc
if {$keep_registers} {
  setattr -unset keep {t:$_*DFF*}
}
opt_clean -purge

# registers take the names of the signals that they hold
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
set lib_dont_use {}
foreach pattern $dont_use {
  lappend lib_dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$lib_dont_use
opt

# logic, mapped for delay against the level's fastest clock and then recovered for area
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load $synth_load_ff"
close $constraints
set template [open flow/abc.script]
set script [open $out/abc.script w]
puts -nonewline $script [string map [list "{D}" $synth_delay_ps] [read $template]]
close $script
close $template
set lib_args {}
foreach lib [kit_libs slow] {
  lappend lib_args -liberty $lib
}
abc -script $out/abc.script {*}$lib_args {*}$lib_dont_use -constr $out/abc.constr
opt_clean -purge
tee -o $out/synth_units.txt stat -top $top {*}$lib_args

# one flat netlist
setattr -mod -unset keep_hierarchy
flatten

# mapped cells keep their unit's instance name, so that counts and paths lead back to the rtl
yosys cd $top
set index 0
foreach cell [split [string trim [tee -q -s result.string select -list "c:\$flatten*"]] "\n"] {
  set name [string range $cell [string length $top/] end]
  if {[regexp {^\$flatten\\([^.$]+)\.} $name -> unit]} {
    yosys rename $name "\\$unit._[incr index]_"
  }
}
yosys cd ..
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y
opt_clean -purge
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
