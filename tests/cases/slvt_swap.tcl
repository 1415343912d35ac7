source flow/lib/common.tcl
set_thread_count 1
read_physical
read_db $::env(CASE_SOURCE)
set chip [ord::get_db_block]
set db [ord::get_db]

set cells 0
set slvt 0
set candidates {}
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name eq $tech(tap_cell) || $name in $tech(fillers)} {
    continue
  }
  incr cells
  if {[string match $tech(slvt_pattern) $name]} {
    incr slvt
  } else {
    lappend candidates $inst
  }
}

# Just enough cells take their SLVT twins to put the share one cell over the
# specification's 25%, so the check is tried at its limit.
set needed [expr {int(floor(0.25 * $cells)) + 1 - $slvt}]
set swapped 0
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
  if {$swapped >= $needed} {
    break
  }
  if {![regsub {_L$} [[$inst getMaster] getName] {_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped < $needed} {
  puts "slvt_swap: only $swapped of $needed cells have an SLVT twin"
  exit 1
}
puts "slvt_swap: $swapped cells swapped, [expr {$slvt + $swapped}] of $cells now SLVT"
write_db $::env(CASE_DB)
