source flow/lib/common.tcl
source flow/lib/clock.tcl

set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set out $flow(build)/views
file mkdir $out

if {$view eq "lef"} {
  read_physical
  read_db $flow(build)/$stage.odb
  write_abstract_lef -bloat_occupied_layers $out/$block(name).lef
  exit
}

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The driver is left out of the constraints, since the top
# times its own drivers into the view.
load_block $flow(build)/$stage.odb $view
set ::timing_view 1

# The final database is timed on its extracted parasitics with the built tree,
# a placed one on estimates with the planned latencies.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $block(sdc,func)
  read_spef $flow(build)/final.spef
} else {
  read_constraints $block(sdc,func)
  apply_clock_estimate
  estimate_parasitics -placement
}
# The view serves the top's shift mode as well, so the test enables are left free: held at 0 as in the
# mission mode, they removed the scan ports' arcs, and the top's scan outputs read as unconstrained.
unset_case_analysis [get_ports $block(test_enable)]
set lib_file $out/$block(name)_$view.lib
write_timing_model -library_name $block(name)_$view -cell_name $block(name) $lib_file

# Input slew limits. write_timing_model gives the view's input pins no max_transition, so a level that
# reads the view repairs and judges nothing at them: on the top's first ECO round of the build of
# 02b4ce2, 2,626 of the 5,160 partition input pins read over 320 ps at SS, up to 2.17 ns (a BUFx24
# with 61 fF of wire to four partitions gave 1.65 ns at u_partition3/pw_data[484]). Each input pin
# gets the library's limit less what the partition's own net from that pin adds to its loads' slew,
# measured here on this corner's parasitics at an input transition of three quarters of the limit: a
# pin driven within its limit keeps every load inside within the library's. Written after the model,
# since the transition set for the measurement must not shape the model's arcs. The model's constraints at the inputs are scalars
# taken at a sharp edge, so a slower edge inside the limit makes the data later than the view says:
# flat timing across the levels reads it.
proc input_slew_limits {} {
  set limit [sta::max_slew_check_limit]
  if {$limit <= 0} {
    flow_fail "views: no slew limit read from the library"
  }
  set ramp [expr {0.75 * $limit}]
  set_input_transition $ramp [all_inputs]
  set limits {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      flow_fail "views: input $name has no terminal in the database"
    }
    set worst $ramp
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
      }
    }
    dict set limits $name [expr {floor($limit - ($worst - $ramp))}]
  }
  return $limits
}

# the largest load of the model's delay tables, in the library's unit (fF)
proc table_load_range {lib_file} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
          $text -> index]} {
    flow_fail "views: no load table template in $lib_file"
  }
  return [tcl::mathfunc::max {*}[split [string map {" " ""} $index] ,]]
}

# After the direction of each pin: max_transition on an input, from the measured limits, and
# max_capacitance on an output, at the largest load of its tables, so that a level reading the view
# stays inside the range that the model was written for. A pin of the model without a measured limit,
# or a measured input without a pin, fails. The supply pins, which the model writes as inputs, get none.
proc write_pin_limits {lib_file limits max_load supplies} {
  set in [open $lib_file]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set pin ""
  set inputs 0
  set outputs 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && $pin ni $supplies && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
      if {$direction eq "output"} {
        lappend out "${indent}max_capacitance : [format %.4f $max_load];"
        incr outputs
        continue
      }
      if {![dict exists $limits $pin]} {
        flow_fail "views: input pin $pin of $lib_file has no measured limit"
      }
      lappend out "${indent}max_transition : [format %.1f [dict get $limits $pin]];"
      dict unset limits $pin
      incr inputs
    }
  }
  if {[dict size $limits] > 0} {
    flow_fail "views: inputs without a pin in $lib_file: [dict keys $limits]"
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  return [list $inputs $outputs]
}

set limits [input_slew_limits]
set values [dict values $limits]
set max_load [table_load_range $lib_file]
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
lassign [write_pin_limits $lib_file $limits $max_load $supplies] inputs outputs
puts "views: $inputs input pins limited to [format %.1f [tcl::mathfunc::min {*}$values]]\
  to [format %.1f [tcl::mathfunc::max {*}$values]] ps, $outputs output pins to [format %.2f $max_load] fF"
