# South edge: TAP, on tap_tck

# The tester drives TMS and TDI and samples TDO on the rising edge
set budget [expr {0.4 * 40000}]
set outside [at_mean_arrival tap_tck]
set_input_delay {*}$outside -max $budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max $budget [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]
