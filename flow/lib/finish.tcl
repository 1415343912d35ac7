source flow/lib/common.tcl
source flow/lib/parasitics.tcl

load_block $flow(build)/$::env(FINISH_DB) ss

# SPEF-safe names
# An instance named after a bus port, with text after the subscript (scan_out[7]_eco_buffer), loses
# its pins in OpenSTA's SPEF reader, so their nets read as unannotated. Such brackets become underscores.
# Register names, whose subscripts end the name or meet a "$", "." or another subscript, read correctly.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {\[[0-9]+\][^][$.]} $name]} {
    $inst rename [string map {[ _ ] _} $name]
    puts "finish: instance $name renamed"
  }
}

# hand-off files, all written ahead of extraction, which drops the router's patches
write_db $flow(build)/final.odb
write_verilog $flow(build)/final.v
write_verilog -include_pwr_gnd $flow(build)/final_pg.v
write_def $flow(build)/final.def

# every wire segment of the database, for the stream to draw as the database has it
proc write_wire_shapes {path} {
  set top [ord::get_db_block]
  set units [expr {double([$top getDbUnitsPerMicron])}]
  set out [open $path w]
  set paths [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$top getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $wire_path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        puts $out [format "%s %.4f %.4f %.4f %.4f" [[$shape getTechLayer] getName] \
          [expr {[$shape xMin] / $units}] [expr {[$shape yMin] / $units}] \
          [expr {[$shape xMax] / $units}] [expr {[$shape yMax] / $units}]]
      }
    }
  }
  close $out
}
write_wire_shapes $flow(build)/final_wires.txt

exec $::env(PYTHON_EXE) flow/lib/stream.py $flow(build)/final.def $flow(build)/final.gds $block(name) \
  $tech(layer_map) [concat $tech(lef) $tech(cell_lefs) \
    [lmap macro $block(macros) {string cat $tech(macro_lef_dir)/$macro.lef}] \
    [dict values [dict map {name views} $block(hard_blocks) {dict get $views lef}]]] \
  [concat [dict values [dict map {name views} $block(hard_blocks) {dict get $views gds}]] $tech(cell_gds)] \
  $tech(stream_allow_empty) $flow(build)/final_wires.txt >@ stdout
exec $::env(PYTHON_EXE) flow/lib/image.py $flow(build)/final.def $flow(build)/final.png \
  $tech(lef) {*}$tech(cell_lefs) \
  {*}[lmap macro $block(macros) {string cat $tech(macro_lef_dir)/$macro.lef}] \
  {*}[dict values [dict map {name views} $block(hard_blocks) {dict get $views lef}]]

extract_to $flow(build)/final.spef

# report at SS in the functional mode, on extracted parasitics
set ::clock_tree_built 1
read_constraints $block(sdc,func)
read_spef $flow(build)/final.spef
source flow/lib/report.tcl
report_stage final
report_clock_skew -digits 1 >> $flow(build)/final_paths.rpt
