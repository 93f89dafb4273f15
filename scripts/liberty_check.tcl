# Block timing model against the block's own flat timing at its ports
source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(LIBERTY_CHECK_MODE)
set corner $::env(LIBERTY_CHECK_CORNER)
set model $::env(LIBERTY_CHECK_MODEL)

# Port paths by interface
# The scan ports carry data only in shift, so they are compared against the
# model written in shift.
set interfaces {
  west func {enq_valid enq_queue[8] enq_cell[0] enq_eop alloc_ready enq_ready alloc_valid alloc_cell[12]}
  east func {deq_valid deq_queue[0] free_valid free_cell[12] deq_ready deq_rsp_valid deq_rsp_cell[0] deq_rsp_eop free_ready}
  ring func {ring_in_valid ring_in_data[0] ring_out_ready ring_in_ready ring_out_valid ring_out_data[31] ring_irq}
  tap func {tap_tms tap_tdi tap_tdo}
  scan scan_shift {scan_in[0] scan_in[7] scan_in[15] scan_out[0] scan_out[7] scan_out[15]}
}

# Largest difference allowed between a model arc and flat timing, in ps
# The model reads an output table at the top's load and leaves out the wire
# from the port buffer to the pin, which put run 13's routed outputs up to
# 2.4 ps early at SS.
set tolerance 3.0

# Model arcs
# Each arc is keyed by port, kind (setup, hold or output), clock, clock edge
# and data transition. Checks are scalars, and clock-to-output delays are
# tables over the load, whose index may stand in the table or its template.
if {![file readable $model]} {
  error "liberty_check: no model $model"
}
set channel [open $model]
set text [read $channel]
close $channel

if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> time_unit]} {
  error "liberty_check: no time unit of ps or ns in $model"
}
if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)} [string tolower $text] -> load_unit]} {
  error "liberty_check: no load unit of fF or pF in $model"
}
set time_scale [expr {$time_unit eq "ns" ? 1000.0 : 1.0}]
set load_scale [expr {$load_unit eq "pf" ? 1000.0 : 1.0}]

proc number_list {values scale} {
  return [lmap value [split $values ,] {expr {[string trim $value] * $scale}}]
}

set templates {}
set model_arcs {}
set other_arcs {}
set template ""
set pin ""
set group ""
foreach line [split $text \n] {
  if {[regexp {^\s*lu_table_template\s*\(\s*"?([^")]+)"?\s*\)} $line -> template]} {
  } elseif {$template ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> values]} {
    dict set templates $template [number_list $values $load_scale]
    set template ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*"?([^")]*)"?\s*\)} $line -> group table_template]} {
    set index {}
    if {[dict exists $templates $table_template]} {
      set index [dict get $templates $table_template]
    }
  } elseif {$group ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> values]} {
    set index [number_list $values $load_scale]
  } elseif {$group ne "" && [regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> values]} {
    set values [number_list $values $time_scale]
    set transition [expr {$group in {rise_constraint cell_rise} ? "rise" : "fall"}]
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> kind edge]} {
      if {[llength $values] != 1} {
        error "liberty_check: the $type arc of $pin in $model is a table, not a scalar"
      }
      dict set model_arcs [list $pin $kind $related [string map {rising rise falling fall} $edge] $transition] [list {} $values]
    } elseif {[regexp {^(rising|falling)_edge$} $type -> edge]} {
      dict set model_arcs [list $pin output $related [string map {rising rise falling fall} $edge] $transition] [list $index $values]
    } else {
      dict set other_arcs $pin [expr {$type eq "" ? "combinational" : $type}] 1
    }
    set group ""
  }
}
if {![dict size $model_arcs]} {
  error "liberty_check: no setup, hold or clock-to-output arc read from $model"
}
puts "liberty_check: [dict size $model_arcs] arcs read from $model"

# Value of a model arc at a load, interpolated linearly in its table
proc model_value {arc load} {
  lassign $arc index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values]} {
    error "liberty_check: a table has [llength $index] indices and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Flat design, with the model's corner, parasitics and constraints
suppress_message STA 1212
suppress_message STA 1111
read_db $::env(VIEWS_INPUT)
define_corners $corner
foreach lib [concat [kit_libs $all_vts $corner_tag($corner)] $macro_libs] {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
set spef $::env(VIEWS_SPEF)
if {[file exists $spef] && [file size $spef]} {
  read_spef -corner $corner $spef
} else {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      error "liberty_check: $::env(VIEWS_INPUT) is routed, and its extraction $spef is missing"
    }
  }
  puts "liberty_check: not routed, so parasitics are estimated from placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc constraints/views/$mode.sdc

# Flat arcs of one port
# Figured as the model figures them, from the timer's own paths. The setup of
# an input is its data delay less the capture clock's latency plus the
# library setup time, worst over every endpoint of a clock edge, and its hold
# is the latency less the data delay plus the hold time. A clock-to-output
# delay counts from the launching clock edge at the clock port. Each figure
# also notes whether its path passes a macro.
proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc passes_macro {path} {
  foreach pin [$path pins] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [string match fake* [[$instance cell] name]]} {
      return 1
    }
  }
  return 0
}

# Keeps the worst figure of a key, the largest or, for the fastest output,
# the smallest
proc merge {arcs key value macro {side max}} {
  if {[dict exists $arcs $key]} {
    set kept [lindex [dict get $arcs $key] 0]
    if {($side eq "max" && $value <= $kept) || ($side eq "min" && $value >= $kept)} {
      return $arcs
    }
  }
  dict set arcs $key [list $value $macro]
  return $arcs
}

proc flat_arcs {port} {
  set arcs {}
  set object [get_ports $port]
  set input [expr {[get_property $object direction] eq "input"}]
  foreach transition {rise fall} {
    foreach side {max min} {
      if {$input} {
        set path_ends [find_timing_paths -${transition}_from $object -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
      } else {
        set path_ends [find_timing_paths -${transition}_to $object -path_delay $side -group_path_count 100 -endpoint_path_count 20]
      }
      foreach path_end $path_ends {
        set path [$path_end path]
        set macro [passes_macro $path]
        if {$input} {
          set edge [$path_end target_clk_edge]
          if {$edge eq "NULL" || $edge eq ""} {
            continue
          }
          set clock [get_name [$edge clock]]
          set edge_name [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
          set data [picoseconds [expr {[$path arrival] - [[$path start_path] arrival]}]]
          set latency [picoseconds [$path_end target_clk_delay]]
          set margin [picoseconds [$path_end margin]]
          if {$side eq "max"} {
            set arcs [merge $arcs [list $port setup $clock $edge_name $transition] [expr {$data - $latency + $margin}] $macro]
          } else {
            set arcs [merge $arcs [list $port hold $clock $edge_name $transition] [expr {$latency - $data + $margin}] $macro]
          }
        } else {
          if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock mark]} {
            error "liberty_check: no launching clock in the tag of the path to $port: [$path tag]"
          }
          set edge_name [expr {$mark eq "^" ? "rise" : "fall"}]
          set edge_time [[sta::find_clock $clock] time $edge_name]
          set value [picoseconds [expr {[$path arrival] - $edge_time}]]
          set kind [expr {$side eq "max" ? "output" : "output_min"}]
          set arcs [merge $arcs [list $port $kind $clock $edge_name $transition] $value $macro $side]
        }
      }
    }
  }
  return $arcs
}

# Ports of this mode
set ports {}
foreach {interface interface_mode names} $interfaces {
  if {$interface_mode eq $mode} {
    foreach name $names {
      if {![llength [get_ports -quiet $name]]} {
        error "liberty_check: the block has no port $name"
      }
      lappend ports $name $interface
    }
  }
}
if {![llength $ports]} {
  error "liberty_check: no port paths for mode $mode"
}
# Every output of the mode besides, since an output's arc carries the wire
# from its port buffer to the pin, which the model leaves out and which
# differs from port to port: on run 25's SS model the seven sampled outputs
# showed one arc over the tolerance and the full set six, up to 3.3 ps at
# ring_out_data[6]. Inputs stay sampled; their arcs matched to 0.1 ps.
set sampled [dict keys $ports]
foreach object [get_ports -filter "direction==output"] {
  set name [get_full_name $object]
  set scan [string match scan_out* $name]
  if {$name ni $sampled && (($mode eq "scan_shift") == $scan)} {
    lappend ports $name outputs
  }
}

# Flat timing as signed off, then with the derates at 1
# write_timing_model sets the derates aside while it writes, so the model is
# compared with the second. The first shows what the top's own derates must
# add back.
set derated {}
foreach {port interface} $ports {
  set derated [dict merge $derated [flat_arcs $port]]
}
unset_timing_derate
set flat {}
foreach {port interface} $ports {
  set flat [dict merge $flat [flat_arcs $port]]
}

# Pairs
# A named port must have arcs on both sides, with the same clocks, edges and
# transitions. An output's table is read at the load that the constraints put
# on the port, as the top will read it. The model holds the longest
# clock-to-output delay alone, so the shortest flat one is listed beside it.
set compared 0
set failed 0
set estimates 0
puts [format "liberty_check: %-9s %-17s %-6s %-8s %-4s %-4s %8s %8s %8s %6s %8s" \
  interface port kind clock edge data model flat derated delta flat_min]
foreach {port interface} $ports {
  set model_keys [lsearch -all -inline -index 0 -exact [dict keys $model_arcs] $port]
  set flat_keys {}
  foreach key [lsearch -all -inline -index 0 -exact [dict keys $flat] $port] {
    if {[lindex $key 1] ne "output_min"} {
      lappend flat_keys $key
    }
  }
  if {[dict exists $other_arcs $port]} {
    puts "liberty_check: FAIL $interface $port has arcs that the check does not compare: [dict keys [dict get $other_arcs $port]]"
    incr failed
  }
  if {![llength $model_keys] || ![llength $flat_keys]} {
    puts "liberty_check: FAIL $interface $port has [llength $model_keys] model arcs and [llength $flat_keys] flat ones"
    incr failed
    continue
  }
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  foreach key [lsort -unique [concat $model_keys $flat_keys]] {
    if {$key ni $model_keys || $key ni $flat_keys} {
      puts "liberty_check: FAIL $interface, arc {$key} is [expr {$key in $model_keys ? "in the model alone" : "in flat timing alone"}]"
      incr failed
      continue
    }
    lassign $key - kind clock edge transition
    set fastest ""
    if {$kind eq "output"} {
      set fastest [format %.1f [lindex [dict get $flat [lreplace $key 1 1 output_min]] 0]]
    }
    set model_value [model_value [dict get $model_arcs $key] $load]
    lassign [dict get $flat $key] flat_value macro
    set derated_value [lindex [dict get $derated $key] 0]
    set delta [expr {$model_value - $flat_value}]
    set verdict ok
    if {abs($delta) > $tolerance} {
      set verdict FAIL
      incr failed
    }
    set note ""
    if {$macro} {
      set note ", estimate (typical-only macro)"
      incr estimates
    }
    incr compared
    puts [format "liberty_check: %-9s %-17s %-6s %-8s %-4s %-4s %8.1f %8.1f %8.1f %6.1f %8s %s%s" \
      $interface $port $kind $clock $edge $transition $model_value $flat_value $derated_value $delta \
      $fastest $verdict $note]
  }
}
if {!$compared} {
  error "liberty_check: no pair compared"
}
puts "liberty_check: $mode $corner, $compared pairs, $failed failed at $tolerance ps, $estimates through a typical-only macro"
if {$failed} {
  error "liberty_check: FAIL, $failed pairs of $model differ from flat timing by more than $tolerance ps or lack a side"
}
puts "liberty_check: PASS $model"
