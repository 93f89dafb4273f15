# West edge: ingress writer, enqueue and allocate, on core_clk

set inputs [get_ports {enq_valid enq_queue* enq_cell* enq_eop alloc_ready}]
set outputs [get_ports {enq_ready alloc_valid alloc_cell*}]

if {$mode eq "scan_shift"} {
  # In shift every flop takes its scan input and the ingress writer is idle, so
  # these ports have no budget. We bound them at one core period to keep their
  # paths timed.
  set_max_delay $max_crossing_delay -ignore_clock_latency -from $inputs
  set_max_delay $max_crossing_delay -ignore_clock_latency -to $outputs
} else {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 470 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 470 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
