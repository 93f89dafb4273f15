# Detailed route of a routed block after an edit, in rounds, sourced by the
# patch stage with block and stage_dir set and the edited database in
# memory. Each route runs in a session of its own (flow/route_step.tcl) on
# a copy of that database; round N writes route_N.odb, its log and
# patch_drc_N.rpt. The database of the last route is left in routed_db and
# its report in patch_drc.rpt. This session never routes, so its database
# stays as edited.
#
# The router keeps the wire of every net that the edit did not touch. In
# run 13 the 42 rerouted nets then met those wires, and 291 markers (129
# shorts, 102 end-of-line keep-outs, mostly on M2 and M3) stood from
# iteration 4 to 64: of the 30 nets that the markers named most often, 19
# were nets that the patch had rerouted or made, 10 were untouched
# neighbors, and one was VSS. So a round that ends with markers takes out
# the wire of every signal net that a marker names, touched or not, and
# routes the edited database again. The last round takes out every signal
# wire and routes the whole block from its guides, as the route stage did.

# The net or instance of a name as the router writes it, with or without the
# escapes before brackets
proc find_by_name {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ {}} $name]]
  }
  return $object
}

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    return 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return 1
}

# One detailed route of the database in memory, in a session of its own. It
# can stop on a pin that it finds no access to (DRT-1231), on a net that the
# patch did not touch (in run 13 the scan enable pin of
# u_accounting.admit_q[781], also on the unedited database). The error
# carries only its code, so the pin is read from the session's log; that
# net's wire is taken out too, and the route is run again.
set handled {}
proc route_once {round iterations} {
  global stage_dir handled
  set input $stage_dir/route_${round}_in.odb
  set output $stage_dir/route_$round.odb
  set report $stage_dir/patch_drc_$round.rpt
  for {set attempt 1} {1} {incr attempt} {
    set log $stage_dir/route_${round}_$attempt.log
    write_db $input
    file delete -force $output $report
    set failed [catch {exec env STAGE_INPUT=$input ROUTE_OUTPUT=$output ROUTE_REPORT=$report \
      ROUTE_ITERATIONS=$iterations openroad -no_init -no_splash -exit flow/route_step.tcl > $log 2>@1}]
    file delete -force $input
    if {!$failed && [file exists $output]} {
      return [list $output $report $log]
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 4 || [llength $pins] == 0} {
      error "patch: detailed route of round $round failed, see $log"
    }
    set found 0
    foreach {line pin} $pins {
      if {$pin in $handled} {
        continue
      }
      lappend handled $pin
      set split [string last / $pin]
      set inst [find_by_name Inst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "patch: no instance for $pin in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "patch: round $round: no access point on $pin, net [$net getName] is routed again"
      destroy_wire $net
      incr found
    }
    if {$found == 0} {
      error "patch: detailed route of round $round stopped on DRT-1231 at pins already handled, see $log"
    }
  }
}

# Violations in a router report, and the signal nets that they name
proc report_violations {report} {
  if {![file exists $report]} {
    error "patch: the router wrote no report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type} $text]
  set nets {}
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    # Split on blanks, not as a Tcl list, which would drop the escapes
    foreach source [regexp -all -inline {\S+} $names] {
      if {[string match "net:*" $source]} {
        dict set nets [string range $source 4 end] 1
      }
    }
  }
  return [list $count [dict keys $nets]]
}

# The route step's own marker count, from its log
proc logged_markers {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![regexp -line {^route step: (\d+) DRC markers} $text -> count]} {
    error "patch: no marker count in $log"
  }
  return $count
}

set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [route_once $round [expr {$round < $rounds ? 20 : 64}]] routed_db report log
  lassign [report_violations $report] count names
  set markers [logged_markers $log]
  puts "patch: route round $round ended with $count violations on [llength $names] nets, $markers DRC markers"
  file copy -force $report $stage_dir/patch_drc.rpt
  if {($count == 0 && $markers == 0) || $round == $rounds} {
    break
  }
  file delete $routed_db
  set taken 0
  if {$round + 1 < $rounds} {
    foreach name $names {
      set net [find_by_name Net $name]
      if {$net eq "NULL"} {
        error "patch: the router names net $name, which is not in the database"
      }
      incr taken [destroy_wire $net]
    }
    puts "patch: round [expr {$round + 1}] routes the edited database again with $taken more nets' wires taken out"
  } else {
    foreach net [$block getNets] {
      incr taken [destroy_wire $net]
    }
    puts "patch: round [expr {$round + 1}] routes all $taken signal nets again from their guides"
  }
}
set route_violations $count
set route_markers $markers
