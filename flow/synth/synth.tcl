yosys -import

set level $::env(LEVEL)
set build build/$level
source flow/lib/kit.tcl
source flow/$level/setup.tcl

set period_ps 909

# LIBRARIES
# Every cell is mapped from the slow corner's RVT Liberty. Faster flavours come later, and only on
# the paths that repair finds short of time, so that RVT stays the base of the Vt mix.
set cell_libs [kit_liberty slow $vt_base 1]
set liberty_args {}
foreach file $cell_libs {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach file $cell_libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $file
}
foreach name $macro_names {
  read_liberty -lib -ignore_miss_dir -setattr blackbox [kit_macro_liberty $name]
}

# SOURCES
# A level with its own design file reads only the sources listed there, so that the tile does not
# follow changes of the top's RTL
set sources [exec python3 flow/lib/sources.py $level]
set slang_args [list --top $design_top --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init

hierarchy -check -top $design_top

# A hardened block keeps only its ports, since the netlist readers of OpenROAD and OpenSTA take no
# parameters on an instance
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# Adders use the Kogge-Stone carry network, and no full-adder cells are extracted: the kit's FAx1
# and HAxp5 are slow at the slow corner, and ABC builds faster sums from simple gates.
synth -top $design_top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# REGISTER NAMES
# Each register bit is named after the wire it drives, so the netlist matches the RTL by name
splitnets -driver
yosys rename -wire {t:$_DFF*} {t:$_SDFF*}

# FLOPS
dfflibmap {*}$liberty_args {*}$dont_use_args
opt -purge

# LOGIC
# ABC balances the logic by SOP restructuring before it maps for delay. On a 43-bit three-input
# sum this took the path from 880 to 490 ps at the slow corner, against ABC's default script.
# It sizes against a BUFx4 driver and about four BUFx2 inputs of load.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [kit_cell BUFx4 $vt_base]"
puts $constraints "set_load 3.9"
close $constraints

setundef -zero
abc {*}$liberty_args {*}$dont_use_args -D $period_ps -constr [file normalize $build/abc.constr] -script [file normalize flow/synth/abc.script]
splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1 $vt_base] H -locell [kit_cell TIELOx1 $vt_base] L
insbuf -buf [kit_cell BUFx2 $vt_base] A Y

# CHECKS AND REPORTS
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
