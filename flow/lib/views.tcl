source flow/lib/common.tcl

set view $::env(VIEW)
set out $flow(build)/views
file mkdir $out

if {$view eq "lef"} {
  read_physical
  read_db $flow(build)/final.odb
  write_abstract_lef -bloat_occupied_layers $out/$block(name).lef
  exit
}

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The driver is left out of the constraints, since the top
# times its own drivers into the view.
load_block $flow(build)/final.odb $view
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $block(sdc,func)
read_spef $flow(build)/final.spef
write_timing_model -library_name $block(name)_$view -cell_name $block(name) $out/$block(name)_$view.lib
