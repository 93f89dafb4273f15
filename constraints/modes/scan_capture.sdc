# Scan capture at speed
set mode scan_capture
set constraints [file dirname [file dirname [info script]]]
source $constraints/clocks.sdc
source $constraints/controls.sdc

# Test mode on: the SCAN instruction holds the TAP's test-mode register high
# for the whole of scan test, so the core and ring reset synchronizers pass
# their reset pins straight through. Test mode does not touch the clock
# gates: with scan_en low below, each register gate follows its load enable
# in the capture cycle, and each macro gate its access enable.
hold_control u_tap.test_mode_q_reg test_mode 1

# Scan enable low for the capture cycle, so every scan flop takes its
# functional input
set_case_analysis 0 [get_ports scan_en]

# BIST select low, so that capture times the macros' functional inputs. The
# patterns must load 0 into u_mbist.bist_sel_q_reg.
hold_control u_mbist.bist_sel_q_reg bist_sel 0

source $constraints/environment.sdc
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/ring.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
