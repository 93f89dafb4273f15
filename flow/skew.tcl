# Routed skew repair: the register gates whose flops come latest take their
# clock from an earlier tree net beside them, and the touched nets are
# rerouted. The result is kept only if the measured spread falls.
#
# The tree stage balances on placement estimates, and routing made the
# register gates' own tree slower than the rest. In run 24 the accounting's
# port gates hung on leaf nets of up to 60 um behind one branch net of 18
# loads, which routed at 146 to 176 ps of slew against 76 to 102 ps on the
# estimate, so their flops came up to 46 ps later than the tree stage had
# them, and the core clock's skew was 90.5 ps at SS against 80 ps. Splitting
# those nets by a copy of their driver in a trial on run 24's routed
# database left the skew at 92.8 ps, since the flops behind the gates stayed
# latest. Here each late gate moves to a net whose routed arrival, with the
# new wire, brings its flops back under the goal.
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

# Goal and reach
# The own clock report allows 80 ps at SS; the goal keeps 8 ps of that for
# the repairs after this stage. Arrivals are the late ones at SS taken back
# by the constraints' 5% late derate, which comes close to the report's mean
# of early and late.
set skew_goal 72.0
set late_derate 1.05
set gate_reach 25.0
set gate_take 2
# A move must promise gain_margin more than the gate needs, since the
# promise is an estimate; a second pass takes what the first left late
set gain_margin 4.0
set skew_passes 2
set net_max 12
# The new wire's delay as the fitted clock wire gives it, doubled, since the
# routed clock nets of run 24 came out up to twice as slow as the estimate
set wire_resistance 0.0273
set wire_capacitance 0.166
set wire_factor 2.0
set gate_pin_cap 2.2

proc arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance_um {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Core clock sinks: flop clock pins and the macros' clock pins
proc sink_spread {} {
  set arrivals [lmap pin [all_registers -clock core_clk -clock_pins] {arrival $pin}]
  foreach macro [get_cells -filter "ref_name =~ fake*" *] {
    set pin [get_pins -quiet [get_full_name $macro]/clk]
    if {$pin ne ""} {
      lappend arrivals [arrival $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "skew: %-8s %s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_corners "routed"

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_times {loads} {
  set times {}
  foreach load $loads {
    set pin [iterm_pin $load]
    if {$pin ne ""} {
      lappend times [arrival $pin]
    }
  }
  return $times
}

lassign [sink_spread] earliest latest
set spread_before [expr {$latest - $earliest}]
puts [format "skew: core clock sinks %.1f to %.1f ps at SS, spread %.1f ps, goal %.1f ps" $earliest $latest $spread_before $skew_goal]
set best_db $::env(STAGE_INPUT)
set best_spread $spread_before

# Passes of moves, each rerouted and measured, and the best database kept.
# The loop counts in pass, since the route rounds keep their own round.
for {set pass 1} {$pass <= $skew_passes && $best_spread > $skew_goal} {incr pass} {
  set late_limit [expr {$earliest + $skew_goal}]

  # The core clock's buffer tree, from its port down to the gates and sinks
  set core_tree {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    dict set core_tree [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }

  # Register gates on the tree with their flops' arrivals, and the tree's
  # buffer nets with the latest arrival at their loads
  set gates {}
  set tree_nets {}
  dict for {name unused} $core_tree {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads [load_iterms $net]
    if {$driver ne "NULL" && [llength $loads]} {
      set times [load_times $loads]
      if {[llength $times]} {
        dict set tree_nets $name [list [tcl::mathfunc::max {*}$times] [lmap load $loads {iterm_point $load}] [llength $loads]]
      }
    }
    foreach load $loads {
      set inst [$load getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gated [load_iterms [[$inst findITerm GCLK] getNet]]
      set flops [lsearch -all -inline -not -glob [lmap iterm $gated {[[$iterm getInst] getMaster] getName}] fake*]
      set times [load_times $gated]
      if {[llength $gated] && [llength $flops] == [llength $gated] && [llength $times]} {
        dict set gates [$inst getName] [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
    }
  }

  # Moves, latest gate first
  set late {}
  dict for {name times} $gates {
    if {[lindex $times 1] > $late_limit} {
      lappend late [list [lindex $times 1] $name]
    }
  }
  set late [lsort -real -decreasing -index 0 $late]
  puts "skew: [llength $late] register gates with flops after [format %.1f $late_limit] ps, [dict size $tree_nets] tree nets"

  set taken {}
  set moves {}
  foreach item $late {
    lassign $item gated_latest name
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set clock_now [arrival [iterm_pin $clock_pin]]
    lassign [dict get $gates $name] gated_earliest
    set gain_needed [expr {$gated_latest - $late_limit}]
    set gain_max [expr {$gated_earliest - $earliest - 2.0}]
    if {$gain_max < $gain_needed + $gain_margin} {
      puts [format "skew: %s spans %.1f to %.1f ps, no move fits it" $name $gated_earliest $gated_latest]
      continue
    }
    set at [iterm_point $clock_pin]
    set best {}
    set best_error inf
    set target [expr {min($gain_needed + 2.0 * $gain_margin, $gain_max)}]
    dict for {candidate entry} $tree_nets {
      lassign $entry candidate_time points count
      if {$candidate eq [$old_net getName] || $count >= $net_max
          || ([dict exists $taken $candidate] && [dict get $taken $candidate] >= $gate_take)} {
        continue
      }
      set reach [tcl::mathfunc::min {*}[lmap point $points {distance_um $at $point}]]
      if {$reach > $gate_reach} {
        continue
      }
      set wire [expr {$wire_factor * $wire_resistance * $reach * ($wire_capacitance * $reach / 2.0 + $gate_pin_cap)}]
      set gain [expr {$clock_now - $candidate_time - $wire}]
      if {$gain < $gain_needed + $gain_margin || $gain > $gain_max} {
        continue
      }
      set error [expr {abs($gain - $target)}]
      if {$error < $best_error} {
        set best [list $candidate $gain $reach]
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "skew: %s (flops to %.1f ps, %.1f ps to gain) finds no net within %.0f um" $name $gated_latest $gain_needed $gate_reach]
      continue
    }
    lassign $best candidate gain reach
    lappend moves [list $clock_pin [$old_net getName] $candidate]
    dict incr taken $candidate
    puts [format "skew: %s from %s to %s (%.0f um), about %.1f ps earlier, flops from %.1f ps" \
      $name [$old_net getName] $candidate $reach $gain $gated_latest]
  }

  if {[llength $moves] == 0} {
    puts "skew: pass $pass finds no move"
    break
  }

  # The moves and a reroute of both nets of each
  global_route -start_incremental
  set touched {}
  foreach move $moves {
    lassign $move clock_pin old_name new_name
    $clock_pin disconnect
    $clock_pin connect [$block findNet $new_name]
    dict set touched $old_name 1
    dict set touched $new_name 1
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "skew: pass $pass moves [llength $moves] gates, [dict size $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_skew_$pass.rpt

  source flow/route_rounds.tcl
  if {$route_markers > 0 || $route_violations > 0} {
    error "skew: detailed route ended with $route_markers DRC markers and $route_violations violations in patch_drc.rpt"
  }
  file rename -force $routed_db $stage_dir/skew_$pass.odb

  # Parasitics of the moved tree, from a session of its own
  exec env STAGE_INPUT=$stage_dir/skew_$pass.odb openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $stage_dir/extracted.spef
  }
  report_corners "pass $pass"
  lassign [sink_spread] earliest latest
  set spread [expr {$latest - $earliest}]
  puts [format "skew: core clock sinks %.1f to %.1f ps at SS after pass %d, spread %.1f ps" $earliest $latest $pass $spread]
  if {$spread >= $best_spread} {
    break
  }
  set best_db $stage_dir/skew_$pass.odb
  set best_spread $spread
}

file copy -force $best_db $stage_dir/9_skew.odb
if {$best_db eq $::env(STAGE_INPUT)} {
  puts [format "skew: spread %.1f ps, the input database is written unchanged" $best_spread]
} else {
  puts [format "skew: spread %.1f ps from %.1f ps, [file tail $best_db] is kept" $best_spread $spread_before]
}
