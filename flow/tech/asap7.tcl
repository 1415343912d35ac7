#!/usr/bin/env tclsh
# usage: tclsh flow/tech/asap7.tcl PLATFORM_DIR OUTPUT

lassign $argv platform output
if {$platform eq "" || $output eq ""} {
  puts stderr "usage: asap7.tcl PLATFORM_DIR OUTPUT"
  exit 2
}

proc fail {message} {
  puts stderr "tech: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# platform variables
set config [read_file $platform/config.mk]
regsub -all {\\\n} $config " " config
set make_vars [dict create]
foreach line [split $config "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*(\+?=|\?=)\s*(.*)$} $line -> name op value]} {
    set value [string trim $value]
    if {$op eq "+=" && [dict exists $make_vars $name]} {
      dict set make_vars $name "[dict get $make_vars $name] $value"
    } else {
      dict set make_vars $name $value
    }
  }
}

proc make_var {name} {
  global make_vars
  if {![dict exists $make_vars $name]} {
    fail "platform config has no $name"
  }
  return [dict get $make_vars $name]
}

set lib_dir $platform/lib/NLDM

# vt flavours
# LVT carries flops, clock buffers and most logic. SLVT is for repair only and
# capped. RVT is not loaded because at SS it is slower than LVT and saves
# leakage only where slack is large, which the partition does not have.
set vts {LVT SLVT}
set vt_tags {LVT L SLVT SL}

# liberty per corner
set corners {
  ss {WC slow 0.63 100}
  tt {TC typical 0.70 25}
  ff {BC fast 0.77 0}
}
set libs [dict create]
foreach {corner info} $corners {
  lassign $info prefix -> -> ->
  set files {}
  foreach vt $vts {
    set tag [dict get $vt_tags $vt]
    foreach template [make_var ${prefix}_NLDM_LIB_FILES_T] {
      set path [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER $tag] $template]
      if {![file exists $path]} {
        fail "missing liberty $path"
      }
      lappend files $path
    }
  }
  dict set libs $corner $files
}

# sequential views for flop mapping
set seq_lib [dict create]
foreach {corner info} $corners {
  lassign $info prefix
  set template [make_var ${prefix}_NLDM_DFF_LIB_FILE_T]
  dict set seq_lib $corner [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER L] $template]
}

# lef
set tech_lef [string map [list {$(PLATFORM_DIR)} $platform] [make_var TECH_LEF]]
set cell_lefs {}
foreach vt $vts {
  set tag [dict get $vt_tags $vt]
  set path $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  if {![file exists $path]} {
    fail "missing cell lef $path"
  }
  lappend cell_lefs $path
}

# cells that the lef defines
set lef_cells {}
foreach path $cell_lefs {
  foreach {-> name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_file $path]] {
    lappend lef_cells $name
  }
}

proc require_cells {names} {
  global lef_cells
  foreach name $names {
    if {[lsearch -exact $lef_cells $name] < 0} {
      fail "cell $name is not in the cell lefs"
    }
  }
}

# don't use
# The kit's own *x1p* and *xp* rules stay. Its SDF* and ICG* entries are left
# out because this flow swaps in scan flops and infers clock gates. Flops and
# latches without a scan twin are added, since every register must become an
# SDFH. DFFASRHQNx1 stays usable for the reset synchronizers, which are the
# listed non-scan flops.
set dont_use {}
foreach pattern [make_var DONT_USE_CELLS] {
  if {[string match *x1p* $pattern] || [string match *xp* $pattern]} {
    lappend dont_use $pattern
  }
}
if {[llength $dont_use] != 2} {
  fail "kit don't-use rules changed: [make_var DONT_USE_CELLS]"
}
lappend dont_use DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*

# clock, hold, tie, tap and filler cells
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_gate ICGx1_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
# Fillers come in every flavour in use, since the placer fills each gap with the flavour of its
# neighbours.
set fillers {}
foreach vt $vts {
  foreach name [make_var FILL_CELLS_T] {
    lappend fillers ${name}[dict get $vt_tags $vt]
  }
}
require_cells [concat $clock_buffers $clock_gate $hold_buffer [lindex $tie_hi 0] \
  [lindex $tie_lo 0] $tap_cell $fillers]

# scan twins
set scan_map {}
foreach drive {1 2 3} {
  lappend scan_map DFFHQNx${drive}_ASAP7_75t_L SDFHx${drive}_ASAP7_75t_L
}
require_cells $scan_map

# layer limits by level
# Partitions keep to M6 for signals and supply so that the top owns M7 and up.
# M1 carries rails and pin access only.
set layers {
  partition {signal_min M2 signal_max M6 clock_min M4 clock_max M6 supply_max M6}
  top {signal_min M2 signal_max M7 clock_min M4 clock_max M7 supply_max M9}
}
if {[make_var MAX_ROUTING_LAYER] ne "M7"} {
  fail "platform routing stack changed"
}

# extraction and streaming
set rcx_rules [string map [list {$(PLATFORM_DIR)} $platform] [make_var RCX_RULES]]
set layer_map [string map [list {$(PLATFORM_DIR)} $platform] [make_var KLAYOUT_TECH_FILE]]
set cell_gds {}
foreach vt $vts {
  set tag [dict get $vt_tags $vt]
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach path [concat $rcx_rules $layer_map $cell_gds] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

set out [open $output.tmp w]
puts $out "set tech(kit) asap7"
puts $out "set tech(platform) [list $platform]"
puts $out "set tech(lef) [list $tech_lef]"
puts $out "set tech(cell_lefs) [list $cell_lefs]"
puts $out "set tech(vts) [list $vts]"
foreach {corner info} $corners {
  lassign $info -> process voltage temperature
  puts $out "set tech(libs,$corner) [list [dict get $libs $corner]]"
  puts $out "set tech(seq_lib,$corner) [list [dict get $seq_lib $corner]]"
  puts $out "set tech(condition,$corner) [list [list process $process voltage $voltage temperature $temperature]]"
}
puts $out "set tech(corners) {ss tt ff}"
puts $out "set tech(macro_lef_dir) [list $platform/lef]"
puts $out "set tech(macro_lib_dir) [list $lib_dir]"
puts $out "set tech(site) [list [make_var PLACE_SITE]]"
puts $out "set tech(row_height) 0.27"
puts $out "set tech(tracks) [list [string map [list {$(PLATFORM_DIR)} $platform] [make_var MAKE_TRACKS]]]"
puts $out "set tech(messages) [list [string map [list {$(PLATFORM_DIR)} $platform] [make_var PLATFORM_TCL]]]"
puts $out "set tech(dont_use) [list $dont_use]"
puts $out "set tech(clock_buffers) [list $clock_buffers]"
puts $out "set tech(clock_root_buffer) $clock_root_buffer"
puts $out "set tech(clock_gate) $clock_gate"
puts $out "set tech(hold_buffer) $hold_buffer"
puts $out "set tech(tie_hi) [list $tie_hi]"
puts $out "set tech(tie_lo) [list $tie_lo]"
puts $out "set tech(tap_cell) $tap_cell"
puts $out "set tech(tap_distance) 25"
puts $out "set tech(fillers) [list $fillers]"
puts $out "set tech(scan_map) [list $scan_map]"
puts $out "set tech(slvt_pattern) *_ASAP7_75t_SL"
puts $out "set tech(slvt_cap) 0.25"
puts $out "set tech(rcx_rules) [list $rcx_rules]"
puts $out "set tech(layer_map) [list $layer_map]"
puts $out "set tech(cell_gds) [list $cell_gds]"
# The kit's fakeram macros have LEF and Liberty only, so their cells stream empty.
puts $out "set tech(stream_allow_empty) {fakeram.*}"
# The platform gives M8 and M9 no resistance, which stops drop analysis, so
# the extraction rules' values are given for them.
puts $out "set tech(upper_layer_rc) {M8 8.4e-3 M9 8.9e-3}"
foreach {level limits} $layers {
  dict for {key value} $limits {
    puts $out "set tech(layers,$level,$key) $value"
  }
}
close $out
file rename -force $output.tmp $output
