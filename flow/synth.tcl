yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/settings/$level.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# technology cells the wrappers instantiate
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

set slang_args [list --top $level --ignore-assertions -D SYNTHESIS]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# yosys-slang hands a black box's generate variables down as parameters of its instances
foreach module $synth_blackboxes {
  set dumped [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
    setparam -unset $name t:$module
  }
}

# flatten below the level, keeping instance paths in the names
synth -top $level -flatten -run :coarse
yosys proc
yosys flatten

# registers that each instance of a module has for itself stay apart, although their inputs are equal: merged,
# one address register of the lane's ports drove all five macros from one port's channel (the macros' address
# slew of run signoff-2). they are marked again once techmap has split them into bits
proc keep_own_registers {kinds} {
  foreach source $::own_register_sources {
    setattr -set keep 1 $kinds a:src=*$source* %i
  }
}
keep_own_registers {t:$*dff*}
synth -top $level -flatten -run coarse:fine

# the fine stage, with the adder map, which only acts where techmap runs
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
keep_own_registers {t:$_*DFF*}
opt -fast
synth -top $level -noabc -run check:
chformal -remove
delete t:\$print
opt -purge

# flops keep their register names
splitnets
yosys rename -wire t:*DFF*

set liberty_args [list -liberty $slow_lib]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# delay-oriented mapping at the core clock
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D [expr {round($clock_period * 1000)}]

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $out/reports/synth_check.txt check
check -assert -mapped
tee -q -o $out/reports/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib

# cells without the buffers that abc adds and the floorplan removes
tee -q -a $out/reports/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
