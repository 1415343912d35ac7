PARTITION_VIEWS := $(BUILD)/mwl_partition/views/mwl_partition.lef \
  $(foreach corner,ss tt ff,$(BUILD)/mwl_partition/views/mwl_partition_$(corner).lib)
BLOCK_INPUTS += $(PARTITION_VIEWS)

# The partition's own stamps decide whether its views must be rebuilt.
$(PARTITION_VIEWS) &: FORCE
	$(MAKE) views BLOCK=mwl_partition VIEW_STAGE=$(VIEW_STAGE)

# The GDS is read only when the top is streamed, so only the last stage depends on it.
FINISH_INPUTS += $(BUILD)/mwl_partition/final.gds
$(BUILD)/mwl_partition/final.gds: FORCE
	$(MAKE) finish BLOCK=mwl_partition

# bump sources for sign-off's drop analysis, committed as signoff/mwl_top.sources.toml
$(BUILD)/mwl_top/mwl_top.sources.toml: $(BUILD)/mwl_top/floorplan.odb flow/blocks/mwl_top/bumps.tcl
	$(call run_stage,bumps,SOURCES=$@ $(OPENROAD) flow/blocks/mwl_top/bumps.tcl)

bumps: $(BUILD)/mwl_top/mwl_top.sources.toml
	cp $< signoff/mwl_top.sources.toml

# The top finishes from its second ECO round, as the partition does. Its rounds route every net again
# from its guides (block(eco_route_all)), since a round that took up only the changed nets and their
# neighbours stopped at 1,626 router violations on kept wires in the spine (runs/eco_rounds.rst).
# It then closes the setup paths that the second round's new wires left by threshold-voltage swaps on
# the routed database (flow/lib/vt_swap.tcl): on the top of cbf840e the second round read +23.3 ps on
# its estimates and -10.6 ps once routed and extracted, on one path.
FINISH_STAGE = swap
