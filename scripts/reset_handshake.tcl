# Reset pins to handshake outputs at SS, through the synchronizers' clear
source flow/settings.tcl
set_thread_count $threads

if {![info exists ::env(RESET_INPUT)] || ![file exists $::env(RESET_INPUT)]} {
  puts "reset: FAIL no database in RESET_INPUT"
  exit 1
}

read_db $::env(RESET_INPUT)
source flow/corners.tcl

# The timer follows a flop's asynchronous clear to its output only with
# preset and clear arcs enabled. Without them these paths do not exist.
set ::sta_preset_clear_arcs_enabled 1

# Extracted parasitics on a routed database, else placement estimates
set routed [expr {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(FUNC_SDC)
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner $::env(RESET_SPEF)
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Ring handshake
# The SDC cuts these paths, because the timer takes the ring's 4 ns output
# budget off any bound that ends at the port. We lift the cut here, so that
# the paths are timed again, and hold the pin-to-port delay to one core
# period ourselves.
unset_path_exceptions -from [get_ports ring_rst_n] -to [get_ports {ring_in_ready ring_out_valid}]
set period [get_property [get_clocks core_clk] period]

# Each path's pin-to-port delay and its slack. The core bound is the SDC's,
# with the port's output budget taken off. The ring bound is the delay alone.
set failures 0
set timed 0
foreach {reset ports} {
  core_rst_n {enq_ready alloc_valid deq_ready deq_rsp_valid free_ready}
  ring_rst_n {ring_in_ready ring_out_valid}
} {
  foreach port $ports {
    set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $port] -path_delay max -corner ss]
    if {[llength $paths] != 1} {
      puts "reset: FAIL $reset to $port: [llength $paths] timed paths, not one"
      incr failures
      continue
    }

    # Figures are read before any report, which frees the path
    set path [lindex $paths 0]
    set points [get_property $path points]
    set delay [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    set clear ""
    foreach point $points {
      regexp {^(.*release_q_reg)/QN$} [get_full_name [get_property $point pin]] -> clear
    }
    if {$reset eq "ring_rst_n"} {
      set bound $period
      set slack [expr {$bound - $delay}]
    } else {
      set bound [expr {$delay + $slack}]
    }

    report_checks -from [get_ports $reset] -to [get_ports $port] -path_delay max -corner ss -digits 1
    puts [format "reset: %s to %s %.1f ps through %s, bound %.1f ps, slack %.1f ps" \
      $reset $port $delay [expr {$clear eq "" ? "no synchronizer output flop" : $clear}] $bound $slack]
    if {$clear eq ""} {
      puts "reset: FAIL $reset to $port does not pass a synchronizer output flop"
      incr failures
    } elseif {$slack < 0} {
      puts "reset: FAIL $reset to $port misses its bound by [format %.1f [expr {-$slack}]] ps"
      incr failures
    } else {
      incr timed
    }
  }
}

if {$failures} {
  puts "reset: FAIL $failures of 7 paths"
  exit 1
}
puts "reset: PASS $timed paths within their bounds at SS"
