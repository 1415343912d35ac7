# partition branch
# The stock tree hangs the root gates on its leaves beside the registers, which would put the
# partitions' registers a whole partition tree behind the top's. The gates get a trunk of their own
# from the north pin to the spine centre, then a fishbone along the spine with a tap at each column
# of partitions. The register tree is then delayed at its root until the top's registers land with
# the partitions' registers.
set chip [ord::get_db_block]
set units [$chip getDefUnits]
set port_net [[$chip findBTerm $block(clock_port)] getNet]

source $flow(blocks_dir)/ports.tcl

set gates {}
set boxes {}
foreach inst [$chip getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm $block(clock_port)] getNet] getFirstOutput] getInst]
  if {[[$gate getMaster] getName] ne $tech(clock_gate)} {
    flow_fail "[$inst getName] is not clocked by a root gate"
  }
  lappend gates $gate
  lappend boxes [$inst getBBox]
}

proc trunk_buffer {name master x y input} {
  set chip [ord::get_db_block]
  set units [$chip getDefUnits]
  set inst [odb::dbInst_create $chip [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $chip ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $output
}

# spine centre and columns
set spine_low 0
set spine_high [[$chip getDieArea] yMax]
set columns {}
foreach gate $gates box $boxes {
  if {[$box yMin] > [[$chip getDieArea] yMax] / 2} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
  dict lappend columns [$box xMin] $gate
}
set spine_y [expr {($spine_low + $spine_high) / 2.0 / $units}]
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
set clock_x [expr {[$pin_box xCenter] / double($units)}]
set clock_top [expr {[$pin_box yMin] / double($units) - 4 * $tech(row_height)}]

set trunk [trunk_buffer clk_trunk_north $tech(clock_root_buffer) $clock_x $clock_top $port_net]
set trunk [trunk_buffer clk_trunk_centre $tech(clock_root_buffer) $clock_x $spine_y $trunk]

# one branch each side of the centre, driving two column taps at equal distance
set sides {}
foreach column [lsort -integer [dict keys $columns]] {
  set x [expr {[lindex [[lindex [dict get $columns $column] 0] getLocation] 0] / double($units)}]
  dict lappend sides [expr {$x < $clock_x ? "west" : "east"}] [list $x [dict get $columns $column]]
}
dict for {side taps} $sides {
  set branch_x [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2}]
  set branch [trunk_buffer clk_trunk_$side $tech(clock_root_buffer) $branch_x $spine_y $trunk]
  foreach tap $taps {
    lassign $tap x column_gates
    set tap_net [trunk_buffer clk_tap_[llength [$chip getNets]] [lindex $tech(clock_buffers) 1] $x $spine_y $branch]
    foreach gate $column_gates {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $tap_net
    }
  }
}
puts "cts: root gates moved to the partition trunk"

# register tree delay
# The partitions' registers sit at the gate pins' arrival plus the gate and the partition's own
# insertion delay, which its timing view gives as min and max clock tree paths.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set view [open [dict get $block(hard_blocks) mwl_partition lib,ss]]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
  set start [string first "timing_type : ${kind}_clock_tree_path" $text]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"} $text -> value]} {
    flow_fail "the partition view gives no ${kind}_clock_tree_path"
  }
  lappend insertion $value
}
set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

set_propagated_clock [all_clocks]
set partition_pins {}
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins [get_pins [$inst getName]/$block(clock_port)]
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks $block(clock_port)]] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}

# leaf balance
# With -no_insertion_delay the builder leaves the free-running leaves about 100 ps ahead of the
# registers behind clock gates. Each leaf whose registers land more than 15 ps ahead of the median
# register gets delay buffers ahead of its driver, about 25 ps each. The root delay below then moves
# the whole register tree to the partitions' registers.
proc leaf_arrivals {pins} {
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  return $leaves
}
estimate_parasitics -placement
set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set leaf_delays 0
for {set pass 0} {$pass < 6} {incr pass} {
  set added 0
  dict for {name arrivals} [leaf_arrivals $register_pins] {
    set short [expr {$median - 15 - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$short <= 0} {
      continue
    }
    set driver [[[$chip findNet $name] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$master in $tech(clock_buffers)} {
      set input [$driver findITerm A]
    } elseif {$master eq $tech(clock_gate)} {
      set input [$driver findITerm CLK]
    } else {
      continue
    }
    lassign [$driver getLocation] x y
    for {set count [expr {max(1, int($short / 25))}]} {$count > 0} {incr count -1} {
      set net [$input getNet]
      $input disconnect
      set delayed [trunk_buffer clk_leaf_delay$leaf_delays [lindex $tech(clock_buffers) 0] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $net]
      $input connect $delayed
      incr leaf_delays
      incr added
    }
  }
  puts "cts: leaf balance pass $pass, $added delay buffers"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts [format "cts: %d leaf delay buffers for a median register at %.1f ps" $leaf_delays $median]

set root NULL
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_trunk_north"} {
    set root [$iterm getInst]
  }
}
if {$root eq "NULL"} {
  flow_fail "no register tree on the clock port"
}
set delay_count 0
while {1} {
  estimate_parasitics -placement
  set partition_registers [expr {[mean_arrival $partition_pins] + $insertion}]
  set top_registers [mean_arrival $register_pins]
  puts [format "cts: partition registers at %.1f ps, top registers at %.1f ps" $partition_registers $top_registers]
  if {$top_registers + 8 >= $partition_registers || $delay_count >= 24} {
    break
  }
  set input [$root findITerm A]
  set net [$input getNet]
  lassign [$root getLocation] x y
  $input disconnect
  set delayed [trunk_buffer clk_register_delay$delay_count [lindex $tech(clock_buffers) 0] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $net]
  $input connect $delayed
  incr delay_count
}
puts "cts: $delay_count delay buffers ahead of the register tree"
