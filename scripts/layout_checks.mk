# These targets read the databases that the flow has built and build nothing.

BUILD ?= build
BLOCK ?= mwl_partition
BLOCK_DIR ?= $(BUILD)/$(BLOCK)
TECH_FILE ?= $(BUILD)/tech/asap7.tcl
LAYOUT_OPENROAD := openroad -no_splash -exit -threads 1
LAYOUT_TIMEOUT ?= 1800
LAYOUT_DIR ?= $(BUILD)

.PHONY: check-slvt check-slvt-bad check-channels check-channels-bad check-floorplan-top check-floorplan-top-bad

# $(call layout_check,NAME,SCRIPT,BLOCK,DATABASE)
# A run that ends without its own verdict, a crash or a time-out among them,
# gets a FAIL line here.
define layout_check
	@mkdir -p $(LAYOUT_DIR)/$(3)/checks
	@log=$(LAYOUT_DIR)/$(3)/checks/$(1).log; status=0; \
	BLOCK=$(3) BUILD_DIR=$(BUILD)/$(3) TECH_FILE=$(TECH_FILE) CHECK_DB=$(4) \
	  timeout $(LAYOUT_TIMEOUT) $(LAYOUT_OPENROAD) $(2) > $$log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|note) ' $$log; \
	last=$$(grep -E '^(PASS|FAIL) $(1) ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${last%% *}" = PASS ]; then exit 0; fi; \
	if [ -z "$$last" ] || [ $$status -eq 0 ]; then \
	  tail -n 20 $$log; echo "FAIL $(1) $(3): no verdict, exit status $$status, log $$log"; fi; \
	exit 1
endef

# $(call layout_check_bad,NAME,SCRIPT,BLOCK,DATABASE,DAMAGE,ITEMS)
# The damaged copy must fail the check by its own verdict, and on each of
# the ITEMS that the damage touches.
define layout_check_bad
	@mkdir -p $(LAYOUT_DIR)/$(3)/cases
	@case=$(LAYOUT_DIR)/$(3)/cases/$(basename $(notdir $(5))); status=0; \
	if [ ! -f $(4) ]; then echo "FAIL $(1)_bad $(3): no database $(4)"; exit 1; fi; \
	BLOCK=$(3) BUILD_DIR=$(BUILD)/$(3) TECH_FILE=$(TECH_FILE) CASE_SOURCE=$(4) CASE_DB=$$case.odb \
	  timeout $(LAYOUT_TIMEOUT) $(LAYOUT_OPENROAD) $(5) > $$case.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || [ ! -f $$case.odb ]; then \
	  tail -n 20 $$case.log; echo "FAIL $(1)_bad $(3): no damaged copy, exit status $$status"; exit 1; fi; \
	grep -E '^$(notdir $(basename $(5))): ' $$case.log; \
	BLOCK=$(3) BUILD_DIR=$(BUILD)/$(3) TECH_FILE=$(TECH_FILE) CHECK_DB=$$case.odb \
	  timeout $(LAYOUT_TIMEOUT) $(LAYOUT_OPENROAD) $(2) > $$case.check.log 2>&1 || status=$$?; \
	grep -E '^FAIL ' $$case.check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL $(1)_bad $(3): the check passed the damaged copy"; exit 1; fi; \
	if ! grep -q -E '^FAIL $(1) ' $$case.check.log; then \
	  tail -n 20 $$case.check.log; echo "FAIL $(1)_bad $(3): no verdict on the damaged copy, exit status $$status"; exit 1; fi; \
	missed=""; \
	for item in $(6); do grep -q "^FAIL $$item:" $$case.check.log || missed="$$missed $$item"; done; \
	if [ -n "$$missed" ]; then echo "FAIL $(1)_bad $(3): the damage passed$$missed"; exit 1; fi; \
	echo "PASS $(1)_bad $(3): the check failed on $$case.odb on $(strip $(6))"
endef

# SLVT share of the level's own cells
check-slvt: DB ?= $(BLOCK_DIR)/final.odb
check-slvt: $(TECH_FILE)
	$(call layout_check,slvt_share,scripts/physical_checks/slvt_share.tcl,$(BLOCK),$(DB))

check-slvt-bad: DB ?= $(BLOCK_DIR)/final.odb
check-slvt-bad: $(TECH_FILE)
	$(call layout_check_bad,slvt_share,scripts/physical_checks/slvt_share.tcl,$(BLOCK),$(DB),tests/cases/slvt_swap.tcl,slvt_cells)

# partition utilization and macro channels
LAYOUT_CHANNEL_ITEM = $(if $(filter mwl_top,$(BLOCK)),plain_channels,register_channels)

check-channels: DB ?= $(BLOCK_DIR)/final.odb
check-channels: $(TECH_FILE)
	$(call layout_check,utilization_channels,scripts/physical_checks/utilization_channels.tcl,$(BLOCK),$(DB))

check-channels-bad: DB ?= $(BLOCK_DIR)/final.odb
check-channels-bad: $(TECH_FILE)
	$(call layout_check_bad,utilization_channels,scripts/physical_checks/utilization_channels.tcl,$(BLOCK),$(DB),tests/cases/channel_widen.tcl,$(LAYOUT_CHANNEL_ITEM))

# The top's floorplan and scan targets. These two always check mwl_top, whatever BLOCK says.
check-floorplan-top: DB ?= $(BUILD)/mwl_top/placed.odb
check-floorplan-top: $(TECH_FILE)
	$(call layout_check,top_floorplan_check,scripts/check_floorplan_top.tcl,mwl_top,$(DB))

check-floorplan-top-bad: DB ?= $(BUILD)/mwl_top/placed.odb
check-floorplan-top-bad: $(TECH_FILE)
	$(call layout_check_bad,top_floorplan_check,scripts/check_floorplan_top.tcl,mwl_top,$(DB),tests/cases/floorplan_top_damage.tcl,orientation partition_pin_sides pin_sides routing_layers)
