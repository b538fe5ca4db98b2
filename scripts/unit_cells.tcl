# Cells and area of each module of che, synthesized with the flow's steps but not flattened
yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7

# The value of one plain make setting, so that the flow's files stay the only source
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^(?:export )?$name\\s*:?=\\s*(.*)\$" $text -> value]} {
    error "unit_cells: $name not found in $file"
  }
  return [string trim $value]
}

set design_json $root/design.json
set sources [exec python3 -c "import json; print(' '.join(json.load(open('$design_json'))\['files'\]))"]
set macros [exec python3 -c "import json; print(' '.join(json.load(open('$design_json'))\['macros'\]))"]
set config $root/flow/config.mk
set synth_args [setting $config SYNTH_ARGS]
set clock_gate [setting $config CHE_CLOCK_GATE]
set clock_gate_flops [setting $config CHE_CLOCK_GATE_MIN_FLOPS]
set period_ps [setting $config ABC_CLOCK_PERIOD_IN_PS]
set dont_use [setting $root/flow/flow.mk CHE_DONT_USE]
set thresholds [setting $config ASAP7_USE_VT]

# Slow-corner libraries of the flow's thresholds, and the SRAMs
set lib_files {}
foreach vt $thresholds {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "unit_cells: expected one $group $vt SS library, found [llength $found]"
    }
    lappend lib_files {*}$found
  }
}
foreach macro $macros {
  lappend lib_files $platform/lib/NLDM/$macro.lib
}
set lib_args {}
foreach lib $lib_files {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Cell views
read_liberty -overwrite -setattr liberty_cell -lib {*}$lib_files
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$lib_files

# Read, noting the commit, since the sources may change while this runs
set commit "an unknown commit"
if {![catch {exec git -C $root rev-parse --short HEAD} head]} {
  set commit $head
  if {[exec git -C $root status --porcelain -- {*}$sources design.json flow] ne ""} {
    append commit " with local changes"
  }
}
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top che]
foreach file $sources {
  lappend slang_args $root/$file
}
lappend slang_args $platform/yoSys/cells_clkgate_L.v
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top che
opt_clean -purge

# Coarse and fine synthesis, hierarchy kept. No logic is optimized across module ports, so the
# total comes out above the flow's flat netlist.
set synth_args [concat $synth_args -extra-map $flow_home/platforms/common/lcu_kogge_stone.v]
synth -top che -run :fine {*}$synth_args
synth -top che -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Clock gates
techmap -map $root/flow/sdffe_map.v
techmap
opt -fast
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_flops
opt_clean

# Mapping
techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $flow_home/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr abc.constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Statistics
tee -q -o stat.txt stat -top che {*}$lib_args
tee -q -o stat.json stat -json {*}$lib_args

# Slang gives each instance a module of its own, named after its path
# (che_lane$che.u_core.g_lane[0].u_lane), so a unit is the module name up to the first $. The
# instances of a module are still counted through its parents, in case a module is shared.
set handle [open stat.json]
set module ""
set in_types 0
array set local_cells {}
array set hierarchy_area {}
array set children {}
foreach line [split [read $handle] \n] {
  if {[regexp {^ {6}"design": \{} $line]} {
    break
  }
  if {[regexp {^ {6}"(?:\\\\)?([^"]+)": \{} $line -> module]} {
    set local_cells($module) 0
    set hierarchy_area($module) 0.0
    set children($module) {}
  } elseif {$module eq ""} {
    continue
  } elseif {[regexp {^\s*"num_cells":\s*(\d+)} $line -> count]} {
    set local_cells($module) $count
  } elseif {[regexp {^\s*"area":\s*([-+.0-9eE]+)} $line -> value]} {
    set hierarchy_area($module) $value
  } elseif {[regexp {^\s*"num_cells_by_type": \{} $line]} {
    set in_types 1
  } elseif {$in_types && [regexp {^\s*\}} $line]} {
    set in_types 0
  } elseif {$in_types && [regexp {^\s*"(?:\\\\)?([^"]+)":\s*(\d+)} $line -> type count]} {
    lappend children($module) $type $count
  }
}
close $handle
if {![info exists local_cells(che)]} {
  error "unit_cells: module che not found in stat.json"
}

# stat gives each module's area with its submodules, and its cells without them
array set local_area {}
foreach module [array names local_cells] {
  set local_area($module) $hierarchy_area($module)
  foreach {type count} $children($module) {
    if {[info exists hierarchy_area($type)]} {
      set local_area($module) [expr {$local_area($module) - $count * $hierarchy_area($type)}]
    }
  }
}

# Instances of every module, from the top down
array set instances {che 1}
set queue {che}
while {[llength $queue] > 0} {
  set queue [lassign $queue parent]
  foreach {type count} $children($parent) {
    if {![info exists local_cells($type)]} {
      continue
    }
    if {![info exists instances($type)]} {
      set instances($type) 0
      lappend queue $type
    }
    incr instances($type) [expr {$count * $instances($parent)}]
  }
}

array set unit_instances {}
array set unit_cells {}
array set unit_area {}
set total_cells 0
set total_area 0.0
foreach module [array names instances] {
  set unit [lindex [split $module {$}] 0]
  if {![info exists unit_instances($unit)]} {
    set unit_instances($unit) 0
    set unit_cells($unit) 0
    set unit_area($unit) 0.0
  }
  set count $instances($module)
  incr unit_instances($unit) $count
  incr unit_cells($unit) [expr {$count * $local_cells($module)}]
  set unit_area($unit) [expr {$unit_area($unit) + $count * $local_area($module)}]
  incr total_cells [expr {$count * $local_cells($module)}]
  set total_area [expr {$total_area + $count * $local_area($module)}]
}
set rows {}
foreach unit [array names unit_instances] {
  lappend rows [list $unit $unit_instances($unit) $unit_cells($unit) $unit_area($unit)]
}

set report [open unit_cells.txt w]
set header [format "%-20s %9s %9s %9s %11s %7s" module instances "each" cells "area (um2)" share]
foreach channel [list stdout $report] {
  puts $channel "che at $commit, synthesized without flattening"
  puts $channel $header
  foreach row [lsort -integer -decreasing -index 2 $rows] {
    lassign $row unit count cells area
    puts $channel [format "%-20s %9d %9d %9d %11.1f %6.1f%%" $unit $count \
      [expr {round(double($cells) / $count)}] $cells $area [expr {100.0 * $cells / $total_cells}]]
  }
  puts $channel [format "%-20s %9s %9s %9d %11.1f %6.1f%%" total "" "" $total_cells $total_area 100.0]
}
close $report
