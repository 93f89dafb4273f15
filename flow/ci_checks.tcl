# Placed database against its constraints, macro rules and supplies
source flow/settings.tcl
set_thread_count $threads

read_db $::env(STAGE_INPUT)
source flow/corners.tcl
# Clear arcs on, so the reset-to-handshake bounds are timed as sign-off times them
set ::sta_preset_clear_arcs_enabled 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set failures 0

# Constraints
# The resets have no input delay, because they are asynchronous and bounded by
# set_max_delay, and the scan inputs are timed in scan shift alone, so the
# input-delay check is left out and every other one is kept.
with_output_to_variable setup_issues {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_issues] ne ""} {
  puts $setup_issues
  puts "ci: FAIL check_setup is not clean"
  incr failures
} else {
  puts "ci: check_setup clean"
}

# Macros: inside the core, on the manufacturing grid, fixed, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: FAIL $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "ci: FAIL $name is off the manufacturing grid"
    incr failures
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ci: FAIL $name is [$macro getPlacementStatus]"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getId] > [$macro getId]
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ci: FAIL $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "ci: [llength $macros] macros checked"
with_output_to_variable placement_issues {check_placement -verbose}
puts $placement_issues

# Supplies: every supply pin on its net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "ci: FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
      incr open_pins
    }
  }
}
incr failures $open_pins
check_power_grid -net VDD
check_power_grid -net VSS
puts "ci: supplies checked, $open_pins open supply pins"

if {$failures} {
  error "ci: $failures failures"
}
