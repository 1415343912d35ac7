source flow/lib/common.tcl
set_thread_count 1
read_physical
read_db $::env(CASE_SOURCE)
set chip [ord::get_db_block]
set units [$chip getDbUnitsPerMicron]

# The second macro from the west in the northmost row of macros moves east
# by 4.32 um: the partition's first register channel and the top's channel
# between partitions 0 and 1 both widen by that much.
set macros {}
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
}
set north_y [lindex [lsort -integer -decreasing -index 0 $macros] 0 0]
set row {}
foreach entry $macros {
  if {[lindex $entry 0] == $north_y} {
    lappend row $entry
  }
}
set moved [lindex [lsort -integer -index 1 $row] 1 2]
set status [$moved getPlacementStatus]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + round(4.32 * $units)}] $y
$moved setPlacementStatus $status
puts "channel_widen: [$moved getName] moved east by 4.32 um"
write_db $::env(CASE_DB)
