BLOCK ?= mwl_partition
BUILD ?= build
SIM_THREADS ?= 3
SIM_CHECKS_DIR = $(BUILD)/$(BLOCK)/checks

# scan shift through every chain of the layout netlist
NETLIST ?= $(BUILD)/$(BLOCK)/final.v
PARTITION_NETLIST ?= $(BUILD)/mwl_partition/final.v

# four-state reset run on the RTL and a gate-level netlist: the layout netlists by default, as make
# signoff has them; before layout (CI) the synthesized ones are named
RESET_NETLIST ?= $(BUILD)/$(BLOCK)/final.v
PARTITION_RESET_NETLIST ?= $(BUILD)/mwl_partition/final.v

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad check-cdc-snapshot check-cdc-snapshot-bad

check-scan:
	@SIM_THREADS=$(SIM_THREADS) bash scripts/scan_shift/run.sh $(BLOCK) $(NETLIST) $(PARTITION_NETLIST) $(SIM_CHECKS_DIR)/scan

# One SI of a chain at this level moved to another chain must fail the check.
check-scan-bad:
	@rm -rf $(SIM_CHECKS_DIR)/scan_bad_case
	@mkdir -p $(SIM_CHECKS_DIR)/scan_bad_case
	@[ -f $(NETLIST) ] || { echo "FAIL scan_shift_simulation $(BLOCK): no netlist $(NETLIST)"; exit 1; }
	@bash scripts/scan_shift/cell_models.sh $(SIM_CHECKS_DIR)/scan_bad_case/cells.v
	@python3 scripts/scan_shift/chains.py models --netlist $(NETLIST) \
	  $(if $(filter mwl_top,$(BLOCK)),--netlist $(PARTITION_NETLIST)) \
	  --models $(SIM_CHECKS_DIR)/scan_bad_case/cells.v --external fakeram_256x128 --external fakeram7_128x64 \
	  --out $(SIM_CHECKS_DIR)/scan_bad_case/extra.v
	@python3 scripts/scan_shift/chains.py trace --block $(BLOCK) --netlist $(NETLIST) \
	  $(if $(filter mwl_top,$(BLOCK)),--partition $(PARTITION_NETLIST)) \
	  --models $(SIM_CHECKS_DIR)/scan_bad_case/cells.v --models $(SIM_CHECKS_DIR)/scan_bad_case/extra.v \
	  --out $(SIM_CHECKS_DIR)/scan_bad_case/chains.json --instance $(SIM_CHECKS_DIR)/scan_bad_case/dut.vh \
	  > $(SIM_CHECKS_DIR)/scan_bad_case/trace.log
	@python3 tests/cases/scan_si_reconnect.py --netlist $(NETLIST) --chains $(SIM_CHECKS_DIR)/scan_bad_case/chains.json \
	  --out $(SIM_CHECKS_DIR)/scan_bad_case/netlist.v
	@if SIM_THREADS=$(SIM_THREADS) bash scripts/scan_shift/run.sh $(BLOCK) $(SIM_CHECKS_DIR)/scan_bad_case/netlist.v \
	    $(PARTITION_NETLIST) $(SIM_CHECKS_DIR)/scan_bad > $(SIM_CHECKS_DIR)/scan_bad.log 2>&1; then \
	  tail -n 1 $(SIM_CHECKS_DIR)/scan_bad.log; echo "scan_shift_simulation passed a broken chain"; exit 1; fi
	@grep -qE '^FAIL .* [1-9][0-9]* chains wrong in simulation' $(SIM_CHECKS_DIR)/scan_bad.log || \
	  { tail -n 5 $(SIM_CHECKS_DIR)/scan_bad.log; echo "the simulation did not see the broken chain"; exit 1; }
	@grep -E '^(error|FAIL)' $(SIM_CHECKS_DIR)/scan_bad.log | tail -n 6

check-reset-x:
	@bash scripts/reset_x/run.sh $(BLOCK) $(SIM_CHECKS_DIR)/reset_x rtl $(RESET_NETLIST) $(PARTITION_RESET_NETLIST)

# The RTL with one reset term removed must fail the check.
RESET_X_CASE = $(if $(filter mwl_top,$(BLOCK)),reset_x_release_valid,reset_x_credit_count)

check-reset-x-bad:
	@rm -rf $(SIM_CHECKS_DIR)/reset_x_bad_rtl
	@mkdir -p $(SIM_CHECKS_DIR)/reset_x_bad_rtl
	@cp rtl/*.v rtl/*.vh $(SIM_CHECKS_DIR)/reset_x_bad_rtl/
	@bash tests/cases/$(RESET_X_CASE).sh $(SIM_CHECKS_DIR)/reset_x_bad_rtl
	@if bash scripts/reset_x/run.sh $(BLOCK) $(SIM_CHECKS_DIR)/reset_x_bad $(SIM_CHECKS_DIR)/reset_x_bad_rtl \
	    > $(SIM_CHECKS_DIR)/reset_x_bad.log 2>&1; then \
	  tail -n 1 $(SIM_CHECKS_DIR)/reset_x_bad.log; echo "reset_x_simulation passed an RTL with a reset removed"; exit 1; fi
	@grep -qE '^FAIL .* unknown' $(SIM_CHECKS_DIR)/reset_x_bad.log || \
	  { tail -n 5 $(SIM_CHECKS_DIR)/reset_x_bad.log; echo "the run failed without an unknown output"; exit 1; }
	@tail -n 1 $(SIM_CHECKS_DIR)/reset_x_bad.log

# counter snapshot crossing alone, with a core reset at each phase after a snapshot take
CDC_SNAPSHOT_DIR = $(BUILD)/mwl_top/checks/cdc_snapshot

check-cdc-snapshot:
	@bash scripts/cdc_snapshot/run.sh $(CDC_SNAPSHOT_DIR)/rtl rtl/mwl_cfg_cdc.v

# With its acknowledge reset to 0 the crossing reloads the holding registers in a core reset, and
# the check must fail.
check-cdc-snapshot-bad:
	@rm -rf $(CDC_SNAPSHOT_DIR)/ack_reset
	@mkdir -p $(CDC_SNAPSHOT_DIR)/ack_reset
	@bash tests/cases/cdc_snapshot_ack_reset.sh rtl/mwl_cfg_cdc.v $(CDC_SNAPSHOT_DIR)/ack_reset/mwl_cfg_cdc.v || \
	  { echo "FAIL cdc_snapshot_bad: the bad case could not be made"; exit 1; }
	@if bash scripts/cdc_snapshot/run.sh $(CDC_SNAPSHOT_DIR)/ack_reset/run $(CDC_SNAPSHOT_DIR)/ack_reset/mwl_cfg_cdc.v \
	    > $(CDC_SNAPSHOT_DIR)/ack_reset.log 2>&1; then \
	  tail -n 1 $(CDC_SNAPSHOT_DIR)/ack_reset.log; echo "FAIL cdc_snapshot_bad: the check passed a crossing whose acknowledge resets to 0"; exit 1; fi
	@grep -qE '^FAIL cdc_snapshot: holding registers changed .* in [1-9][0-9]* of' $(CDC_SNAPSHOT_DIR)/ack_reset.log || \
	  { tail -n 5 $(CDC_SNAPSHOT_DIR)/ack_reset.log; echo "FAIL cdc_snapshot_bad: the run failed without a change in the load window"; exit 1; }
	@tail -n 1 $(CDC_SNAPSHOT_DIR)/ack_reset.log
	@echo "PASS cdc_snapshot_bad: the check failed on a crossing whose acknowledge resets to 0"
