source flow/lib/common.tcl
source flow/lib/clock.tcl

load_block $flow(build)/cts.odb {ss ff}
set ::clock_tree_built 1
read_constraints $block(sdc,func)

# global route
set_global_routing_layer_adjustment [block_layer signal_min]-[block_layer signal_max] $block(route_adjustment)
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $flow(build)/groute_congestion.rpt -verbose
puts "groute: global_route [expr {[clock seconds] - $start}] s"

# repair on routed estimates
# At the top the incremental router stopped in setup repair with an edge usage of 65535 (GRT-0228).
# The repair runs on the first route's estimates instead, and the block is routed again after it.
set start [clock seconds]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $margin(route) -skip_last_gasp -skip_gate_cloning
unset_case_analysis [get_ports $block(test_enable)]
repair_timing -hold -hold_margin $margin(hold) -allow_setup_violations -max_buffer_percent $clock(hold_buffer_percent)
set_case_analysis 0 [get_ports $block(test_enable)]
detailed_placement
puts "groute: repair [expr {[clock seconds] - $start}] s"

set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $flow(build)/groute_congestion_repair.rpt -verbose
puts "groute: global_route after repair [expr {[clock seconds] - $start}] s"

# fill
filler_placement $tech(fillers)
check_placement -verbose
global_connect
check_supplies

write_db $flow(build)/groute.odb

# report at SS in the functional mode
estimate_parasitics -global_routing
source flow/lib/report.tcl
report_stage groute
