# Implementation timing: functional clocks with the test controls left free,
# so that repair also sees the shift paths and the BIST inputs of the macros.
# Sign-off holds the controls in each mode instead.
set mode flow
set constraints [file dirname [file dirname [info script]]]
source $constraints/clocks.sdc
source $constraints/environment.sdc
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/ring.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
