BLOCK ?= mwl_partition
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 4

BLOCK_DIR := $(BUILD)/$(BLOCK)
STAMPS := $(BLOCK_DIR)/stamps
TECH_FILE := $(BUILD)/tech/asap7.tcl
DESIGN := designs/$(BLOCK).json
BLOCK_FILES := $(wildcard flow/blocks/$(BLOCK)/*.tcl)
# block files by the stages that read them
block_files = $(wildcard $(foreach name,setup $(1),flow/blocks/$(BLOCK)/$(name).tcl))
SDC_FILES := $(wildcard constraints/$(BLOCK).sdc constraints/$(BLOCK)_*.sdc)

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN))
RTL_INCLUDES = $(shell jq -r '.inc // [] | .[]' $(DESIGN))
RTL_HEADERS = $(foreach dir,$(RTL_INCLUDES),$(wildcard $(dir)/*.vh))

# A block's own make rules may name further inputs of its stages, such as a hard block's views,
# and of its last stage alone, such as a hard block's GDS.
BLOCK_INPUTS :=
FINISH_INPUTS :=
-include flow/blocks/$(BLOCK)/block.mk

OPENROAD = openroad -no_splash -exit -threads $(THREADS)
STAGE_ENV = BLOCK=$(BLOCK) BUILD_DIR=$(BLOCK_DIR) TECH_FILE=$(TECH_FILE)
# A stage may read its own log (STAGE_LOG), as the ECO reads the router's messages.
COMMON_TCL = flow/lib/common.tcl flow/lib/margins.tcl flow/lib/layer_rc.tcl

# Run a stage with its log, and show the log's tail when it fails.
# $(call run_stage,NAME,COMMAND)
define run_stage
	@mkdir -p $(BLOCK_DIR)
	@echo "$(BLOCK): $(1)"
	@start=$$(date +%s); \
	if $(STAGE_ENV) STAGE_LOG=$(BLOCK_DIR)/$(1).log $(2) > $(BLOCK_DIR)/$(1).log 2>&1; then \
	  echo "$(BLOCK): $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(BLOCK_DIR)/$(1).log; echo "$(BLOCK): $(1) failed"; exit 1; \
	fi
endef

# A stamp holds the content hash of a stage's inputs and is rewritten only
# when that hash changes, so that stages follow content rather than dates.
# $(call content_stamp,STAMP,FILES)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE tech synth floorplan place cts groute route eco swap finish views handoff check-floorplan check-floorplan-bad flow-cases flow-ci
FORCE:

# technology set-up
$(eval $(call content_stamp,$(BUILD)/tech/inputs.sha,flow/tech/asap7.tcl $(PLATFORM_DIR)/config.mk))
$(TECH_FILE): $(BUILD)/tech/inputs.sha
	tclsh flow/tech/asap7.tcl $(PLATFORM_DIR) $@

tech: $(TECH_FILE)

# synthesis
$(eval $(call content_stamp,$(STAMPS)/synth.sha,$(RTL_FILES) $(RTL_HEADERS) $(DESIGN) flow/lib/synth.tcl flow/blocks/$(BLOCK)/setup.tcl $(TECH_FILE) $(BLOCK_INPUTS)))
$(BLOCK_DIR)/synth.v: $(STAMPS)/synth.sha
	$(call run_stage,synth,RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" yosys -c flow/lib/synth.tcl)

synth: $(BLOCK_DIR)/synth.v

# floorplan, scan-ready netlist, power grid
$(eval $(call content_stamp,$(STAMPS)/floorplan.sha,$(BLOCK_DIR)/synth.v flow/lib/floorplan.tcl $(COMMON_TCL) $(call block_files,floorplan) $(TECH_FILE) $(BLOCK_INPUTS)))
$(BLOCK_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

floorplan: $(BLOCK_DIR)/floorplan.odb

# global placement, scan chains, repair
$(eval $(call content_stamp,$(STAMPS)/place.sha,$(BLOCK_DIR)/floorplan.odb flow/lib/place.tcl flow/lib/clock.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/image.py $(COMMON_TCL) $(call block_files,clock place) $(SDC_FILES) $(TECH_FILE) $(BLOCK_INPUTS)))
$(BLOCK_DIR)/placed.odb: $(STAMPS)/place.sha
	$(call run_stage,place,$(OPENROAD) flow/lib/place.tcl)

place: $(BLOCK_DIR)/placed.odb

# clock tree, hold repair
$(eval $(call content_stamp,$(STAMPS)/cts.sha,$(BLOCK_DIR)/placed.odb flow/lib/cts.tcl flow/lib/clock.tcl flow/lib/clock_leaves.tcl flow/lib/scan.tcl flow/lib/report.tcl $(COMMON_TCL) $(call block_files,clock tree ports) $(SDC_FILES) $(TECH_FILE)))
$(BLOCK_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,cts,$(OPENROAD) flow/lib/cts.tcl)

cts: $(BLOCK_DIR)/cts.odb

# global route, repair on routed estimates, fill
$(eval $(call content_stamp,$(STAMPS)/groute.sha,$(BLOCK_DIR)/cts.odb flow/lib/groute.tcl flow/lib/clock.tcl flow/lib/report.tcl $(COMMON_TCL) $(call block_files,clock) $(SDC_FILES) $(TECH_FILE)))
$(BLOCK_DIR)/groute.odb: $(STAMPS)/groute.sha
	$(call run_stage,groute,$(OPENROAD) flow/lib/groute.tcl)

groute: $(BLOCK_DIR)/groute.odb

# detailed route, with a block's own settings in its route.tcl
$(eval $(call content_stamp,$(STAMPS)/route.sha,$(BLOCK_DIR)/groute.odb flow/lib/route.tcl $(COMMON_TCL) $(call block_files,route) $(TECH_FILE)))
$(BLOCK_DIR)/routed.odb: $(STAMPS)/route.sha
	$(call run_stage,route,$(OPENROAD) flow/lib/route.tcl)

route: $(BLOCK_DIR)/routed.odb

# repair of the routed block on its extracted parasitics, in two rounds, each a stage of its own
# Extraction runs in a session of its own, since it rewrites the wires that it reads. The second
# round repairs what the first one's new wires left, which it could only estimate.
ECO_INPUTS = flow/lib/eco.tcl flow/lib/slew_drivers.tcl flow/lib/eco_route.tcl flow/lib/clock_leaves.tcl flow/lib/extract.tcl flow/lib/parasitics.tcl flow/lib/clock.tcl $(COMMON_TCL) $(call block_files,clock eco) $(SDC_FILES) $(TECH_FILE)
$(eval $(call content_stamp,$(STAMPS)/eco1.sha,$(BLOCK_DIR)/routed.odb $(ECO_INPUTS)))
$(BLOCK_DIR)/eco1.odb: $(STAMPS)/eco1.sha
	$(call run_stage,eco_extract,EXTRACT_DB=$(BLOCK_DIR)/routed.odb EXTRACT_SPEF=$(BLOCK_DIR)/routed.spef $(OPENROAD) flow/lib/extract.tcl)
	$(call run_stage,eco,ECO_DB=$(BLOCK_DIR)/routed.odb ECO_SPEF=$(BLOCK_DIR)/routed.spef ECO_OUT=$(BLOCK_DIR)/eco1.odb $(OPENROAD) flow/lib/eco.tcl)

$(eval $(call content_stamp,$(STAMPS)/eco.sha,$(BLOCK_DIR)/eco1.odb $(ECO_INPUTS)))
$(BLOCK_DIR)/eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,eco2_extract,EXTRACT_DB=$(BLOCK_DIR)/eco1.odb EXTRACT_SPEF=$(BLOCK_DIR)/eco1.spef $(OPENROAD) flow/lib/extract.tcl)
	$(call run_stage,eco2,ECO_DB=$(BLOCK_DIR)/eco1.odb ECO_SPEF=$(BLOCK_DIR)/eco1.spef ECO_OUT=$(BLOCK_DIR)/eco.odb $(OPENROAD) flow/lib/eco.tcl)

eco: $(BLOCK_DIR)/eco.odb

# setup paths that the last round's new wires left, closed by threshold-voltage swaps on the routed
# database, which keep every wire (flow/lib/vt_swap.tcl); a block finishes from it with FINISH_STAGE = swap
SWAP_INPUTS = flow/lib/vt_swap.tcl flow/lib/slew_drivers.tcl flow/lib/extract.tcl flow/lib/parasitics.tcl flow/lib/clock.tcl $(COMMON_TCL) $(call block_files,clock) $(SDC_FILES) $(TECH_FILE)
$(eval $(call content_stamp,$(STAMPS)/swap.sha,$(BLOCK_DIR)/eco.odb $(SWAP_INPUTS)))
$(BLOCK_DIR)/swap.odb: $(STAMPS)/swap.sha
	$(call run_stage,swap_extract,EXTRACT_DB=$(BLOCK_DIR)/eco.odb EXTRACT_SPEF=$(BLOCK_DIR)/eco.spef $(OPENROAD) flow/lib/extract.tcl)
	$(call run_stage,swap,SWAP_DB=$(BLOCK_DIR)/eco.odb SWAP_SPEF=$(BLOCK_DIR)/eco.spef SWAP_OUT=$(BLOCK_DIR)/swap.odb $(OPENROAD) flow/lib/vt_swap.tcl)

swap: $(BLOCK_DIR)/swap.odb

# netlist, DEF, GDS, then extraction
# A block's rules may start it from the routed database (FINISH_STAGE = routed) and leave out the ECO.
FINISH_STAGE ?= eco
FINAL := $(BLOCK_DIR)/final.odb $(BLOCK_DIR)/final.gds $(BLOCK_DIR)/final.v $(BLOCK_DIR)/final.spef
$(eval $(call content_stamp,$(STAMPS)/finish.sha,$(BLOCK_DIR)/$(FINISH_STAGE).odb flow/lib/finish.tcl flow/lib/parasitics.tcl flow/lib/stream.py flow/lib/report.tcl flow/lib/image.py $(COMMON_TCL) $(call block_files) $(SDC_FILES) $(TECH_FILE) $(BLOCK_INPUTS) $(FINISH_INPUTS)))
$(FINAL) &: $(STAMPS)/finish.sha
	$(call run_stage,finish,FINISH_DB=$(FINISH_STAGE).odb $(OPENROAD) flow/lib/finish.tcl)

finish: $(FINAL)

# abstract and timing views, one session each
# VIEW_STAGE names the database they are written from: the final one by default, the placed one where
# a quick model is enough, as for the top's synthesis in CI.
VIEW_STAGE ?= final
VIEW_DB := $(BLOCK_DIR)/$(VIEW_STAGE).odb
VIEW_INPUTS := $(if $(filter final,$(VIEW_STAGE)),$(FINAL),$(VIEW_DB))
VIEWS := $(BLOCK_DIR)/views/$(BLOCK).lef $(foreach corner,ss tt ff,$(BLOCK_DIR)/views/$(BLOCK)_$(corner).lib)
$(eval $(call content_stamp,$(STAMPS)/views.sha,$(VIEW_INPUTS) flow/lib/views.tcl flow/lib/clock.tcl $(COMMON_TCL) $(call block_files,clock) $(SDC_FILES) $(TECH_FILE)))
$(BLOCK_DIR)/views/$(BLOCK).lef: $(STAMPS)/views.sha
	$(call run_stage,views_lef,VIEW=lef VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/lib/views.tcl)
$(BLOCK_DIR)/views/$(BLOCK)_%.lib: $(STAMPS)/views.sha
	$(call run_stage,views_$*,VIEW=$* VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/lib/views.tcl)

views: $(VIEWS)

include flow/handoff.mk

# floorplan and scan targets on the placed block
check-floorplan: $(BLOCK_DIR)/placed.odb $(TECH_FILE)
	$(call run_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL)' $(BLOCK_DIR)/check_floorplan.log

# The same check on a damaged copy of the placed block must fail.
check-floorplan-bad: $(BLOCK_DIR)/placed.odb $(TECH_FILE)
	@mkdir -p $(BLOCK_DIR)/cases
	@$(STAGE_ENV) $(OPENROAD) tests/cases/floorplan_damage.tcl > $(BLOCK_DIR)/cases/floorplan_damage.log 2>&1 || \
	  (tail -n 20 $(BLOCK_DIR)/cases/floorplan_damage.log; exit 1)
	@if $(STAGE_ENV) CHECK_DB=$(BLOCK_DIR)/cases/floorplan_damage.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BLOCK_DIR)/cases/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a damaged block"; exit 1; fi
	@grep -E '^FAIL' $(BLOCK_DIR)/cases/check_floorplan.log

# Each bad input must stop the flow's gate.
GATE_CASES := sdc:unmatched_name sdc:unconstrained_output tcl:macro_overlap tcl:supply_open
flow-cases: $(BLOCK_DIR)/placed.odb $(TECH_FILE)
	@mkdir -p $(BLOCK_DIR)/cases
	@for entry in $(GATE_CASES); do \
	  kind=$${entry%%:*}; name=$${entry#*:}; log=$(BLOCK_DIR)/cases/$$name.log; \
	  if [ $$kind = sdc ]; then \
	    command="env CASE_SDC=tests/cases/$$name.sdc $(OPENROAD) tests/cases/constraint_gate.tcl"; \
	  else \
	    command="$(OPENROAD) tests/cases/$$name.tcl"; \
	  fi; \
	  if $(STAGE_ENV) $$command > $$log 2>&1; then echo "$$name: accepted, expected a failure"; exit 1; fi; \
	  echo "$$name: $$(grep -m1 FLOW-FAIL $$log)"; \
	done

flow-ci: place check-floorplan

