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

# Every other clock port drives its own tree through a root buffer eight rows inside its pin, so that
# the port sees one buffer's input wherever the tree builder puts its root. The hclk registers are
# fenced beside their pins, so the buffer reaches the tree's root, about 40 um away, without repeaters.
set die [$chip getDieArea]
foreach port_clock [all_clocks] {
  foreach source [get_property $port_clock sources] {
    set name [get_full_name $source]
    set bterm [$chip findBTerm $name]
    if {$name eq $block(clock_port) || $bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set box [$bterm getBBox]
    set inset [expr {8 * $tech(row_height) * $units}]
    set x [$box xCenter]
    set y [$box yCenter]
    set edges [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
      [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -index 0 -integer $edges] 1] {
      west {set x [expr {[$box xMax] + $inset}]}
      east {set x [expr {[$box xMin] - $inset}]}
      south {set y [expr {[$box yMax] + $inset}]}
      north {set y [expr {[$box yMin] - $inset}]}
    }
    set output [trunk_buffer ${name}_port_buffer $tech(clock_root_buffer) [expr {double($x) / $units}] \
      [expr {double($y) / $units}] $net]
    set reach 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "cts: %s drives its tree through %s_port_buffer, %.1f um from its root" $name $name \
      [expr {double($reach) / $units}]]
  }
}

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
# Each root gate drives a partition's clock pin across the halo: the smallest gate left a 145 ps slew
# there at TT.
set root_gate [[ord::get_db] findMaster [string map {x1_ x4_} $tech(clock_gate)]]
if {$root_gate eq "NULL"} {
  flow_fail "no four-times drive of $tech(clock_gate)"
}
foreach gate $gates {
  $gate swapMaster $root_gate
}
puts "cts: root gates moved to the partition trunk, as [$root_gate getName]"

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
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock] && [$master getName] ne $tech(clock_gate)} {
    lappend register_pins $pin
  }
}

# far sinks
# Placement can leave a register well away from the cluster of its leaf buffer: one stood 115 um
# from it and took an 86 ps slew at its clock pin at TT, against 60. Each register more than 40 um
# from its leaf driver gets a buffer of its own beside it.
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {$master in $::tech(clock_buffers)} {
    return [[$inst findITerm Y] getNet]
  }
  if {$master eq $::tech(clock_gate)} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

proc clock_input {inst} {
  if {[[$inst getMaster] getName] eq $::tech(clock_gate)} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc register_names {pins} {
  set names [dict create]
  foreach pin $pins {
    dict set names [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  return $names
}
set registers [register_names $register_pins]

set far_sinks 0
set far_limit [expr {40 * $units}]
dict for {name pin} $registers {
  set inst [$chip findInst $name]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "register $name has no CLK pin on a net"
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] dx dy
    lassign [$inst getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
      $iterm disconnect
      set local [trunk_buffer clk_far_sink$far_sinks [lindex $tech(clock_buffers) 0] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $net]
      $iterm connect $local
      incr far_sinks
    }
  }
}
puts "cts: $far_sinks far registers buffered"

# register balance
# With -no_insertion_delay the builder leaves the registers behind clock gates, whose subtrees are two
# to four buffers deep, up to 150 ps behind the free-running ones. A delay ahead of a leaf that also
# feeds a gate delays the gate's registers as well. Every register is brought instead to the arrival
# of the latest (the 99th percentile), with the delay placed as high in the tree as the registers
# below allow: ahead of a buffer or gate whose whole subtree is early, and on a branch of its own for
# the registers of a net whose other loads lead to later ones. Sign-off holds the registers on port
# paths to 5% of the period around the mean arrival, which the port budgets count from.
set delay_step 25.0
proc register_arrivals {registers} {
  set arrivals [dict create]
  dict for {name pin} $registers {
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# the least delay that every register below a net can take
proc subtree_need {net} {
  set need 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::arrivals [$inst getName]]} {
      set need [expr {min($need, $::balance_target - [dict get $::arrivals [$inst getName]])}]
    } elseif {[set output [clock_output $inst]] ne "NULL"} {
      set need [expr {min($need, [subtree_need $output])}]
    }
  }
  return $need
}

# A chain of count buffers, the last of them sized for its loads.
proc delay_chain {prefix count input {loads 1}} {
  for {set k 0} {$k < $count} {incr k} {
    set master [lindex $::tech(clock_buffers) 0]
    if {$k == $count - 1} {
      set master [chain_last_buffer $loads]
    }
    set input [trunk_buffer ${prefix}_$::delay_buffers $master {*}$::chain_location $input]
    incr ::delay_buffers
  }
  return $input
}

proc balance_net {net added} {
  set need [expr {[subtree_need $net] - $added}]
  set driver [$net getFirstOutput]
  if {$need >= 20 && $driver ne "NULL" && [clock_output [$driver getInst]] ne "NULL"} {
    set count [expr {int(round($need / $::delay_step))}]
    set input [clock_input [$driver getInst]]
    lassign [[$driver getInst] getLocation] x y
    set ::chain_location [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
    set parent [$input getNet]
    $input disconnect
    $input connect [delay_chain clk_balance $count $parent]
    set added [expr {$added + $count * $::delay_step}]
  }
  set registers {}
  set register_need 1e9
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::arrivals [$inst getName]]} {
      lappend registers $iterm
      set register_need [expr {min($register_need, $::balance_target - [dict get $::arrivals [$inst getName]])}]
    } elseif {[clock_output $inst] ne "NULL"} {
      lappend children $inst
    }
  }
  set register_need [expr {$register_need - $added}]
  if {[llength $children] && [llength $registers] && $register_need >= 20} {
    set count [expr {int(round($register_need / $::delay_step))}]
    lassign [iterm_centroid $registers] x y
    set ::chain_location [list [expr {$x / $::units}] [expr {$y / $::units}]]
    foreach iterm $registers {
      $iterm disconnect
    }
    set branch [delay_chain clk_branch $count $net [llength $registers]]
    foreach iterm $registers {
      $iterm connect $branch
    }
  }
  foreach child $children {
    balance_net [clock_output $child] $added
  }
}

set root NULL
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_trunk_north"} {
    set root [$iterm getInst]
  }
}
if {$root eq "NULL"} {
  flow_fail "no register tree on the clock port"
}

estimate_parasitics -placement
set arrivals [register_arrivals $registers]
set sorted [lsort -real [dict values $arrivals]]
set balance_target [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
puts [format "cts: registers from %.1f to %.1f ps, balanced to %.1f ps" [lindex $sorted 0] [lindex $sorted end] \
  $balance_target]
set delay_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  set before $delay_buffers
  balance_net [[$root findITerm Y] getNet] 0
  puts "cts: balance pass $pass, [expr {$delay_buffers - $before}] delay buffers"
  estimate_parasitics -placement
  set arrivals [register_arrivals $registers]
  if {$delay_buffers == $before} {
    break
  }
}
set sorted [lsort -real [dict values $arrivals]]
puts [format "cts: %d balance buffers, registers from %.1f to %.1f ps, median %.1f ps" $delay_buffers \
  [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]

# The register tree and the partitions' registers are then brought together: a delay at the register
# tree's root where the partitions' registers are later, or ahead of the partition trunk where they
# are earlier.
set delay_count 0
set direction {}
while {1} {
  estimate_parasitics -placement
  set partition_registers [expr {[mean_arrival $partition_pins] + $insertion}]
  set top_registers [mean_arrival $register_pins]
  puts [format "cts: partition registers at %.1f ps, top registers at %.1f ps" $partition_registers $top_registers]
  if {$direction eq ""} {
    set direction [expr {$top_registers < $partition_registers ? "registers" : "partitions"}]
  }
  if {$direction eq "registers" && $top_registers + 8 >= $partition_registers} {
    break
  }
  if {$direction eq "partitions" && $partition_registers + 8 >= $top_registers} {
    break
  }
  if {$delay_count >= 24} {
    break
  }
  set delayed_inst [expr {$direction eq "registers" ? $root : [$chip findInst clk_trunk_centre]}]
  set input [$delayed_inst findITerm A]
  set net [$input getNet]
  lassign [$delayed_inst getLocation] x y
  $input disconnect
  set delayed [trunk_buffer clk_${direction}_delay$delay_count [lindex $tech(clock_buffers) 0] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $net]
  $input connect $delayed
  incr delay_count
}
puts "cts: $delay_count delay buffers ahead of the $direction"
