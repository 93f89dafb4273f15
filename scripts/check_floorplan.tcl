# Placed database against the floorplan settings
source flow/settings.tcl
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Plain instance name, without the escapes of generate brackets
proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

# Whether a box reaches into a keep-out given as {x0 y0 x1 y1}
proc intrudes {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set banks {}
set regfiles {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # Fillers and decaps only fill the rows once they are placed
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $bank_master} {
    lappend banks $inst
  } elseif {[$master getName] eq $regfile_master} {
    lappend regfiles $inst
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $banks] != 4 || [llength $regfiles] != 6} {
  fail "expected 4 link banks and 6 regfiles, found [llength $banks] and [llength $regfiles]"
}

# Outline
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - $aspect_ratio) > 0.01 * $aspect_ratio} {
  fail [format "outline is %.3f times as tall as wide, not %.2f" $aspect $aspect_ratio]
}
puts [format "check: outline %.2f x %.2f um, %.3f times as tall as wide" [um [$die dx]] [um [$die dy]] $aspect]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$die_area > $die_area_max} {
  fail [format "die area %.1f um2 is over the specification's %g um2" $die_area $die_area_max]
}
puts [format "check: die area %.1f um2 (at most %g)" $die_area $die_area_max]

# Utilization: the target, unless the macros set the outline. Scan, taps and
# repair add cells after the floorplan, so up to 8 points over it pass.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set bank_height [um [[[ord::get_db] findMaster $bank_master] getHeight]]
set regfile_height [um [[[ord::get_db] findMaster $regfile_master] getHeight]]
set height_floor [expr {$bank_height + $band_gap + $regfile_height + $south_band_min}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set at_floor [expr {$core_height <= $height_floor + $row_height + 0.5}]
if {$utilization > $core_utilization + 0.08} {
  fail [format "utilization %.3f is over %.2f plus 8 points" $utilization $core_utilization]
} elseif {$utilization < $core_utilization - 0.01 && !$at_floor} {
  fail [format "utilization %.3f is under %.2f, and the outline is above the macros' floor" $utilization $core_utilization]
}
puts [format "check: utilization %.3f (target %.2f)%s" $utilization $core_utilization \
  [expr {$at_floor ? ", outline at the macros' floor of [format %.1f $height_floor] um" : ""}]]

# Halos: each macro carries one, and no row or cell reaches into it
set halo [ord::microns_to_dbu $macro_halo]
foreach macro [concat $banks $regfiles] {
  set box [$macro getBBox]
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  set macro_halo_box [$macro getHalo]
  if {$macro_halo_box eq "NULL" || [$macro_halo_box xMin] < $halo || [$macro_halo_box yMin] < $halo
      || [$macro_halo_box xMax] < $halo || [$macro_halo_box yMax] < $halo} {
    fail "[plain $macro] has no halo of $macro_halo um"
  }
  foreach row [$block getRows] {
    if {[intrudes [$row getBBox] $keepout]} {
      fail "row [$row getName] reaches into the halo of [plain $macro]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [intrudes [$inst getBBox] $keepout]} {
      fail "[plain $inst] lies in the halo of [plain $macro]"
    }
  }
}
puts "check: halos of $macro_halo um around [expr {[llength $banks] + [llength $regfiles]}] macros"

# Link banks: two pairs, pin edges facing a channel, address pins south, and
# the middle two back to back
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set index 0
foreach bank $banks {
  lassign [center [$bank getBBox]] x_center y_center
  set clock_pin [[$bank findITerm clk] getBBox]
  set address_pin [[$bank findITerm addr_in\[0\]] getBBox]
  set faces_east [expr {[$clock_pin xMin] > $x_center}]
  if {$faces_east != ($index % 2 == 0)} {
    fail "[plain $bank] has its pins on the [expr {$faces_east ? "east" : "west"}] edge, away from its channel"
  }
  if {[$address_pin yMin] > $y_center} {
    fail "[plain $bank] has its address pins at the northern end"
  }
  set box [$bank getBBox]
  if {[$box yMax] < [$core yMax] - [ord::microns_to_dbu [expr {2 * $macro_halo}]]
      || [um [expr {[$core yMax] - [$box yMin]}]] > $core_height * 0.75} {
    fail "[plain $bank] is not in the upper two thirds, flush with the top"
  }
  incr index
}
if {[llength $banks] == 4} {
  set channel_west [um [expr {[[[lindex $banks 1] getBBox] xMin] - [[[lindex $banks 0] getBBox] xMax]}]]
  set middle [um [expr {[[[lindex $banks 2] getBBox] xMin] - [[[lindex $banks 1] getBBox] xMax]}]]
  set channel_east [um [expr {[[[lindex $banks 3] getBBox] xMin] - [[[lindex $banks 2] getBBox] xMax]}]]
  if {$channel_west < $channel_min || $channel_east < $channel_min} {
    fail "a channel is narrower than $channel_min um ($channel_west, $channel_east)"
  }
  if {$middle > 2 * $macro_halo} {
    fail "B1 and B2 stand $middle um apart, not back to back"
  }
  puts [format "check: banks %s, channels %.1f and %.1f um, middle gap %.2f um" \
    [join [lmap bank $banks {$bank getOrient}] " "] $channel_west $channel_east $middle]
}

# Regfiles: southern band, read data to the north, pins facing the middle
set lowest_bank [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set core_center [lindex [center $core] 0]
foreach regfile $regfiles {
  set box [$regfile getBBox]
  lassign [center $box] x_center y_center
  set clock_pin [[$regfile findITerm rclk] getBBox]
  set data_pin [[$regfile findITerm rdata_out\[0\]] getBBox]
  if {[$box yMax] > $lowest_bank} {
    fail "[plain $regfile] is not in the southern band"
  }
  if {[$data_pin yMin] < $y_center} {
    fail "[plain $regfile] has its read data at the southern end"
  }
  set faces_east [expr {[$clock_pin xMin] > $x_center}]
  if {$faces_east != ($x_center < $core_center)} {
    fail "[plain $regfile] has its pins away from the middle"
  }
}
puts "check: regfiles [join [lmap regfile $regfiles {$regfile getOrient}] " "]"

# Pins by edge, none on the north
proc pin_edge {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return north
}
set checked 0
foreach bterm [$block getBTerms] {
  set name [plain $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach edge {west east south} patterns [list $pins_west $pins_east $pins_south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set placed [pin_edge $bterm $die]
  if {$expected eq ""} {
    fail "port $name has no edge in the settings"
  } elseif {$placed ne $expected} {
    fail "port $name is on the $placed edge, not the $expected"
  }
  incr checked
}
puts "check: $checked ports on their edges"

# Routing layers: signals within M1 to M7, M8 and M9 for supplies alone
set top_layer [[ord::get_db_tech] findLayer $top_signal_layer]
lassign [split $signal_layers -] bottom_name top_name
foreach name [list $bottom_name $top_name [lindex [split $clock_layers -] 1]] {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    fail "routing layer $name in the settings lies outside M1 to $top_signal_layer"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "port [plain $bterm] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
          fail "signal net [plain $net] has a wire on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
puts "check: signals on $signal_layers, clocks on $clock_layers, ports at or below $top_signal_layer"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan PASS"
