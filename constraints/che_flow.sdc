# che for implementation: the operating clocks with scan enable and test mode left free, so that
# the flow also repairs hold on shift paths.
set che_mode func
set che_flow 1

# The flow reads a copy of this file from its results folder, so it names the folder of the
# shared constraints in CHE_CONSTRAINTS.
if {[info exists ::env(CHE_CONSTRAINTS)]} {
    source [file join $::env(CHE_CONSTRAINTS) che_timing.tcl]
} else {
    source [file join [file dirname [info script]] che_timing.tcl]
}

# The reset synchronizers' test-mode bypass puts rst_n, bounded to one core period, in front of
# every register's synchronous reset. In operation test_mode is 0, and the func mode holds it
# there; left free here, those paths took most of the flow's setup repair after the clock tree
# and none of it mended them. The flow therefore holds test_mode at 0 as the func mode does.
# Shift paths stay timed, since scan_en remains free.
set_case_analysis 0 [get_ports test_mode]
