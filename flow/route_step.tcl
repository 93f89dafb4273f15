# One detailed route of a database, in a session of its own. The router
# keeps its own copy of the design between calls in one session: in run 13
# a second call there did not see the wires taken out between the calls,
# and came back with the first call's 291 violations on the same 167 nets.
source flow/settings.tcl
set_thread_count $threads
read_db $::env(STAGE_INPUT)
if {![grt::have_routes]} {
  error "route step: no global routes in $::env(STAGE_INPUT)"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(ROUTE_REPORT) -verbose 1
set category [[ord::get_db_block] findMarkerCategory DRC]
puts "route step: [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}] DRC markers"
write_db $::env(ROUTE_OUTPUT)
