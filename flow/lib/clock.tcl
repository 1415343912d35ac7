source $flow(blocks_dir)/clock.tcl

# Before the tree the clock is ideal. The estimated insertion is applied to
# the registers, with the SRAM clock pins and the clock gates ahead of them
# by their planned leads, so that slack at placement predicts slack after the
# tree.
proc apply_clock_estimate {} {
  global clock
  set_clock_latency $clock(latency) [all_clocks]
  set macro_clocks {}
  set gate_clocks {}
  foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] eq "clk"} {
          lappend macro_clocks $pin
        }
      }
    } elseif {[string match ICG* [$master getName]]} {
      lappend gate_clocks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  # A latency set on a gate's clock pin would pass on to its registers, so
  # the registers get the full estimate on their own pins.
  if {[llength $gate_clocks]} {
    set_clock_latency [expr {$clock(latency) - $clock(gate_lead)}] $gate_clocks
  }
  set_clock_latency $clock(latency) [all_registers -clock_pins]
  if {[llength $macro_clocks]} {
    set_clock_latency [expr {$clock(latency) - $clock(sram_lead)}] $macro_clocks
  }
}
