yosys -import
source flow/platform.tcl

set build $::env(FLOW_BUILD)
set period $::env(FLOW_PERIOD_PS)
file mkdir $build

# cells and macros as black boxes
foreach lib [concat $stdcell_libs [list $sequential_lib $clock_gate_lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top sgs --ignore-assertions --compat=vcs \
  -j $::env(FLOW_THREADS) {*}$::env(FLOW_RTL)
# the kit's flops have no initial value
setattr -unset init
hierarchy -check -top sgs

# generic synthesis, flat, without the stock adder map
synth -top sgs -flatten -noabc
opt -purge

# registers keep their RTL names for equivalence
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt
setundef -zero

# delay-driven mapping at the clock period, each output loaded by about
# four buffer inputs
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $driver_cell"
puts $channel "set_load 3.9"
close $channel

set liberty_args {}
foreach lib $stdcell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $period -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$driver_cell A Y

tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$liberty_args -liberty $sequential_lib -liberty $clock_gate_lib \
  {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
