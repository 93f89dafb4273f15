# Floorplan: outline from the synthesized area, macros, halos, pins
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/corners.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]

# Macro instances of one master whose names match any of the patterns.
# Brackets in a pattern are literal, and the database keeps them escaped.
proc find_macros {master_name patterns} {
  set found {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} {
        lappend matches [$inst getName]
      }
    }
    lappend found {*}[lsort -dictionary $matches]
  }
  return $found
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macro sizes
set bank_lib [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank_lib getWidth]]
set bank_height [ord::dbu_to_microns [$bank_lib getHeight]]
set regfile_lib [[ord::get_db] findMaster $regfile_master]
set regfile_width [ord::dbu_to_microns [$regfile_lib getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_lib getHeight]]

# Core size at the target utilization; the outline is 1.5 times as tall as wide
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_target / $aspect_ratio)}]

# The banks, the southern band and the channels set a floor on the outline.
# Until the full RTL lands it binds, and the utilization falls below target.
set height_floor [expr {$bank_height + $band_gap + $regfile_height + $south_band_min}]
set width_floor [expr {4 * $bank_width + 2 * $channel_min + 2 * $strip_min}]
set core_width [expr {max($core_width, $height_floor / $aspect_ratio, $width_floor)}]

foreach lib [[ord::get_db] getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]
proc core_height_for {core_width} {
  expr {ceil((($core_width + 2 * $::core_margin) * $::aspect_ratio - 2 * $::core_margin) / $::row_height) * $::row_height}
}
proc die_area_for {core_width} {
  expr {($core_width + 2 * $::core_margin) * ([core_height_for $core_width] + 2 * $::core_margin)}
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# The outline stays within the specification's die area. The gated RTL of
# flow run 19 came out 0.3% over it at the target utilization, so the core
# narrows a site at a time until the die fits, and the utilization rises.
set sites [expr {round($core_width / $site_width)}]
while {[die_area_for [expr {$sites * $site_width}]] > $die_area_max} {
  incr sites -1
}
if {$sites * $site_width < max($height_floor / $aspect_ratio, $width_floor)} {
  error "floorplan: the macros' floor does not fit within a die of $die_area_max um2"
}
set core_width [expr {$sites * $site_width}]
set core_height [core_height_for $core_width]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]

initialize_floorplan -site $site -die_area "0 0 $die_urx $die_ury" -core_area "$core_llx $core_lly $core_urx $core_ury"
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f, die %.3f x %.3f um (%.1f um2, at most %g)" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_urx $die_ury [expr {$die_urx * $die_ury}] $die_area_max]

# Link banks: two mirrored pairs in the upper two thirds, flush with the
# top edge. Each pair faces a channel, and B1 and B2 meet back to back.
set banks [find_macros $bank_master $bank_pattern]
set spare_width [expr {$core_width - 4 * $bank_width}]
set channel_width [expr {max($channel_min, $channel_share * $spare_width)}]
set strip_width [expr {($spare_width - 2 * $channel_width) / 2}]
set strip_width [expr {round($strip_width / $site_width) * $site_width}]
set bank_y [expr {$core_lly + floor(($core_height - $bank_height) / $row_height) * $row_height}]

set channel_center(west) [expr {$core_llx + $strip_width + $bank_width + $channel_width / 2}]
set channel_center(east) [expr {$core_urx - $strip_width - $bank_width - $channel_width / 2}]

# Each bank is placed against the one before, so that place_macro's snap to
# the tracks never closes a channel or opens the gap between B1 and B2.
# A bank west of its channel turns its pin edge east (R180) and one east of
# it turns west (MX). Both flips put the address pins at the southern end.
set bank_x [expr {$core_llx + $strip_width}]
foreach bank $banks gap [list $channel_width 0 $channel_width 0] {
  set center [expr {$bank_x + $bank_width / 2}]
  set nearest [expr {abs($center - $channel_center(west)) < abs($center - $channel_center(east)) ? "west" : "east"}]
  set orientation [expr {$center < $channel_center($nearest) ? "R180" : "MX"}]
  place_macro -macro_name $bank -location "$bank_x $bank_y" -orientation $orientation
  set placed [[[$block findInst $bank] getBBox] xMax]
  set bank_x [expr {[ord::dbu_to_microns $placed] + $gap}]
}

# Descriptor and bitmap regfiles: a row under each channel in the southern
# band. All are flipped (read data to the north), pins facing the middle.
set regfile_y [expr {$bank_y - $band_gap - $regfile_height}]
set regfile_y [expr {$core_lly + floor(($regfile_y - $core_lly) / $row_height) * $row_height}]
set core_center [expr {($core_llx + $core_urx) / 2}]
foreach side {west east} names [list $regfile_west $regfile_east] {
  set regfiles [find_macros $regfile_master $names]
  set group_width [expr {[llength $regfiles] * $regfile_width + ([llength $regfiles] - 1) * $regfile_gap}]
  set x [expr {$channel_center($side) - $group_width / 2}]
  foreach regfile $regfiles {
    set x_site [expr {round($x / $site_width) * $site_width}]
    set orientation [expr {$x_site + $regfile_width / 2 < $core_center ? "R180" : "MX"}]
    place_macro -macro_name $regfile -location "$x_site $regfile_y" -orientation $orientation
    set x [expr {$x + $regfile_width + $regfile_gap}]
  }
}

# Halos: no rows within the halo of any macro
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Global placement diverged (GPL-0305) on the mirrored macros as place_macro
# left them, and converged once each was set again at its own location.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by edge; the core clock enters at the middle of the south edge
foreach edge {left right bottom} patterns [list $pins_west $pins_east $pins_south] {
  set_io_pin_constraint -pin_names [lmap port [get_ports $patterns] {get_full_name $port}] -region $edge:*
}
# place_pin takes the pin's center, so the pin sits half its length above the edge
place_pin -pin_name core_clk -layer $pin_layer_vertical -location "$core_center 0.24" -pin_size {0.024 0.48}
# The other pins keep 2 um clear of it, since the router could not meet the
# M5 end-of-line keep-out between core_clk and a pin on the next track
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:[expr {$core_center - 2}]-[expr {$core_center + 2}]

# Reports
report_design_area
write_db $stage_dir/2_floorplan.odb
