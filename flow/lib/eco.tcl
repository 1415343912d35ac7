source flow/lib/common.tcl
source flow/lib/clock.tcl

load_block $flow(build)/routed.odb {ss ff}
set ::clock_tree_built 1
read_constraints $block(sdc,func)

# extracted parasitics of the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $flow(build)/eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow(build)/eco_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set chip [ord::get_db_block]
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

# repair on extracted parasitics
repair_design
repair_timing -setup -setup_margin $margin(route) -skip_gate_cloning
unset_case_analysis [get_ports $block(test_enable)]
repair_timing -hold -hold_margin $margin(hold) -allow_setup_violations -max_buffer_percent $clock(hold_buffer_percent)
set_case_analysis 0 [get_ports $block(test_enable)]
detailed_placement
global_route -end_incremental

# route the changed nets
detailed_route -output_drc $flow(build)/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left"
if {$violations > $block(route_violations_allowed)} {
  flow_fail "$violations routing violations after the ECO route"
}
filler_placement $tech(fillers)
global_connect
check_supplies
write_db $flow(build)/eco.odb
