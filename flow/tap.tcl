# Tap cells, within reach of every cell along both wells
source flow/settings.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/4_tap.odb
