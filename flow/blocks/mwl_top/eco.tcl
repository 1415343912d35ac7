# scan ports
# The functional constraints hold every scan port constant, so an ECO round's repair passes them by,
# while sign-off times them in shift mode. The top of commit 4331431 (partition views of the build of
# 3798f6a), signed off after both rounds, read hold -5.8 ps at FF in shift mode from scan_in[5] to
# u_partition0/scan_in[5], and 0.392 ns of slew and 92.2 fF on the buffer of scan_in[49] at SS. Here
# the scan ports are timed for hold as shift mode times them (no delay after the mean arrival of the
# chain's clock) and their case analysis is lifted, so that the round repairs them with the rest. In
# a probe on that top's second-round database and extraction, outside make, the hook gave the same
# -5.78 ps at u_partition0/scan_in[5] as sign-off, and repair_design after it took the scan_in[49]
# buffer from 392.2 ps to 269.0 ps, with one slew pin left over the limit.
# The mean arrivals are read once for each clock, since each reading times the whole top.
set fabric_chains [dict get $block(scan_chains) hclk]
set budget [dict create]
foreach domain [list $block(clock_port) hclk] {
  dict set budget $domain [at_mean_arrival $domain]
}
set scan_inputs [get_ports $block(scan_in)*]
set scan_outputs [get_ports $block(scan_out)*]
unset_case_analysis $scan_inputs
unset_case_analysis $scan_outputs
foreach {direction ports} [list input $scan_inputs output $scan_outputs] {
  foreach port $ports {
    regexp {\[([0-9]+)\]} [get_name $port] -> chain
    set domain [expr {$chain in $fabric_chains ? "hclk" : $block(clock_port)}]
    set_${direction}_delay {*}[dict get $budget $domain] -min 0 $port
  }
}
puts "eco: [llength $scan_inputs] scan inputs and [llength $scan_outputs] outputs timed as in shift mode"

# clock balance on extracted parasitics
# The tree balances the registers on placement estimates (flow/blocks/mwl_top/tree.tcl). On the top of
# 4331431, once routed and extracted, the intake's two entry banks (198 registers) read means of 657.3
# and 648.0 ps at SS against 715.6 to 750.4 ps for every other group, and sign-off's port skew read
# 75.5 ps against 62.5 (runs/mwl_top_trial.rst). Each leaf whose registers all arrive more than 20 ps
# before the median register is delayed here by a chain of clock buffers, enough to bring its latest
# register to the median at the tree's 25 ps a buffer: ahead of its driver where the driver feeds
# only those registers, and on a branch of their own where it also feeds other buffers or gates,
# whose registers a delay ahead of the driver would delay too. (In a probe on the second round's
# database of that top, a delay ahead of every such driver brought the intake's banks to means of
# 725.2 and 715.2 ps but pushed registers behind shared drivers up to 792.1 ps. With the branches,
# 94 leaves took 159 buffers, and every group of top registers lay between 698.1 and 760.4 ps, the
# new nets estimated from their pins alone.) The round's hold and setup
# repair then see the new arrivals, and the next round measures them again on its own extraction.
proc eco_leaf_registers {} {
  global tech block
  set leaves [dict create]
  set pins [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks $block(clock_port)]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tech(clock_gate)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set net [[$inst findITerm CLK] getNet]
    if {![string is double -strict $arrival] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tech(clock_buffers)} {
      dict lappend leaves [$driver getInst] $arrival
      dict lappend pins [$driver getInst] [$inst findITerm CLK]
    }
  }
  return [list $leaves $pins]
}
lassign [eco_leaf_registers] leaves leaf_pins
set all_arrivals [lsort -real [concat {*}[dict values $leaves]]]
set median [lindex $all_arrivals [expr {[llength $all_arrivals] / 2}]]
set delayed 0
set added 0
set balance_index 0
proc eco_delay_chain {chip net count x y last_master} {
  for {set k 0} {$k < $count} {incr k} {
    # The second round finds the first round's names taken, and dbInst_create returns NULL on a
    # name in use: the build of 9c75ee2 stopped there in its second round.
    while {[$chip findInst eco_clk_balance_$::balance_index] ne "NULL"
           || [$chip findNet eco_clk_balance_${::balance_index}_clk] ne "NULL"} {
      incr ::balance_index
    }
    set name eco_clk_balance_$::balance_index
    incr ::balance_index
    set master [expr {$k == $count - 1 ? $last_master : [lindex $::tech(clock_buffers) 0]}]
    set buffer [odb::dbInst_create $chip [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $chip ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr ::added
  }
  return $net
}
dict for {driver arrivals} $leaves {
  set latest [tcl::mathfunc::max {*}$arrivals]
  if {$median - $latest <= 20} {
    continue
  }
  set count [expr {int(round(($median - $latest) / 25.0))}]
  set leaf_net [[$driver findITerm Y] getNet]
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == [llength $arrivals]} {
    set input [$driver findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$driver getLocation] x y
    $input connect [eco_delay_chain $chip $net $count $x $y [lindex $tech(clock_buffers) 0]]
  } else {
    set registers [dict get $leaf_pins $driver]
    lassign [iterm_centroid $registers] x y
    foreach iterm $registers {
      $iterm disconnect
    }
    set last [chain_last_buffer [llength $registers]]
    set branch [eco_delay_chain $chip $leaf_net $count [expr {round($x)}] [expr {round($y)}] $last]
    foreach iterm $registers {
      $iterm connect $branch
    }
  }
  incr delayed
}
puts [format "eco: registers' median clock arrival %.1f ps; %d leaves delayed by %d buffers" $median $delayed $added]

# nets driven by the partitions
# repair_design does not take up a net whose driver is a partition's output pin. On the final database
# of the top of a89ec44 and its extraction (a probe at SS, outside make) it repaired 13 nets over the
# limit less its margin and left all 7 such nets that a partition drives, each a partition pin to one
# register across the spine: fin_seq[34] at 327.3 ps (over sign-off's 320 ps), fin_seq[6] 316.1 ps,
# cpl_error[3] 298.4 ps and four more over 288 ps. The second round of that build had read fin_seq[34]
# at 305.8 ps and left it; its new wires then took it over the limit. Each partition output whose
# worst load reads over the limit less the repair's margin gets a buffer at the partition's pin, so
# that the pin drives only the buffer and the buffer drives the long wire. In the same probe the
# seven buffers took those loads to 35 to 72 ps on wires estimated from placement, and no pin of the
# top read over the limit after the repair below.
set block_output_buffer BUFx4f_ASAP7_75t_L
proc eco_buffer_partition_outputs {margin_percent buffer_cell} {
  set chip [ord::get_db_block]
  set target [slew_target $margin_percent]
  set buffered 0
  foreach inst [$chip getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $target} {
        continue
      }
      lassign [$output getAvgXY] found x y
      if {!$found} {
        flow_fail "eco: no place for [$output getName]"
      }
      # insert_buffer makes the name unique with a number of its own
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name eco_partition_output_ \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts [format "eco: %s buffered at the pin (worst load %.1f ps)" [$output getName] $worst]
      incr buffered
    }
  }
  puts "eco: $buffered partition outputs buffered"
}
eco_buffer_partition_outputs $margin(slew) $block_output_buffer

# nets that the mission mode holds constant
# The round's repair runs with the test enables held at 0, as the functional constraints hold them,
# and repair_design passes over a net under case analysis, while sign-off judges the slew of every
# net. On the same database and extraction, repair_design left test_mode_port_buffer3628/A at 409.5 ps
# (the buffer of the test_mode port behind the buffer that the first round puts on the port) with the
# test enables held, and repaired it with their case analysis lifted. The repair is run here once with
# it lifted; the round's own repair after this finds the rest of the design already repaired.
unset_case_analysis [get_ports $block(test_enable)]
repair_design -slew_margin $margin(slew) -cap_margin $margin(slew)
set_case_analysis 0 [get_ports $block(test_enable)]

# nets that the repair leaves over the limit less its margin, whose drivers are already the largest
# Some long nets keep a slew over the repair's target after repair_design and the size-up, driven
# by the largest buffer: the second round of ab5ce78 left wire14520/A at 318.7 ps behind a BUFx24
# over 166 um of wire, and sign-off read 318.1 ps against 320 ps. In a probe on that round's
# database and extraction (outside make), a buffer halfway between the driver and its loads' centroid
# took each of the three such nets under 110 ps on wires estimated from placement.
size_up_slew_drivers $margin(slew)
proc eco_split_slow_nets {margin_percent buffer_cell} {
  set chip [ord::get_db_block]
  set split 0
  foreach entry [slew_over_nets [slew_target $margin_percent]] {
    lassign $entry driver pin slew
    set net [[$chip findITerm $pin] getNet]
    if {[[[$chip findInst $driver] getMaster] isBlock]} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found x0 y0
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    set x [ord::dbu_to_microns [expr {($x0 + $sum_x / $loads) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $sum_y / $loads) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name eco_split_ -location [list $x $y]
    puts [format "eco: %s split at (%.1f, %.1f), %s at %.1f ps" [$net getName] $x $y $pin $slew]
    incr split
  }
  puts "eco: $split nets split"
}
eco_split_slow_nets $margin(slew) BUFx12f_ASAP7_75t_L
