source flow/lib/common.tcl
source flow/lib/clock.tcl

load_block $flow(build)/cts.odb {ss ff}
set ::clock_tree_built 1
read_constraints $block(sdc,func)

# scan ports
# Where a block joins its chains to its ports after the ports were buffered (the top), the mission-mode
# constraints hold every scan port constant, so that repair would pass them by: one scan_in pin drove a
# chain head 620 um away, with 2.4 ns of slew. Each scan port that meets anything but one buffer gets a
# buffer of its own, ahead of global routing (inserted after it, the placer's legality check crashed),
# and the scan ports are timed for hold as in shift mode while the block is repaired.
set scan_ports {}
if {[info exists block(scan_port_buffers)] && $block(scan_port_buffers)} {
  set chip [ord::get_db_block]
  foreach bterm [$chip getBTerms] {
    if {![string match $block(scan_in)* [$bterm getName]] && ![string match $block(scan_out)* [$bterm getName]]} {
      continue
    }
    lappend scan_ports [$bterm getName]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    # no brackets in the name: OpenSTA's SPEF reader loses the pins of an instance named after a bus
    # port with text after the subscript (the routed partition of d9d1979 left the nets of its 11 scan port buffers unannotated)
    insert_buffer -buffer_cell $tech(hold_buffer) -net [$net getName] \
      -buffer_name [string map {[ _ ] _} [$bterm getName]]_port_buffer
  }
  detailed_placement
}

# global route
set_global_routing_layer_adjustment [block_layer signal_min]-[block_layer signal_max] $block(route_adjustment)
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $flow(build)/groute_congestion.rpt -verbose
puts "groute: global_route [expr {[clock seconds] - $start}] s"

# repair on routed estimates
# A block that sets groute_second_route is repaired on the first route's estimates and routed again
# in full after it, since at the top the incremental router stopped in setup repair with an edge
# usage of 65535 (GRT-0228).
set second_route [expr {[info exists block(groute_second_route)] && $block(groute_second_route)}]
set start [clock seconds]
estimate_parasitics -global_routing
if {!$second_route} {
  global_route -start_incremental
}

if {[llength $scan_ports]} {
  set scan_in_ports [get_ports $block(scan_in)*]
  set scan_out_ports [get_ports $block(scan_out)*]
  unset_case_analysis $scan_in_ports
  unset_case_analysis $scan_out_ports
  # Chains that the block does not list pass through hard blocks on the main clock.
  set chain_clock [dict create]
  for {set chain 0} {$chain < [llength $scan_ports] / 2} {incr chain} {
    dict set chain_clock $chain $block(clock_port)
  }
  dict for {chain_domain chains} $block(scan_chains) {
    foreach chain $chains {
      dict set chain_clock $chain $chain_domain
    }
  }
  dict for {chain chain_domain} $chain_clock {
    set_input_delay {*}[at_mean_arrival $chain_domain] -min 0 [get_ports $block(scan_in)\[$chain\]]
    set_output_delay {*}[at_mean_arrival $chain_domain] -min 0 [get_ports $block(scan_out)\[$chain\]]
  }
}

repair_design -slew_margin $margin(slew) -cap_margin $margin(slew)
set setup_margin [expr {$margin(groute) + ([info exists block(route_setup_extra)] ? $block(route_setup_extra) : 0)}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_gate_cloning
# test enables free for hold alone, as after the tree
unset_case_analysis [get_ports $block(test_enable)]
repair_timing -hold -hold_margin $margin(hold) -allow_setup_violations -max_buffer_percent $clock(hold_buffer_percent)
set_case_analysis 0 [get_ports $block(test_enable)]
if {[llength $scan_ports]} {
  set_case_analysis 0 $scan_in_ports
  set_case_analysis 0 $scan_out_ports
}
detailed_placement

if {$second_route} {
  global_route -congestion_iterations 50 -congestion_report_file $flow(build)/groute_congestion_repair.rpt -verbose
} else {
  global_route -end_incremental -congestion_report_file $flow(build)/groute_congestion_repair.rpt
}
puts "groute: repair [expr {[clock seconds] - $start}] s"

# slew on the final routes
# The routes that the repair's own buffers and the hold buffers make differ from the ones it repaired
# on: on the partition of 8e75867, 60 pins read over their limit on the stage's final routes, worst an
# OR4x1 whose nine loads the router took round 162 um of wire (447 ps at SS), and the same pins were
# over once routed in detail. Each pin over its limit on the final routes gets one more repair.
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -global_routing
  set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "groute: $over slew and capacitance pins over their limits on the routes, pass $pass"
  if {!$over} {
    break
  }
  global_route -start_incremental
  repair_design -slew_margin $margin(slew) -cap_margin $margin(slew)
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow(build)/groute_congestion_slew.rpt
}

# fill
# Filler and decap cells go in ahead of detailed routing, so that every row is continuous.
filler_placement $tech(fillers)
check_placement -verbose
global_connect
check_supplies

write_db $flow(build)/groute.odb

# report at SS in the functional mode
estimate_parasitics -global_routing
source flow/lib/report.tcl
report_stage groute
