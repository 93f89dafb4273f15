# Routed rebuffer: a buffer at the driver of each long wire on an SS setup
# path that still misses after the ECO, then a reroute of the touched nets
#
# In run 24 the ECO left four regfile write-data endpoints 6.8 to 8.2 ps short
# at SS, all behind one XNOR2x2 whose single load sat 60 um away across the
# bank pair's channel (17 fF of wire, 113 ps of slew at the load). The patch's
# timing repair had not buffered it. Each net on a failing path whose load
# sees more than rebuffer_slew, with at most rebuffer_fanout loads, gets
# rebuffer_cell at its driver, so that the driver sees a short wire and the
# buffer drives the long one.
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source $platform/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells
set block [ord::get_db_block]

# Extraction in a session of its own, as in the patch
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
file rename -force $stage_dir/extracted.spef $stage_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/routed.spef
}

set ::clock_tree_built 1
# Clear arcs on, so the reset-to-handshake bounds are timed as sign-off times them
set ::sta_preset_clear_arcs_enabled 1
read_sdc $::env(FUNC_SDC)
source flow/walker_margin.tcl

proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "rebuffer: %-8s %s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_corners "routed"

set setup_target 3.0
set rebuffer_slew 60.0
set rebuffer_fanout 2
set rebuffer_cell BUFx6f_ASAP7_75t_SL

# The instance of a name with or without the escapes before brackets
proc find_by_name {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ {}} $name]]
  }
  return $object
}

proc slew_ps {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Long wires on the failing paths, read before any edit
set ends [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 \
  -slack_max [expr {$setup_target * 1e-12}]]
set long {}
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] > $rebuffer_fanout} {
      continue
    }
    set load_slew [slew_ps $pin]
    set driver_slew [slew_ps $driver]
    if {$load_slew > $rebuffer_slew} {
      dict set long [get_full_name $net] [list [get_full_name $driver] [lmap load $loads {get_full_name $load}] \
        [format "%.1f" $driver_slew] [format "%.1f" $load_slew]]
    }
  }
}
puts "rebuffer: [llength $ends] SS setup endpoints under $setup_target ps, [dict size $long] long wires on their paths"
if {[dict size $long] == 0} {
  file copy -force $::env(STAGE_INPUT) $stage_dir/9_rebuffer.odb
  puts "rebuffer: nothing to buffer, the input database is written unchanged"
  exit
}

# Cells as routed, as in the patch
remove_fillers
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental
unset_dont_use [get_lib_cells *_SL]
set count 0
dict for {name entry} $long {
  lassign $entry driver loads driver_slew load_slew
  set buffer rebuffer_late_$count
  insert_buffer -buffer_cell $rebuffer_cell -load_pins [get_pins $loads] \
    -buffer_name $buffer -net_name rebuffer_late_net_$count
  # The new cell drives the first load's net, whatever name it was given
  set driver_inst [find_by_name Inst [file dirname $driver]]
  set load [lindex $loads 0]
  set load_inst [find_by_name Inst [file dirname $load]]
  if {$driver_inst eq "NULL" || $load_inst eq "NULL"} {
    error "rebuffer: no instance for $driver or $load"
  }
  set inst [[[[$load_inst findITerm [file tail $load]] getNet] getFirstOutput] getInst]
  if {[[$inst getMaster] getName] ne $rebuffer_cell} {
    error "rebuffer: $load is driven by [$inst getName], not by a new $rebuffer_cell"
  }
  set buffer [$inst getName]
  set location [$driver_inst getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  puts "rebuffer: $buffer on $name, driven by $driver ($driver_slew ps), loads [join $loads {, }] ($load_slew ps)"
  incr count
}
bar_cells

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to reroute: every net on a new cell, and the old net of every pin that
# moved to a new one
set touched {}
set stream [open $stage_dir/changes.csv w]
puts $stream "instance,before,after"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $now} {
      continue
    }
    foreach {pin net} [lindex $now 3] old_net [dict values [lindex $old 3]] {
      dict set touched $net 1
      dict set touched $old_net 1
    }
  } else {
    set old {{} {} {} {}}
    foreach {pin net} [lindex $now 3] {
      dict set touched $net 1
    }
  }
  puts $stream "$name,[lindex $old 0],[lindex $now 0]"
}
close $stream
set rerouted 0
foreach name [dict keys $touched] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "rebuffer: $count buffers inserted, listed in changes.csv; $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_rebuffer.rpt

set filler_cells {}
foreach flavor {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

source flow/route_rounds.tcl
if {$route_markers > 0 || $route_violations > 0} {
  error "rebuffer: detailed route ended with $route_markers DRC markers and $route_violations violations in patch_drc.rpt"
}
file rename -force $routed_db $stage_dir/9_rebuffer.odb

# Parasitics of the rebuffered database, from a session of its own
exec env STAGE_INPUT=$stage_dir/9_rebuffer.odb openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $stage_dir/extracted.spef
}
report_corners "rebuffered"
foreach corner $corners {
  puts "\n== $corner: worst paths"
  report_checks -corner $corner -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
