# Scan shift at 100 MHz
set mode scan_shift
set constraints [file dirname [file dirname [info script]]]
source $constraints/clocks.sdc
source $constraints/controls.sdc

# Test mode on: the SCAN instruction holds the TAP's test-mode register high
# for the whole of scan test, so the core and ring reset synchronizers pass
# their reset pins straight through. Test mode does not touch the clock
# gates: scan_en, held high below, opens every register gate through its
# test enable, and the macro gates, whose test enable is tied low, stay on
# their access enables.
hold_control u_tap.test_mode_q_reg test_mode 1

# Scan enable high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# BIST select stays free, since scan loads its register with either value

source $constraints/environment.sdc
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/ring.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
