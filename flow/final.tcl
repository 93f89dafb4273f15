# Final database, netlist, DEF, parasitics and timing with extracted wires
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)
source flow/corners.tcl

# Written before extraction, which drops the router's patches
global_connect
write_db $stage_dir/10_final.odb
write_def $stage_dir/10_final.def
write_verilog $stage_dir/10_final.v
write_verilog -include_pwr_gnd $stage_dir/10_final_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/10_final.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/10_final.spef
}

# Constraints after the parasitics, as sign-off reads them
set ::clock_tree_built 1
# Clear arcs on, so the reset-to-handshake bounds are timed as sign-off times them
set ::sta_preset_clear_arcs_enabled 1
read_sdc $::env(FUNC_SDC)

foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "final: %s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
foreach corner $corners {
  puts "\n== $corner: worst paths"
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
