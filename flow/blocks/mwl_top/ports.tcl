# completion pins
# Each cpl port also feeds the spine, so placement put its port buffer there, and the partition pin five
# microns from the port hung on a chain down to the spine and back (434 ps where 346 were left). The
# port gets a buffer of its own in the strip between the partition and the die edge, which drives the
# partition pin and a second buffer beside it for the spine. Chain buffers left without a load go.
proc block_pin_chain {net path} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list $iterm $path]
    }
    if {[string match BUF* [$master getName]]} {
      set found [block_pin_chain [[$inst findITerm Y] getNet] [concat $path [list $inst]]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

proc edge_buffer {name master x y input} {
  set chip [ord::get_db_block]
  set inst [odb::dbInst_create $chip [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $chip ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

set edge_ports 0
set dropped_spine_buffers 0
foreach bterm [$chip getBTerms] {
  if {![string match cpl* [$bterm getName]]} {
    continue
  }
  set cpl_net [$bterm getNet]
  lassign [block_pin_chain $cpl_net {}] pin chain
  if {$pin eq "" || ![llength $chain]} {
    continue
  }
  set pin_box [$pin getBBox]
  set block_box [[$pin getInst] getBBox]
  if {2 * [$pin_box yCenter] > [$block_box yMin] + [$block_box yMax]} {
    set y [expr {[$block_box yMax] + 2 * $units}]
  } else {
    set y [expr {[$block_box yMin] - 2 * $units - round($tech(row_height) * $units)}]
  }
  set x [$pin_box xCenter]
  set name [string map {[ _ ] _} [$bterm getName]]

  set loads [$cpl_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
  }
  set port_side [edge_buffer ${name}_edge_buffer [lindex $tech(clock_buffers) 0] $x $y $cpl_net]
  set spine_side [edge_buffer ${name}_spine_buffer [lindex $tech(clock_buffers) 0] [expr {$x + $units}] $y $port_side]
  foreach iterm $loads {
    $iterm connect $spine_side
  }
  $pin disconnect
  $pin connect $port_side
  incr edge_ports

  foreach inst [lreverse $chain] {
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} {
      break
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  # A port whose only load was the partition pin leaves the spine buffer with nothing to drive.
  set spine_net [$chip findNet ${name}_spine_buffer_out]
  if {[llength [$spine_net getITerms]] == 1} {
    set buffer [$chip findInst ${name}_spine_buffer]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $spine_net
    incr dropped_spine_buffers
  }
}
puts "cts: $edge_ports completion ports buffered at the partition edge, $dropped_spine_buffers spine buffers without a load removed"
