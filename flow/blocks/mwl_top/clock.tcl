# estimates before the tree
# The placement estimate puts the top's registers at clock(latency) and each partition's clock pin
# clock(sram_lead) ahead of them; the partition's view adds its own insertion delay behind the pin.
# In the top's clock-tree stage of make groute BLOCK=mwl_top at f34707f, on the partition views of
# 3798f6a (insertion 217.4 ps to 364.0 ps at SS, mean 290.7 ps), the partitions' registers sat at
# 822.2 ps and the top's registers were brought to 821.4 ps, so the pins arrive near 531 ps. The
# earlier plan of 600 ps and a lead of 420 ps put the pins at 180 ps, which with the partition's
# 290 ps behind them placed its registers 130 ps ahead of the top's: placement read that skew as
# setup loss on every path into a partition (placement WNS -93.3 ps there, clock tree -41.0 ps).
# The sram_lead entry applies to every hard macro's clock pin, which at this level means the partitions.
set clock(latency) 820
set clock(sram_lead) 290
set clock(gate_lead) 90

# tree
# The partitions' insertion delay is met by the root gates' own trunk and a delay at the register
# tree's root, so the tree builder leaves it out rather than padding every other branch.
set clock(cts_args) {-no_insertion_delay}
set clock(macro_pin) clk
set clock(sram_buffer_delay) 15
set clock(hold_buffer_percent) 40

# hold
# The top repairs hold to the flow's 10 ps. A trial of the present flow on partition views of the first
# pass read hold +10.4 ps at SS at the end of global route and -18.7 ps once routed and extracted
# (runs/mwl_top_trial.rst). A margin of 30 ps at every stage was tried on the partition views of
# 3798f6a: the clock tree stage then found 6,691 endpoints within it and inserted 10,425 hold buffers
# (1,239 at 10 ps in the trial) and its setup WNS fell to -41.0 ps, so the loss after global route
# is left to an ECO round or to a margin at global route alone.

# delay chains of clock buffers, as the tree's balance (tree.tcl) and the ECO rounds' (eco.tcl) build them
# the chain's last buffer, sized for the register clock pins that it drives
proc chain_last_buffer {loads} {
  return [lindex $::tech(clock_buffers) [expr {$loads > 8 ? 2 : ($loads > 3 ? 1 : 0)}]]
}

# the mean location of the instances of a list of instance terminals, in database units
proc iterm_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
