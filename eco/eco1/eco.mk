# Sticky events ECO on release 2.0's routed database

ECO_DIR := eco/$(ECO_NAME)
include tools/eco.mk

# Start: release 2.0's routed database before fill, as make x4-route builds it
ECO_START_RESULTS := build/x4/flow/orfs/results/asap7/dinant_dmp/base
ECO_START_DB := $(ECO_START_RESULTS)/5_2_route.odb
ECO_START_DIR := $(BUILD_ROOT)/start
ECO_PATCH_DIR := $(BUILD)/patch
ECO_STAGE_DIR := $(BUILD)/eco
ROUTE_LOG := $(ECO_STAGE_DIR)/eco.log
ROUTE_DRC_REPORT := $(ECO_STAGE_DIR)/route_drc.rpt
CHECKS_SCAN_NETLIST := $(FINAL_DIR)/dinant_dmp.v
CHECKS_XCHECK_BENCH := $(ECO_SOURCE)/tests/xcheck/x_check_tb.sv
CI_STEPS := frozen-start sources synth start eco final check-final check-routed equiv-final views

.PHONY: frozen-start sources start eco

# Release 2.0, rebuilt unchanged
# The four-channel routed DEF and netlist must stay byte for byte those of release 2.0, whose checksums are
# committed beside the ECO.
frozen-start:
	$(MAKE) --no-print-directory VARIANT=x4 final
	cd build/x4/route/final && md5sum -c $(CURDIR)/$(ECO_DIR)/release20.md5

# Patched copies of the RTL, model and testbench
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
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

# Start database and its DEF for the frozen check
$(ECO_START_DB):
	$(MAKE) --no-print-directory VARIANT=x4 route
start: $(ECO_START_DIR)/dinant_dmp.def
$(ECO_START_DIR)/dinant_dmp.def: $(ECO_START_DB)
	@mkdir -p $(ECO_START_DIR)
	FINAL_DB=$(ECO_START_DB) FINAL_DIR=$(ECO_START_DIR) $(FINAL_OUTPUTS_COMMAND) > $(ECO_START_DIR)/outputs.log 2>&1 \
		|| (tail -20 $(ECO_START_DIR)/outputs.log; false)
	md5sum $(ECO_START_DIR)/dinant_dmp.def $(ECO_START_DIR)/dinant_dmp.v

# Layout patch, one netlist for each slice's page and one for the identifier
ECO_PAGES := 1 2 3 4
ECO_PATCH_NETLISTS := $(ECO_PAGES:%=$(ECO_PATCH_DIR)/events_patch_%.v) $(ECO_PATCH_DIR)/identifier_patch.v
$(ECO_PATCH_DIR)/events_patch_%.v: $(ECO_DIR)/layout_patch.v tools/eco_synth.tcl tools/eco.mk
	@mkdir -p $(@D)
	$(ECO_PATCH_COMMAND) $@ $< events_patch PAGE=$* > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep FLOW-040 $@.log
$(ECO_PATCH_DIR)/identifier_patch.v: $(ECO_DIR)/layout_patch.v tools/eco_synth.tcl tools/eco.mk
	@mkdir -p $(@D)
	$(ECO_PATCH_COMMAND) $@ $< identifier_patch > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep FLOW-040 $@.log

# ECO stage
# The routing layers are the flow's settings and the platform's, and the fill is the flow's, in every flavour.
ECO_ROUTING = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4
ECO_FILL_CELLS := $(foreach flavour,L SL R,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
	$(cell)_ASAP7_75t_$(flavour)))
# The stage's database takes the place of the flow's routed one, so the final stage, the reports and the views
# follow as for any layout.
# Hold is checked at FF on every flip-flop pin of a new or changed net, in both modes, and a pin under the margin
# gets a hold buffer, because the flow's repair after routing left its scan hops near +10 ps.
ECO_HOLD_MARGIN := 10
ECO_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) ECO_PATCH_DIR=$(ECO_PATCH_DIR) ECO_REPORT_DIR=$(ECO_STAGE_DIR) \
	ECO_START_DB=$(ECO_START_DB) ECO_CHAINS=$(ECO_START_RESULTS)/scan_chains.txt \
	ECO_CHAINS_OUT=$(RESULTS)/scan_chains.txt ECO_ROUTED_DB=$(ECO_STAGE_DIR)/routed.odb \
	ECO_OUT_DB=$(RESULTS)/5_route.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_ROUTING) FILL_CELLS="$(ECO_FILL_CELLS)" \
	FUNCTIONAL_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc
ECO_INPUTS := $(ECO_START_DB) $(ECO_START_RESULTS)/5_route.sdc $(ECO_START_RESULTS)/scan_chains.txt \
	$(ECO_PATCH_NETLISTS) $(ECO_DIR)/eco.tcl $(ECO_DIR)/eco_hold.tcl constraints/func.sdc constraints/shift.sdc \
	constraints/interfaces.sdc $(LAYOUT_SETTINGS) tools/eco.mk
$(BUILD)/stamps/eco: stamp_settings = $(THREADS) $(ECO_HOLD_MARGIN)
$(BUILD)/stamps/eco: $(ECO_INPUTS) FORCE
	$(content_stamp)
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(BUILD)/stamps/eco
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	@mkdir -p $(RESULTS) $(ECO_STAGE_DIR)
	cp $(ECO_START_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ECO_SETTINGS) $(ECO_COMMAND) $(ECO_DIR)/eco.tcl > $(ECO_STAGE_DIR)/eco.log 2>&1 \
		|| (tail -30 $(ECO_STAGE_DIR)/eco.log; false)
	@grep '^eco:' $(ECO_STAGE_DIR)/eco.log
	$(ECO_SETTINGS) $(ECO_COMMAND) $(ECO_DIR)/eco_hold.tcl >> $(ECO_STAGE_DIR)/eco.log 2>&1 \
		|| (tail -30 $(ECO_STAGE_DIR)/eco.log; false)
	@grep '^eco hold:' $(ECO_STAGE_DIR)/eco.log

# Pictures of the changed layout, with the new cells marked: EVENTS flip-flops red, hold buffers cyan, the rest
# yellow
picture: $(FINAL_DIR)/dinant_dmp.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ECO_DEF=$(FINAL_DIR)/dinant_dmp.def \
		ECO_PICTURE=$(FINAL_DIR)/cells.png openroad -no_init -exit $(ECO_DIR)/picture.tcl > $(FINAL_DIR)/cells.log 2>&1 \
		|| (tail -20 $(FINAL_DIR)/cells.log; false)
	python3 scripts/mark_cells.py --def $(FINAL_DIR)/dinant_dmp.def --picture $(FINAL_DIR)/cells.png \
		--mark 'u_regs\.events\[=red' --mark '^eco1_hold=cyan' --mark '^eco1_=yellow' --width 640 \
		--output $(PICTURE_PREFIX)cells.png
	convert $(FINAL_DIR)/dinant_dmp.png -resize 320x -colors 32 PNG8:$(PICTURE_PREFIX)routed.png
