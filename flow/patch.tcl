# Routed patch: buffers and sizing on extracted parasitics, then a reroute of
# the touched nets alone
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

# Extraction runs in a session of its own. In this one it would rewrite every
# net's wire (run 09's rerouting ECO then started the router from 1.5 million
# violations), and the router takes the wires in memory as its starting point.
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
file rename -force $stage_dir/extracted.spef $stage_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/routed.spef
}

# Constraints after the parasitics, as sign-off reads them
set ::clock_tree_built 1
# Clear arcs on, so the reset-to-handshake bounds are timed as sign-off times them
set ::sta_preset_clear_arcs_enabled 1
read_sdc $::env(FUNC_SDC)
source flow/walker_margin.tcl

# Pins over their limits, from the timer's own report
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)" $line]} {
      incr count
    }
  }
  return $count
}

proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "patch: %-8s %s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  puts "patch: $label [limit_violators] pins over the slew, load or fanout limit"
}
report_corners "routed"

# Repair targets
# Slew and load keep 5% in hand: the new nets are timed on estimates until
# the second extraction.
set slew_margin 5
set cap_margin 5
# Hold at FF aims 5 ps past zero, since the ECO's setup swaps after this stage
# take a few ps of hold back.
set hold_margin 5
set setup_margin 3
# A delay cell goes in front of an endpoint that hold repair leaves behind,
# where the endpoint keeps this much SS setup slack.
set setup_guard 40.0
set delay_cell HB1xp67_ASAP7_75t_R

# What needs a fix, with the test controls free as in the repairs below
set test_controls [list [get_ports scan_en] [get_pins u_tap.test_mode_q_reg/QN] [get_pins u_mbist.bist_sel_q_reg/QN]]
foreach control $test_controls {
  unset_case_analysis $control
}
set violators [limit_violators]

# Slow nets split by location
# A wide signal net whose far loads see a slow edge gets a copy of its
# driver for each group of far loads. The copies stand beside the driver and
# share its input, so that the driver's net loses its far branches and each
# copy drives one short group at the end of a wire of its own. In run 24
# one scan-enable net of 81 pins behind a BUFx24 reached 376 ps at its far
# register gates on the routed wire, over the 320 ps limit, and repair_design
# left it. Copies at the groups' centres, fed over the driver's input net,
# made that net's far end slower still (394 ps at the copies in a trial).
set split_slew 300.0
set split_fanout 16
set split_cell BUFx6f_ASAP7_75t_R
set split_near 12.0
set split_group_loads 16
set split_group_span 30.0

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc iterm_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Loads halved along the longer side until a group is small and close
proc split_groups {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $::split_group_loads && $width + $height <= $::split_group_span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$count / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] <= $split_fanout} {
    continue
  }
  set worst [tcl::mathfunc::max 0.0 {*}[lmap load $loads {iterm_slew $load}]]
  if {$worst > $split_slew} {
    lappend split_nets [list [$net getName] $worst]
  }
}
puts "patch: [llength $split_nets] nets of more than $split_fanout loads with a load over $split_slew ps to split"

# Register gates too small for their routed load at TT
# Sign-off bounds the flops' clock edge at TT to 60 ps, and the tree stage
# sizes the register gates on placement estimates at SS. A gate whose flops
# see more than tt_slew_target at TT on the routed parasitics takes the next
# cell up. The target keeps 3 ps of the limit for the stages after this one.
set tt_slew_target 57.0
exec env STAGE_INPUT=$::env(STAGE_INPUT) SLEW_SPEF=$stage_dir/routed.spef SLEW_THRESHOLD=$tt_slew_target \
  SLEW_OUTPUT=$stage_dir/clock_slew_tt_routed.csv openroad -no_init -no_splash -exit flow/clock_slew_tt.tcl >@ stdout 2>@ stderr
set gate_cell_names [lmap entry $register_gate_cells {lindex $entry 0}]
set tt_gates {}
set channel [open $stage_dir/clock_slew_tt_routed.csv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] pin slew driver driver_cell
  set index [lsearch -exact $gate_cell_names $driver_cell]
  if {$index < 0} {
    puts "patch: $pin has $slew ps at TT behind $driver ($driver_cell), which is no register gate and stays as it is"
  } elseif {$index == [llength $gate_cell_names] - 1} {
    puts "patch: $pin has $slew ps at TT behind $driver, already the largest register gate cell"
  } elseif {![dict exists $tt_gates $driver]} {
    dict set tt_gates $driver [lindex $gate_cell_names [expr {$index + 1}]]
  }
}
close $channel
puts "patch: [dict size $tt_gates] register gates to resize for the clock edge at TT"

# Output port buffers beside their pins
# The block's Liberty model gives an output's delay at its port buffer and
# leaves out the wire from there to the pin, whose resistance carries the
# top's load. In run 25 the SS model read ring_in_ready 3.1 ps early against
# flat timing, over the views step's 3.0 ps: its buffer stood 5.5 um from the
# pin (2.8 ps of wire at 10 fF), in the crowded ring edge. Each output port
# buffer more than port_near from its pin changes place with the cell of its
# own outline that stands nearest the pin, if that brings it at least
# port_gain closer. The other cell must sit on no port's net and on no clock
# net, and must have port_slack of SS setup slack at its output, since it
# moves away by as much as the buffer comes nearer. In run 26 these were 16
# input buffers that stand behind the ring inputs' hold buffers, 10 hold
# buffers and 5 other buffers.
set port_near 1.5
set port_gain 1.0
set port_reach 8.0
set port_slack 100.0
proc bterm_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set port_buffers {}
set port_far {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  dict set port_buffers [$inst getName] 1
  set distance [point_distance [iterm_point $driver] [bterm_point $bterm]]
  if {$distance > $port_near} {
    lappend port_far [list [$bterm getName] [$inst getName] $distance]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    dict set port_buffers [[$iterm getInst] getName] 1
  }
}
proc swap_candidate {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $::port_buffers [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [get_property $pin slack_max] < $::port_slack} {
        return 0
      }
    }
  }
  return 1
}
set port_swaps {}
set port_taken {}
foreach item [lsort -real -decreasing -index 2 $port_far] {
  lassign $item port name distance
  set buffer [$block findInst $name]
  set target [bterm_point [$block findBTerm $port]]
  set offset [iterm_point [$buffer getFirstOutput]]
  set origin [$buffer getLocation]
  set dx [expr {[lindex $offset 0] - [lindex $origin 0] / 1000.0}]
  set dy [expr {[lindex $offset 1] - [lindex $origin 1] / 1000.0}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set best ""
  set best_distance [expr {$distance - $port_gain}]
  set x0 [expr {int(([lindex $target 0] - $port_reach) * 1000)}]
  set y0 [expr {int(([lindex $target 1] - $port_reach) * 1000)}]
  set x1 [expr {int(([lindex $target 0] + $port_reach) * 1000)}]
  set y1 [expr {int(([lindex $target 1] + $port_reach) * 1000)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getWidth] != $width || [$master getHeight] != $height || [dict exists $port_taken [$inst getName]]} {
      continue
    }
    set location [$inst getLocation]
    set point [list [expr {[lindex $location 0] / 1000.0 + $dx}] [expr {[lindex $location 1] / 1000.0 + $dy}]]
    set new_distance [point_distance $point $target]
    if {$new_distance < $best_distance && [swap_candidate $inst]} {
      set best $inst
      set best_distance $new_distance
    }
  }
  if {$best eq ""} {
    puts [format "patch: %s's buffer stays %.1f um from its pin, no cell of its outline within reach brings it %.1f um closer" \
      $port $distance $port_gain]
    continue
  }
  dict set port_taken [$best getName] 1
  dict set port_taken $name 1
  lappend port_swaps [list $port $name [$best getName] $distance $best_distance]
}
puts "patch: [llength $port_far] output port buffers beyond $port_near um of their pins, [llength $port_swaps] to move"
set setup_ends [llength [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max [expr {$setup_margin * 1e-12}]]]
set hold_ends [llength [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max [expr {$hold_margin * 1e-12}]]]
puts "patch: $violators pins over a limit, $setup_ends SS setup endpoints under $setup_margin ps, $hold_ends FF hold endpoints under $hold_margin ps, test controls free"
if {$violators == 0 && $setup_ends == 0 && $hold_ends == 0 && [llength $split_nets] == 0
    && [dict size $tt_gates] == 0 && [llength $port_swaps] == 0} {
  file copy -force $::env(STAGE_INPUT) $stage_dir/9_patch.odb
  puts "patch: nothing to repair, the input database is written unchanged"
  exit
}

# Cells as routed, by master, place and the net on every pin. A pin swap moves
# a net to another pin of the same cell, so master and place alone miss it.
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

# The splits, before the repairs see the nets
set split_index 0
set split_master [[ord::get_db] findMaster $split_cell]
foreach item $split_nets {
  lassign $item name worst
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set source [[$driver findITerm A] getNet]
  set origin [iterm_point [$driver findITerm Y]]
  set load_count [llength [net_loads $net]]
  set far {}
  foreach load [net_loads $net] {
    set point [iterm_point $load]
    if {abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1]) > $split_near} {
      lappend far [concat $point [list $load]]
    }
  }
  if {[llength $far] == 0} {
    puts [format "patch: %s (%.1f ps) has no load beyond %.0f um of its driver, left as it is" $name $worst $split_near]
    continue
  }
  set groups [split_groups $far]
  foreach group $groups {
    set copy [odb::dbInst_create $block $split_master split_copy_$split_index]
    set copy_net [odb::dbNet_create $block split_net_$split_index]
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $copy_net
    foreach point $group {
      set load [lindex $point 2]
      $load disconnect
      $load connect $copy_net
    }
    set location [$driver getLocation]
    $copy setLocation [lindex $location 0] [lindex $location 1]
    $copy setPlacementStatus PLACED
    incr split_index
  }
  puts [format "patch: %s (%.1f ps at its slowest load) split, %d of %d loads on %d copies of %s beside its driver" \
    $name $worst [llength $far] $load_count [llength $groups] $split_cell]
}

# Gate resizes for TT
dict for {name cell} $tt_gates {
  set gate [$block findInst $name]
  set old [[$gate getMaster] getName]
  $gate swapMaster [[ord::get_db] findMaster $cell]
  puts "patch: register gate $name from $old to $cell"
}

# Port buffers and the cells nearest their pins change places
foreach swap $port_swaps {
  lassign $swap port name other distance new_distance
  set buffer [$block findInst $name]
  set cell [$block findInst $other]
  set buffer_place [list [$buffer getLocation] [$buffer getOrient]]
  set cell_place [list [$cell getLocation] [$cell getOrient]]
  $buffer setLocation {*}[lindex $cell_place 0]
  $buffer setOrient [lindex $cell_place 1]
  $cell setLocation {*}[lindex $buffer_place 0]
  $cell setOrient [lindex $buffer_place 1]
  puts [format "patch: %s's buffer %s from %.1f to %.1f um of its pin, in place of %s ([[$cell getMaster] getName])" \
    $port $name $distance $new_distance $other]
}
global_connect

# Slew, load and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_tap.test_mode_q_reg/QN]

# Setup, then hold with the BIST select free, as at global route
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin -max_passes 20
bar_cells
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_passes 100

# Hold repair can leave endpoints behind (RSZ-0064), so each one left at FF
# gets a delay cell on its own pin
set ends [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max [expr {$hold_margin * 1e-12}]]
set pins [lmap end $ends {$end pin}]
set count 0
foreach pin $pins {
  if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_guard} {
    continue
  }
  incr count
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -buffer_name patch_hold_$count -net_name patch_hold_net_$count
}
puts "patch: [llength $pins] FF hold endpoints left by repair, $count delay cells inserted"
set_case_analysis 1 [get_pins u_mbist.bist_sel_q_reg/QN]
bar_cells

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to reroute. A cell that is new, removed, resized or moved touches every
# net on it, old and new; a cell that stayed touches the old and new net of
# each pin whose net changed, so that a flop behind a new hold buffer keeps
# its clock wire.
set touched {}
set changed 0
set stream [open $stage_dir/changes.csv w]
puts $stream "instance,before,after"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  set old {{} {} {} {}}
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
  }
  if {$old eq $now} {
    continue
  }
  incr changed
  puts $stream "$name,[lindex $old 0],[lindex $now 0]"
  set moved [expr {[lrange $old 0 2] ne [lrange $now 0 2]}]
  set old_pins [lindex $old 3]
  foreach {pin net} [lindex $now 3] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    if {$moved || $old_net ne $net} {
      dict set touched $net 1
      dict set touched $old_net 1
    }
  }
  if {$moved} {
    foreach {pin net} $old_pins {
      dict set touched $net 1
    }
  }
}
dict for {name old} $before {
  incr changed
  puts $stream "$name,[lindex $old 0],"
  foreach {pin net} [lindex $old 3] {
    dict set touched $net 1
  }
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "patch: $changed cells changed, listed in changes.csv; $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_patch.rpt

set filler_cells {}
foreach flavor {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database as edited, before the route, for a later look
write_db $stage_dir/9_patch_placed.odb
source flow/route_rounds.tcl
if {$route_markers > 0 || $route_violations > 0} {
  error "patch: detailed route ended with $route_markers DRC markers and $route_violations violations in patch_drc.rpt"
}
# The routed database comes from the route's own session; this one keeps
# the same netlist and takes its parasitics from the extraction below
file rename -force $routed_db $stage_dir/9_patch.odb

# Parasitics of the patched database, again from a session of its own
exec env STAGE_INPUT=$stage_dir/9_patch.odb openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $stage_dir/extracted.spef
}
report_corners "patched"
exec env STAGE_INPUT=$stage_dir/9_patch.odb SLEW_SPEF=$stage_dir/extracted.spef SLEW_THRESHOLD=$tt_slew_target \
  SLEW_OUTPUT=$stage_dir/clock_slew_tt_patched.csv openroad -no_init -no_splash -exit flow/clock_slew_tt.tcl >@ stdout 2>@ stderr

foreach corner $corners {
  puts "\n== $corner: worst paths"
  report_checks -corner $corner -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
