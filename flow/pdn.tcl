# Power grid: rails, straps, an M8 and M9 mesh under the bumps, macro grids
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the bump straps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] -pitch $bump_pitch -offset 12.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the V6 and V8 cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps over each macro join its M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo "$pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 3}] -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# No supply left open
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/3_pdn.odb
