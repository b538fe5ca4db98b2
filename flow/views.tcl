# Hand-off views of the routed block, one kind to a session (CHE_VIEW) into CHE_VIEW_FILE
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
set output $::env(CHE_VIEW_FILE)
file mkdir [file dirname $output]

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

switch $::env(CHE_VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $output
  }

  netlist_pg {
    write_verilog -include_pwr_gnd $output
  }

  sdc {
    # One mode, both corners. Port delays refer to the register nearest the mean arrival.
    read_parasitics
    set ::clock_tree_built 1
    log_cmd read_sdc $::env(CHE_CONSTRAINTS)/che_$::env(CHE_MODE).sdc
    write_sdc -no_timestamp $output
  }

  liberty {
    # One corner to a session, since with several loaded the fast model gets the slow
    # clock-to-output. The constraints are the written functional ones without their
    # driving cells, which write_timing_model would add to every arc.
    set corner $::env(CORNERS)
    read_parasitics
    set text [string map [list "\\\n" ""] [read [open $::env(CHE_VIEW_SDC)]]]
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
    set sdc $::env(OBJECTS_DIR)/views_${corner}.sdc
    set file [open $sdc w]
    puts $file [join $kept "\n"]
    close $file
    log_cmd read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    log_cmd write_timing_model -scene $corner -library_name che_$corner $output

    # The model gives the supply pins as data inputs. They become pg_pins of the library's
    # voltages, as the LEF has them.
    set file [open $output]
    set text [read $file]
    close $file
    if {![regsub {(\n\s*nom_voltage\s*:\s*([0-9.]+);)} $text \
          "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);" text]} {
      utl::error FLW 1013 "No nominal voltage in $output."
    }
    foreach {name type} {VDD primary_power VSS primary_ground} {
      set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      set replacement "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
      if {[regsub -all $pattern $text $replacement text] != 1} {
        utl::error FLW 1014 "Supply pin $name is not one plain input of $output."
      }
    }
    set file [open $output w]
    puts -nonewline $file $text
    close $file
  }

  default {
    utl::error FLW 1012 "Unknown view $::env(CHE_VIEW)."
  }
}
