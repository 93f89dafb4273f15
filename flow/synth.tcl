# Synthesis: flat, ASAP7 cells at the slow corner
yosys -import
source flow/settings.tcl

set stage_dir $::env(STAGE_DIR)
set slow_libs [kit_libs $synth_vts SS]
set flop_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_*.lib] 0]

# Kit cells and macros as black boxes
foreach lib [concat [kit_libs $all_vts SS] $macro_libs] {
  read_liberty -lib -ignore_miss_func $lib
}

# RTL
read_slang -top $design rtl/hollyford_bls_pkg.sv {*}[lsort [glob rtl/bls_*.sv]] rtl/hollyford_bls.sv
hierarchy -check -top $design

# Assertions are for simulation
chformal -remove

# Macros stay, whatever their loads
setattr -set keep 1 {*}[lmap master $macro_masters {string cat t: $master}]

# Generic synthesis
synth -top $design -flatten -run :fine
opt -full
synth -top $design -run fine:check

# Flop names follow their output signals
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt_clean

# Logic
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $core_period_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Constants and port feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
insbuf -buf {*}$port_buffer
opt_clean -purge
check -assert

# Reports
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $stage_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $stage_dir/1_synth.v
