# The walker loop's own setup slack at SS in the functional mode (design
# review R8): from a link bank's read output to a link bank's address, on a
# routed database with the parasitics that sign-off extracted. The loop ends
# at the bank address and at the enable of the bank's clock gate. The review
# asks the loop to keep 10% of the core clock's period.
source flow/settings.tcl
set_thread_count $threads

set margin_pct [expr {[info exists ::env(LOOP_MARGIN_PCT)] ? $::env(LOOP_MARGIN_PCT) : 10.0}]
foreach name {LOOP_INPUT LOOP_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "loop: FAIL no file in $name"
    exit 1
  }
}

read_db $::env(LOOP_INPUT)
source flow/corners.tcl
read_spef -corner ss $::env(LOOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set from [get_pins -quiet {g_bank[*].u_ram.u_macro/rd_out[*]}]
set address [get_pins -quiet {g_bank[*].u_ram.u_macro/addr_in[*]}]
set enable [get_pins -quiet {g_bank[*].u_ram.u_clock_gate.u_icg/ENA}]
if {[llength $from] != 4 * 39 || [llength $address] != 4 * 11 || [llength $enable] != 4} {
  puts "loop: FAIL found [llength $from] bank outputs, [llength $address] bank address pins and [llength $enable] bank clock gate enables, not 156, 44 and 4"
  exit 1
}
set period [expr {[get_property [get_clocks core_clk] period] * 1.0}]
set margin [expr {$period * $margin_pct / 100.0}]

# The loop ends at the bank's address and at its clock gate's enable, which
# is checked at the gate's clock pin, ahead of the bank's
set failed 0
foreach {label to} [list address $address "gate enable" $enable] {
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner ss -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "loop: FAIL no timed path from a bank output to a bank $label"
    exit 1
  }
  # The path's figures are read before any report, which frees the path
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  # The clock paths are expanded, so that the report shows each bank's clock
  # arrival with its derate and the pessimism given back on their common path
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay max -corner ss -fields {fanout cap slew} -digits 1 \
    -format full_clock_expanded
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $report -> crpr]} {
    puts "loop: FAIL the path report to the bank $label has no clock reconvergence pessimism line"
    exit 1
  }
  puts [format "loop: clock reconvergence pessimism given back on the worst loop to the bank %s %.1f ps" $label $crpr]
  puts [format "loop: worst walker loop to the bank %s, %s to %s, slack %.1f ps at SS against %.1f ps (%.0f%% of %.0f ps)" \
    $label $start $end $slack $margin $margin_pct $period]
  if {$slack < $margin} {
    set failed 1
  }
}
if {$failed} {
  puts "loop: FAIL"
  exit 1
}
puts "loop: PASS"
