# Clocks, in ps

# The tester runs the core at 100 MHz during shift
if {$mode eq "scan_shift"} {
  set core_period 10000
} else {
  set core_period 1176
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Bound on crossings and asynchronous inputs: one core period at speed
set max_crossing_delay 1176

# Ideal before the tree, propagated after it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
