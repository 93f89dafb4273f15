# Standard cells of a database by function and threshold voltage
read_db $::env(CENSUS_INPUT)

set classes {flop gate clock hold logic physical}
set flavors {L R SL}
foreach class $classes {
  foreach flavor $flavors {
    set count($class,$flavor) 0
  }
}
set macros 0
set unknown {}
set gated_flops 0
set gated_macros 0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavor]} {
    lappend unknown $cell
    continue
  }

  # A cell that drives a clock net belongs to the tree, whatever its kind
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }

  if {[regexp {^ICG} $cell]} {
    # A clock gate, and what its gated clock reaches directly
    set class gate
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      puts "census: FAIL clock gate [$inst getName] has no gated clock net"
      exit 1
    }
    foreach sink [[$gclk getNet] getITerms] {
      set sink_master [[$sink getInst] getMaster]
      if {[$sink_master isBlock]} {
        incr gated_macros
      } elseif {[regexp {^(DFF|SDF)} [$sink_master getName]]} {
        incr gated_flops
      }
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    set class flop
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    set class physical
  } elseif {$drives_clock} {
    set class clock
  } elseif {[regexp {^hold} [$inst getName]] || [regexp {^HB[0-9]} $cell]} {
    set class hold
    # What the hold cell drives: another hold cell, a flop's scan or data
    # input, a macro pin or other logic
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
          continue
        }
        set sink_inst [$sink getInst]
        set sink_master [$sink_inst getMaster]
        if {[regexp {^hold} [$sink_inst getName]] || [regexp {^HB[0-9]} [$sink_master getName]]} {
          set load "hold cell"
        } elseif {[$sink_master isBlock]} {
          set load "macro pin"
        } elseif {[regexp {^(DFF|SDF)} [$sink_master getName]]} {
          set load "flop [[$sink getMTerm] getName]"
        } else {
          set load logic
        }
        if {![info exists hold_load($load)]} {
          set hold_load($load) 0
        }
        incr hold_load($load)
      }
    }
  } else {
    set class logic
  }
  incr count($class,$flavor)
}

# A cell of no known flavor would go uncounted
if {[llength $unknown]} {
  puts "census: FAIL [llength $unknown] cells of no known flavor, e.g. [lindex $unknown 0]"
  exit 1
}

puts [format "census: %-10s %8s %8s %8s %8s" class LVT RVT SLVT total]
foreach class $classes {
  set total [expr {$count($class,L) + $count($class,R) + $count($class,SL)}]
  puts [format "census: %-10s %8d %8d %8d %8d" $class $count($class,L) $count($class,R) $count($class,SL) $total]
}
puts "census: macros $macros"
puts "census: behind clock gates, $gated_flops flops and $gated_macros macro clock pins"
set loads {}
foreach load [lsort [array names hold_load]] {
  lappend loads "$load $hold_load($load)"
}
puts "census: hold cell loads, [join $loads {, }]"
