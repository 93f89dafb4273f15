# Global route: congestion, repair on routed parasitics, antennas, fillers
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source $platform/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells

proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "grt: %-14s %s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# First route
# On a congested run the database is still written, so that the congestion
# map can be read before anything else is tried.
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose} message]} {
  write_db $stage_dir/8_grt_congested.odb
  error "grt: $message"
}
estimate_parasitics -global_routing

# Constraints on the routed estimate, as sign-off reads them on its extraction:
# the port budgets' reference register is chosen as they are read
set ::clock_tree_built 1
# Clear arcs on, so the reset-to-handshake bounds are timed as sign-off times them
set ::sta_preset_clear_arcs_enabled 1
read_sdc $::env(FUNC_SDC)
source flow/walker_margin.tcl
report_corners "first route"

# Slew and load, with the test controls' cases lifted as in placement
set test_controls [list [get_ports scan_en] [get_pins u_tap.test_mode_q_reg/QN] [get_pins u_mbist.bist_sel_q_reg/QN]]
foreach control $test_controls {
  unset_case_analysis $control
}
# Margins of 20% on slew and 10% on load: on the low layers the estimate ran
# short of extraction, so that in run 11 the far loads of net21788 (45 loads
# on M1 to M3) read 264.5 ps of slew at FF at global route and 332.6 ps
# extracted, against 320
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_tap.test_mode_q_reg/QN]
set_case_analysis 1 [get_pins u_mbist.bist_sel_q_reg/QN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt
estimate_parasitics -global_routing
report_corners "after design"

# Setup, then hold at both corners
# Setup is repaired to a margin: from global route to extraction run 09 lost
# 44.5 ps at SS, on the wires (place21746 on the walker loop went from 12.9 to
# 15.7 fF and from 138 to 177 ps), while launch and capture clocks moved
# alike. Hold gets 15 ps: run 09 lost 7.5 ps of FF hold in routing.
set setup_margin 45
set hold_margin 15
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin -max_passes 100
bar_cells

# The kit's hold buffers (HB*xp67) are freed for hold repair alone. With
# BUFx2 alone, one pass left the port registers, clocked up to 55 ps after
# the mean that the port budgets count from, short of hold.
# The BIST select's case is lifted for hold, so that the MBIST registers'
# paths into the macros, which only the mbist and scan modes time, are
# repaired too: run 10 missed hold from u_mbist.rf_wen_q[4] into a regfile's
# wen_in by 22.6 ps at FF in those modes.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
unset_case_analysis [get_pins u_mbist.bist_sel_q_reg/QN]
repair_timing -hold -hold_margin $hold_margin -max_passes 100
set_case_analysis 1 [get_pins u_mbist.bist_sel_q_reg/QN]
bar_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt
estimate_parasitics -global_routing
report_corners "after timing"

# Timing again on the routes after legalization: in run 11 hold repair ended
# at +11.7 ps, and once its buffers were legalized and routed again a scan
# input (scan_in[1] to a chain head) stood at -5.0 ps at FF, which routing
# then took to -13.4 ps
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin -max_passes 100
bar_cells
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
unset_case_analysis [get_pins u_mbist.bist_sel_q_reg/QN]
repair_timing -hold -hold_margin $hold_margin -max_passes 100
set_case_analysis 1 [get_pins u_mbist.bist_sel_q_reg/QN]
bar_cells

# Slew and load once more, on the routes after timing repair: in run 10 a
# placement buffer 160 um from its load ended at 367 ps of slew against 320,
# since repair and legalization came after the first pass
foreach control $test_controls {
  unset_case_analysis $control
}
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_tap.test_mode_q_reg/QN]
set_case_analysis 1 [get_pins u_mbist.bist_sel_q_reg/QN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_final.rpt
estimate_parasitics -global_routing
report_corners "second pass"

# Hold cells on failing setup paths
# A hold cell that hold repair puts in front of a scan input and a logic load
# together delays the logic path too. In run 20, hold29333 (HB4xp67, 138 ps)
# drove both u_link_array.rd_row_q[5]_reg/SI and the first gate of a path to
# a regfile's write data, and the second pass ended at -70.9 ps of setup at
# SS. The load on the failing path is given back to the hold cell's input
# net, and the cell keeps its other loads. On run 20's global route database
# that took setup from -77.8 to +21.1 ps at SS, and hold stayed where it was
# at both corners (a trial of ours, not committed).
# No repair follows in this session: after these edits OpenROAD's repair
# commands stop with EST-0104 (inconsistent parasitics state), and a removed
# hold cell put back by insert_buffer crashed in legalization. A hold miss
# that a given-back load causes is reported below, and the routed stages
# repair hold in sessions of their own.
proc give_back_hold_loads {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach path_end [find_timing_paths -corner ss -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    # Neighbouring pins of a path on one net, in either order: a hold
    # cell's output and a load on another cell
    set pins [[$path_end path] pins]
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set first [lindex $pins [expr {$i - 1}]]
      set second [lindex $pins $i]
      foreach {driver_pin load_pin} [list $first $second $second $first] {
        if {![$driver_pin is_driver] || ![$load_pin is_load]} {
          continue
        }
        set driver [$driver_pin instance]
        set load [$load_pin instance]
        if {$driver eq "NULL" || $load eq "NULL" || $driver eq $load || ![string match hold* [get_full_name $driver]]} {
          continue
        }
        set key [list [get_full_name $driver] [get_full_name $load] [get_name [$load_pin port]]]
        if {$key ni $pairs} {
          lappend pairs $key
        }
      }
    }
  }
  foreach key $pairs {
    lassign $key hold_name load_name port
    set input_net NULL
    foreach iterm [[$block findInst $hold_name] getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set load [[$block findInst $load_name] findITerm $port]
    if {$input_net eq "NULL" || $load eq "NULL"} {
      error "grt: $hold_name or $load_name/$port not found in the database"
    }
    $load disconnect
    $load connect $input_net
    puts "grt: $load_name/$port given back from $hold_name to [$input_net getName]"
  }
  return [llength $pairs]
}

for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set given [give_back_hold_loads]
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$given == 0} {
    puts "grt: no hold cell on a failing setup path"
    break
  }
  report_corners "given back $round"
}

# Antennas
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing; it stays in so that a rule set with rules is checked.
check_antennas -report_file $stage_dir/antennas.rpt

# Fillers and decaps before detailed routing, so that no wire is drawn first
# Each flavor's cells take fillers of their own flavor
set filler_cells {}
foreach flavor {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Timing
foreach corner $corners {
  puts "\n== $corner: worst paths"
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $stage_dir/8_grt.odb
