# Pins, supply pins, blockages, hard-block places and port buffers of a final database, for the
# integration notes: PIN_MAP_DB=build/NAME/final.odb openroad -no_init -exit scripts/handoff/pin_map.tcl
read_db $::env(PIN_MAP_DB)

set top [ord::get_db_block]
set units [expr {double([$top getDbUnitsPerMicron])}]
set die [$top getDieArea]
puts [format "outline %.3f x %.3f um" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]

proc um {value} {
  return [format %.3f [expr {$value / $::units}]]
}

# signal pins by edge, layer and bus
set groups {}
foreach bterm [$top getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} bus
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along [$box yMin]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along [$box yMin]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along [$box xMin]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along [$box xMin]
      } else {
        set edge inside
        set along [$box xMin]
      }
      set key [list $edge $layer $bus]
      if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count low high
        dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
      } else {
        dict set groups $key [list 1 $along $along]
      }
    }
  }
}
foreach key [lsort -index 2 [lsort -index 1 [lsort -index 0 [dict keys $groups]]]] {
  lassign $key edge layer bus
  lassign [dict get $groups $key] count low high
  puts [format "pins %-6s %-4s %-24s %5d  %10s to %10s um" $edge $layer $bus $count [um $low] [um $high]]
}

# supply pins
foreach bterm [$top getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [expr {min([$box getDX], [$box getDY])}]
    }
  }
  dict for {layer widths} $shapes {
    puts [format "supply %-4s %-4s %5d shapes, widest %s um" [$bterm getName] $layer [llength $widths] \
      [um [tcl::mathfunc::max {*}$widths]]]
  }
}

# placement blockages, routing obstructions and halos
foreach blockage [$top getBlockages] {
  set box [$blockage getBBox]
  puts [format "blockage placement %s %s %s %s" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach obstruction [$top getObstructions] {
  set box [$obstruction getBBox]
  puts [format "blockage routing %s %s %s %s %s" [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin none
  if {$halo ne "NULL"} {
    set margin "[um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]"
  }
  puts [format "macro %-40s %-16s %-3s %s %s %s %s halo %s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $margin]
}

# port buffers (named inputN and outputN by the flow's port buffering) and their distance from the pin,
# as the sum of the x and y distances between the pin's centre and the buffer's
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set distances {}
foreach bterm [$top getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
    lappend distances [list $distance [$bterm getName] [$inst getName]]
    puts [format "buffer %-24s %-12s %8.1f um" [$bterm getName] [$inst getName] $distance]
  }
}
if {[llength $distances] > 0} {
  set distances [lsort -real -index 0 $distances]
  set count [llength $distances]
  set middle [expr {$count / 2}]
  if {$count % 2 == 0} {
    set median [expr {([lindex $distances $middle-1 0] + [lindex $distances $middle 0]) / 2.0}]
  } else {
    set median [lindex $distances $middle 0]
  }
  lassign [lindex $distances end] farthest far_pin far_inst
  puts [format "port buffers %d, median %.1f um from the pin, farthest %.1f um (%s, %s)" $count $median \
    $farthest $far_pin $far_inst]
} else {
  puts "port buffers 0"
}
