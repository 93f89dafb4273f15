# Clock tree: core, ring and TAP trees, macros early on the core tree, repair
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

# The tree is built and balanced on M5's own values, for which its buffers and
# clusters were chosen. The repairs after it take the fitted clock wire.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells
set block [ord::get_db_block]

# Clock gates
# Every gate comes from the RTL as the wrapper's ICGx1. A macro gate drives
# one macro clock pin and stands beside it, swapped to the cell that the
# walker loop needs (design review G2): SLVT ICGx5 on a link bank, ICGx4 on a
# regfile. A register gate stands at the centre of its flops and is sized for
# their load, the smallest cell that drives it with a sharp enough edge.
set core_net [[$block findBTerm core_clk] getNet]
set macro_gates {}
set register_gates {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set macro_pin {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set macro_pin $sink
    }
  }
  if {$macro_pin ne ""} {
    lappend macro_gates $inst
    dict set gate_sink $inst $macro_pin
  } else {
    lappend register_gates $inst
  }
}
puts "cts: [llength $macro_gates] macro clock gates, [llength $register_gates] register clock gates"

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gate_flops {gate} {
  set flops {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend flops $sink
    }
  }
  return $flops
}

set db [ord::get_db]
foreach gate $macro_gates {
  set pin [dict get $gate_sink $gate]
  set cell [expr {[[[$pin getInst] getMaster] getName] eq $bank_master ? $bank_gate_cell : $regfile_gate_cell}]
  $gate swapMaster [$db findMaster $cell]
  lassign [iterm_center $pin] x y
  $gate setLocation [expr {$x - [ord::microns_to_dbu 3.0]}] $y
  $gate setPlacementStatus PLACED
}

# Register gate clones
# The placer keeps a register group's flops with their bit slices, so one
# group can spread over a whole array: in a trial on run 19's first placement
# a write-buffer entry's gate drove 49 flops far apart and its flops came
# 167 ps after the tree's. Each gate's flops are cut in two along their
# longer side until a part holds at most gate_cluster flops within
# gate_span um of half-perimeter, and each further part gets a copy of the
# gate on the same enables, so that every gate drives a leaf cluster like
# the tree's own.
set gate_cluster 20
set gate_span 40.0

proc flop_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc flop_clusters {points} {
  set count [llength $points]
  if {$count <= $::gate_cluster && [flop_span $points] <= $::gate_span} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$count / 2}]
  return [concat [flop_clusters [lrange $sorted 0 [expr {$half - 1}]]] [flop_clusters [lrange $sorted $half end]]]
}

set clone_index 0
set clones {}
foreach gate $register_gates {
  set points [lmap flop [gate_flops $gate] {concat [iterm_center $flop] [list $flop]}]
  set clusters [flop_clusters $points]
  set gclk_net [[$gate findITerm GCLK] getNet]
  for {set part 0} {$part < [llength $clusters]} {incr part} {
    set cluster [lindex $clusters $part]
    if {$part == 0} {
      set owner $gate
    } else {
      set owner [odb::dbInst_create $block [$gate getMaster] gate_clone_$clone_index]
      set net [odb::dbNet_create $block gate_clone_clk_$clone_index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$owner findITerm GCLK] connect $net
      foreach point $cluster {
        set flop [lindex $point 2]
        $flop disconnect
        $flop connect $net
      }
      lappend clones $owner
      incr clone_index
    }
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $owner setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $owner setPlacementStatus PLACED
  }
}
puts "cts: [llength $clones] register gate clones for [llength $register_gates] register gates"
lappend register_gates {*}$clones
detailed_placement
estimate_parasitics -placement

# Register gate sizes from the estimated load of pins and wire. Before the
# tree the timer sees no wire on a clock net, so the wire is taken as a
# Steiner estimate from the flops' spread; the slew check after the tree has
# the last word.
set flop_pin_ff 0.49
set wire_ff_per_um 0.19
proc gate_load_ff {gate} {
  set flops [gate_flops $gate]
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [iterm_center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set count [llength $flops]
  set wire [expr {max($width + $height, 0.8 * sqrt($count * $width * $height))}]
  return [expr {$count * $::flop_pin_ff + $wire * $::wire_ff_per_um}]
}

proc size_gate {gate load} {
  set chosen [lindex $::register_gate_cells end 0]
  foreach entry $::register_gate_cells {
    lassign $entry cell limit
    if {$load <= $limit} {
      set chosen $cell
      break
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $chosen]
  return $chosen
}

set sizes {}
foreach gate $register_gates {
  dict incr sizes [size_gate $gate [gate_load_ff $gate]]
}
puts "cts: register gates by cell: $sizes"
detailed_placement
global_connect

# Gates in the tree
# The tree builder would give each gate's flops a tree of their own and
# balance it only coarsely against the rest. So a register gate stands in the
# tree as a sink while it is built, with its flops taken off, and the leaf
# balance below moves it up by a level to stand in place of a leaf buffer.
# The macro gates stay off the tree until the end, as the macro pins did
# before them.
foreach gate $register_gates {
  set sinks [gate_flops $gate]
  dict set gated_sinks $gate [lmap sink $sinks {list $sink [$sink getNet]}]
  foreach sink $sinks {
    $sink disconnect
  }
}
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $register_gates] register gates stand in the core tree without their flops, [llength $macro_gates] macro gates held off it"

# Trees
# SLVT tree buffers with large leaf clusters keep the insertion delay short.
# The builder takes the register gates as macro sinks and gives them a tree
# of their own beside the flops' tree. Left to itself it clustered them four
# to a cluster over up to 342 um, in a four-level tree that reached the gates
# in the north-east channel from a branch 57 um west and 61 um south of them:
# on run 24's placement the tree as built put the flops at 274.3 to 402.4 ps
# (mean 309.0 ps), the latest all behind those gates. Eight gates a cluster
# within 45 um give the gates' tree three levels, and thirty flops a cluster
# within 50 um take a level off the flops' tree: 260.2 to 354.9 ps (mean
# 305.0 ps) on the same placement.
# No non-default rule on the tree, because repair after the tree can stop on
# nets that carry one (ODB-0445). No dummy loads either: the builder finds no
# layout for its kit inverter (CTS-0118).
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 45 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_buffer BUFx12f_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Tree helpers
# A register gate is a node of the tree like a buffer, with CLK in and GCLK out
proc node_master {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc node_input {inst} {
  return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc node_output {inst} {
  return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc gate_driven {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]}]
}

proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [node_master $inst]} {
        lappend pending [[node_output $inst] getNet]
      }
    }
  }
  return $nets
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

proc core_flop_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc core_flop_mean {} {
  set arrivals [lmap pin [core_flop_pins] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The mean of the flops on buffers alone, which the gated flops are balanced to
proc free_flop_mean {} {
  set arrivals {}
  foreach pin [core_flop_pins] {
    if {![gate_driven [[sta::sta_to_db_pin $pin] getNet]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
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
      if {[node_master $inst]} {
        lappend kids [[node_output $inst] getNet]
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
  set arrivals [lsort -real [lmap pin [core_flop_pins] {get_property $pin arrival_max_rise}]]
  puts [format "cts: %-22s core flops %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $label \
    [lindex $arrivals 0] [lindex $arrivals end] [core_flop_mean] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Gated flops back on their gates
dict for {gate sinks} $gated_sinks {
  foreach entry $sinks {
    lassign $entry sink net
    $sink connect $net
  }
}
estimate_parasitics -placement

# A register gate whose flops see a slow edge takes the next cell up
set gate_slew_ps 60.0
proc gate_slew {gate} {
  set slew 0.0
  foreach flop [gate_flops $gate] {
    set slew [expr {max($slew, [get_property [get_pins [pin_name $flop]] slew_max_rise])}]
  }
  return $slew
}
set cells [lmap entry $register_gate_cells {lindex $entry 0}]
set resized 0
foreach gate $register_gates {
  set index [lsearch -exact $cells [[$gate getMaster] getName]]
  if {[gate_slew $gate] > $gate_slew_ps && $index < [llength $cells] - 1} {
    $gate swapMaster [$db findMaster [lindex $cells [expr {$index + 1}]]]
    incr resized
  }
}
detailed_placement
global_connect
estimate_parasitics -placement
puts "cts: $resized register gates resized for their flops' edge"
core_spread "gated flops back"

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
# A register gate's net is a leaf like a buffer's, and a gate moves with its
# flops. Every leaf is balanced to the mean of all core flops, gated and on
# buffers. Balanced to the mean of the flops on buffers alone, run 20 left 318
# gate leaves more than 20 ps late and none early: its builder reached the
# flops on buffers 29 ps sooner than run 19's, no net within reach of the
# write buffer's gates was early enough, and the spread swung between 77 and
# 115 ps over six passes. The mean of all flops lies between, so the late
# gates move up and the early buffer leaves move later or take a delay.
# Each pass records its moves, and the passes after the one with the least
# spread are undone at the end.
# The mean is taken once, on the tree as built. Measured again each pass, it
# rose with every delay buffer, so more leaves fell early and took one: in run
# 22 it rose from 309.7 to 335.2 ps over eight passes, and the latest flop
# with it. A leaf takes a delay buffer only when it lies more than
# leaf_delay_gap early, about half the buffer's own delay, so that the buffer
# does not leave it as late as it was early. The reach of 65 um lets the late
# leaves of the north-east channel find the flops' tree beside them. On run
# 24's placement these took the flops after the balance from 275.0 to 369.7 ps
# (mean 323.0 ps) to 286.3 to 360.6 ps (mean 312.9 ps).
set leaf_tolerance 12.0
set leaf_reach 65.0
set leaf_delay_gap 18.0
set leaf_gain 4.0
set leaf_take 3
set leaf_delay_cell BUFx4_ASAP7_75t_SL
set leaf_delays 2
set leaf_passes 8
# No move loads a net past leaf_net_max pins: in run 22 the latest flops
# after routing sat behind a leaf that the balance had moved onto a leaf
# buffer of register gates, which then drove 16 loads at 79 ps of slew
set leaf_net_max 12
set leaf_delay_master [[ord::get_db] findMaster $leaf_delay_cell]
set leaf_delay_index 0
set delayed {}
proc spread_now {} {
  set arrivals [lsort -real [lmap pin [core_flop_pins] {get_property $pin arrival_max_rise}]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}
core_spread "tree as built"
set balance_mean [core_flop_mean]
set best_pass 0
set best_spread [spread_now]
set undo_log {}
for {set pass 1} {$pass <= $leaf_passes} {incr pass} {
  set mean $balance_mean
  lassign [tree_nodes $core_net] order nodes
  set taken {}
  set moved 0
  set undo {}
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
    set input [node_input [$driver getInst]]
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
      if {[llength [$candidate getITerms]] > $leaf_net_max} {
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
      lappend undo [list move $input [$input getNet]]
      $input disconnect
      $input connect $best
      dict incr taken $best
      incr moved
    } elseif {$leaf_mean < $mean - $leaf_delay_gap && (![dict exists $delayed $net] || [dict get $delayed $net] < $leaf_delays)} {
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
      lappend undo [list delay $input $old_net $delay $delay_net $net]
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
  lappend undo_log $undo
  set spread [spread_now]
  if {$spread < $best_spread} {
    set best_spread $spread
    set best_pass $pass
  }
  if {$moved == 0} {
    break
  }
}

# Back to the pass with the least spread, newest moves first
set undone 0
for {set pass [llength $undo_log]} {$pass > $best_pass} {incr pass -1} {
  foreach action [lreverse [lindex $undo_log [expr {$pass - 1}]]] {
    if {[lindex $action 0] eq "move"} {
      lassign $action kind input old_net
      $input disconnect
      $input connect $old_net
    } else {
      lassign $action kind input old_net delay delay_net net
      $input disconnect
      $input connect $old_net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      dict incr delayed $net -1
    }
    incr undone
  }
}
if {$undone} {
  detailed_placement
  estimate_parasitics -placement
}
puts [format "cts: leaf balance kept pass %d of %d, %d moves undone, spread %.1f ps" $best_pass [llength $undo_log] $undone $best_spread]
core_spread "after leaf balance"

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
  if {[gate_driven $net]} {
    continue
  }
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
    if {$net eq [$iterm getNet] || abs($leaf_mean - $mean) > $port_window || [gate_driven $net]} {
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

# Macro gates early on the core tree
# Each macro gate stands beside its macro clock pin, so that the pin's 25 fF
# stays off the flop leaves. Its clock pin joins the buffered tree net nearby
# whose arrival, at the net's pin nearest the gate, with the wire to the gate
# and the gate's own delay, puts the macro about macro_lead ahead of the core
# flops' mean at SS, inside the 40 ps allowed. The gate's own delay is
# measured after each pass, from its clock pin to the macro's, so that the
# choice does not depend on the net it came from. The wire is an Elmore
# estimate on the fitted clock wire. A net behind a register gate is never a
# candidate, since the macro would then take that gate's enable.
set macro_lead 10.0
set reach 60.0
set wire_ps_per_um2 2.24e-3
set wire_ps_per_um 0.06
set flop_mean [core_flop_mean]

proc tap_points {} {
  set taps {}
  foreach net [lrange [tree_nets $::core_net] 1 end] {
    if {[gate_driven $net]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [node_master [$iterm getInst]]} {
        lappend points [concat [iterm_center $iterm] [arrival $iterm]]
      }
    }
    lappend taps [list $net $points]
  }
  return $taps
}

foreach gate $macro_gates {
  dict set gate_own $gate 45.0
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set taps [tap_points]
  foreach gate $macro_gates {
    set input [$gate findITerm CLK]
    lassign [iterm_center $input] x y
    set best {}
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net points
      foreach point $points {
        lassign $point tap_x tap_y tap_arrival
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$distance > $reach} {
          continue
        }
        set wire [expr {$wire_ps_per_um2 * $distance * $distance + $wire_ps_per_um * $distance}]
        set error [expr {abs($flop_mean - $macro_lead - $tap_arrival - $wire - [dict get $gate_own $gate])}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
      }
    }
    if {$best eq ""} {
      error "cts: no core tree net within $reach um of [pin_name [dict get $gate_sink $gate]]"
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $best
  }

  estimate_parasitics -placement
  set worst 0.0
  foreach gate $macro_gates {
    set pin [dict get $gate_sink $gate]
    set arrival [arrival $pin]
    dict set gate_own $gate [expr {$arrival - [arrival [$gate findITerm CLK]]}]
    set lead [expr {$flop_mean - $arrival}]
    set worst [expr {max($worst, abs($lead - $macro_lead))}]
    puts [format "cts: pass %d %-36s from %-28s %6.1f ps, %5.1f ps before the flops" \
      $pass [pin_name $pin] [[[$gate findITerm CLK] getNet] getName] $arrival $lead]
  }
  if {$worst <= 8.0} {
    break
  }
}

set slowest 0.0
foreach gate $register_gates {
  set slowest [expr {max($slowest, [gate_slew $gate])}]
}
puts [format "cts: slowest edge at a gated flop %.1f ps at SS" $slowest]
foreach gate $macro_gates {
  set pin [dict get $gate_sink $gate]
  set arrival [arrival $pin]
  puts [format "cts: %-36s from %-28s %6.1f ps, %5.1f ps before the flops" \
    [pin_name $pin] [[[$gate findITerm CLK] getNet] getName] $arrival [expr {$flop_mean - $arrival}]]
}
core_spread "after gates"
bar_cells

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
bar_cells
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
