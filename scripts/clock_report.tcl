# Core clock insertion delay and skew over every sink, at SS and FF
source flow/settings.tcl
set_thread_count $threads

# The specification's limits; the environment may only tighten them
set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit [expr {min($insertion_limit, $::env(CLOCK_INSERTION_LIMIT))}]
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit [expr {min($skew_limit, $::env(CLOCK_SKEW_LIMIT))}]
}

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

read_db $::env(CLOCK_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
# Insertion counts from the block's clock pin, as the integration notes define
# it and as the hand-off views carry it in max_clock_tree_path, which they
# write without a driving cell. The BUFx4 that the constraints put on every
# input stands for the top's driver, not for the block's tree: with it, the
# report up to run 22 counted that driver's delay into core_clk's 66 um of
# wire to the first tree buffer into every sink (24.4 ps of run 22's SS
# insertion).
set ::ideal_input_drivers 1
read_sdc $::env(FUNC_SDC)
set ::ideal_input_drivers 0
# Extracted parasitics on a routed database, else placement estimates
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# A built tree: the port drives buffers, not sinks
set block [ord::get_db_block]
foreach clock {core_clk ring_clk tap_tck} {
  set loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 0 || [llength [lsearch -all -inline -not -regexp $loads {^BUF}]] > 0} {
    fail "$clock: the port drives [llength $loads] pins that are not all tree buffers, so no tree is built"
  }
}

# Rise arrival of a clock at a pin, per corner: the mean of the early and the
# late arrival, which takes the OCV derate out. Behind an inverter (the TAP's
# falling-edge TDO flop) the pin rises on the clock's fall, which is counted
# from the falling edge.
proc sink_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> corner name edge] && $name eq $clock} {
        set edge_time [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
        dict set found $corner $side [expr {[$path arrival] * 1e12 - $edge_time}]
      }
    }
    $paths finish
  }
  set arrivals {}
  dict for {corner sides} $found {
    if {[dict size $sides] == 2} {
      dict set arrivals $corner [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    }
  }
  return $arrivals
}

# Sinks: register clock pins and every macro pin that the clock reaches
proc clock_sinks {clock} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach macro [get_cells -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [dict size [sink_arrivals $pin $clock]] > 0} {
        lappend sinks $pin
      }
    }
  }
  return [lsort -unique $sinks]
}

foreach clock {core_clk ring_clk tap_tck} {
  set sinks [clock_sinks $clock]
  set macro_sinks 0
  foreach corner $corners {
    set arrivals {}
    set flop_arrivals {}
    set macro_arrivals {}
    foreach pin $sinks {
      set at [sink_arrivals $pin $clock]
      if {![dict exists $at $corner]} {
        fail "$clock: no propagated arrival at [get_full_name $pin] at $corner"
        continue
      }
      set arrival [dict get $at $corner]
      lappend arrivals [list $arrival [get_full_name $pin]]
      if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macro_arrivals $arrival
      } else {
        lappend flop_arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      fail "$clock: no sinks with an arrival at $corner"
      continue
    }
    set macro_sinks [llength $macro_arrivals]
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "clock %s %s: %d sinks (%d macro pins), insertion %.1f ps (%s), skew %.1f ps (earliest %s)" \
      $clock $corner [llength $arrivals] $macro_sinks $latest $latest_pin $skew $earliest_pin]
    if {[llength $macro_arrivals]} {
      set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
      puts [format "clock %s %s: macros %.1f to %.1f ps before the flops' mean of %.1f ps" $clock $corner \
        [expr {$flop_mean - [tcl::mathfunc::max {*}$macro_arrivals]}] \
        [expr {$flop_mean - [tcl::mathfunc::min {*}$macro_arrivals]}] $flop_mean]
    }
    if {$clock eq "core_clk"} {
      if {$latest > $insertion_limit} {
        fail [format "core_clk %s insertion %.1f ps over the %.0f ps limit" $corner $latest $insertion_limit]
      }
      if {$skew > $skew_limit} {
        fail [format "core_clk %s skew %.1f ps over the %.0f ps limit" $corner $skew $skew_limit]
      }
    }
  }
  if {$clock eq "core_clk" && $macro_sinks != 16} {
    fail "core_clk reaches $macro_sinks macro clock pins, not 16"
  }
}

if {$failures} {
  puts "clock report: FAIL, $failures failures"
  exit 1
}
puts [format "clock report: PASS, core insertion within %.0f ps and skew within %.0f ps at SS and FF" $insertion_limit $skew_limit]
