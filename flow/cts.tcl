# Clock tree: core, ring and TAP trees, macros early on the core tree, repair
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)
source flow/corners.tcl
read_sdc $::env(FUNC_SDC)
source flow/walker_margin.tcl
source $platform/setRC.tcl
source flow/wire_rc.tcl

# The tree is built and balanced on M5's own values, for which its buffers and
# clusters were chosen. The repairs after it take the fitted clock wire.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Macro clock pins off the core net
# The tree builder would give the macros a tree of their own and balance it
# only coarsely against the registers, so we take their clock pins off before
# the tree is built and hang them on the register tree afterwards.
set core_net [[$block findBTerm core_clk] getNet]
set macro_clocks {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins held off the core tree"

# Trees
# SLVT tree buffers with large leaf clusters keep the insertion delay short.
# No non-default rule on the tree, because repair after the tree can stop on
# nets that carry one (ODB-0445). No dummy loads either: the builder finds no
# layout for its kit inverter (CTS-0118).
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 45 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_buffer BUFx12f_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Tree helpers
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc core_flop_mean {} {
  set arrivals [lmap pin [all_registers -clock core_clk -clock_pins] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The core tree by net, in breadth-first order: each net's driver, the nets
# of the buffers it drives, its own flop clock pins, and for its whole subtree
# the sum and count of flop arrivals and the nets below it.
proc tree_nodes {root} {
  set order [tree_nets $root]
  set nodes {}
  foreach net $order {
    set driver NULL
    set kids {}
    set sinks {}
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        lappend points [iterm_center $iterm]
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend kids [[$inst findITerm Y] getNet]
        lappend points [iterm_center $iterm]
      } else {
        lappend sinks $iterm
      }
    }
    set driver_arrival [expr {$driver eq "NULL" ? 0.0 : [arrival $driver]}]
    dict set nodes $net [dict create driver $driver arrival $driver_arrival kids $kids sinks $sinks points $points]
  }
  foreach net [lreverse $order] {
    set sum 0.0
    set count 0
    set below [list $net]
    foreach iterm [dict get $nodes $net sinks] {
      set sum [expr {$sum + [arrival $iterm]}]
      incr count
    }
    foreach kid [dict get $nodes $net kids] {
      set sum [expr {$sum + [dict get $nodes $kid sum]}]
      incr count [dict get $nodes $kid count]
      lappend below {*}[dict get $nodes $kid below]
    }
    dict set nodes $net sum $sum
    dict set nodes $net count $count
    dict set nodes $net below $below
  }
  return [list $order $nodes]
}

# Leaf nets of the tree with their flops' clock pins and mean arrival
proc tree_leaves {root} {
  lassign [tree_nodes $root] order nodes
  set leaves {}
  foreach net $order {
    if {![llength [dict get $nodes $net kids]] && [llength [dict get $nodes $net sinks]]} {
      lappend leaves [list $net [dict get $nodes $net sinks] [expr {[dict get $nodes $net sum] / [dict get $nodes $net count]}]]
    }
  }
  return $leaves
}

proc core_spread {label} {
  set arrivals [lsort -real [lmap pin [all_registers -clock core_clk -clock_pins] {get_property $pin arrival_max_rise}]]
  puts [format "cts: %-22s core flops %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $label \
    [lindex $arrivals 0] [lindex $arrivals end] [core_flop_mean] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Leaf balance
# The builder leaves a few leaf clusters far from their driver, and its
# long-wire repair puts a buffer in front of them. In run 09 the flops of
# those leaves came 50 to 60 ps after the core mean and the write buffer's
# leaves 35 ps before it: 99 ps of spread on the placement estimate, before any
# routing. Each leaf buffer whose flops' mean arrival lies more than
# leaf_tolerance from the core mean moves to the inner tree net whose driver
# lies within leaf_reach and whose arrival, with the leaf's own delay, comes
# nearest the mean. Inner nets drive buffers alone, so no move can close a
# loop. Each pass is measured again, and an inner net takes at most leaf_take
# new leaves a pass.
# A leaf's own delay counts from its buffer's input, since a move leaves the
# wire from the old net behind: run 16 left a leaf 42.5 ps late whose buffer
# stood 122 um from its driver (72.7 ps of wire, 234 ps of slew at the
# buffer), and counted from the driver no nearby net could serve it.
# A leaf that stays more than leaf_tolerance early after the search, with no
# net near enough to take it later, gets a buffer in front of its own, beside
# it (leaf_delay_cell): run 16 left one 45.8 ps early, whose every net within
# reach was as early or earlier. A leaf takes at most leaf_delays of them.
# On run 09's placement this took the spread from 99 to 73 ps in four passes.
# Two variants made it worse, since a move loads its new net and delays every
# branch on it: moving inner buffers too (245 ps after five passes), and
# measuring the reach to the net's every pin with each leaf moved once (138 ps).
set leaf_tolerance 12.0
set leaf_reach 45.0
set leaf_gain 4.0
set leaf_take 3
set leaf_delay_cell BUFx4_ASAP7_75t_SL
set leaf_delays 2
set leaf_delay_master [[ord::get_db] findMaster $leaf_delay_cell]
set leaf_delay_index 0
set delayed {}
core_spread "tree as built"
for {set pass 1} {$pass <= 4} {incr pass} {
  set mean [core_flop_mean]
  lassign [tree_nodes $core_net] order nodes
  set taken {}
  set moved 0
  foreach net $order {
    set driver [dict get $nodes $net driver]
    if {$driver eq "NULL" || [llength [dict get $nodes $net kids]] || ![llength [dict get $nodes $net sinks]]} {
      continue
    }
    set leaf_mean [expr {[dict get $nodes $net sum] / [dict get $nodes $net count]}]
    set error [expr {abs($leaf_mean - $mean)}]
    if {$error <= $leaf_tolerance} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set upstream [[$input getNet] getFirstOutput]
    if {$upstream eq "NULL"} {
      continue
    }
    set own [expr {$leaf_mean - [arrival $input]}]
    set at [iterm_center $input]
    set best {}
    set best_error [expr {$error - $leaf_gain}]
    # A delayed leaf stays behind its delay buffer, which would else be left
    # driving nothing
    set search $order
    if {[dict exists $delayed $net]} {
      set search {}
    }
    foreach candidate $search {
      set candidate_driver [dict get $nodes $candidate driver]
      if {$candidate_driver eq "NULL" || [llength [dict get $nodes $candidate sinks]]} {
        continue
      }
      if {[string match leaf_delay_net_* [$candidate getName]]} {
        continue
      }
      if {$candidate eq [$input getNet] || [dict exists $taken $candidate] && [dict get $taken $candidate] >= $leaf_take} {
        continue
      }
      if {[distance_um $at [iterm_center $candidate_driver]] > $leaf_reach} {
        continue
      }
      set new_error [expr {abs([dict get $nodes $candidate arrival] + $own - $mean)}]
      if {$new_error < $best_error} {
        set best $candidate
        set best_error $new_error
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      dict incr taken $best
      incr moved
    } elseif {$leaf_mean < $mean && (![dict exists $delayed $net] || [dict get $delayed $net] < $leaf_delays)} {
      set old_net [$input getNet]
      lassign $at x y
      set delay [odb::dbInst_create $block $leaf_delay_master leaf_delay_$leaf_delay_index]
      set delay_net [odb::dbNet_create $block leaf_delay_net_$leaf_delay_index]
      incr leaf_delay_index
      $delay_net setSigType CLOCK
      $input disconnect
      $input connect $delay_net
      [$delay findITerm Y] connect $delay_net
      [$delay findITerm A] connect $old_net
      $delay setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
      $delay setPlacementStatus PLACED
      dict incr delayed $net
      incr moved
    }
  }
  if {[dict size $delayed]} {
    detailed_placement
    global_connect
  }
  estimate_parasitics -placement
  core_spread "leaf pass $pass, $moved moved"
  if {$moved == 0} {
    break
  }
}

# Port registers near the mean
# Port budgets count from the registers' mean arrival, and sign-off holds the
# registers on port paths within 5% of the period of it (58.8 ps). In run 09
# 27 of 186 sat up to 66 ps late after routing. Each core port register more
# than port_tolerance from the mean moves its clock pin to a leaf within
# port_reach whose flops' mean lies within port_window of the core mean;
# a leaf takes at most port_take of them.
set port_tolerance 20.0
set port_window 8.0
set port_reach 30.0
set port_take 2
# The scan inputs count too: outside shift they keep an input delay on
# core_clk, and in run 10 a chain head clocked 29 ps after the mean missed
# FF hold from scan_in[1] by 1.3 ps.
set port_inputs [get_ports -quiet {enq_* alloc_* deq_* free_* core_rst_n scan_in*}]
set port_cells {}
foreach cell [concat [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
set mean [core_flop_mean]
set leaves [tree_leaves $core_net]
set port_clocks {}
foreach leaf $leaves {
  lassign $leaf net sinks leaf_mean
  foreach iterm $sinks {
    if {[dict exists $port_cells [string map {\\ ""} [[$iterm getInst] getName]]]} {
      lappend port_clocks $iterm
    }
  }
}
set taken {}
set moved 0
set worst_before 0.0
foreach iterm $port_clocks {
  set error [expr {abs([arrival $iterm] - $mean)}]
  set worst_before [expr {max($worst_before, $error)}]
  if {$error <= $port_tolerance} {
    continue
  }
  set at [iterm_center $iterm]
  set best {}
  set best_error $error
  foreach leaf $leaves {
    lassign $leaf net sinks leaf_mean
    if {$net eq [$iterm getNet] || abs($leaf_mean - $mean) > $port_window} {
      continue
    }
    if {[dict exists $taken $net] && [dict get $taken $net] >= $port_take} {
      continue
    }
    set near 1e9
    foreach sink $sinks {
      set near [expr {min($near, [distance_um $at [iterm_center $sink]])}]
    }
    if {$near <= $port_reach && abs($leaf_mean - $mean) < $best_error} {
      set best $net
      set best_error [expr {abs($leaf_mean - $mean)}]
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    dict incr taken $best
    incr moved
  }
}
estimate_parasitics -placement
set mean [core_flop_mean]
set worst_after 0.0
foreach iterm $port_clocks {
  set worst_after [expr {max($worst_after, abs([arrival $iterm] - $mean))}]
}
puts [format "cts: %d core port registers, %d moved, farthest from the mean %.1f ps before and %.1f ps after" \
  [llength $port_clocks] $moved $worst_before $worst_after]
core_spread "after port registers"

# Macros early on the core tree
# Each macro clock pin gets a buffer of its own beside the pin, so that its
# 25 fF load stays off the flop leaves. The buffer's input joins the tree net
# nearby whose SS arrival puts the macro about 10 ps ahead of the core flops'
# mean, inside the 40 ps allowed, and the choice is made again
# with the measured delay of buffer and wire.
set macro_lead 10.0
set reach 60.0
set flop_mean [core_flop_mean]

set tree_nets [tree_nets $core_net]

set taps {}
foreach net [lrange $tree_nets 1 end] {
  set points {}
  set arrival {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend points [iterm_center $iterm]
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend points [iterm_center $iterm]
    }
  }
  lappend taps [list $net $points $arrival]
}
puts [format "cts: core flop mean arrival %.1f ps at SS, %d tree nets" $flop_mean [llength $taps]]


set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set macro_buffers {}
set index 0
foreach iterm $macro_clocks {
  lassign [iterm_center $iterm] x y
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [ord::microns_to_dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED
  dict set buffer_of $iterm $buffer
  dict set added $iterm 22.0
  lappend macro_buffers $buffer
  incr index
}
detailed_placement
global_connect

for {set pass 1} {$pass <= 3} {incr pass} {
  foreach iterm $macro_clocks {
    set input [[dict get $buffer_of $iterm] findITerm A]
    lassign [iterm_center $iterm] x y
    set best {}
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net points arrival
      set distance 1e9
      foreach point $points {
        lassign $point tap_x tap_y
        set distance [expr {min($distance, [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]])}]
      }
      set error [expr {abs($flop_mean - $macro_lead - $arrival - [dict get $added $iterm])}]
      if {$distance <= $reach && $error < $best_error} {
        set best $net
        set best_error $error
        dict set source $iterm $arrival
      }
    }
    if {$best eq ""} {
      error "cts: no core tree net within $reach um of [pin_name $iterm]"
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $best
  }

  estimate_parasitics -placement
  set worst 0.0
  foreach iterm $macro_clocks {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    dict set added $iterm [expr {$arrival - [dict get $source $iterm]}]
    set lead [expr {$flop_mean - $arrival}]
    set worst [expr {max($worst, abs($lead - $macro_lead))}]
    puts [format "cts: pass %d %-36s from %-28s %6.1f ps, %5.1f ps before the flops" \
      $pass [pin_name $iterm] [[[[dict get $buffer_of $iterm] findITerm A] getNet] getName] $arrival $lead]
  }
  if {$worst <= 8.0} {
    break
  }
}
set_dont_use $dont_use_cells

# Constraints after the tree
# The port budgets now refer to a register at the mean arrival, and the clocks
# are propagated. The wires are estimated first, because the register is
# chosen when the constraints are read: chosen without wires, run 11's sat
# 6.7 ps before the mean at FF.
source flow/wire_rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/walker_margin.tcl

proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "cts: %-12s %s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_corners "before repair"

# Setup repair
# SLVT is freed for setup repair alone, as in placement.
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -max_passes 200
set_dont_use $dont_use_cells
report_corners "after setup"

# Slew and load after the tree and setup repair, with the test controls'
# cases lifted as in placement
set test_controls [list [get_ports scan_en] [get_pins u_tap.test_mode_q_reg/QN] [get_pins u_mbist.bist_sel_q_reg/QN]]
foreach control $test_controls {
  unset_case_analysis $control
}
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_tap.test_mode_q_reg/QN]
set_case_analysis 1 [get_pins u_mbist.bist_sel_q_reg/QN]
detailed_placement
global_connect
estimate_parasitics -placement
report_corners "after design"

# Walker loop
proc macro_pins {master pin_pattern} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name =~ $pin_pattern"]
}
proc walker_loop {bank_out bank_address} {
  set fanout {}
  foreach cell [get_fanout -from $bank_out -flat -only_cells] {
    dict set fanout [get_full_name $cell] 1
  }
  set loop {}
  foreach cell [get_fanin -to $bank_address -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $fanout $name] && ![string match fake* [get_property $cell ref_name]]} {
      lappend loop $name
    }
  }
  return $loop
}
set bank_out [macro_pins $bank_master rd_out*]
set bank_address [macro_pins $bank_master addr_in*]

# Hold repair at both corners
# The walker loop's nets are held untouched while hold is repaired, so that
# its buffers go on the flop-launched inputs of the multiplexers instead.
set loop_nets [get_nets -of_objects $bank_out]
foreach name [walker_loop $bank_out $bank_address] {
  lappend loop_nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
}
set loop_nets [lsort -unique $loop_nets]
puts "cts: [llength $loop_nets] walker loop nets held during hold repair"
set_dont_touch $loop_nets

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -max_passes 200
unset_dont_touch $loop_nets

set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set on_loop {}
foreach name [walker_loop $bank_out $bank_address] {
  if {$name in $hold_buffers} {
    lappend on_loop $name
  }
}
puts "cts: [llength $hold_buffers] hold buffers added, [llength $on_loop] on the walker loop $on_loop"

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners "after hold"

# Timing
foreach corner $corners {
  puts "\n== $corner: worst paths"
  report_checks -corner $corner -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}

puts "\n== walker loop, bank output to bank address"
report_checks -corner ss -path_delay max -through $bank_out -to $bank_address -fields {fanout cap slew} -digits 1
report_checks -corner ff -path_delay min -through $bank_out -to $bank_address -digits 1

puts "\n== clocks"
report_clock_latency -digits 1

# Design
report_design_area
report_cell_usage -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $stage_dir/7_cts.odb
write_verilog $stage_dir/7_cts.v
