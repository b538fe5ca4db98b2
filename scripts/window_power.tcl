# Power of che in each window of simulated activity, by group and along the clock tree
proc fail {text} {
  puts "FAIL window_power: $text"
  exit 1
}

foreach name {POWER_LIBS POWER_LEFS POWER_NETLIST POWER_SDC POWER_SCOPE POWER_WINDOWS POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Netlist and parasitics
suppress_message STA 1212
suppress_message ORD 2056
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_verilog $::env(POWER_NETLIST)
link_design che
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Clock network, from each clock's source through buffers, inverters and gates. A register or
# macro belongs to the branch of the nearest gate above it, or to the source's own branch.
set network {}
set work {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend work [list [get_nets [get_full_name $source]] [get_full_name $source]]
  }
}
while {[llength $work] > 0} {
  set work [lassign $work item]
  lassign $item net branch
  if {$net ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        set kind macro
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } elseif {[get_property $inst is_clock_gate]} {
        set kind gate
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set kind buffer
      } else {
        set kind logic
      }
      set output [get_pins -quiet -of_objects $inst -filter "direction==output"]
      lappend network [list $inst $kind $branch $pin $output]
      foreach next $output {
        if {$kind eq "gate"} {
          lappend work [list [get_nets -of_objects $next] $name]
        } elseif {$kind in {buffer logic}} {
          lappend work [list [get_nets -of_objects $next] $branch]
        }
      }
    }
  }
}
set macros {}
foreach inst [get_cells *] {
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    lappend macros $inst
  }
}
puts "clock network: [llength $network] cells, [llength $macros] macros"

proc density {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [lindex [get_property $pin activity] 0]}]
  }
  return $total
}

# Each window: the groups, the annotation, and every cell of the clock network with its power
set scene [sta::cmd_scene]
foreach {window saif} $::env(POWER_WINDOWS) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation

  set out [open $::env(POWER_OUT)/$window.groups w]
  foreach group {total sequential combinational clock macro pad} {internal switching leakage total} [sta::design_power $scene] {
    puts $out "$group $internal $switching $leakage $total"
  }
  close $out

  set out [open $::env(POWER_OUT)/$window.clock.tsv w]
  puts $out "instance\tcell\tkind\tbranch\tclock_density\toutput_density\tpower_w"
  foreach item $network {
    lassign $item inst kind branch pin output
    set power [lindex [sta::instance_power $inst $scene] 3]
    puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] $kind $branch [density $pin] \
      [density $output] $power] "\t"]
  }
  close $out

  set out [open $::env(POWER_OUT)/$window.macros.tsv w]
  foreach inst $macros {
    puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] \
      [lindex [sta::instance_power $inst $scene] 3]] "\t"]
  }
  close $out
}
puts "window_power: done"
