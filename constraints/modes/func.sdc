# Functional mode
set mode func
set constraints [file dirname [file dirname [info script]]]
source $constraints/clocks.sdc
source $constraints/controls.sdc

# Test mode off: the TAP resets its test-mode register, and only the SCAN
# instruction sets it
hold_control u_tap.test_mode_q_reg test_mode 0

# Scan enable low, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# BIST select off: it resets low and only the MBIST instruction sets it, so the
# macros take their functional inputs
hold_control u_mbist.bist_sel_q_reg bist_sel 0

source $constraints/environment.sdc
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/ring.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
