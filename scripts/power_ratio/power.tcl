proc give_up {text} {
  puts "FAIL idle_power_ratio $text"
  exit 1
}

foreach name {TECH_FILE TOP_NETLIST PARTITION_NETLIST SDC ACTIVITY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name not given"
  }
}
foreach name {TOP_NETLIST PARTITION_NETLIST SDC ACTIVITY} {
  if {![file readable $::env($name)]} {
    give_up "cannot read $::env($name)"
  }
}
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
if {($top_spef eq "") != ($partition_spef eq "")} {
  give_up "parasitics given for one level only"
}
foreach spef [list $top_spef $partition_spef] {
  if {$spef ne "" && ![file readable $spef]} {
    give_up "cannot read $spef"
  }
}

# typical corner
source $::env(TECH_FILE)
foreach lib $tech(libs,tt) {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_liberty $tech(macro_lib_dir)/$macro.lib
}

# flat design, the partition's netlist under each of its eight instances
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mwl_top
set partitions [get_cells -quiet u_partition*]
if {[llength $partitions] != 8} {
  give_up "[llength $partitions] partition instances in $::env(TOP_NETLIST), expected 8"
}
foreach partition $partitions {
  if {[get_property $partition is_hierarchical] != 1} {
    give_up "[get_full_name $partition] is not linked to the partition's netlist"
  }
}
read_sdc $::env(SDC)

if {$top_spef ne ""} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }
  report_parasitic_annotation
}

# activity table from the testbench run
set stream [open $::env(ACTIVITY)]
if {[gets $stream header] < 0 || ![regexp {window ([0-9.]+) to ([0-9.]+) ps} $header -> start_ps end_ps]} {
  give_up "no window in $::env(ACTIVITY)"
}
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    give_up "unparsed line in $::env(ACTIVITY): $line"
  }
  set bit([lindex $line 0]) [lrange $line 1 2]
}
close $stream

# Densities are given per user time unit, which the Liberty sets (1 ps here).
set window [expr {($end_ps - $start_ps) * 1e-12 / [sta::time_ui_sta 1.0]}]

proc annotate {pin key invert} {
  global bit window
  lassign $bit($key) toggles high
  set duty [expr {$invert ? 1.0 - $high : $high}]
  set duty [expr {min(1.0, max(0.0, $duty))}]
  set_power_activity -pins $pin -density [expr {$toggles / $window}] -duty $duty
}

# The synthesized flops keep their register's name with a cell-type suffix, and
# the scan flops have only QN, which carries the register inverted.
set flops 0
set matched 0
set missing {}
foreach register [all_registers -cells] {
  set outputs [get_pins -quiet -of_objects $register -filter "direction == output"]
  set names {}
  foreach pin $outputs {
    lappend names [get_property $pin lib_pin_name]
  }
  if {[lsearch -exact $names Q] < 0 && [lsearch -exact $names QN] < 0} {
    continue
  }
  incr flops
  set key [string map {/ . \\ {}} [get_full_name $register]]
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $key {} key
  if {![info exists bit($key)]} {
    lappend missing [get_full_name $register]
    continue
  }
  incr matched
  foreach pin $outputs {
    set port [get_property $pin lib_pin_name]
    if {$port eq "Q"} {
      annotate $pin $key 0
    } elseif {$port eq "QN"} {
      annotate $pin $key 1
    }
  }
}

# SRAM read ports
set macro_pins 0
set macro_matched 0
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
foreach macro $macros {
  set prefix [string map {/ . \\ {}} [get_full_name $macro]]
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == output"] {
    incr macro_pins
    set key $prefix.[get_property $pin lib_pin_name]
    if {[info exists bit($key)]} {
      incr macro_matched
      annotate $pin $key 0
    }
  }
}

# inputs, clocks aside
set inputs 0
set inputs_matched 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk hclk}} {
    continue
  }
  incr inputs
  if {[info exists bit($name)]} {
    incr inputs_matched
    lassign $bit($name) toggles high
    set_power_activity -input_ports $port -density [expr {$toggles / $window}] -duty [expr {min(1.0, $high)}]
  }
}

# Every flop, read port and input must come from the run, to 95%, or the figure rests on guesses.
foreach {kind have total} [list flops $matched $flops "SRAM outputs" $macro_matched $macro_pins inputs $inputs_matched $inputs] {
  if {$total == 0 || $have < 0.95 * $total} {
    give_up "$have of $total $kind found in the activity of $::env(ACTIVITY)"
  }
}

# totals by group, in watts: internal, switching, leakage, total for each
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  give_up "power groups not read: $groups"
}
lassign [lrange $groups 0 3] internal switching leakage total
set macro_power [lindex $groups 19]
set pad [lindex $groups 23]
set clock [lindex $groups 15]
set leakage_macro [lindex $groups 18]

# partitions alone, SRAMs aside
set scene [sta::cmd_scene]
set partition_mw 0.0
foreach partition $partitions {
  set partition_mw [expr {$partition_mw + [lindex [sta::instance_power $partition $scene] 3] * 1e3}]
}
foreach macro $macros {
  if {[string match u_partition* [get_full_name $macro]]} {
    set partition_mw [expr {$partition_mw - [lindex [sta::instance_power $macro $scene] 3] * 1e3}]
  }
}

# Named nets between the registers show how far propagation strays from the run.
set named 0
set run_sum 0.0
set difference 0.0
set seconds [expr {$window * [sta::time_ui_sta 1.0]}]
foreach net [get_nets -hierarchical *] {
  set key [string map {/ . \\ {}} [get_full_name $net]]
  if {![info exists bit($key)]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  if {[get_property $driver lib_pin_name] in {Q QN} || [string match fakeram* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set run_density [expr {[lindex $bit($key) 0] / $seconds}]
  incr named
  set run_sum [expr {$run_sum + $run_density}]
  set difference [expr {$difference + abs([lindex [get_property $driver activity] 0] - $run_density)}]
}

# figures, written whole or not at all
set out [open $::env(OUT).new w]
puts $out "cells_mw [expr {($total - $macro_power - $pad) * 1e3}]"
puts $out "partition_cells_mw $partition_mw"
puts $out "clock_mw [expr {$clock * 1e3}]"
puts $out "leakage_cells_mw [expr {($leakage - $leakage_macro) * 1e3}]"
puts $out "macro_mw [expr {$macro_power * 1e3}]"
puts $out "window_ps [expr {$end_ps - $start_ps}]"
puts $out "parasitics [expr {$top_spef eq "" ? "none" : "read"}]"
puts $out "flops $matched $flops"
puts $out "macro_outputs $macro_matched $macro_pins"
puts $out "inputs $inputs_matched $inputs"
puts $out "named_nets $named [expr {$run_sum > 0.0 ? $difference / $run_sum : 0.0}]"
close $out
file rename -force $::env(OUT).new $::env(OUT)

report_power
puts "unmatched flops: [llength $missing]"
foreach name [lrange $missing 0 19] {
  puts "  $name"
}
