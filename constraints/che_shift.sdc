# che in scan shift: both clocks at 100 MHz.
set che_mode shift

# Test mode opens every clock gate and takes the resets from their ports. Scan enable is held on.
# It feeds the flops of both clocks, and with its 5 ns shift budget against either clock its paths
# into the other clock's flops can't meet the one-core-period bound that every crossing has.
# It is static through each shift burst and changes only between bursts, under the tester's
# control, so shift holds it at 1; capture paths are those of the func mode, and the scan-enable
# tree is held to Liberty's slew and load limits.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] che_timing.tcl]
