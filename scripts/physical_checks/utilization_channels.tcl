source flow/lib/common.tcl
source scripts/physical_checks/common.tcl
source scripts/physical_checks/channels.tcl
set_thread_count 1

set database [open_database utilization_channels $flow(build)/final.odb]
set chip [ord::get_db_block]
puts "utilization_channels: $database"

# starting utilization
# The outline was sized from the cell and macro area of the netlist that
# entered the floorplan, which the floorplan stage keeps as properties. The
# specification's 53% is met when the figure rounds to it.
set starting 0.53
set core [$chip getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_property [odb::dbDoubleProperty_find $chip floorplan_cell_area]
set macro_property [odb::dbDoubleProperty_find $chip floorplan_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  verdict utilization 0 "no floorplan area recorded in the database"
} else {
  set cell_area [$cell_property getValue]
  set macro_area [$macro_property getValue]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set detail [format "%.2f%% (%.1f um2 cells and %.1f um2 macros in %.1f um2 of core)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
  if {$block(level) eq "partition"} {
    verdict utilization [expr {abs($utilization - $starting) < 0.005 &&
                               abs($block(utilization) - $starting) < 1e-9}] \
      "$detail against the starting [expr {round(100 * $starting)}]%, flow setting $block(utilization)"
  } else {
    puts "note utilization: $detail, no starting figure at this level"
  }
}

finish utilization_channels [check_channels]
