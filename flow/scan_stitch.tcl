# Scan stitching after global placement: sixteen chains in placement order
set block [ord::get_db_block]
set db [ord::get_db]

set chain_count 16
set band_height 8.64
set lockup_cell DLLx1
set sync_first_stage {*.stage1_reg*}

# Input port behind a net, through buffers, inverters and clock gates,
# and whether it arrives inverted
proc port_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {}
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match SDF* $cell]} {
    continue
  }
  if {![string match SDFH* $cell]} {
    error "scan_stitch: [plain_name $inst] is a falling-edge scan flop ($cell), which the chains do not take"
  }
  set source [port_source [[$inst findITerm CLK] getNet]]
  if {$source eq "" || [lindex $source 1]} {
    error "scan_stitch: no rising clock from a port found for [plain_name $inst]"
  }
  if {[port_source [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
    error "scan_stitch: SE of [plain_name $inst] is not on scan_en"
  }
  if {[lindex $source 0] eq "tap_tck"} {
    error "scan_stitch: [plain_name $inst] is a TAP register, which holds the test mode and stays off the chains"
  }
  dict lappend flops [lindex $source 0] $inst
}
if {[dict size $flops] == 0} {
  error "scan_stitch: no scan flops"
}

# Serpentine order over bands of rows, one clock after another. The smaller
# domains come first, so that each shares a chain with as few others as the
# lengths allow and the chains need few lockup latches.
set core_bottom [[$block getCoreArea] yMin]
set band [ord::microns_to_dbu $band_height]
set domains [lmap item [lsort -integer -index 0 [lmap {domain members} $flops {list [llength $members] $domain}]] {lindex $item 1}]
set order {}
foreach domain $domains {
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lassign [center $inst] x y
    set row [expr {($y - $core_bottom) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst $domain]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lrange $item 2 3]
  }
}

# Equal lengths within one flop
set total [llength $order]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# A synchronizer's first stage must feed a flop of its own clock next, so
# that it never ends a chain or a clock segment. We move it one place up.
set sync_moves 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    lassign [lindex $members $position] inst domain
    if {![string match $sync_first_stage [plain_name $inst]]} {
      continue
    }
    if {$position < $last && [lindex $members $position+1 1] eq $domain} {
      continue
    }
    set before [lindex $members $position-1]
    if {$position == 0 || [lindex $before 1] ne $domain || [string match $sync_first_stage [plain_name [lindex $before 0]]]} {
      error "scan_stitch: [plain_name $inst] would end chain $chain or a clock segment"
    }
    lset members $position-1 [list $inst $domain]
    lset members $position $before
    incr sync_moves
  }
  lset chains $chain $members
}

# Nets at the chain ends, behind the port buffers where there are any
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc chain_input {index} {
  set net [port_net scan_in\[$index\]]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    return $net
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    return [[$inst findITerm Y] getNet]
  }
  error "scan_stitch: scan_in\[$index\] already has loads"
}

# Returns the input that the chain's last net must drive
proc chain_output {index} {
  set net [port_net scan_out\[$index\]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
      $iterm disconnect
    }
  }
  return [[ord::get_db_block] findBTerm scan_out\[$index\]]
}

# Stitch
set lockups {}
set chain_inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [chain_input $chain]
  lappend chain_inputs $previous
  set previous_inst NULL
  set previous_domain ""
  set latch_count 0
  foreach member [lindex $chains $chain] {
    lassign $member inst domain

    # A latch open while the launching clock is low holds the bit through
    # the high phase, so the capturing clock may arrive up to half a period late
    if {$previous_inst ne "NULL" && $domain ne $previous_domain} {
      regexp {_ASAP7_75t_\w+$} [[$previous_inst getMaster] getName] flavor
      set name scan_lockup_${chain}_$latch_count
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell$flavor] $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      lassign [center $previous_inst] x0 y0
      lassign [center $inst] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      lappend lockups [list $chain $name $previous_domain $domain]
      incr latch_count
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[plain_name $inst]]
      [$inst findITerm QN] connect $previous
    }
    set previous_inst $inst
    set previous_domain $domain
  }
  set output [chain_output $chain]
  $output disconnect
  $output connect $previous
}

# Tie cells whose last load was a scan output
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "scan_stitch: removing unloaded tie cell [plain_name $inst]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Trace each chain back from its scan output through the netlist
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set traced {}
set seen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex $chain_inputs $chain]
  set net [port_net scan_out\[$chain\]]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  set members {}
  while {$net ne $first} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: chain $chain breaks at net [plain_name $net]"
    }
    set cell [[$driver getMaster] getName]
    if {[string match SDFH* $cell]} {
      if {[dict exists $seen [$driver getName]]} {
        error "scan_stitch: [plain_name $driver] is on two chains or twice on one"
      }
      dict set seen [$driver getName] $chain
      set members [linsert $members 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } elseif {[string match $lockup_cell* $cell]} {
      set net [[$driver findITerm D] getNet]
    } else {
      error "scan_stitch: chain $chain reaches [plain_name $driver] ($cell)"
    }
  }
  if {$members ne [lmap member [lindex $chains $chain] {lindex $member 0}]} {
    error "scan_stitch: chain $chain in the netlist differs from its plan"
  }
  lappend traced $members
}
if {[dict size $seen] != $total} {
  error "scan_stitch: [expr {$total - [dict size $seen]}] scan flops left off the chains"
}
set lengths [lmap members $traced {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  error "scan_stitch: chain lengths from $shortest to $longest"
}

# Chain map. The flops drive QN, so a bit shifted in at scan_in shows
# inverted at every even position and at scan_out of an odd-length chain.
set map [open $::env(STAGE_DIR)/chains.csv w]
puts $map "chain,position,instance,clock,inverted"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member inst domain
    puts $map "$chain,$position,[plain_name $inst],$domain,[expr {($position + 1) % 2}]"
    incr position
  }
}
close $map

set latch_map [open $::env(STAGE_DIR)/lockups.csv w]
puts $latch_map "chain,instance,launch_clock,capture_clock"
foreach lockup $lockups {
  puts $latch_map [join $lockup ,]
}
close $latch_map

# Summary
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wire 0
  set previous {}
  foreach member [lindex $chains $chain] {
    set point [center [lindex $member 0]]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  set latches [llength [lsearch -all -index 0 $lockups $chain]]
  puts [format "scan_stitch: chain %2d, %d flops, %d lockup latches, %.0f um" $chain [lindex $lengths $chain] $latches [ord::dbu_to_microns $wire]]
}
puts "scan_stitch: $total flops in $chain_count chains of $shortest to $longest, [llength $lockups] lockup latches, $sync_moves synchronizer stages moved up"
