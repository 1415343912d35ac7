proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Chains are stitched on the placed netlist. Flops are taken a clock net at a time, the nets in a
# serpentine over bands of the die by their centroid and each net's flops in a serpentine over its
# rows, so that after the tree most hops join two flops on one leaf buffer and need no hold repair.
# QN feeds the next SI, so every other flop holds the inverse of the shifted bit. A chain's end
# passes to scan_out through an AND with test_mode, so scan_out is constant in functional mode.
# Stitching again, after the tree, reuses the output gates.
proc serpentine {entries band} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int([lindex $entry 0] / $band)}] $entry
  }
  set ordered {}
  set index 0
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {$index % 2} {
      set row [lreverse $row]
    }
    set ordered [concat $ordered $row]
    incr index
  }
  return $ordered
}

proc sync_first_stage {inst} {
  if {[info exists ::block(sync_first_stages)]} {
    foreach pattern $::block(sync_first_stages) {
      if {[string match $pattern [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc stitch_scan_chains {} {
  global block tech
  set db [ord::get_db]
  set top [ord::get_db_block]
  set units [$top getDbUnitsPerMicron]
  set row_band [expr {round($tech(row_height) * $units)}]
  set net_band [expr {round(10.0 * $units)}]
  set test_mode [$top findNet [lindex $block(test_enable) end]]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set stitched 0
  set by_net [dict create]
  foreach inst [$top getInsts] {
    # Repair can resize a scan flop to a drive outside the scan map, so flops are found by their SI pin.
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend by_net [clock_root $clock_net] [$clock_net getName] [list $y $x $inst]
  }
  dict for {domain chains} $block(scan_chains) {
    if {![dict exists $by_net $domain]} {
      flow_fail "no scan flops on clock $domain"
    }
    set groups [dict create]
    foreach {net entry} [dict get $by_net $domain] {
      dict lappend groups $net $entry
    }
    set centres {}
    dict for {net members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $members {
        set sum_y [expr {$sum_y + [lindex $entry 0]}]
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
      }
      lappend centres [list [expr {$sum_y / [llength $members]}] [expr {$sum_x / [llength $members]}] $net]
    }
    set ordered {}
    foreach centre [serpentine $centres $net_band] {
      foreach entry [serpentine [dict get $groups [lindex $centre 2]] $row_band] {
        lappend ordered [lindex $entry 2]
      }
    }
    set count [llength $chains]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    foreach chain $chains {
      set members [lrange $ordered 0 [expr {$length - 1}]]
      set ordered [lrange $ordered $length end]
      # A chain must not end on a synchronizer's first stage, whose output would then reach scan_out.
      # Such a flop moves to the head of its chain.
      for {set turn 0} {$turn < [llength $members] && [sync_first_stage [lindex $members end]]} {incr turn} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      }
      set previous [$top findNet $block(scan_in)\[$chain\]]
      foreach inst $members {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $top "[$inst getName]__scan_out"]
          [$inst findITerm QN] connect $previous
        }
        incr stitched
      }
      set gate [$top findInst "$block(scan_out)_gate$chain"]
      if {$gate ne "NULL"} {
        set input [$gate findITerm A]
        $input disconnect
        $input connect $previous
        continue
      }
      set output [$top findBTerm $block(scan_out)\[$chain\]]
      set old [$output getNet]
      set out_net [odb::dbNet_create $top "$block(scan_out)_chain$chain"]
      $output connect $out_net
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
      }
      set gate [odb::dbInst_create $top $gate_master "$block(scan_out)_gate$chain"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $test_mode
      [$gate findITerm Y] connect $out_net
      set pin [$output getBBox]
      set core [$top getCoreArea]
      $gate setLocation [$pin xMin] [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$gate getMaster] getHeight]))}]
      $gate setPlacementStatus PLACED
    }
  }

  # Nets made for a QN that no longer feeds a chain are removed.
  foreach net [$top getNets] {
    if {[string match *__scan_out [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "scan: $stitched flops stitched into [llength [concat {*}[dict values $block(scan_chains)]]] chains"
}
