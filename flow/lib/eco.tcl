source flow/lib/common.tcl
source flow/lib/clock.tcl

# Repair of the routed block on its extracted parasitics, as a scripted ECO round:
# edits with the old wires in place, then new wires for every net whose pins changed.
load_block $flow(build)/routed.odb {ss ff}
set ::clock_tree_built 1
read_constraints $block(sdc,func)
# extracted in a session of its own (extract.tcl), since extraction rewrites the wires
foreach corner {ss ff} {
  read_spef -corner $corner $flow(build)/routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set chip [ord::get_db_block]

# The pins of a net, with their cells' masters and places: a net whose list changes in the round
# has wires that no longer reach its pins.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}
proc inst_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$chip getInsts] {
  dict set places_before [$inst getName] [inst_place $inst]
}

remove_fillers
global_route -start_incremental

# port buffers
# Scan ports are joined to their chains after the ports are buffered, so each one that meets a cell
# other than a buffer gets its own buffer here.
foreach bterm [$chip getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $block(clock_port)} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $iterms] == 0} {
    continue
  }
  insert_buffer -buffer_cell $tech(hold_buffer) -net [$net getName] -buffer_name [$bterm getName]_eco_buffer
  puts "eco: buffered port [$bterm getName]"
}

# repair on extracted parasitics; nets that the round makes or changes are estimated
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $margin(route) -skip_gate_cloning
unset_case_analysis [get_ports $block(test_enable)]
repair_timing -hold -hold_margin $margin(hold) -allow_setup_violations -max_buffer_percent $clock(hold_buffer_percent)
set_case_analysis 0 [get_ports $block(test_enable)]
detailed_placement

# new wires for every net whose pins changed or moved
# The router also checks pin access again beside every new or moved cell, and stopped on an untouched
# neighbour's pin (DRT-1231). The nets of cells within a micron of a changed cell are routed again too.
proc changed_boxes {places} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [inst_place $inst]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}
set margin_dbu [expr {[$chip getDbUnitsPerMicron]}]
set bin [expr {10 * $margin_dbu}]
set bins [dict create]
foreach inst [$chip getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
}
set touched [dict create]
foreach box [changed_boxes $places_before] {
  set x0 [expr {[$box xMin] - $margin_dbu}]
  set y0 [expr {[$box yMin] - $margin_dbu}]
  set x1 [expr {[$box xMax] + $margin_dbu}]
  set y1 [expr {[$box yMax] + $margin_dbu}]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach inst [dict get $bins $x,$y] {
        set near [$inst getBBox]
        if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
              dict set touched [$net getName] 1
            }
          }
        }
      }
    }
  }
}
foreach net [signal_nets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  dict set touched $name 1
}
# The global router takes the nets whose pins changed. The wires go after it, since it would route
# every net that loses its wire again as well, which took more than 20 minutes here.
global_route -end_incremental
foreach name [dict keys $touched] {
  set wire [[$chip findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# If the router still stops on a pin, every wire is routed again from the kept guides.
if {[catch {detailed_route -output_drc $flow(build)/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "eco: detailed route stopped ($message), routing every net again"
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $flow(build)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left"
if {$violations > $block(route_violations_allowed)} {
  flow_fail "$violations routing violations after the ECO route"
}
check_antennas -report_file $flow(build)/eco_antennas.rpt
filler_placement $tech(fillers)
global_connect
check_supplies
write_db $flow(build)/eco.odb
