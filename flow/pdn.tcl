# Power grid of che
#
# Rails on M1 and M2, straps on M5 and M6, and the upper grid on M7 to M9. M9 carries each
# rail's package bumps: under every bump column lies a group of three straps of that rail, one
# group every 50 um per rail and the two rails' groups 25 um apart. M8 and M9 carry power only,
# so M8 takes a strap of each rail every 10 um, which spreads the bump current across the die.
# M7 carries signals, so its straps come one of each rail every 25 um, the stacks from M8 down to
# the M6 straps. Each SRAM gets its own M5 straps down to its M4 supply pins, and the M6 straps
# of the core cross over it.
set srams {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper grid. M8 and M9 straps stay at 1.8 um, under the kit's 2 um maximum width. The three
# straps of a bump group stand 4 um apart and span 13.4 um, inside the 16 um pad; pdngen left
# out the inner straps of a group with 1.1 um gaps, without a message.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 11.956 -pitch 25 -offset 12.228
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.2 -pitch 10 -offset 2.0
foreach shift {-5.8 0 5.8} {
  add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 23.2 -pitch 50 -offset [expr {11.7 + $shift}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays put V6 and V8 cuts closer than the kit's spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over each macro onto its M4 supply pins
define_pdn_grid -macro -name sram -cells $srams -orient {R0 MY MX R180} -grid_over_boundary \
  -voltage_domains CORE -halo $::env(CHE_MACRO_HALO)
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
