# Test controls held by case analysis

# Holds a test control at a value. Kit flops drive QN alone, so we hold the
# register's QN at the inverse. Where the netlist lacks the register's name,
# we hold the driver of the control's net instead.
proc hold_control {register net value} {
  set pin [get_pins -quiet $register/QN]
  if {[llength $pin] == 1} {
    set value [expr {!$value}]
  } elseif {[llength [get_nets -quiet $net]] == 1} {
    set pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  }
  if {[llength $pin] != 1} {
    error "test control $net: neither the register $register nor a driver of the net is in the netlist"
  }

  set_case_analysis $value $pin
}
