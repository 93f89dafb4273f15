# Placement: timing-driven global placement, repair, legalization
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)
source flow/corners.tcl
# Clear arcs on, so the reset-to-handshake bounds are timed as sign-off times them
set ::sta_preset_clear_arcs_enabled 1
read_sdc $::env(FUNC_SDC)
source flow/walker_margin.tcl
source $platform/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

# One tie cell for each tied pin, beside it. Synthesis leaves one tie cell of
# each kind for the whole block, and the test enables of the sixteen macro
# clock gates spread its low net over the die: at the tree stage of a trial
# run that net reached 404 ps of slew at a link bank's gate.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
estimate_parasitics -placement

# The func constraints hold scan_en, test_mode and bist_sel, and repair leaves
# a constant net alone, so their nets (10,000 SE pins, the reset bypasses and
# the macro multiplexers) get their buffers with the cases lifted.
set test_controls [list [get_ports scan_en] [get_pins u_tap.test_mode_q_reg/QN] [get_pins u_mbist.bist_sel_q_reg/QN]]
foreach control $test_controls {
  unset_case_analysis $control
}
# Every switching port gets a buffer of its own beside the pin, so that no
# port meets logic directly; scan_en's case is lifted here, since buffer_ports
# passes over an input under case analysis. Clock ports keep their trees.
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_tap.test_mode_q_reg/QN]
set_case_analysis 1 [get_pins u_mbist.bist_sel_q_reg/QN]
detailed_placement
global_connect

# Setup repair may swap to SLVT, which the flow otherwise keeps back, so that
# the share is spent only on failing paths (28% ceiling).
estimate_parasitics -placement
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -max_passes 200
bar_cells
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Timing
proc macro_pins {master instance_pattern pin_pattern} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    if {[string match $instance_pattern [string map {\\ ""} [get_full_name $cell]]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "name =~ $pin_pattern"]
    }
  }
  return $pins
}
set bank_out [macro_pins $bank_master * rd_out*]
set bank_address [macro_pins $bank_master * addr_in*]
set descriptor_out [macro_pins $regfile_master g_desc* rdata_out*]

foreach corner $corners {
  puts "\n== $corner: worst paths"
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}

puts "\n== both corners"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

puts "\n== ss: walker loop, bank output to bank address"
report_checks -corner ss -path_delay max -through $bank_out -to $bank_address -fields {fanout cap slew} -digits 1
puts "\n== ss: dequeue stage 2, descriptor output to bank address"
report_checks -corner ss -path_delay max -through $descriptor_out -to $bank_address -fields {fanout cap slew} -digits 1
puts "\n== ss: dequeue stage 3, bank output to response register"
report_checks -corner ss -path_delay max -through $bank_out -to [get_cells -quiet u_cmd.rsp_*] -fields {fanout cap slew} -digits 1

# Design
report_design_area
report_cell_usage -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $stage_dir/6_place.odb
write_verilog $stage_dir/6_place.v
