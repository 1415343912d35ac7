source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/clock_leaves.tcl
source flow/lib/slew_drivers.tcl

# One ECO round on a routed block, on its extracted parasitics: edits with the old wires in place,
# the cells that the round leaves alone locked while the new and resized ones are legalized, and new
# wires for the nets whose pins changed. The stage runs two rounds, each on the extraction of the
# database before it (ECO_DB, ECO_SPEF), and writes ECO_OUT.
set eco_db $::env(ECO_DB)
set eco_out $::env(ECO_OUT)
load_block $eco_db {ss ff}
set ::clock_tree_built 1
read_constraints $block(sdc,func)
# extracted in a session of its own (extract.tcl), since extraction rewrites the wires
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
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
# other than a buffer gets its own buffer here. A port joined only to a hard block's pin passes
# through to that block, which buffers it itself. The buffer's name has no brackets: an instance named
# after a bus port with text after the subscript loses its pins in OpenSTA's SPEF reader.
proc only_blocks {iterms} {
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}
foreach bterm [$chip getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $block(clock_port)} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[only_blocks $iterms]} {
    continue
  }
  insert_buffer -buffer_cell $tech(hold_buffer) -net [$net getName] \
    -buffer_name [string map {[ _ ] _} [$bterm getName]]_eco_buffer
  puts "eco: buffered port [$bterm getName]"
}

# clock leaves over the target, and a block's own edits on the extracted parasitics, ahead of the
# repair, which then sees their timing
split_clock_leaves $margin(leaf_slew,eco) eco
if {[file exists $flow(blocks_dir)/eco.tcl]} {
  source $flow(blocks_dir)/eco.tcl
}

# repair on extracted parasitics; nets that the round makes or changes are estimated
repair_design -slew_margin $margin(slew) -cap_margin $margin(slew)
# drivers that the repair leaves with a pin over the limit less its margin are sized up
size_up_slew_drivers $margin(slew)
repair_timing -setup -setup_margin $margin(route) -skip_gate_cloning
unset_case_analysis [get_ports $block(test_enable)]
repair_timing -hold -hold_margin $margin(hold) -allow_setup_violations -max_buffer_percent $clock(hold_buffer_percent)
set_case_analysis 0 [get_ports $block(test_enable)]

# Only new and resized cells are legalized: every cell that the round left alone is locked for the
# placer, so that its wires stay valid, and placed again after it.
set locked {}
foreach inst [$chip getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq [inst_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new wires for every net whose pins changed or moved, and for the nets of the cells around them
# With only the changed nets routed again (705 at the top; at the partition 1,361, its 604 changed nets
# and the other nets of the flops on changed scan-enable nets), the router left violations that it no
# longer worked on, mostly shorts between new wires and old ones beside them: 1,626 at the top, which
# came back unchanged after the nets that they named were routed once more, and 4,818 at the partition.
# An earlier round that also took up the nets of every cell within a micron of a changed cell (9,302
# nets at the partition) routed clean.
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

# A block that sets eco_route_all has every net routed again from its guides. At the top the router
# gave the round's nets the tracks of kept wires along the spine's buses, and stopped at 1,626
# violations between them (runs/eco_rounds.rst).
if {[dict size $touched] && [info exists block(eco_route_all)] && $block(eco_route_all)} {
  foreach net [signal_nets] {
    dict set touched [$net getName] 1
  }
}
# The global router takes the nets whose pins changed. The wires go after it, since it would route
# every net that loses its wire again as well, which took more than 20 minutes here.
global_route -end_incremental

# detailed route, each attempt in a session of its own
# A second detailed_route in one session keeps the router's own copy of the design, so wires taken up
# between two calls never reach it: at the top, taking up the 441 nets of the 1,626 violations left
# by the first call left the same 1,626. The round is written with its wires in place and the nets to
# route again listed, and each attempt reads it afresh (flow/lib/eco_route.tcl).
puts "eco: [dict size $touched] nets to route again"
if {![dict size $touched]} {
  filler_placement $tech(fillers)
  global_connect
  check_supplies
  write_db $eco_out
  exit 0
}
set attempt_db $flow(build)/eco_attempt.odb
set attempt_nets $flow(build)/eco_attempt_nets.txt
write_db $attempt_db
set names [open $attempt_nets w]
puts $names [join [dict keys $touched] \n]
close $names
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  set log $flow(build)/eco_route$attempt.log
  set failed [catch {exec env ECO_ROUTE_DB=$attempt_db ECO_ROUTE_NETS=$attempt_nets ECO_OUT=$eco_out \
    STAGE_LOG=$log openroad -no_splash -exit -threads $block(threads) flow/lib/eco_route.tcl > $log 2>@1} \
    message]
  puts "eco: route attempt $attempt: [lindex [split [string trim [exec tail -n 1 $log]] \n] end]"
  if {!$failed} {
    exit 0
  }
  if {[catch {exec grep -q {^eco: routed again} $log}]} {
    flow_fail "route attempt $attempt failed ($message), see $log"
  }
}
flow_fail "detailed route not clean after 6 attempts"
