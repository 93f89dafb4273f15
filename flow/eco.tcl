# Timing ECO on the routed block: threshold-voltage swaps alone
# The kit's three flavors of a cell share its footprint and pins, so a swap
# changes no wire: nothing moves and no net is routed again, and the extracted
# parasitics stay valid. Setup misses at SS take a faster flavor on every cell
# of the failing paths (RVT to LVT, LVT to SLVT); hold misses at FF take a
# slower one (SLVT to LVT, LVT to RVT) on cells whose SS setup slack can pay
# for it. Flops, latches and the clock trees keep their flavors.
# Buffers and sizing come before this, in the routed patch.
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)
source flow/corners.tcl

# Parasitics from a session of its own, which leaves this database as routed
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $stage_dir/extracted.spef
}

# Constraints after the parasitics, as sign-off reads them, since the port
# budgets' reference register is chosen as they are read
set ::clock_tree_built 1
# Clear arcs on, so the reset-to-handshake bounds are timed as sign-off times them
set ::sta_preset_clear_arcs_enabled 1
read_sdc $::env(FUNC_SDC)
source flow/walker_margin.tcl

proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: %-14s %s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_corners "routed"

# Targets, in ps: the slack each pass aims at, and the SS setup slack that a
# cell's output must keep to be slowed for hold
set setup_target 3.0
set hold_target 3.0
set setup_guard 40.0
set passes 8

set faster {R L L SL}
set slower {SL L L R}

# The master of the next flavor, or an empty string where there is none or
# the cell may not change
proc next_flavor {inst steps} {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $cell -> base flavor]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|FILL|DECAP|TIE)} $base]} {
    return ""
  }
  set name [get_full_name $inst]
  if {[regexp {^(clkbuf_|clknet_|macro_clock_buffer_)} $name]} {
    return ""
  }
  if {![dict exists $steps $flavor]} {
    return ""
  }
  set target [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $steps $flavor]]
  if {![llength $target]} {
    return ""
  }
  return [lindex $target 0]
}

# The instances on the paths, each once. A swap changes the timing graph and
# frees the path objects, so every path is read before any cell changes; the
# instances themselves stay.
proc path_instances {path_ends} {
  set instances {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {![get_property $pin is_port]} {
        set inst [$pin instance]
        dict set instances [get_full_name $inst] $inst
      }
    }
  }
  return [dict values $instances]
}

set swapped {}
proc swap {inst master reason} {
  set name [get_full_name $inst]
  set from [get_property $inst ref_name]
  replace_cell $inst $master
  lappend ::swapped [list $name $from [get_name $master] $reason]
}

# Setup at SS
for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_target * 1e-12}]]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach inst [path_instances $ends] {
    set master [next_flavor $inst $faster]
    if {$master ne ""} {
      swap $inst $master setup
      incr count
    }
  }
  report_corners "setup pass $pass"
  puts "eco: setup pass $pass, [llength $ends] endpoints under $setup_target ps, $count cells faster"
  if {$count == 0} {
    break
  }
}

# Hold at FF, with the BIST select free, so that the MBIST registers' paths
# into the macros count as in the mbist mode
unset_case_analysis [get_pins u_mbist.bist_sel_q_reg/QN]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner ff -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target * 1e-12}]]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach inst [path_instances $ends] {
    set master [next_flavor $inst $slower]
    if {$master eq ""} {
      continue
    }
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {![llength $output] || [get_property [lindex $output 0] slack_max] < $setup_guard} {
      continue
    }
    swap $inst $master hold
    incr count
  }
  report_corners "hold pass $pass"
  puts "eco: hold pass $pass, [llength $ends] endpoints under $hold_target ps, $count cells slower"
  if {$count == 0} {
    break
  }
}

# Slew at SS: the driver of each net over its limit takes a faster flavor,
# whose stronger output sharpens the edge
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      dict set drivers [get_full_name $inst] $inst
    }
  }
  set count 0
  foreach inst [dict values $drivers] {
    set master [next_flavor $inst $faster]
    if {$master ne ""} {
      swap $inst $master slew
      incr count
    }
  }
  puts "eco: slew pass $pass, [dict size $drivers] drivers of nets over the limit, $count cells faster"
  if {$count == 0} {
    break
  }
}

set_case_analysis 1 [get_pins u_mbist.bist_sel_q_reg/QN]

set stream [open $stage_dir/swaps.csv w]
puts $stream "instance,from,to,reason"
foreach row $swapped {
  puts $stream [join $row ,]
}
close $stream
puts "eco: [llength $swapped] swaps in all, listed in swaps.csv"
report_corners "after eco"

foreach corner $corners {
  puts "\n== $corner: worst paths"
  report_checks -corner $corner -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $stage_dir/9_eco.odb
