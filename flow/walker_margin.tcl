# Walker loop margin, for the flow's repairs only (design review R8)
# The review asks the walker loop, from a link bank's read output to a link
# bank's address and its clock gate's enable, to keep 10% of the core clock's
# period at SS: 117.6 ps.
# Sign-off times the loop against the period, and the flow's repairs stop at
# their own small margins, so on run 14 the routed loop kept 94.0 ps. Each
# stage that repairs or reports timing for repair sources this file after
# the constraints, so that these paths are required to end walker_margin_ps
# before the capturing bank's clock edge would otherwise allow. This makes
# the flow's constraint on them tighter, never looser; sign-off and our own
# checks read the constraints without it, and make walker-loop times the
# loop against the review's 10%. The 7.4 ps above the review's figure cover
# the patch stage's own estimate of the wires that it adds.
# A path delay constraint keeps the clock arrivals, the uncertainty, the
# pessimism given back on the clock's common path and the macro's setup time:
# tried on run 15's tree, it took the loop's slack from 81.8 ps to -43.2 ps
# at 125 ps.
set walker_margin_ps 125.0
set walker_banks [get_cells $bank_pattern]
set walker_addresses [get_pins -of_objects $walker_banks -filter "name =~ addr_in*"]
set walker_enables [get_pins -quiet {g_bank[*].u_ram.u_clock_gate.u_icg/ENA}]
if {[llength $walker_banks] != 4 || [llength $walker_addresses] != 44 || [llength $walker_enables] != 4} {
  error "walker margin: found [llength $walker_banks] banks, [llength $walker_addresses] address pins and [llength $walker_enables] bank gate enables, not 4, 44 and 4"
}
set_max_delay [expr {$core_period_ps - $walker_margin_ps}] -from $walker_banks -to [concat $walker_addresses $walker_enables]
puts [format "walker margin: bank outputs to bank addresses and gate enables required %.1f ps early at every corner" $walker_margin_ps]
