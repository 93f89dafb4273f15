# Clock edge at the flops at TT, on routed parasitics, in a session of its own
# Sign-off bounds the clock slew at every flop's clock pin at the typical
# corner, which the flow's two corners (SS and FF) do not time. This session
# reads the TT views, the database STAGE_INPUT and the extraction SLEW_SPEF,
# and writes to SLEW_OUTPUT each flop clock pin whose edge is slower than
# SLEW_THRESHOLD ps, with the cell that drives its net. Run 25 met the slow
# corner's tree targets and still gave 60.17 ps at TT at the flops of one
# accounting port gate (an ICGx3 whose routed net carried 11.1 fF of wire
# against the 5 fF or so that placement had estimated).
source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111

read_db $::env(STAGE_INPUT)
define_corners tt
foreach lib [concat [kit_libs $all_vts TT] $macro_libs] {
  read_liberty -corner tt $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set spef $::env(SLEW_SPEF)
if {![file exists $spef] || [file size $spef] == 0} {
  error "clock_slew_tt: the extraction $spef is missing or empty"
}
read_spef -corner tt $spef
set threshold $::env(SLEW_THRESHOLD)

# Flop clock pins: every cell with a CLK pin but the clock gates and macros
set block [ord::get_db_block]
set count 0
set over 0
set worst 0.0
set worst_pin ""
set stream [open $::env(SLEW_OUTPUT) w]
puts $stream "pin,slew_ps,driver,driver_cell"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set name "[$inst getName]/CLK"
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $threshold} {
    incr over
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} {
      puts $stream [format "%s,%.2f,," $name $slew]
    } else {
      set driver [$output getInst]
      puts $stream [format "%s,%.2f,%s,%s" $name $slew [$driver getName] [[$driver getMaster] getName]]
    }
  }
}
close $stream
if {$count == 0} {
  error "clock_slew_tt: no flop clock pin found"
}
puts [format "clock_slew_tt: %d flop clock pins, worst %.2f ps at %s, %d over %.1f ps" \
  $count $worst $worst_pin $over $threshold]
