# Scan flop swap: every flop with a scan twin becomes its scan flop
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)
source flow/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The reset synchronizers and the TAP registers keep their flops, since the
# TAP holds the test mode and a scanned synchronizer would break the reset.
# Until the chains are stitched after placement, SI takes the flop's own D,
# so that scan_en changes nothing and the placer sees no scan net.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> cell vt] || ![string match {DFF*} $cell]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $plain_name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  if {![info exists scan_twin($cell)]} {
    lappend no_twin $plain_name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_twin($cell)_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, $kept kept out by name, [llength $no_twin] without a scan twin"
foreach name $no_twin {
  puts "scan: no twin for $name"
}

write_db $stage_dir/5_scan.odb
