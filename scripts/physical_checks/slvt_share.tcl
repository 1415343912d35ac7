source flow/lib/common.tcl
source scripts/physical_checks/common.tcl
set_thread_count 1

set database [open_database slvt_share $flow(build)/final.odb]
set chip [ord::get_db_block]
puts "slvt_share: $database"

# The cap applies to the level's own cells, counted as the stage reports
# count them: macros, hard blocks, taps and fillers are left out.
set cap 0.25
set cells 0
set slvt 0
set by_master {}
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name eq $tech(tap_cell) || $name in $tech(fillers)} {
    continue
  }
  incr cells
  if {[string match $tech(slvt_pattern) $name]} {
    incr slvt
    dict incr by_master $name
  }
}

if {$cells == 0} {
  verdict slvt_share 0 "no standard cells in $database"
  finish slvt_share "nothing to count"
}

set most {}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  lappend most "$name $count"
}
puts "slvt masters, most used first: [join [lrange $most 0 7] {, }]"

set share [expr {double($slvt) / $cells}]
set allowed [expr {int(floor($cap * $cells))}]
verdict slvt_cap_setting [expr {$tech(slvt_cap) <= $cap}] "flow cap $tech(slvt_cap) against [expr {round(100 * $cap)}]%"
verdict slvt_cells [expr {$slvt <= $allowed}] \
  [format "%d of %d cells SLVT (%.2f%%), at most %d allowed" $slvt $cells [expr {100 * $share}] $allowed]
finish slvt_share [format "%.2f%% SLVT of %d cells, cap %d%%" [expr {100 * $share}] $cells [expr {round(100 * $cap)}]]
