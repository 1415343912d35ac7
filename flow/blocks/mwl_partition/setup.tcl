set block(name) mwl_partition
set block(level) partition
set block(macros) {fakeram_256x128 fakeram7_128x64}
set block(hard_blocks) {}

# synthesis
set block(period) 1250
set block(clock_port) clk
set block(clock_gate_min_flops) 8

# constraints by mode
set block(modes) {func shift}
set block(sdc,func) constraints/mwl_partition.sdc
set block(sdc,shift) constraints/mwl_partition_shift.sdc

# scan
set block(scan_enable) scan_en
set block(test_enable) {scan_en test_mode}
set block(non_scan_flops) {}
set block(scan_in) scan_in
set block(scan_out) scan_out
set block(scan_chains) {clk {0 1 2 3 4 5 6 7}}

# floorplan
set block(utilization) 0.53
set block(macro_halo) 2.0
set block(channel_rows) 16.0
set block(macro_orient) {fakeram_256x128 {MY R0 MY R0} fakeram7_128x64 R0}
set block(pins,north) {wave_* cpl_valid cpl_slot cpl_credit}
set block(pin_layer) M5

# placement
set block(place_density) 0.62
# The functional constraints hold the test enables constant, so repair_design would leave their nets,
# which reach every flop, unbuffered. Their case analysis is lifted for that step.
set block(repair_free_enables) {scan_en test_mode}
# The outer band's fence guides global placement only (flow/blocks/mwl_partition/place.tcl).
set block(release_fences) 1
# Twelve threads: the detailed router's first iterations use them all, and the top's early stages
# fit beside the partition's sign-off run on the other three cores.
set block(threads) 12

# The scan chains are joined to their ports after the ports were buffered, so each scan port gets a
# buffer of its own at global route (flow/lib/groute.tcl). Without it, the routed partition of 8e75867
# had 10 scan ports meeting logic with no buffer between.
set block(scan_port_buffers) 1

# routing
set block(route_adjustment) 0.25
set block(route_violations_allowed) 0
