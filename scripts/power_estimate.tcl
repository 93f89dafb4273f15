# Power on a clock tree database at TT, with the workload's clock gate activity
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(ESTIMATE_THREADS)] ? $::env(ESTIMATE_THREADS) : 4}]

proc fail {message} {
  puts "estimate: FAIL $message"
  exit 1
}

foreach name {ESTIMATE_INPUT ESTIMATE_PROFILE ESTIMATE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(ESTIMATE_INPUT)
set out_dir $::env(ESTIMATE_OUT)
if {![file readable $database]} {
  fail "no database $database"
}
file mkdir $out_dir

# Enable profile
# A gate's share is the part of its clock's cycles after initialization with
# ENA high, on the workload run of the RTL that built the database. It is
# taken from the run's own counts rather than from summary.txt, because the
# profile's report stops at a gated clock that has no edge after
# initialization, such as the scrub write-back's on the workload.
package require json
set profile_dir $::env(ESTIMATE_PROFILE)
foreach file {profile.json workload.log} {
  if {![file readable [file join $profile_dir $file]]} {
    fail "no enable profile [file join $profile_dir $file]"
  }
}
set stream [open [file join $profile_dir profile.json]]
set profile [json::json2dict [read $stream]]
close $stream
set stream [open [file join $profile_dir workload.log]]
set counts [read $stream]
close $stream
if {![regexp -line {^PROFILE END$} $counts]} {
  fail "the workload run in $profile_dir did not finish"
}
foreach {-> index cycles init_cycles} [regexp -all -inline -line {^PROFILE clock (\d+) (\d+) (\d+)$} $counts] {
  set clock_cycles($index) $init_cycles
}
foreach {-> number high init_high} [regexp -all -inline -line {^PROFILE enable (\d+) (\d+) (\d+)$} $counts] {
  set enable_high($number) $init_high
}

set profile_shares {}
set clocks [dict get $profile clocks]
foreach entry [dict get $profile entries] {
  if {[dict get $entry kind] ne "gate"} {
    continue
  }
  set name [dict get $entry name]
  set clock [lindex $clocks [dict get $entry clock]]
  if {[dict get $clock gate] ne ""} {
    fail "gate $name runs behind gate [dict get $clock gate], which this estimate does not cover"
  }
  set index [dict get $clock index]
  set number [dict get $entry number]
  if {![info exists clock_cycles($index)] || $clock_cycles($index) == 0 || ![info exists enable_high($number)]} {
    fail "no enable count for gate $name in $profile_dir/workload.log"
  }
  dict set profile_shares $name [list [dict get $clock root] [expr {double($enable_high($number)) / $clock_cycles($index)}]]
}

# Stated macro power per instance, from the specification's limits
set stream [open signoff/hollyford_bls.limits.toml]
set limits_text [read $stream]
close $stream
if {![regexp {\[power\][^\[]*?macro_mw\s*=\s*\{([^\}]*)\}} $limits_text -> entries]} {
  fail "no \[power\] macro_mw in signoff/hollyford_bls.limits.toml"
}
set stated_mw [dict create {*}[regsub -all {[=,]} $entries " "]]

# Typical libraries
# The flow's stages load SS and FF. Power is judged at TT, so this session
# loads the kit's TT views of the same groups and flavors, and the macros'
# single views.
if {[catch {kit_libs $all_vts TT} libs]} {
  fail "TT Liberty: $libs"
}
lappend libs {*}$macro_libs
foreach lib $libs {
  if {![file readable $lib]} {
    fail "no Liberty $lib"
  }
}

read_db $database
suppress_message STA 1212
define_corners tt
foreach lib $libs {
  read_liberty -corner tt $lib
}

# Every cell with signal pins needs a TT view
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins && ![llength [get_lib_cells -quiet */$name]]} {
    fail "no TT Liberty for $name"
  }
}

# Parasitics and constraints as after the tree
source $platform/setRC.tcl
source flow/wire_rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Data activity
# Every data net gets one default: 0.055 transitions a core cycle, high 55%
# of the time. That is the mean over the data nets of release 1.1 in sign-off's
# gate-level workload run (run 18), and the gated design runs the same
# workload on the same data paths. It is set on each driver rather than with
# -global, because a global activity stops the timer's propagation and with
# it the gates' activity below.
set data_activity 0.055
set data_duty 0.55
set_power_activity -input -activity $data_activity -duty $data_duty
set data_pins {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  if {![sta::is_clock $pin]} {
    lappend data_pins $pin
  }
}
set_power_activity -pins $data_pins -activity $data_activity -duty $data_duty
puts "estimate: [llength $data_pins] data net drivers at $data_activity transitions a core cycle, duty $data_duty"

# Clock gate activity
# A gate's output and every pin on its net, macro clock pins included, take
# the edges of its enable: twice the enabled share a period, high for half
# of each enabled cycle. A copy that the tree stage made of a register gate
# takes the share of the gate whose enable it shares. Repair after the copies
# splits an enable net with buffers, so each ENA net is traced back through
# buffers to the net of its logic. Names are compared without the escapes
# that the database puts before brackets.
proc enable_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [string map {\\ ""} [$inst getName]] $inst
  }
}
set enable_shares {}
dict for {name gate} $gates {
  if {[dict exists $profile_shares $name]} {
    dict set enable_shares [enable_source [[$gate findITerm ENA] getNet]] [dict get $profile_shares $name]
  }
}
set absent {}
foreach name [dict keys $profile_shares] {
  if {![dict exists $gates $name]} {
    lappend absent $name
  }
}
if {[llength $absent]} {
  fail "[llength $absent] gates of the profile are not in the database, e.g. [lindex $absent 0], so the profile is of other RTL"
}

set expected {}
set copies 0
set macro_pins 0
dict for {name gate} $gates {
  set enable [enable_source [[$gate findITerm ENA] getNet]]
  if {[dict exists $profile_shares $name]} {
    lassign [dict get $profile_shares $name] clock share
  } elseif {[dict exists $enable_shares $enable]} {
    lassign [dict get $enable_shares $enable] clock share
    incr copies
  } else {
    fail "no enable activity for gate $name ([[$gate getMaster] getName]) in $profile_dir"
  }
  set period [get_property [get_clocks $clock] period]
  set density [expr {2.0 * $share / $period}]
  set duty [expr {0.5 * $share}]
  set output [get_pins $name/GCLK]
  set pins [concat $output [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  set_power_activity -pins $pins -density $density -duty $duty
  foreach pin $pins {
    lappend expected $pin [expr {$density / [sta::time_ui_sta 1.0]}]
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macro_pins
    }
  }
}
puts "estimate: [dict size $gates] clock gates, [expr {[dict size $gates] - $copies}] by name from the profile and $copies copies by their enable, driving $macro_pins macro clock pins"

# Power
report_power -corner tt -digits 4 > $out_dir/report_power.txt
set stream [open $out_dir/report_power.txt]
set report [read $stream]
close $stream
puts $report
set power {}
foreach {-> group total} [regexp -all -inline -line \
  {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $report] {
  dict set power $group [expr {$total * 1e3}]
}
if {[dict size $power] != 5} {
  fail "report_power printed no table, see $out_dir/report_power.txt"
}

# The timer must have used the gates' activity, not its clock default
foreach {pin density} $expected {
  lassign [get_property $pin activity] found
  if {abs($found - $density) > 1e-3 * max($density, 1.0)} {
    fail [format "[get_full_name $pin] switches %.4g times a second, not the %.4g of its gate" $found $density]
  }
}

# The timer propagates from the ports and the registers alone, so a cone fed
# only by macro outputs (about 3% of the drivers) keeps no activity at all
set unreached 0
foreach pin $data_pins {
  if {[lindex [get_property $pin activity] 2] ni {user constant}} {
    incr unreached
  }
}
puts [format "estimate: %d data net drivers (%.1f%%) not reached by the timer's propagation, counted without switching" \
  $unreached [expr {100.0 * $unreached / [llength $data_pins]}]]

set stated 0.0
foreach macro [get_cells -filter "ref_name =~ fake*"] {
  set master [get_property $macro ref_name]
  if {![dict exists $stated_mw $master]} {
    fail "no stated power for macro $master"
  }
  set stated [expr {$stated + [dict get $stated_mw $master]}]
}

# Figures
set figures [dict create clock [dict get $power Clock] sequential [dict get $power Sequential] \
  combinational [dict get $power Combinational] macro_views [dict get $power Macro] stated_macro $stated \
  total [expr {[dict get $power Total] + $stated}]]
set stream [open $out_dir/figures.txt w]
dict for {key value} $figures {
  puts $stream [format "%s %.3f" $key $value]
}
close $stream

set labels {clock "clock" sequential "sequential" combinational "combinational" \
  macro_views "macro views" stated_macro "stated macro" total "total"}
set signoff_mw 84.83
set baseline {}
if {[info exists ::env(ESTIMATE_BASELINE)] && $::env(ESTIMATE_BASELINE) ne ""} {
  if {![file readable $::env(ESTIMATE_BASELINE)]} {
    fail "no baseline figures $::env(ESTIMATE_BASELINE)"
  }
  set stream [open $::env(ESTIMATE_BASELINE)]
  set baseline [dict create {*}[read $stream]]
  close $stream
}

puts "estimate: $database"
if {[dict size $baseline]} {
  puts [format "estimate: %-14s %9s %9s %11s" "mW" baseline estimate difference]
  dict for {key label} $labels {
    set before [dict get $baseline $key]
    set after [dict get $figures $key]
    puts [format "estimate: %-14s %9.2f %9.2f %+11.2f" $label $before $after [expr {round(100.0 * ($after - $before)) / 100.0}]]
  }
  set base_total [dict get $baseline total]
  puts [format "estimate: baseline %.2f mW against sign-off's %.2f mW for release 1.1 (%+.1f%%)" \
    $base_total $signoff_mw [expr {100.0 * ($base_total - $signoff_mw) / $signoff_mw}]]
} else {
  puts [format "estimate: %-14s %9s" "mW" estimate]
  dict for {key label} $labels {
    puts [format "estimate: %-14s %9.2f" $label [dict get $figures $key]]
  }
  set total [dict get $figures total]
  puts [format "estimate: %.2f mW against sign-off's %.2f mW for release 1.1 (%+.1f%%)" \
    $total $signoff_mw [expr {100.0 * ($total - $signoff_mw) / $signoff_mw}]]
}
puts "estimate: the absolute figures are estimates, because every data net takes one default activity. The difference between two databases is the meaningful figure."
