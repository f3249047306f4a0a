yosys -import

set out_dir $::env(LANE_DIR)
set top $::env(LANE_TOP)

# cells as black boxes
foreach lib $::env(LIBS_SS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(LANE_RTL)
setattr -unset init
hierarchy -check -top $top

synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# module of every flattened scope, for the macro query
set stream [open $out_dir/1_synth.scopes w]
foreach scope [tee -q -s result.string select -list {t:$scopeinfo}] {
  set name [lindex [split $scope /] 1]
  set module [lindex [split [rtlil::get_attr -string $top $name module] {$}] 0]
  puts $stream "$name $module"

  # synchroniser flops are marked here and kept out of the chains
  if {$module in {hte_sync hte_reset_sync}} {
    set prefix "\$flatten\\[join [split $name .] .\\]."
    setattr -set synchroniser 1 {t:$*dff*} "n:$prefix*" %i
  }
}
close $stream

synth -top $top -run fine: -noabc
opt -purge

# flop names follow their registers, bit by bit, for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# flops from LVT, each with a scan twin
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(LANE_DFF_LIB) {*}$dont_use
opt

setundef -zero

# combinational logic mapped for delay over every Vt
set constr $out_dir/abc.constr
set stream [open $constr w]
puts $stream "set_driving_cell $::env(ABC_DRIVER)"
puts $stream "set_load $::env(ABC_LOAD_FF)"
close $stream

set liberty_args {}
foreach lib $::env(LIBS_ABC) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge

# the clock gate that the RTL instantiates moves to LVT with the flops
chtype -map ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L

hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)

tee -o $out_dir/reports/synth_check.txt check
set stat_args {}
foreach lib $::env(LIBS_SS) {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

set stream [open $out_dir/1_synth.synchronisers w]
foreach flop [tee -q -s result.string select -list a:synchroniser] {
  puts $stream [lindex [split $flop /] 1]
}
close $stream

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
