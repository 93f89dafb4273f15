# Resets

set resets [get_ports {core_rst_n ring_rst_n tap_trst_n}]

# Every reset is asynchronous. It clears its own synchronizer, and in scan test
# it also reaches the flops' synchronous resets through the synchronizer's
# bypass. The TAP reset also clears the TAP's own flops at once, through its
# synchronizer's output, so that TRST acts with TCK stopped. We bound each
# path at one core period from the pin.
set_max_delay $max_crossing_delay -ignore_clock_latency -from $resets

# An asynchronous reset has no hold relation to any clock edge
set_false_path -hold -from $resets

# Reset to handshake outputs
# The core and ring synchronizers' outputs fall with their pins and gate the
# handshake outputs, so that no port completes a transfer on the edge after a
# reset is asserted. Outside scan test the path runs through the asynchronous
# clear of the synchronizer's output flop, which the timer follows only with
# preset and clear arcs enabled (sta_preset_clear_arcs_enabled). Sign-off
# enables them in the functional and MBIST modes. In scan test the bypass
# takes the pin straight to the outputs.
set core_handshake [get_ports {enq_ready alloc_valid deq_ready deq_rsp_valid free_ready}]
set ring_handshake [get_ports {ring_in_ready ring_out_valid}]

if {$mode in {scan_shift scan_capture}} {
  # The tester holds the resets still through shift and capture and no
  # neighbor reads the handshake, so these paths are not timed in scan test
  set_false_path -from [get_ports core_rst_n] -to $core_handshake
} else {
  # One core period from the pin to the neighbor's flop, so the timer takes
  # the port's output budget off the bound
  set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_ports core_rst_n] -to $core_handshake

  # The TAP reset clears the TDO flop through its synchronizer. The tester
  # samples TDO only in a shift state, several TCK edges after the TAP reset
  # is released, so that path is not timed.
  set_false_path -from [get_ports tap_trst_n] -to [get_ports tap_tdo]
}

# The ring's 4 ns output budget is longer than the one core period that a
# bound may have, and the timer takes it off any bound that ends at the port
# (a bound to an inner pin stops every path through that pin). We cut the
# ring reset's paths to the ring handshake in every mode. Outside scan test
# make reset-handshake holds their pin-to-port delay to one core period.
set_false_path -from [get_ports ring_rst_n] -to $ring_handshake
