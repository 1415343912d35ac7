# clock spread
# An ideal clock carries neither the derates nor the skew between branches. Registers behind clock
# gates whose branches part near the pin share little of the tree: about 230 ps of each clock path is
# uncommon, which the 5% derates make about 12 ps later at launch and earlier at capture, and the skew
# between such branches is about 20 ps. Placement therefore gives the clock 20 ps of source latency
# late and 20 ps early, which an ideal clock gets no reconvergence credit for.
set_clock_latency -source -late 20 [all_clocks]
set_clock_latency -source -early -20 [all_clocks]

# outer band
# The wave registers and the completion input registers, with their port buffers and inverters, are
# fenced into rows along the outer edge, under their pins. Left to the placer they sat beside their
# fan-in at the inner edge, and global routing took the 130 um wires from them to the outer pins round
# the payload banks, which placement did not foresee (wave_payload[57] had 245 ps of wire delay and
# 1.2 ps of slack at global route, over 88 ps after the tree). Inside the block the wire has a whole
# cycle.
set chip [ord::get_db_block]
set units [$chip getDefUnits]

# Each outer port's cells are found through at most three cells of logic, stopping at a register.
proc cells_behind {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set found [list $inst]
  if {$depth == 0 || [[$inst getMaster] isSequential]} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cells_behind [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

proc cells_ahead {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend found $inst
    if {$depth == 0 || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[cells_ahead [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set members {}
foreach bterm [$chip getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  set outer 0
  foreach pattern $block(pins,north) {
    if {[string match $pattern $port]} {
      set outer 1
    }
  }
  if {!$outer || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend members {*}[cells_behind [$bterm getNet] 3]
  } else {
    lappend members {*}[cells_ahead [$bterm getNet] 3]
  }
}

set area 0.0
set group_cells {}
foreach inst [lsort -unique $members] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend group_cells $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# The band is as many rows as hold its cells at half density, and at least four.
set core [$chip getCoreArea]
set width [expr {double([$core dx]) / $units}]
set rows [expr {max(4, int(ceil(2 * $area / $width / $tech(row_height))))}]
set top_y [expr {double([$core yMax]) / $units}]
set region [odb::dbRegion_create $chip outer_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {round(($top_y - $rows * $tech(row_height)) * $units)}] \
  [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region outer_band]
foreach inst $group_cells {
  $group addInst $inst
}
puts [format "place: outer band holds %d cells, %.0f um2 in %d rows" [llength $group_cells] $area $rows]
