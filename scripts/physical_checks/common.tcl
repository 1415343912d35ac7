set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# The first few of a list, for a verdict's detail.
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [join [lrange $items 0 4] {, }]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  return " ($shown)"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc by_name {objects} {
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

# The database named by CHECK_DB, else the level's own. A check that has
# nothing to read fails with its name, so that make shows why.
proc open_database {check default} {
  global flow
  set database $default
  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set database $::env(CHECK_DB)
  }
  if {![file readable $database]} {
    puts "FAIL $check $flow(block): no database $database"
    exit 1
  }
  read_physical
  read_db $database
  return $database
}

proc finish {check detail} {
  global flow
  if {$::failures} {
    puts "FAIL $check $flow(block): $::failures failed, $detail"
    exit 1
  }
  puts "PASS $check $flow(block): $detail"
  exit 0
}

# chain tracing
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The scan flop or output gate that a chain reaches from a net, searched
# through the buffer trees that repair builds on shared nets.
proc chain_step {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match "$::block(scan_out)_gate*" [$inst getName]]} {
        return [list out $inst]
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# macro gaps
# A box is {name xMin yMin xMax yMax} in database units. A gap is
# {axis width low high lower_box upper_box}: axis x for two boxes side by
# side, y for one above the other, and low and high its span along the
# facing edges.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked {boxes skip x_low y_low x_high y_high} {
  foreach box $boxes {
    lassign $box name left bottom right top
    if {$name in $skip} {
      continue
    }
    if {$left < $x_high && $right > $x_low && $bottom < $y_high && $top > $y_low} {
      return 1
    }
  }
  return 0
}

proc facing_gaps {boxes} {
  set gaps {}
  foreach a $boxes {
    lassign $a a_name a_left a_bottom a_right a_top
    foreach b $boxes {
      lassign $b b_name b_left b_bottom b_right b_top
      if {$a_name eq $b_name} {
        continue
      }
      set low [expr {max($a_bottom, $b_bottom)}]
      set high [expr {min($a_top, $b_top)}]
      if {$b_left >= $a_right && $high > $low &&
          ![blocked $boxes [list $a_name $b_name] $a_right $low $b_left $high]} {
        lappend gaps [list x [expr {$b_left - $a_right}] $low $high $a $b]
      }
      set low [expr {max($a_left, $b_left)}]
      set high [expr {min($a_right, $b_right)}]
      if {$b_bottom >= $a_top && $high > $low &&
          ![blocked $boxes [list $a_name $b_name] $low $a_top $high $b_bottom]} {
        lappend gaps [list y [expr {$b_bottom - $a_top}] $low $high $a $b]
      }
    }
  }
  return $gaps
}

# Gaps between a box and the west or east die edge, with no box between.
proc end_gaps {boxes die} {
  set gaps {}
  foreach a $boxes {
    lassign $a name left bottom right top
    if {![blocked $boxes [list $name] [$die xMin] $bottom $left $top]} {
      lappend gaps [list west [expr {$left - [$die xMin]}] $bottom $top $a {}]
    }
    if {![blocked $boxes [list $name] $right $bottom [$die xMax] $top]} {
      lappend gaps [list east [expr {[$die xMax] - $right}] $bottom $top $a {}]
    }
  }
  return $gaps
}

# The edges of an instance on which its signal pins lie.
proc pin_edges {inst} {
  set box [$inst getBBox]
  set reach [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin] + $reach} {
      dict set edges west 1
    }
    if {[$pin xMax] >= [$box xMax] - $reach} {
      dict set edges east 1
    }
    if {[$pin yMin] <= [$box yMin] + $reach} {
      dict set edges south 1
    }
    if {[$pin yMax] >= [$box yMax] - $reach} {
      dict set edges north 1
    }
  }
  return [dict keys $edges]
}
