# South edge: register ring, on ring_clk

set inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* ring_irq}]

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
