# Static IR drop per rail at 1.25 times the heaviest of the three stated loads
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(IR_THREADS)] ? $::env(IR_THREADS) : 3}]
set out_dir $::env(IR_OUT)
file mkdir $out_dir

read_db $::env(IR_INPUT)
source flow/corners.tcl

# Bumps
# The bump map is sign-off's, five feed points along the strap for each bump.
# We take each group of points back as one bump that lands on its strap over
# a 16 um pad, so every grid node under the pad is fed; a point feed on the
# 3.2 um strap alone would add a spreading drop that the pad does not have.
set bump_size 16.0
set bump_file [expr {[info exists ::env(IR_BUMPS)] ? $::env(IR_BUMPS) : "signoff/power_sources.toml"}]
if {![file readable $bump_file]} {
  error "ir: no bump map $bump_file"
}
set stream [open $bump_file]
set map [read $stream]
close $stream

set block [ord::get_db_block]
set all_bumps {}
foreach rail {VDD VSS} {
  if {![regexp -line "^sources\\.$rail = \\\[(.*)\\\]\$" $map -> list]} {
    error "ir: no $rail sources in $bump_file"
  }
  set points {}
  foreach {match x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $list] {
    lappend points [list $x $y]
  }
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  set groups {}
  foreach point $points {
    lassign $point x y
    lassign [lindex $groups end] last_x last_y
    if {[llength $groups] && abs($x - $last_x) < 0.01 && $y - [lindex $groups end end] <= $bump_size / 2} {
      lset groups end [concat [lindex $groups end] $y]
    } else {
      lappend groups [list $x $y]
    }
  }
  set bumps($rail) [lmap group $groups {list [lindex $group 0] [expr {([lindex $group 1] + [lindex $group end]) / 2}]}]
  if {[llength $bumps($rail)] == 0} {
    error "ir: no $rail bump in $bump_file"
  }

  # Every bump on an M9 strap of its rail
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "ir: no net $rail"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
      }
    }
  }
  foreach bump $bumps($rail) {
    lassign $bump x y
    set landed 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set landed 1
      }
    }
    if {!$landed} {
      error [format "ir: %s bump at (%.3f, %.3f) lies on no M9 strap of %s" $rail $x $y $rail]
    }
    lappend all_bumps [list $rail $x $y]
  }
  puts "ir: $rail fed at [llength $bumps($rail)] bumps"
}

# Bump pitch
# Any two bumps of either rail stay a bump pitch apart, and the die holds no
# more bumps than a square array at that pitch would give it.
set closest {}
for {set i 0} {$i < [llength $all_bumps]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $all_bumps]} {incr j} {
    lassign [lrange [lindex $all_bumps $i] 1 2] x0 y0
    lassign [lrange [lindex $all_bumps $j] 1 2] x1 y1
    set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {![llength $closest] || $distance < [lindex $closest 0]} {
      set closest [list $distance [lindex $all_bumps $i] [lindex $all_bumps $j]]
    }
  }
}
lassign $closest distance first second
set die [$block getDieArea]
set die_um2 [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set bump_max [expr {int(floor($die_um2 / ($bump_pitch * $bump_pitch)))}]
puts [format "ir: %d bumps over %.0f um2 (at most %d), closest pair %.1f um apart, %s (%.3f, %.3f) and %s (%.3f, %.3f)" \
        [llength $all_bumps] $die_um2 $bump_max $distance {*}$first {*}$second]
if {$distance < $bump_pitch - 0.001} {
  error [format "ir: bumps %.1f um apart in %s, closer than the %.0f um bump pitch" $distance $bump_file $bump_pitch]
}
if {[llength $all_bumps] > $bump_max} {
  error "ir: [llength $all_bumps] bumps in $bump_file, more than the $bump_max sites of a $bump_pitch um array over the die"
}

# Parasitics
# The final stage writes its extracted SPEF beside its database, which the
# flow folder only links to. Other stages have none, and their switching
# power then counts pin loads alone.
set database $::env(IR_INPUT)
while {[file type $database] eq "link"} {
  set database [file join [file dirname $database] [file readlink $database]]
}
set spef [file rootname $database].spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "ir: parasitics from $spef"
} else {
  puts "ir: no $spef, so switching power counts pin loads alone"
}

# The kit's tech LEF gives M8 and M9 no resistance; these are the per-micron
# figures of its extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supplies and limit
set supply(ss) 0.63
set supply(ff) 0.77
set drop_limit_pct 3.0
set load_margin 1.25
set macro_mw(fakeram7_2048x39) 3.0
set macro_mw(fakeregfile_128x64) 1.2

set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] != 10} {
  error "ir: [llength $macros] macros, expected 10"
}
set stated_mw 0.0
foreach macro $macros {
  set stated_mw [expr {$stated_mw + $macro_mw([get_property $macro ref_name])}]
}

# Simulated activity
# The workload and MBIST files are SAIF from Verilator, written over a window
# of the RTL bench. A netlist register keeps its RTL bit's name with _reg
# added, so it takes that bit's toggle count and high time, inverted on a QN
# output. The macro outputs and input ports are taken the same way, and the
# timer propagates activity through the logic from there.
set activity_scope {activity_window bench dut}
set min_coverage 0.95

proc read_activity {load file} {
  if {![file readable $file]} {
    error "ir: no $load activity file $file"
  }
  set stream [open $file]
  set path {}
  set kinds {}
  set depth [llength $::activity_scope]
  set rates [dict create]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend kinds instance
      lappend path [string map {\\ {}} $name]
    } elseif {$line eq "(NET" || $line eq "(PORT"} {
      lappend kinds nets
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).* \(TC (\d+)\)\)$} $line -> name high toggles]} {
      if {[lrange $path 0 $depth-1] eq $::activity_scope} {
        set key [join [concat [lrange $path $depth end] [list [string map {\\ {}} $name]]] .]
        dict set rates $key [list $toggles $high]
      }
    } elseif {$line eq ")"} {
      if {[lindex $kinds end] eq "instance"} {
        set path [lrange $path 0 end-1]
      }
      set kinds [lrange $kinds 0 end-1]
    }
  }
  close $stream

  # The window is measured on the design's own core clock
  if {![dict exists $rates core_clk]} {
    error "ir: $file has no [join $::activity_scope .].core_clk"
  }
  lassign [dict get $rates core_clk] toggles high
  set cycles [expr {$toggles / 2}]
  if {$cycles < 1000} {
    error "ir: $file covers $cycles core cycles, fewer than 1000"
  }
  return [list $cycles [expr {2.0 * $high}] $rates]
}

# Netlist pins that take a simulated rate, with the RTL name of each
set activity_pins {}
set activity_count(register) 0
set activity_count(macro) 0
set activity_count(port) 0
foreach cell [all_registers -cells] {
  if {[lsearch -exact $macros $cell] >= 0} {
    set group macro
  } else {
    set group register
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    if {$group eq "macro"} {
      set key [get_full_name $cell].$port
    } else {
      set key [regsub {_reg$} [get_full_name $cell] {}]
    }
    lappend activity_pins [list $pin $group $key [expr {$port eq "QN"}]]
    incr activity_count($group)
  }
}
foreach port [get_ports -filter "direction == input"] {
  set pin [sta::get_port_pin $port]
  if {![sta::is_clock_src $pin]} {
    lappend activity_pins [list $pin port [get_full_name $port] 0]
    incr activity_count(port)
  }
}

foreach load {workload mbist} variable {IR_WORKLOAD_ACTIVITY IR_MBIST_ACTIVITY} {
  if {![info exists ::env($variable)]} {
    error "ir: $variable names no $load activity file"
  }
  lassign [read_activity $load $::env($variable)] cycles window_ps rates
  set found(register) 0
  set found(macro) 0
  set found(port) 0
  set toggles(register) 0
  set activity($load) {}
  set missing {}
  foreach entry $activity_pins {
    lassign $entry pin group key inverted
    if {![dict exists $rates $key]} {
      lappend missing [get_full_name $pin]
      continue
    }
    lassign [dict get $rates $key] count high
    set duty [expr {min(1.0, $high / $window_ps)}]
    if {$inverted} {
      set duty [expr {1.0 - $duty}]
    }
    lappend activity($load) [list $pin [expr {double($count) / $cycles}] $duty]
    incr found($group)
    if {$group eq "register"} {
      incr toggles(register) $count
    }
  }
  set shortfall {}
  foreach group {register macro port} label {{register outputs} {macro outputs} {input ports}} {
    set share [expr {double($found($group)) / max(1, $activity_count($group))}]
    if {$share < $min_coverage} {
      lappend shortfall "$found($group) of $activity_count($group) $label"
    }
  }
  puts [format "ir: %s activity over %d core cycles: %d of %d register outputs, %d of %d macro outputs, %d of %d input ports, %.3f toggles a cycle per register" \
          $load $cycles $found(register) $activity_count(register) $found(macro) $activity_count(macro) \
          $found(port) $activity_count(port) [expr {double($toggles(register)) / max(1, $found(register)) / $cycles}]]
  if {[llength $missing]} {
    puts "ir: $load activity has no rate for [llength $missing] outputs, such as [join [lrange $missing 0 5] {, }]"
  }
  if {[llength $shortfall]} {
    error "ir: $load activity in $::env($variable) matches only [join $shortfall {, }], below [expr {100 * $min_coverage}]%"
  }
}

# Loads
# Workload and MBIST take the simulated rates, and every other net gets what
# the timer propagates from them. Scan shift toggles half the flops at
# 100 MHz, and so does all of their fan-out, so every net gets 0.5.
#
# The timer's propagation gives an output a transition for every input
# transition, so the parity and SEC-DED trees on the macro write data reach
# several a cycle. A zero-delay simulation, like sign-off's, never gives
# more than one, so we cap every output at one a core cycle. Capping lowers
# whatever lies downstream, so one pass leaves nothing above the cap, and
# each load's capped outputs are kept for its later calls.
set cell_outputs [get_pins -hierarchical * -filter "direction == output"]

proc set_load {load} {
  set core_period [expr {$load eq "scan" ? 10000 : 1176}]
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  create_clock -name tap_tck -period 40000 [get_ports tap_tck]
  set_propagated_clock [all_clocks]
  unset_power_activity -global
  unset_power_activity -pins [lmap entry $::activity_pins {lindex $entry 0}]
  foreach name [array names ::capped] {
    if {[llength $::capped($name)]} {
      unset_power_activity -pins [lmap entry $::capped($name) {lindex $entry 0}]
    }
  }
  if {$load eq "scan"} {
    set_power_activity -global -activity 0.5
    return
  }
  foreach entry $::activity($load) {
    lassign $entry pin rate duty
    set_power_activity -pins $pin -activity $rate -duty $duty
  }

  if {![info exists ::capped($load)]} {
    set cap [expr {1e12 / $core_period}]
    set ::capped($load) {}
    foreach pin $::cell_outputs {
      lassign [get_property $pin activity] density duty origin
      if {$origin eq "propagated" && $density > $cap} {
        lappend ::capped($load) [list $pin $duty]
      }
    }
    puts "ir: $load capped [llength $::capped($load)] outputs at one transition a cycle"
  }
  foreach entry $::capped($load) {
    lassign $entry pin duty
    set_power_activity -pins $pin -activity 1.0 -duty $duty
  }
}

# Cell power from the timer, with the stated macro power in place of the
# placeholder figures of the kit's macro views
proc total_mw {corner} {
  set scene [sta::find_scene $corner]
  set total [lindex [sta::design_power $scene] 3]
  set ::view_mw 0.0
  foreach macro $::macros {
    set ::view_mw [expr {$::view_mw + 1e3 * [lindex [sta::instance_power $macro $scene] 3]}]
  }
  return [expr {1e3 * $total - $::view_mw + $::stated_mw}]
}

set loads {workload mbist scan}
foreach corner $corners {
  foreach load $loads {
    set_load $load
    set power_mw($corner,$load) [total_mw $corner]
    puts [format "ir: %s %-8s %6.1f mW (macros %.1f mW stated, %.1f mW in their views)" \
            $corner $load $power_mw($corner,$load) $stated_mw $view_mw]
  }
}

# Solve at each corner
# psm adds a user power to the timer's own figure of that instance, so each
# cell gets a quarter of its figure again, and each macro gets 1.25 times its
# stated power less the timer's figure. psm's "Total power" line then counts
# only the user powers of the cells.
set failed 0
foreach corner $corners {
  set heaviest [lindex $loads 0]
  foreach load $loads {
    if {$power_mw($corner,$load) > $power_mw($corner,$heaviest)} {
      set heaviest $load
    }
  }
  set_load $heaviest
  set scene [sta::find_scene $corner]
  foreach inst [get_cells *] {
    set extra([get_full_name $inst]) [expr {($load_margin - 1.0) * [lindex [sta::instance_power $inst $scene] 3]}]
  }
  foreach macro $macros {
    set extra([get_full_name $macro]) [expr {$load_margin * 1e-3 * $macro_mw([get_property $macro ref_name]) \
                                               - [lindex [sta::instance_power $macro $scene] 3]}]
  }
  foreach name [array names extra] {
    set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} $name] -power $extra($name) -corner $corner
  }
  array unset extra
  puts [format "ir: %s solved at %.2f x %s, %.1f mW" $corner $load_margin $heaviest \
          [expr {$load_margin * $power_mw($corner,$heaviest)}]]

  set_pdnsim_net_voltage -net VDD -voltage $supply($corner) -corner $corner
  set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
  foreach {rail volts} [list VDD $supply($corner) VSS 0.0] {
    set vsrc $out_dir/$rail.$corner.vsrc
    set file [open $vsrc w]
    foreach bump $bumps($rail) {
      puts $file [format "%.3f,%.3f,%.3f,%.3f" {*}$bump $bump_size $volts]
    }
    close $file

    utl::teeStringBegin
    analyze_power_grid -net $rail -corner $corner -vsrc $vsrc -error_file $out_dir/$rail.$corner.rpt \
      -voltage_file $out_dir/$rail.$corner.voltage.csv
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop: *([-0-9.e+]+) V} $report -> drop_v]} {
      error "ir: no worst drop in the report of $rail at $corner"
    }
    set drop_pct [expr {100.0 * $drop_v / $supply($corner)}]
    set verdict [expr {$drop_pct <= $drop_limit_pct ? "ok" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "ir: %s %s worst drop %.1f mV, %.2f%% of %.2f V, limit %.1f%%: %s" \
            $corner $rail [expr {1e3 * $drop_v}] $drop_pct $supply($corner) $drop_limit_pct $verdict]
  }
}

if {$failed} {
  error "ir: $failed rail and corner pairs above $drop_limit_pct%"
}
puts "ir: PASS"
