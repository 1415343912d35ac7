source flow/lib/common.tcl
source flow/lib/clock.tcl

set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set out $flow(build)/views
file mkdir $out

if {$view eq "lef"} {
  read_physical
  read_db $flow(build)/$stage.odb
  write_abstract_lef -bloat_occupied_layers $out/$block(name).lef
  exit
}

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The driver is left out of the constraints, since the top
# times its own drivers into the view.
load_block $flow(build)/$stage.odb $view
set ::timing_view 1

# The final database is timed on its extracted parasitics with the built tree,
# a placed one on estimates with the planned latencies.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $block(sdc,func)
  read_spef $flow(build)/final.spef
} else {
  read_constraints $block(sdc,func)
  apply_clock_estimate
  estimate_parasitics -placement
}
# The view serves the top's shift mode as well, so the test enables are left free: held at 0 as in the
# mission mode, they removed the scan ports' arcs, and the top's scan outputs read as unconstrained.
unset_case_analysis [get_ports $block(test_enable)]
write_timing_model -library_name $block(name)_$view -cell_name $block(name) $out/$block(name)_$view.lib
