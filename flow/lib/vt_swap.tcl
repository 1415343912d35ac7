source flow/lib/common.tcl
source flow/lib/clock.tcl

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
write_db $swap_out
