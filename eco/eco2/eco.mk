# EVENTS clear from release 2.2's spares, with metal and vias alone

ECO_DIR := eco/eco2
include tools/eco.mk

# Start: release 2.2's final routed database with its fill, as make VARIANT=x4_spares final builds it
ECO_START_RESULTS := build/x4_spares/flow/orfs/results/asap7/dinant_dmp/base
ECO_START_DB := $(ECO_START_RESULTS)/6_final.odb
ECO_START_DEF := build/x4_spares/route/final/dinant_dmp.def
ECO_START_GDS := build/x4_spares/route/final/dinant_dmp.gds
ECO_STAGE_DIR := $(BUILD)/eco
ROUTE_LOG := $(ECO_STAGE_DIR)/eco.log
ROUTE_DRC_REPORT := $(ECO_STAGE_DIR)/route_drc.rpt
CHECKS_SCAN_NETLIST := $(FINAL_DIR)/dinant_dmp.v
CHECKS_XCHECK_BENCH := $(ECO_SOURCE)/tests/xcheck/x_check_tb.sv
CI_STEPS := frozen-start sources synth plan eco final check-final check-routed mask-list spare-check equiv-final views

.PHONY: frozen-start sources find plan eco mask-list spare-check

# Releases 2.0 to 2.2, rebuilt unchanged
# Release 2.2's final DEF and netlist must stay byte for byte those whose checksums are committed here, and its
# own target checks releases 2.0 and 2.1 the same way.
frozen-start:
	$(MAKE) --no-print-directory VARIANT=x4_spares frozen-start sources start plan spares final
	cd build/x4_spares/route/final && md5sum -c $(CURDIR)/$(ECO_DIR)/release22.md5

# Patched copies of the RTL, model and testbench
# The patches of releases 2.1 and 2.2 come first, then this release's.
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/spares/*.patch)) $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/models/*.v model/*.py model/*.rst tests/xcheck/*.sv))
sources: $(ECO_SOURCE)/stamp
$(ECO_SOURCE)/stamp: $(ECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_ORIGINALS) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		echo "sources: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@
$(RTL_FILES): $(ECO_SOURCE)/stamp ;

# Nets of the change in the start layout, found by simulation against the patched RTL's clear
ECO_LEFS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO_LIBS = $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,LVT SLVT RVT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_TT_nldm_2*.lib*)))
ECO_FIX_ARGUMENTS = --def $(ECO_START_DEF) $(ECO_LEFS:%=--lef %) $(ECO_LIBS:%=--lib %)
ECO_TAPS := $(ECO_STAGE_DIR)/taps.txt
ECO_SLACK := $(ECO_STAGE_DIR)/slack.tsv
ECO_PLAN := $(ECO_STAGE_DIR)/plan.tsv
find: $(ECO_TAPS)
$(ECO_TAPS): $(ECO_START_DEF) scripts/spare_fix.py scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/spare_fix.py find $(ECO_FIX_ARGUMENTS) --output $@.new
	mv $@.new $@

# Slack and arrival of the taps in the start layout, at SS on the flow's parasitics
$(ECO_SLACK): $(ECO_TAPS) $(ECO_DIR)/tap_slack.tcl constraints/func.sdc constraints/interfaces.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) START_NETLIST=$(ECO_START_RESULTS)/6_final.v START_SPEF=$(ECO_START_RESULTS)/6_final.spef \
		TAP_LIST=$(ECO_TAPS) SLACK_TABLE=$@.new sta -no_splash -threads $(THREADS) -exit $(ECO_DIR)/tap_slack.tcl \
		> $(ECO_STAGE_DIR)/tap_slack.log 2>&1 || (grep -v '^Warning' $(ECO_STAGE_DIR)/tap_slack.log | tail -20; false)
	@grep '^tap slack:' $(ECO_STAGE_DIR)/tap_slack.log
	mv $@.new $@

# Binding of the change to free spares and taps
plan: $(ECO_PLAN)
$(ECO_PLAN): $(ECO_TAPS) $(ECO_SLACK) scripts/spare_fix.py
	python3 scripts/spare_fix.py plan $(ECO_FIX_ARGUMENTS) --slack $(ECO_SLACK) --output $@.new \
		--top-level 6 --report $(ECO_STAGE_DIR)/bits.tsv | tee $(ECO_STAGE_DIR)/plan.log
	mv $@.new $@

# Metal-only stage
# The fix is routed on M2 to M6 alone, so that M7 and above keep release 2.2's shapes.
ECO_ROUTING = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6
ECO_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) ECO_START_DB=$(ECO_START_DB) ECO_PLAN=$(ECO_PLAN) \
	ECO_REPORT_DIR=$(ECO_STAGE_DIR) ECO_OUT_DB=$(RESULTS)/5_route.odb $(ECO_ROUTING)
ECO_INPUTS := $(ECO_START_DB) $(ECO_START_RESULTS)/6_final.sdc $(ECO_START_RESULTS)/scan_chains.txt $(ECO_PLAN) \
	$(ECO_DIR)/eco2.tcl $(LAYOUT_SETTINGS) tools/eco.mk
$(BUILD)/stamps/eco: stamp_settings = $(THREADS) $(ECO_ROUTING)
$(BUILD)/stamps/eco: $(ECO_INPUTS) FORCE
	$(content_stamp)
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(BUILD)/stamps/eco
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	@mkdir -p $(RESULTS) $(ECO_STAGE_DIR)
	cp $(ECO_START_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	cp $(ECO_START_RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt
	$(ECO_SETTINGS) $(ECO_COMMAND) $(ECO_DIR)/eco2.tcl > $(ROUTE_LOG) 2>&1 || (tail -30 $(ROUTE_LOG); false)
	@grep '^eco2:' $(ROUTE_LOG)

# Layers whose shapes differ from release 2.2, for the masks to order
MASK_LIST := $(BUILD_ROOT)/checks/mask_list.txt
mask-list: $(MASK_LIST)
$(MASK_LIST): $(FINAL_DIR)/dinant_dmp.def scripts/mask_list.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mask_list.py --before $(ECO_START_GDS) --after $(FINAL_DIR)/dinant_dmp.gds --output $@.new \
		| tee $(@D)/mask_list.log
	mv $@.new $@

# Spare check with the fix's spares used, and the spare table for the hand-off
# The sizing case is release 2.1's change on the module table and map of release 2.2, so the figures compare.
SPARE_CHANGE_START := build/x4_eco1/start/dinant_dmp.def
SPARE_CHANGE_DEF := build/x4_eco1/route/final/dinant_dmp.def
SPARE_MODULES := eco/spares/module.tsv
SPARE_MAP := eco/spares/change_map.tsv
SPARE_CHECK_DIR := $(BUILD_ROOT)/checks/spares
SPARE_TABLE := $(SPARE_CHECK_DIR)/dinant_dmp_spares.csv
spare-check: $(SPARE_TABLE)
$(SPARE_TABLE): $(FINAL_DIR)/dinant_dmp.def $(ECO_PLAN) $(SPARE_CHANGE_START) $(SPARE_CHANGE_DEF) $(SPARE_MODULES) \
		$(SPARE_MAP) scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/check_spares.py --def $(FINAL_DIR)/dinant_dmp.def --used $(ECO_PLAN) \
		--change-start $(SPARE_CHANGE_START) --change-def $(SPARE_CHANGE_DEF) $(ECO_LEFS:%=--lef %) \
		--modules $(SPARE_MODULES) --map $(SPARE_MAP) --radius 40 --report $(SPARE_CHECK_DIR)/report.txt \
		--table $@.new 2>&1 | tee $(SPARE_CHECK_DIR)/check.log
	mv $@.new $@

# Spare table beside the hand-off views
VIEWS_HANDOFF_EXTRA := $(BUILD_ROOT)/views/handoff/dinant_dmp_spares.csv
$(BUILD_ROOT)/views/handoff/dinant_dmp_spares.csv: $(SPARE_TABLE)
	@mkdir -p $(@D)
	@{ echo '# Generated by `make views` from the routed layout (scripts/check_spares.py). Do not edit.'; cat $<; } > $@
	@echo "views: copied $< to $@ for the top"
