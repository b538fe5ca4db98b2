# Power grid of che
#
# Rails on M1 and M2, straps on M5 and M6, and wide M8 and M9 straps that are the block's supply
# pins. M7 carries signals, so it has power only under the M9 straps, where the stacks from M6
# reach M8. M8 and M9 straps alternate between VDD and VSS every 25 um, so that each supply has a
# strap every 50 um in both directions under the package bumps. Each SRAM gets its own M5 straps
# down to its M4 supply pins, and the M6 straps of the core cross over it.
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

# Upper straps, centred 11.7 um and 36.7 um from the core's corner in every 50 um, where the
# package bumps of each rail lie (scripts/bump_sources.tcl)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 24.456 -pitch 50 -offset 12.228
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 11.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 11.7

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
