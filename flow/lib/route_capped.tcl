source flow/lib/common.tcl
source $flow(blocks_dir)/route.tcl

load_block $flow(build)/groute.odb ss

# detailed route, with the block's own cap on iterations and violations
set start [clock seconds]
detailed_route -output_drc $flow(build)/route_drc.rpt -droute_end_iter $block(route_iterations) -verbose 1
puts "route: detailed_route [expr {[clock seconds] - $start}] s"

set violations [detailed_route_num_drvs]
puts "route: $violations violations left"
if {$violations > $block(route_violations_allowed)} {
  flow_fail "$violations routing violations after detailed route"
}

check_antennas -report_file $flow(build)/route_antennas.rpt
write_db $flow(build)/routed.odb
