# Spare modules on release 2.1's routed database

ECO_DIR := eco/spares
include tools/eco.mk

# Start: release 2.1's routed database, as make VARIANT=x4_eco1 eco builds it
SPARE_SOURCE_RESULTS := build/x4_eco1/flow/orfs/results/asap7/dinant_dmp/base
SPARE_SOURCE_DB := $(SPARE_SOURCE_RESULTS)/5_route.odb
SPARE_CHANGE_START := build/x4_eco1/start/dinant_dmp.def
SPARE_CHANGE_DEF := build/x4_eco1/route/final/dinant_dmp.def
ECO_START_DIR := $(BUILD_ROOT)/start
SPARE_START_DB := $(ECO_START_DIR)/start.odb
ECO_STAGE_DIR := $(BUILD)/spares
ROUTE_LOG := $(ECO_STAGE_DIR)/spares.log
ROUTE_DRC_REPORT := $(ECO_STAGE_DIR)/route_drc.rpt
CHECKS_SCAN_NETLIST := $(FINAL_DIR)/dinant_dmp.v
CHECKS_XCHECK_BENCH := $(ECO_SOURCE)/tests/xcheck/x_check_tb.sv
CI_STEPS := frozen-start sources synth start spares final check-final check-routed spare-check equiv-final views

.PHONY: frozen-start sources start plan spares spare-check

# Releases 2.0 and 2.1, rebuilt unchanged
# Release 2.1's routed DEF and netlist must stay byte for byte those whose checksums are committed beside the
# spares, and its own target checks release 2.0's the same way.
frozen-start:
	$(MAKE) --no-print-directory VARIANT=x4_eco1 frozen-start sources start eco final
	cd build/x4_eco1/route/final && md5sum -c $(CURDIR)/$(ECO_DIR)/release21.md5

# Patched copies of the RTL, model and testbench
# Release 2.1's patches come first, then the bench patches of this release.
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard $(ECO_DIR)/*.patch))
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

# Start database without fill, and its DEF for the frozen check
$(SPARE_SOURCE_DB):
	$(MAKE) --no-print-directory VARIANT=x4_eco1 eco
SPARE_FILL_CELLS := $(foreach flavour,L SL R,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
	$(cell)_ASAP7_75t_$(flavour)))
start: $(ECO_START_DIR)/dinant_dmp.def
$(ECO_START_DIR)/dinant_dmp.def: $(SPARE_SOURCE_DB) $(ECO_DIR)/start.tcl
	@mkdir -p $(ECO_START_DIR)
	SPARE_SOURCE_DB=$(SPARE_SOURCE_DB) SPARE_START_DB=$(SPARE_START_DB) FILL_CELLS="$(SPARE_FILL_CELLS)" \
		$(ECO_COMMAND) $(ECO_DIR)/start.tcl > $(ECO_START_DIR)/start.log 2>&1 || (tail -20 $(ECO_START_DIR)/start.log; false)
	@grep '^spares start:' $(ECO_START_DIR)/start.log
	FINAL_DB=$(SPARE_START_DB) FINAL_DIR=$(ECO_START_DIR) $(FINAL_OUTPUTS_COMMAND) > $(ECO_START_DIR)/outputs.log 2>&1 \
		|| (tail -20 $(ECO_START_DIR)/outputs.log; false)
	md5sum $(ECO_START_DIR)/dinant_dmp.def $(ECO_START_DIR)/dinant_dmp.v

# Module centres of the plan
SPARE_LEFS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SPARE_PLAN_INPUTS := $(ECO_START_DIR)/dinant_dmp.def $(SPARE_CHANGE_START) $(SPARE_CHANGE_DEF) $(ECO_DIR)/module.tsv \
	$(ECO_DIR)/change_map.tsv scripts/spare_plan.py
SPARE_CENTRES := $(ECO_STAGE_DIR)/centres.txt
plan: $(SPARE_CENTRES)
$(SPARE_CENTRES): $(SPARE_PLAN_INPUTS)
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $(ECO_START_DIR)/dinant_dmp.def --change-start $(SPARE_CHANGE_START) \
		--change-def $(SPARE_CHANGE_DEF) $(SPARE_LEFS:%=--lef %) --modules $(ECO_DIR)/module.tsv \
		--map $(ECO_DIR)/change_map.tsv --spread 2 --output $@ | tee $(ECO_STAGE_DIR)/plan.log

# Spare stage
# The routing layers are the flow's settings and the platform's, and the fill is the flow's, in every flavour.
SPARE_ROUTING = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4
SPARE_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) SPARE_START_DB=$(SPARE_START_DB) SPARE_CENTRES=$(SPARE_CENTRES) \
	SPARE_MODULE_TABLE=$(ECO_DIR)/module.tsv SPARE_REPORT_DIR=$(ECO_STAGE_DIR) SPARE_OUT_DB=$(RESULTS)/5_route.odb \
	$(SPARE_ROUTING) FILL_CELLS="$(SPARE_FILL_CELLS)"
SPARE_INPUTS := $(ECO_START_DIR)/dinant_dmp.def $(SPARE_CENTRES) $(SPARE_SOURCE_RESULTS)/5_route.sdc \
	$(SPARE_SOURCE_RESULTS)/scan_chains.txt $(ECO_DIR)/spares.tcl $(ECO_DIR)/module.tsv $(LAYOUT_SETTINGS) tools/eco.mk
$(BUILD)/stamps/spares: stamp_settings = $(THREADS)
$(BUILD)/stamps/spares: $(SPARE_INPUTS) FORCE
	$(content_stamp)
spares: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(BUILD)/stamps/spares
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	@mkdir -p $(RESULTS) $(ECO_STAGE_DIR)
	cp $(SPARE_SOURCE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	cp $(SPARE_SOURCE_RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt
	$(SPARE_SETTINGS) $(ECO_COMMAND) $(ECO_DIR)/spares.tcl > $(ROUTE_LOG) 2>&1 || (tail -30 $(ROUTE_LOG); false)
	@grep '^spares:' $(ROUTE_LOG)

# Distance and sizing check, and the spare table for the hand-off
SPARE_CHECK_DIR := $(BUILD_ROOT)/checks/spares
SPARE_TABLE := $(SPARE_CHECK_DIR)/dinant_dmp_spares.csv
spare-check: $(SPARE_TABLE)
$(SPARE_TABLE): $(FINAL_DIR)/dinant_dmp.def $(SPARE_CHANGE_START) $(SPARE_CHANGE_DEF) $(ECO_DIR)/module.tsv \
		$(ECO_DIR)/change_map.tsv scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/check_spares.py --def $(FINAL_DIR)/dinant_dmp.def --change-start $(SPARE_CHANGE_START) \
		--change-def $(SPARE_CHANGE_DEF) $(SPARE_LEFS:%=--lef %) --modules $(ECO_DIR)/module.tsv \
		--map $(ECO_DIR)/change_map.tsv --radius 40 --report $(SPARE_CHECK_DIR)/report.txt --table $@.new \
		2>&1 | tee $(SPARE_CHECK_DIR)/check.log
	mv $@.new $@

# Spare table beside the hand-off views
VIEWS_HANDOFF_EXTRA := $(BUILD_ROOT)/views/handoff/dinant_dmp_spares.csv
$(BUILD_ROOT)/views/handoff/dinant_dmp_spares.csv: $(SPARE_TABLE)
	@mkdir -p $(@D)
	@{ echo '# Generated by `make views` from the routed layout (scripts/check_spares.py). Do not edit.'; cat $<; } > $@
	@echo "views: copied $< to $@ for the top"

# Pictures of the layout with the spares marked
picture: $(FINAL_DIR)/dinant_dmp.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ECO_DEF=$(FINAL_DIR)/dinant_dmp.def \
		ECO_PICTURE=$(FINAL_DIR)/cells.png openroad -no_init -exit eco/eco1/picture.tcl > $(FINAL_DIR)/cells.log 2>&1 \
		|| (tail -20 $(FINAL_DIR)/cells.log; false)
	python3 scripts/mark_cells.py --def $(FINAL_DIR)/dinant_dmp.def --picture $(FINAL_DIR)/cells.png \
		--mark '^spare_m[0-9]+_flop=red' --mark '^spare_=yellow' --width 640 --output $(PICTURE_PREFIX)cells.png
	convert $(FINAL_DIR)/dinant_dmp.png -resize 320x -colors 32 PNG8:$(PICTURE_PREFIX)routed.png
