yosys -import

set out_dir $::env(TOP_DIR)
set top hte

# cells as black boxes
foreach lib $::env(LIBS_SS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# lanes stay black boxes; their RTL is parsed for the ports but not elaborated
read_slang --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions \
  --blackboxed-module hte_lane {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top $top

# The hierarchy is kept, so that every cell, logic as well as flops, carries the path of
# its module instance; the floorplan's guides and the scan swap find them by it.
synth -top $top -run :fine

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
dfflibmap -liberty $::env(TOP_DFF_LIB) {*}$dont_use
opt

setundef -zero

# logic mapped for delay over LVT, RVT and SLVT
set constr $out_dir/abc.constr
set stream [open $constr w]
puts $stream "set_driving_cell $::env(ABC_DRIVER)"
puts $stream "set_load $::env(ABC_LOAD_FF)"
close $stream

set liberty_args {}
foreach lib $::env(LIBS_ABC) {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge

# the clock gate of the RTL joins the flops in LVT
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

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
exec python3 flow/top/scopes.py $out_dir/1_synth.v $top > $out_dir/1_synth.scopes
