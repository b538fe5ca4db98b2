# che in scan shift: both clocks at 100 MHz.
set che_mode shift

# Test mode opens every clock gate and takes the resets from their ports. Scan enable stays free,
# so that shift and capture paths and the scan-enable tree are all timed at the shift period,
# against the 5 ns budget of the test ports.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] che_timing.tcl]
