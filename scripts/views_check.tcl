# One mode of the hand-off netlist, SPEF and SDC in OpenSTA, read as chip integration reads them.
# scripts/views_check.py runs it and treats every warning in the log as a failure, but for one
# known in the kit's Liberty.
proc problem {text} {
  puts "problem: $text"
}

foreach name {VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_MODE VIEWS_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    problem "$name is not set"
    exit 1
  }
}
set mode $::env(VIEWS_MODE)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

read_verilog $::env(VIEWS_NETLIST)
if {![link_design $::env(VIEWS_TOP)]} {
  problem "link_design $::env(VIEWS_TOP) failed"
  exit 1
}
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# Constraint checks, which warn in the log, but for the endpoints
check_setup -no_clock -no_input_delay -no_output_delay -loops -generated_clocks -multiple_clock

# Unconstrained endpoints. In shift only the chains are timed. OpenSTA passes no edge through a
# clock gate whose test enable is held at 1, so every flop behind a gate is untimed there, although
# the clock reaches its pin (sign-off times these). A scan input is a problem only where no clock
# reaches its flop, and the rest is counted.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoints [lrange [lmap line [split [sta::redirect_string_end] "\n"] {string trim $line}] 1 end]
set endpoints [lsearch -all -inline -not $endpoints {}]
if {$mode eq "shift"} {
  set scan_inputs [lsearch -all -inline -regexp $endpoints {/SI$}]
  set unclocked {}
  foreach endpoint $scan_inputs {
    set clock_pin [get_pins -quiet [regsub {/SI$} $endpoint /CLK]]
    if {$clock_pin eq "" || ![llength [get_property $clock_pin clocks]]} {
      lappend unclocked $endpoint
    }
  }
  puts "result: endpoints [llength $endpoints] unconstrained, [llength $scan_inputs] of them scan inputs,\
    [llength $unclocked] of those with no clock"
  set endpoints $unclocked
} else {
  puts "result: endpoints [llength $endpoints] unconstrained"
}
if {[llength $endpoints]} {
  problem "[llength $endpoints] unconstrained endpoints: [lrange $endpoints 0 4]"
}

# Parasitics on every driven net. The clock tree's dummy loads and a few buffers left by repair
# drive nets without loads, which have no parasitics to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    problem "unannotated driver $name not found"
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  problem "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  problem "no parasitic annotation report"
} elseif {$partial} {
  problem "$partial drivers with partial parasitics"
}
puts "result: annotation $unannotated drivers without parasitics, none of them with a load"

# Slack at the slow corner, for information
puts "result: setup worst slack [format %.1f [worst_slack -max]] ps, total negative [format %.1f [total_negative_slack -max]] ps"
puts "result: hold worst slack [format %.1f [worst_slack -min]] ps, total negative [format %.1f [total_negative_slack -min]] ps"

# Timing models of the block, in one session only
if {[info exists ::env(VIEWS_MODELS)] && $::env(VIEWS_MODELS) ne ""} {
  foreach model $::env(VIEWS_MODELS) {
    read_liberty $model
  }
  set models [llength [get_lib_cells -quiet */$::env(VIEWS_TOP)]]
  if {$models != [llength $::env(VIEWS_MODELS)]} {
    problem "$models cells $::env(VIEWS_TOP) in [llength $::env(VIEWS_MODELS)] timing models"
  }
  puts "result: models $models read"
}
