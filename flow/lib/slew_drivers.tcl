# Drivers sized up for the nets that repair_design leaves over their slew limit
#
# repair_design buffers a net over its limit and sizes drivers to a target slew, but it can pass over
# a weak driver whose load pins read over the limit on extracted wires: in the partition's second ECO
# round of the build of 3798f6a it left _12125_, an OR4x1 with five loads and 29.6 fF of wire, at
# 412.8 ps on its driver pin against 320 ps, with OR4x2 allowed; repair_design alone on the same
# database and extraction, at SS and at SS with FF, did the same (runs/mwl_partition_closure.rst).
# Here every signal net with an input pin over the limit less the repair's margin has its driver sized
# up to the next larger cell of the same function and threshold voltage that is not excluded, and the
# check is made again, until no such pin is left or no larger cell is. The nets that still read over
# the limit are printed. In a probe on the first round's database and extraction (SS and FF loaded),
# repair_design left three nets over 288 ps, all on OR4x1 drivers; sized up to OR4x2 they read none
# over, and _26192_/C2 on _12125_ fell from 427.7 ps to 243.2 ps. A pass over the nets takes 6 s.

# the slew limit less margin percent, in the user time unit (ps), as get_property reports slews
proc slew_target {margin_percent} {
  set limit [sta::max_slew_check_limit]
  if {$limit <= 0} {
    flow_fail "slew drivers: no slew limit read"
  }
  return [expr {$limit * (1.0 - $margin_percent / 100.0)}]
}

# {driver_instance worst_pin worst_slew} for each signal net with an input pin over target
proc slew_over_nets {target} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver {}
    set worst_pin {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
    if {$worst > $target && $driver ne ""} {
      lappend over [list $driver $worst_pin $worst]
    }
  }
  return $over
}

proc excluded_cell {name} {
  global tech
  foreach pattern $tech(dont_use) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the next larger cell of the same function and threshold voltage, or "" if there is none
proc next_size_up {lib_cell} {
  set name [get_name $lib_cell]
  set vt [lindex [split $name _] end]
  set area [get_property $lib_cell area]
  set best ""
  set best_area 0.0
  foreach equiv [get_lib_cells *_$vt] {
    set equiv_name [get_name $equiv]
    set equiv_area [get_property $equiv area]
    if {$equiv_area <= $area || [excluded_cell $equiv_name] || ![sta::equiv_cells $lib_cell $equiv]} {
      continue
    }
    if {$best eq "" || $equiv_area < $best_area} {
      set best $equiv_name
      set best_area $equiv_area
    }
  }
  return $best
}

proc size_up_slew_drivers {margin_percent} {
  set target [slew_target $margin_percent]
  set sized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set over [slew_over_nets $target]
    puts "slew drivers: pass $pass, [llength $over] nets over [format %.1f $target] ps"
    set changed 0
    foreach entry $over {
      lassign $entry inst pin slew
      set cell [get_lib_cells -of_objects [get_cells $inst]]
      set bigger [next_size_up $cell]
      if {$bigger eq ""} {
        continue
      }
      puts "slew drivers: $inst [get_name $cell] to $bigger ($pin [format %.1f $slew] ps)"
      replace_cell $inst $bigger
      incr changed
    }
    incr sized $changed
    if {!$changed} {
      break
    }
  }
  foreach entry [slew_over_nets $target] {
    lassign $entry inst pin slew
    puts "slew drivers: left over $pin [format %.1f $slew] ps, driver $inst"
  }
  puts "slew drivers: $sized drivers sized up"
  return $sized
}
