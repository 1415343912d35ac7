source flow/lib/common.tcl
source flow/lib/sta_common.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)

# setup.tcl names the partition's views under build/, so a build kept elsewhere reads its own
set build_root [file dirname $flow(build)]
set block(hard_blocks) [dict map {name views} $block(hard_blocks) {
  dict map {key path} $views {regsub {^build/} $path $build_root/}
}]

# The kit's ICG cells pass no clock edge with their scan enable held at 1, which leaves the registers
# behind the gates out of the mean arrival in shift mode. Their SEQ libraries are read without that
# arc condition.
set tech(libs,$corner) [lmap lib $tech(libs,$corner) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy [unconditional_gates $lib $flow(build)/handoff_liberty/$corner]
    if {$copy eq $lib} {
      flow_fail "$lib: no ICG condition found"
    }
    set copy
  } else {
    set lib
  }
}]
load_block $flow(build)/final.odb $corner
read_spef $flow(build)/final.spef
set ::clock_tree_built 1
read_constraints $block(sdc,$mode)

# The project's constraints count every port budget from the clock arrival at one register near the
# mean (-reference_pin). That register is inside the block, so each budget is written instead as a
# plain delay from the clock edge at the port, with the register's arrival at this corner added (its
# late arrival to a -max delay, its early one to a -min delay, as the timer takes them).
proc reference_arrival {pin_name side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    flow_fail "no clock arrival at the reference pin $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The timer finds arrivals on demand, so they are brought up to date before the reference registers are read.
sta::worst_slack -max

set raw $out/$block(name)_${mode}_${corner}.raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set source [open $raw r]
set lines [split [read $source] \n]
close $source
file delete $raw

set references {}
set resolved {}
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
foreach line $lines {
  if {[string match #* $line]} {
    continue
  }
  if {![regexp $pattern $line -> command direction value options pin ports]} {
    lappend resolved $line
    continue
  }
  set max [regexp {(^| )-max( |$)} $options]
  set min [regexp {(^| )-min( |$)} $options]
  if {$max && $min} {
    flow_fail "a port delay with both -max and -min: $line"
  }
  # A delay for both sides becomes one for each, since the two sides take different arrivals.
  set sides [expr {$max ? "max" : ($min ? "min" : "max min")}]
  foreach side $sides {
    set arrival [reference_arrival $pin $side]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set written [expr {$max || $min ? $options : "$options -$side"}]
    lappend resolved [format "%s %.4f %s %s" $command $delay $written $ports]
  }
  dict set references $pin 1
}

# write_sdc gives the early and late derates in an order that changes from run to run, so each run of
# derate lines is sorted: they set different sides and do not depend on their order.
set sorted {}
set derates {}
foreach line [concat $resolved [list {}]] {
  if {[string match set_timing_derate* $line]} {
    lappend derates $line
    continue
  }
  lappend sorted {*}[lsort $derates]
  set derates {}
  lappend sorted $line
}
set resolved [lrange $sorted 0 end-1]

foreach line $resolved {
  if {[string match *-reference_pin* $line]} {
    flow_fail "a reference pin is left in: $line"
  }
}

# write_sdc leaves the units out. They are those of the kit's libraries.
set time_unit [sta::unit_scale_abbrev_suffix time]
set file [open $out/$block(name)_${mode}_${corner}.sdc w]
puts $file "# $block(name), $mode mode, [string toupper $corner] corner, from final.odb and final.spef"
puts $file "set_units -time $time_unit -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
foreach pin [dict keys $references] {
  puts $file [format "# port budgets count from %s, early %.1f %s, late %.1f %s" $pin \
    [reference_arrival $pin min] $time_unit [reference_arrival $pin max] $time_unit]
}
puts $file [join $resolved \n]
close $file
