# Scan shift and netlist X checks

CHECKS_DIR ?= build/checks
CHECKS_RESULTS ?= build/flow/orfs/results/asap7/dinant_dmp/base
CHECKS_PLACED_DB ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_SCAN_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
CHECKS_X_NETLIST ?= build/route/final/dinant_dmp.v
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_SEED ?= 1
CHECKS_CHANNELS ?= 3
CHECKS_THREADS ?= 4

# Keep the including Makefile's default goal
# Without this the first rule below becomes the default goal when the file is included ahead of the others.
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: scan-shift x-check check-models

# Cell models from the Liberty functions
# The kit's Verilog covers only the RVT cells, so delay-free models of every flavour are written at run time into
# the build folder. Clock gates get no model from Liberty and come from tb/models with the register file.
CHECKS_MODELS := $(CHECKS_DIR)/models/cells.v
CHECKS_MODEL_LIBS = $(foreach flavour,LVT SLVT RVT,$(sort $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*)))
# The routed tree's clock gates are SLVT, whose models are the LVT ones under the SLVT names.
CHECKS_ICG_SLVT = $(patsubst tb/models/%_L.v,$(CHECKS_DIR)/models/%_SL.v,$(sort $(wildcard tb/models/ICG*_ASAP7_75t_L.v)))
CHECKS_SIM_MODELS = $(CHECKS_MODELS) $(sort $(wildcard tb/models/ICG*_ASAP7_75t_L.v)) $(CHECKS_ICG_SLVT) tb/models/fakeregfile_128x64.v
$(CHECKS_DIR)/models/%_SL.v: tb/models/%_L.v
	@mkdir -p $(@D)
	sed 's/\b\(ICGx[0-9]*_ASAP7_75t\)_L\b/\1_SL/' $< > $@
check-models: $(CHECKS_MODELS)
$(CHECKS_MODELS):
	@mkdir -p $(@D)
	@echo "check models: writing cell models from $(words $(CHECKS_MODEL_LIBS)) Liberty files"
	@test -n "$(CHECKS_MODEL_LIBS)" || { echo "check models: no Liberty files under $(CHECKS_PLATFORM)"; echo "check models: FAIL"; false; }
	@gatesyn models $(foreach lib,$(CHECKS_MODEL_LIBS),--lib $(lib)) -o $@.new > $(@D)/models.log 2>&1 \
		|| { tail -5 $(@D)/models.log; rm -f $@.new; echo "check models: FAIL"; false; }
	@mv $@.new $@

# Scan shift through every chain of the placed netlist
# The placed database is read by the layout tool alone, so the netlist is written from it here. The register
# file model flags a row read and written at one edge, which random shift data can cause, so its assertion is
# dropped in this run.
SCAN_DIR := $(CHECKS_DIR)/scan

# Set CHECKS_SCAN_NETLIST to check a netlist file instead of the placed database
CHECKS_SCAN_NETLIST ?=
SCAN_NETLIST = $(or $(CHECKS_SCAN_NETLIST),$(SCAN_DIR)/placed.v)
scan-shift: $(CHECKS_MODELS) $(CHECKS_ICG_SLVT)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/placed.v $(SCAN_DIR)/trace.txt $(SCAN_DIR)/sim.log
ifeq ($(CHECKS_SCAN_NETLIST),)
	@echo "scan shift: writing the netlist from $(CHECKS_PLACED_DB)"
	@test -f $(CHECKS_PLACED_DB) || { echo "scan shift: no placed database $(CHECKS_PLACED_DB)"; echo "scan shift: FAIL"; false; }
	@PLACED_DB=$(CHECKS_PLACED_DB) NETLIST=$(SCAN_DIR)/placed.v laypnr -threads $(CHECKS_THREADS) -exit \
		tests/scan/placed_netlist.tcl > $(SCAN_DIR)/placed_netlist.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/placed_netlist.log; echo "scan shift: FAIL"; false; }
endif
	@python3 scripts/scan_shift.py prepare --build $(SCAN_DIR) --netlist $(SCAN_NETLIST) \
		--chains $(CHECKS_SCAN_CHAINS) --seed $(CHECKS_SEED)
	@echo "scan shift: simulating $$(cat $(SCAN_DIR)/cycles) shift cycles"
	@start=$$(date +%s); \
	poppy sim --timescale 1ns/1ps --seed $(CHECKS_SEED) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
		-nospecify --no-assert $(CHECKS_SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
		--top scan_shift_tb +stimulus=$(SCAN_DIR)/stimulus.txt +trace=$(SCAN_DIR)/trace.txt \
		+cycles=$$(cat $(SCAN_DIR)/cycles) > $(SCAN_DIR)/sim.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/sim.log; echo "scan shift: FAIL"; false; }; \
	grep '^scan_shift_tb' $(SCAN_DIR)/sim.log | tail -2; \
	echo "scan shift: simulation took $$(( $$(date +%s) - start )) s"
	@python3 scripts/scan_shift.py judge --build $(SCAN_DIR)

# X check of the final netlist from power-up
XCHECK_DIR := $(CHECKS_DIR)/xcheck
CHECKS_XCHECK_BENCH ?= tests/xcheck/x_check_tb.sv
x-check: $(CHECKS_MODELS) $(CHECKS_ICG_SLVT)
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_DIR)/sim.log
	@python3 scripts/x_check.py inputs --netlist $(CHECKS_X_NETLIST) --models $(CHECKS_SIM_MODELS)
	@echo "x check: simulating $(CHECKS_X_NETLIST) from power-up"
	@start=$$(date +%s); status=0; \
	poppy sim --timescale 1ns/1ps --seed $(CHECKS_SEED) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
		-nospecify $(CHECKS_SIM_MODELS) $(CHECKS_X_NETLIST) $(CHECKS_XCHECK_BENCH) --top x_check_tb \
		-G NUM_CHANNELS=$(CHECKS_CHANNELS) \
		> $(XCHECK_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^x_check_tb: (both|resets|idle|read|ran)' $(XCHECK_DIR)/sim.log || true; \
	echo "x check: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	python3 scripts/x_check.py judge --log $(XCHECK_DIR)/sim.log --status $$status

.DEFAULT_GOAL := $(checks_default_goal)
