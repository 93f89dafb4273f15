# Flat RTL with its flop enables split out, for the enable profile
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set rtl $::env(PROFILE_RTL)
set out $::env(PROFILE_OUT)

# Kit cells and macros as black boxes
foreach vt {RVT LVT SLVT} {
  read_liberty -lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]] 0]
}
foreach macro {fakeram7_2048x39 fakeregfile_128x64} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# RTL, flattened by the reader
read_slang --top hollyford_bls $rtl/hollyford_bls_pkg.sv {*}[lsort [glob $rtl/bls_*.sv]] $rtl/hollyford_bls.sv
hierarchy -check -top hollyford_bls
chformal -remove

# Load enables, with each synchronous reset left inside its enable as a gate
# would see it. Logic is merged before and after, so that registers loaded on
# one condition share one enable net, but the flops themselves stay apart.
# Tcl's own proc command hides the Yosys pass of that name.
yosys proc
opt_clean
opt_merge t:*dff* %n
opt_dff -nosdff
opt_merge t:*dff* %n
opt_clean

write_json $out/design.json
