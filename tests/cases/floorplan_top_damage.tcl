source flow/lib/common.tcl
set_thread_count 1
read_physical
read_db $::env(CASE_SOURCE)
set chip [ord::get_db_block]
set die [$chip getDieArea]

# A south-row partition turned R0 in its own outline, so that its outer pins
# face the spine.
set south {}
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    lappend south [list [[$inst getBBox] xMin] $inst]
  }
}
set turned [lindex [lsort -integer -index 0 $south] 1 1]
set outline [$turned getBBox]
set left [$outline xMin]
set bottom [$outline yMin]
set status [$turned getPlacementStatus]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation $left $bottom
$turned setPlacementStatus $status
puts "floorplan_top_damage: [$turned getName] turned to [$turned getOrient]"

# a west pin on the east edge
set bpin [lindex [[$chip findBTerm ti_task_valid] getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set layer [$pin_box getTechLayer]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set y_low [$pin_box yMin]
set y_high [$pin_box yMax]
odb::dbBox_destroy $pin_box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y_low [$die xMax] $y_high
puts "floorplan_top_damage: ti_task_valid moved to the east edge"

# a signal pin on a supply layer
set bpin [lindex [[$chip findBTerm rr_valid] getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set box_coordinates [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
odb::dbBox_destroy $pin_box
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] {*}$box_coordinates
puts "floorplan_top_damage: rr_valid pin moved to M8"

write_db $::env(CASE_DB)
