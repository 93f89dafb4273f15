# Scan shift for the block's timing model of the scan ports, with ideal input drivers
set ::ideal_input_drivers 1
source [file join [file dirname [file dirname [info script]]] modes scan_shift.sdc]
set ::ideal_input_drivers 0

# Scan enable on the flops alone
# The mode holds scan_en at 1. OpenSTA then passes no rising edge through a
# clock gate whose SE pin is high, so the flops behind the 682 register gates
# go untimed, and flow run 19's model lost every scan port whose chain starts
# or ends at such a flop (scan_in[15], scan_out[0] and scan_out[15] had no
# arc). scan_en drives only the flops' and the register gates' SE pins, so the
# model holds the flops' SE pins at 1 instead and leaves the gates' free,
# which lets the clock through each gate as it does in shift.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]
