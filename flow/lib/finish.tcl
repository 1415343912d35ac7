source flow/lib/common.tcl

load_block $flow(build)/routed.odb ss

# extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $flow(build)/final.spef

# hand-off files
write_db $flow(build)/final.odb
write_verilog $flow(build)/final.v
write_verilog -include_pwr_gnd $flow(build)/final_pg.v
write_def $flow(build)/final.def
exec $::env(PYTHON_EXE) flow/lib/stream.py $flow(build)/final.def $flow(build)/final.gds $block(name) \
  $tech(layer_map) [concat $tech(lef) $tech(cell_lefs) \
    [lmap macro $block(macros) {string cat $tech(macro_lef_dir)/$macro.lef}] \
    [dict values [dict map {name views} $block(hard_blocks) {dict get $views lef}]]] \
  [concat [dict values [dict map {name views} $block(hard_blocks) {dict get $views gds}]] $tech(cell_gds)] \
  $tech(stream_allow_empty) >@ stdout
exec $::env(PYTHON_EXE) flow/lib/image.py $flow(build)/final.def $flow(build)/final.png \
  $tech(lef) {*}$tech(cell_lefs) \
  {*}[lmap macro $block(macros) {string cat $tech(macro_lef_dir)/$macro.lef}] \
  {*}[dict values [dict map {name views} $block(hard_blocks) {dict get $views lef}]]

# report at SS in the functional mode, on extracted parasitics
set ::clock_tree_built 1
read_constraints $block(sdc,func)
read_spef $flow(build)/final.spef
source flow/lib/report.tcl
report_stage final
report_clock_skew -digits 1 >> $flow(build)/final_paths.rpt
