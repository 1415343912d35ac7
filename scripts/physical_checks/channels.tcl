# Every gap between facing macro edges is sorted by what the floorplan puts
# in it, and only plain channels are held to the specification's 12 um.
set plain_limit 12.0

proc gap_names {gap} {
  lassign $gap axis width low high first second
  if {$second eq {}} {
    return "[lindex $first 0] to the $axis die edge"
  }
  return "[lindex $first 0] to [lindex $second 0]"
}

proc gap_kind {gap} {
  global block
  lassign $gap axis width low high first second
  if {$second eq {}} {
    return plain
  }
  set chip [ord::get_db_block]
  set a [$chip findInst [lindex $first 0]]
  set b [$chip findInst [lindex $second 0]]

  # spine between the rows of hard blocks
  if {$block(level) eq "top" && $axis eq "y"} {
    return spine
  }
  if {$block(level) ne "partition" || $axis ne "x"} {
    return plain
  }

  # Banks whose pins face each other across the gap share a register
  # channel. Banks with no pins on the facing edges stand either side of the
  # middle, which holds the slot table and expander.
  set a_pins [expr {"east" in [pin_edges $a]}]
  set b_pins [expr {"west" in [pin_edges $b]}]
  if {$a_pins && $b_pins} {
    return register
  }
  if {!$a_pins && !$b_pins && [[$a getMaster] getName] eq [[$b getMaster] getName]} {
    return middle
  }
  return plain
}

proc check_channels {} {
  global block plain_limit
  set chip [ord::get_db_block]
  set boxes {}
  foreach inst [by_name [$chip getInsts]] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box_of $inst]
    }
  }
  if {[llength $boxes] < 2} {
    verdict channels 0 "[llength $boxes] macros found, nothing to measure"
    return "no macros"
  }
  set gaps [facing_gaps $boxes]
  if {$block(level) eq "top"} {
    set gaps [concat $gaps [end_gaps $boxes [$chip getDieArea]]]
  }

  set widest [dict create plain {0 none} register {0 none}]
  set counts [dict create plain 0 register 0]
  set over {}
  set register_wrong {}
  if {$block(level) eq "partition"} {
    set register_planned [expr {$block(channel_rows) + 2 * $block(macro_halo)}]
  }
  foreach gap $gaps {
    set kind [gap_kind $gap]
    set width [microns [lindex $gap 1]]
    if {![dict exists $widest $kind] || $width >= [lindex [dict get $widest $kind] 0]} {
      dict set widest $kind [list $width [gap_names $gap]]
    }
    dict incr counts $kind
    switch $kind {
      plain {
        if {$width > $plain_limit + 1e-6} {
          lappend over [format "%s %.3f um" [gap_names $gap] $width]
        }
      }
      register {
        if {$width < $register_planned - 1e-6 || $width >= $register_planned + 0.054} {
          lappend register_wrong [format "%s %.3f um" [gap_names $gap] $width]
        }
      }
    }
  }

  lassign [dict get $widest plain] width where
  if {[dict get $counts plain] == 0} {
    verdict plain_channels 1 "no plain channel, limit $plain_limit um"
  } else {
    verdict plain_channels [expr {[llength $over] == 0}] \
      [format "%d channels, widest %.3f um (%s), limit %.1f um, %d over it%s" \
        [dict get $counts plain] $width $where $plain_limit [llength $over] [examples $over]]
  }
  if {$block(level) eq "partition"} {
    lassign [dict get $widest register] width where
    verdict register_channels [expr {[dict get $counts register] == 2 && [llength $register_wrong] == 0}] \
      [format "%d channels between facing bank pins, widest %.3f um, planned %.3f um, %d off plan%s" \
        [dict get $counts register] $width $register_planned [llength $register_wrong] [examples $register_wrong]]
  }
  foreach kind {middle spine} {
    if {[dict exists $widest $kind]} {
      lassign [dict get $widest $kind] width where
      puts [format "note %s: %d gaps, widest %.3f um (%s), not a plain channel" \
        $kind [dict get $counts $kind] $width $where]
    }
  }
  if {[dict get $counts plain] == 0} {
    return "no plain channel"
  }
  return [format "widest plain channel %.3f um" [lindex [dict get $widest plain] 0]]
}
