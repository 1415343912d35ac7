BUILD ?= build
TECH_FILE ?= $(BUILD)/tech/asap7.tcl

# flat netlist and typical parasitics of the signed-off levels
POWER_TOP_NETLIST ?= $(BUILD)/signoff/mwl_top/layout/final.v
POWER_PARTITION_NETLIST ?= $(BUILD)/signoff/mwl_partition/layout/final.v
POWER_TOP_SPEF ?= $(BUILD)/signoff/mwl_top/parasitics/TT.spef
POWER_PARTITION_SPEF ?= $(BUILD)/signoff/mwl_partition/parasitics/TT.spef
POWER_SDC ?= constraints/mwl_top.sdc
POWER_DIR ?= $(BUILD)/power_ratio
POWER_JOBS ?= 3

POWER_DESIGN := designs/mwl_top.json
POWER_SCRIPTS := scripts/power_ratio
POWER_SIM := $(POWER_DIR)/sim/sim
POWER_STA = sta -no_init -no_splash -threads 1 -exit
POWER_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(POWER_DESIGN))
power_plusargs = $(shell jq -r '.bench.plusargs[] | select(test("\\+test=$(1)( |$$)"))' $(POWER_DESIGN))

POWER_MODELS := $(POWER_SCRIPTS)/icg_model.v $(POWER_SCRIPTS)/fakeram_256x128.v $(POWER_SCRIPTS)/fakeram7_128x64.v
POWER_BENCH = $(shell jq -r '.bench.files[]' $(POWER_DESIGN))
POWER_RTL = $(shell jq -r '.files[]' $(POWER_DESIGN))

.PHONY: check-power-ratio check-power-ratio-bad power-ratio-inputs

# testbench with its design dumped from outside
$(POWER_SIM): $(POWER_DESIGN) $(POWER_MODELS) $(POWER_SCRIPTS)/harness.sv $(POWER_RTL) $(POWER_BENCH) $(wildcard rtl/*.vh)
	@mkdir -p $(POWER_DIR)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_JOBS) --build-jobs $(POWER_JOBS) \
	  $(addprefix -I,$(shell jq -r '.bench.inc[]' $(POWER_DESIGN))) --timescale 1ns/1ps \
	  --top-module power_harness -Mdir $(POWER_DIR)/sim/obj -o ../sim \
	  --trace-vcd --trace-max-array 8192 --trace-max-width 4096 \
	  $(POWER_MODELS) $(POWER_RTL) $(POWER_BENCH) $(POWER_SCRIPTS)/harness.sv > $(POWER_DIR)/sim/build.log 2>&1

# one run each, windowed by the testbench's own lines
$(POWER_DIR)/%.vcd: $(POWER_SIM)
	$(POWER_SIM) $(call power_plusargs,$*) +period_ns=$(POWER_PERIOD) +dump=$@ > $(POWER_DIR)/$*.sim.log 2>&1

$(POWER_DIR)/%.act: $(POWER_DIR)/%.vcd $(POWER_SCRIPTS)/activity.py
	python3 $(POWER_SCRIPTS)/activity.py --vcd $< --log $(POWER_DIR)/$*.sim.log --test $* --out $@

# inputs that decide the power runs, rewritten only when they change
power-ratio-inputs:
	@mkdir -p $(POWER_DIR)
	@echo "$(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF) $(POWER_SDC)" > $(POWER_DIR)/inputs.new
	@if cmp -s $(POWER_DIR)/inputs.new $(POWER_DIR)/inputs.txt; then rm $(POWER_DIR)/inputs.new; \
	  else mv $(POWER_DIR)/inputs.new $(POWER_DIR)/inputs.txt; fi

$(POWER_DIR)/inputs.txt: power-ratio-inputs

POWER_INPUTS = $(POWER_DIR)/inputs.txt $(POWER_SCRIPTS)/power.tcl $(TECH_FILE) $(POWER_SDC) \
  $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF)
POWER_ENV = TECH_FILE=$(TECH_FILE) TOP_NETLIST=$(POWER_TOP_NETLIST) PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) \
  TOP_SPEF=$(POWER_TOP_SPEF) PARTITION_SPEF=$(POWER_PARTITION_SPEF) SDC=$(POWER_SDC)

# The two runs take one core each, side by side.
$(POWER_DIR)/idle.power $(POWER_DIR)/workload.power &: $(POWER_DIR)/idle.act $(POWER_DIR)/workload.act $(POWER_INPUTS)
	rm -f $(POWER_DIR)/idle.power $(POWER_DIR)/workload.power
	$(POWER_ENV) ACTIVITY=$(POWER_DIR)/idle.act OUT=$(POWER_DIR)/idle.power \
	  $(POWER_STA) $(POWER_SCRIPTS)/power.tcl > $(POWER_DIR)/idle.sta.log 2>&1 & \
	$(POWER_ENV) ACTIVITY=$(POWER_DIR)/workload.act OUT=$(POWER_DIR)/workload.power \
	  $(POWER_STA) $(POWER_SCRIPTS)/power.tcl > $(POWER_DIR)/workload.sta.log 2>&1; \
	full=$$?; wait $$!; idle=$$?; test $$idle -eq 0 -a $$full -eq 0

# the idle run's activity replaced by the workload's
$(POWER_DIR)/swapped.power: $(POWER_DIR)/workload.act $(POWER_INPUTS)
	$(POWER_ENV) ACTIVITY=$(POWER_DIR)/workload.act OUT=$@ \
	  $(POWER_STA) $(POWER_SCRIPTS)/power.tcl > $(POWER_DIR)/swapped.sta.log 2>&1

# A step that cannot run leaves its own FAIL line in a log, or make's error.
power_cannot_run = { tail -n 15 $(POWER_DIR)/make.log; grep -h '^FAIL' $(POWER_DIR)/make.log $(POWER_DIR)/*.sta.log 2>/dev/null | tail -n 1; \
  echo "FAIL idle_power_ratio cannot run: $(1), see $(POWER_DIR)/make.log"; exit 1; }

power_inputs_present = for file in $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF); do \
  test -r $$file || { echo "FAIL idle_power_ratio cannot run: no $$file"; exit 1; }; done

check-power-ratio:
	@mkdir -p $(POWER_DIR)
	@$(power_inputs_present)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_DIR)/idle.power $(POWER_DIR)/workload.power \
	  > $(POWER_DIR)/make.log 2>&1 || $(call power_cannot_run,activity or power run failed)
	@python3 $(POWER_SCRIPTS)/ratio.py --idle $(POWER_DIR)/idle.power --full $(POWER_DIR)/workload.power \
	  --netlist "$(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)" --summary $(POWER_DIR)/summary.txt

# Workload activity in place of the idle run's must break the target.
check-power-ratio-bad:
	@mkdir -p $(POWER_DIR)
	@$(power_inputs_present)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_DIR)/swapped.power $(POWER_DIR)/workload.power \
	  > $(POWER_DIR)/make.log 2>&1 || $(call power_cannot_run,activity or power run failed)
	@if python3 $(POWER_SCRIPTS)/ratio.py --idle $(POWER_DIR)/swapped.power --full $(POWER_DIR)/workload.power \
	    --netlist "$(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)" --summary $(POWER_DIR)/swapped.txt \
	    > $(POWER_DIR)/swapped.ratio.log; then \
	  cat $(POWER_DIR)/swapped.ratio.log; echo "FAIL idle_power_ratio-bad: the check passed workload activity as idle"; exit 1; fi
	@grep -q '^FAIL idle_power_ratio [0-9]' $(POWER_DIR)/swapped.ratio.log || \
	  { cat $(POWER_DIR)/swapped.ratio.log; echo "FAIL idle_power_ratio-bad: the check did not run on the damaged input"; exit 1; }
	@tail -n 1 $(POWER_DIR)/swapped.ratio.log
