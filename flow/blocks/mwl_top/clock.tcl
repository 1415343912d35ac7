# estimates before the tree
# The partition trunk from the north pin to the farthest root gate is about 450 um of buffered M5,
# so each partition's clock pin is expected near 180 ps at SS. Behind its root gate, a partition's
# registers sit about 420 ps inside the pin, and the top's own registers are delayed at their root
# to land with them near 600 ps. The sram_lead entry applies to every hard macro's clock pin, which
# at this level means the partitions.
set clock(latency) 600
set clock(sram_lead) 420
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
