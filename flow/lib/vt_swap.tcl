source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/slew_drivers.tcl

# Setup paths that the last ECO round's new wires left, closed by threshold-voltage swaps alone.
# Each round routes its nets again, so its own repair meets timing only on the wires it estimated:
# the top of cbf840e read +23.3 ps after its second round's repair and -10.6 ps once that round's
# wires were routed and extracted, on one path (core_rst_n into u_steer.launch_done_q[3]). A swap
# keeps the cell's footprint and pins, so the routed wires stay as they are and no routing follows;
# the finish stage streams the new masters. Only combinational cells on data paths are swapped, from
# LVT to the SLVT cell of the same function, size and pin shapes. The setup target is 20 ps: on the
# top of 02b4ce2 sign-off's worst setup (+7.5 ps) lay 13.1 ps under the flow report's (+20.6 ps).
# A path whose swaps take hold at FF below the flow's hold margin, where it was above it, has them
# taken back.
set swap_db $::env(SWAP_DB)
set swap_out $::env(SWAP_OUT)
load_block $swap_db {ss ff}
set ::clock_tree_built 1
read_constraints $block(sdc,func)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
set setup_target 20.0

# worst slack in ps of the setup (max) or hold (min) paths at a corner
proc worst {kind corner} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

# the SLVT master of the same cell, or "" where there is none or its footprint or pins differ
proc slvt_master {master} {
  global tech
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} swapped]} {
    return ""
  }
  foreach pattern $tech(dont_use) {
    if {[string match $pattern $swapped]} {
      return ""
    }
  }
  set other [[ord::get_db] findMaster $swapped]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return ""
    }
    set box [$mterm getBBox]
    set twin_box [$twin getBBox]
    if {[$box xMin] != [$twin_box xMin] || [$box yMin] != [$twin_box yMin]
        || [$box xMax] != [$twin_box xMax] || [$box yMax] != [$twin_box yMax]} {
      return ""
    }
  }
  return $other
}

# the instances on a path's data part that can be swapped
proc path_candidates {path} {
  set found {}
  foreach pin [get_property $path points] {
    set pin [get_property $pin pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || $inst in $found} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked && [slvt_master $master] ne ""} {
      lappend found $inst
    }
  }
  return $found
}

# slew_over_nets reads load pins, so a net whose only load is an output port is read at its driver
proc port_drivers_over {target} {
  set over {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $target} {
      lappend over [list [[$iterm getInst] getName] [$iterm getName] $slew]
    }
  }
  return $over
}

proc slew_over {target} {
  return [concat [slew_over_nets $target] [port_drivers_over $target]]
}

set hold_before [worst min ff]
puts [format "swap: setup %s ps at SS, hold %s ps at FF before" [worst max ss] $hold_before]
set swapped 0
set reverted 0
for {set pass 1} {$pass <= 10} {incr pass} {
  # The paths' cells are read before any swap, since a swap invalidates the paths found.
  set jobs {}
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max $setup_target \
                  -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    lappend jobs [list [get_full_name [get_property $path endpoint]] [path_candidates $path]]
  }
  set changed 0
  foreach job $jobs {
    lassign $job endpoint insts
    set insts [lmap inst $insts {expr {[slvt_master [$inst getMaster]] ne "" ? $inst : [continue]}}]
    if {![llength $insts]} {
      continue
    }
    set masters {}
    foreach inst $insts {
      set master [$inst getMaster]
      lappend masters $master
      $inst swapMaster [slvt_master $master]
    }
    set hold [worst min ff]
    if {$hold < $margin(hold) && $hold < $hold_before} {
      foreach inst $insts master $masters {
        $inst swapMaster $master
      }
      incr reverted [llength $insts]
      continue
    }
    puts "swap: [llength $insts] cells to SLVT on the path to $endpoint"
    incr swapped [llength $insts]
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts [format "swap: %d cells swapped, %d taken back for hold; setup %s ps at SS, hold %s ps at FF after" \
  $swapped $reverted [worst max ss] [worst min ff]]

# drivers of pins over the slew limit
# The last round's new wires can leave a pin over the limit that its repair did not see: on the top of
# 0c36d0b sign-off read _25996_/A at 330.5 ps and the port buffer of scan_out[12] at 324.0 ps against
# 320 ps, and this stage's extraction read the same. The driver of each net with a pin over the limit
# less the flow's slew margin goes to SLVT, flip-flops too, since a swap keeps every pin. A swap that
# takes hold at FF below the margin, where it was above, is taken back.
set hold_before [worst min ff]
set slew_swapped 0

foreach entry [slew_over [slew_target $margin(slew)]] {
  lassign $entry name pin slew
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set slvt [slvt_master $master]
  if {$slvt eq ""} {
    puts [format "swap: %s at %.1f ps, driver %s has no SLVT twin" $pin $slew $name]
    continue
  }
  $inst swapMaster $slvt
  set hold [worst min ff]
  if {$hold < $margin(hold) && $hold < $hold_before} {
    $inst swapMaster $master
    puts [format "swap: %s at %.1f ps, driver %s kept for hold (%.1f ps)" $pin $slew $name $hold]
    continue
  }
  puts [format "swap: %s to SLVT for %s at %.1f ps" $name $pin $slew]
  incr slew_swapped
}
foreach entry [slew_over [slew_target 0]] {
  lassign $entry name pin slew
  puts [format "swap: left over %s at %.1f ps, driver %s" $pin $slew $name]
}
puts [format "swap: %d drivers to SLVT for slew; setup %s ps at SS, hold %s ps at FF after" \
  $slew_swapped [worst max ss] [worst min ff]]
write_db $swap_out
