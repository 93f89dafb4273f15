# East edge: egress scheduler, dequeue and free, on core_clk

set inputs [get_ports {deq_valid deq_queue* free_valid free_cell*}]
set outputs [get_ports {deq_ready deq_rsp_valid deq_rsp_cell* deq_rsp_eop deq_rsp_status* free_ready}]

if {$mode eq "scan_shift"} {
  # In shift every flop takes its scan input and the egress scheduler is idle,
  # so these ports have no budget. We bound them at one core period to keep
  # their paths timed.
  set_max_delay $max_crossing_delay -ignore_clock_latency -from $inputs
  set_max_delay $max_crossing_delay -ignore_clock_latency -to $outputs
} else {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 590 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 590 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
