# Memory BIST at speed
set mode mbist
set constraints [file dirname [file dirname [info script]]]
source $constraints/clocks.sdc
source $constraints/controls.sdc

# Test mode off: the MBIST instruction leaves the TAP's test-mode register low
hold_control u_tap.test_mode_q_reg test_mode 0

# Scan enable low, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# BIST select on: the engine owns every macro input while the march runs
hold_control u_mbist.bist_sel_q_reg bist_sel 1

source $constraints/environment.sdc
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/ring.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
