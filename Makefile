# Dinant-DMP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS := 8

# Configuration
# The three-channel block builds under build/. VARIANT=x4 builds the four-channel derivative with NUM_CHANNELS = 4
# under build/x4, with its own outline, sign-off configuration and committed views.
VARIANT ?=
ifeq ($(VARIANT),x4)
# The RTL, model and testbench of the four-channel derivative are copies under build/x4/source with the patches
# of its releases 2.1 to 2.3 applied, which add the EVENTS register and its clear.
BUILD_ROOT := build/x4
SIGNOFF_NAME := dinant_dmp_x4
LAYOUT_CONFIG := flow/config_x4.mk
SOURCE_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/spares/*.patch)) \
	$(sort $(wildcard eco/eco2/*.patch))
ECO_SOURCE := $(BUILD_ROOT)/source
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.v)))
RTL_DEFINES := DINANT_DMP_CHANNELS=4
CHANNELS_BUILT := 4
SRAM_COUNT := 32
VIEWS_COMMITTED ?= views/x4
PICTURE_PREFIX := runs/x4_
CLOCK_OFFSETS_TABLE := flow/clock_offsets_x4.tsv
CHECKS_XCHECK_BENCH := $(ECO_SOURCE)/tests/xcheck/x_check_tb.sv
# The four-channel sign-off runs on 8 cores, so that its peak memory stays within the machine's 48 GB.
SIGNOFF_JOBS := -j 8
else ifeq ($(VARIANT),)
BUILD_ROOT := build
SIGNOFF_NAME := dinant_dmp
LAYOUT_CONFIG := flow/config.mk
RTL_DEFINES :=
CHANNELS_BUILT := 3
SRAM_COUNT := 24
VIEWS_COMMITTED ?= views
PICTURE_PREFIX := runs/
CLOCK_OFFSETS_TABLE :=
SIGNOFF_JOBS :=
else
$(error VARIANT is empty for the three-channel block or x4 for the four-channel one, not '$(VARIANT)')
endif
LAYOUT_SETTINGS := $(sort flow/config.mk $(LAYOUT_CONFIG))

# Installed flow, unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := $(BUILD_ROOT)/flow
SYNTH_DIR := $(BUILD)/synth
ORFS_DIR := $(BUILD)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/dinant_dmp/base
PLACED_DIR := $(BUILD)/placed
EQUIV_DIR := $(BUILD)/equiv
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_VT ?= L SL
# Keep RVT out of placement
# The timing-driven placer's sizing moved most cells to RVT on slack estimated before the scan chains are
# stitched, which cost 82 ps of worst slack at placement. RVT stays loaded for a swap by slack after routing.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

include tools/flow.mk

.PHONY: all flow synth floorplan place report check equiv equiv-final check-routed early-signoff ci-flow ci signoff picture cts route final check-final clean help FORCE
all: flow
flow: check

# Stage hashes
# Each stamp is rewritten only when the content of its inputs or settings changes, so a stage is redone on content,
# not dates.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's/ .*//'; echo "$(stamp_settings)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc constraints/interfaces.sdc
FLOORPLAN_INPUTS := $(SYNTH_DIR)/dinant_dmp.v $(LAYOUT_SETTINGS) tools/flow.mk constraints/func.sdc constraints/interfaces.sdc \
	flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(LAYOUT_SETTINGS) flow/scan_stitch.tcl
REPORT_INPUTS := $(RESULTS)/3_place.odb flow/report_place.tcl flow/picture.tcl constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(LAYOUT_SETTINGS) flow/route.mk flow/clock_trunk.tcl flow/cts_post.tcl flow/clock_balance.tcl \
	constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc $(CLOCK_OFFSETS_TABLE)
ROUTE_INPUTS := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(LAYOUT_SETTINGS) flow/route.mk flow/route_layers.tcl flow/global_route_pre.tcl $(ROUTE_HOOKS) \
	constraints/func.sdc constraints/interfaces.sdc
FINAL_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/route.mk flow/final_rc.tcl flow/final_outputs.tcl flow/picture.tcl \
	flow/report_stage.tcl constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc

$(BUILD)/stamps/synth: stamp_settings = $(SYNTH_VT) $(RTL_DEFINES)
$(BUILD)/stamps/floorplan: stamp_settings = $(FLOW_DONT_USE) $(THREADS)
$(BUILD)/stamps/place: stamp_settings = $(FLOW_DONT_USE) $(THREADS)
$(BUILD)/stamps/synth: $(SYNTH_INPUTS) FORCE
	$(content_stamp)
$(BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)
$(BUILD)/stamps/place: $(PLACE_INPUTS) FORCE
	$(content_stamp)
$(BUILD)/stamps/report: $(REPORT_INPUTS) FORCE
	$(content_stamp)
$(BUILD)/stamps/cts $(BUILD)/stamps/route $(BUILD)/stamps/final: stamp_settings = $(FLOW_DONT_USE) $(THREADS) $(TREE_BUILDER_ARGS)
$(BUILD)/stamps/cts: $(CTS_INPUTS) FORCE
	$(content_stamp)
$(BUILD)/stamps/route: $(ROUTE_INPUTS) FORCE
	$(content_stamp)
$(BUILD)/stamps/final: $(FINAL_INPUTS) FORCE
	$(content_stamp)

# Synthesis
synth: $(SYNTH_DIR)/dinant_dmp.v
$(SYNTH_DIR)/dinant_dmp.v: $(BUILD)/stamps/synth
	@echo "synthesis: $(words $(RTL_FILES)) files"
	$(SYNTH_COMMAND) > $(SYNTH_DIR).log 2>&1 || (tail -20 $(SYNTH_DIR).log; false)
	@grep -E "FLOW-040|Warning" $(SYNTH_DIR).log || true
	@cat $(SYNTH_DIR)/area.rpt
	grep -E '^  [A-Za-z0-9_]+ +\S+ +\($$' $@ | awk '{print $$2}' | sed 's/^\\//; s/^g_slice\[[0-9]\]/g_slice[*]/' \
		| awk -F. '{ if ($$1 ~ /^g_slice/) unit = (NF > 3) ? $$1 "." $$2 "." $$3 : $$1 "." $$2; \
			else unit = (NF > 1) ? $$1 : "(top)"; count[unit]++ } \
			END { for (unit in count) printf "%8d %s\n", count[unit], unit }' \
		| sort -k2 > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Floorplan, macros, taps and grid
# The netlist and SDC go in under the open flow's names, so its own synthesis step never runs.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(BUILD)/stamps/floorplan $(SYNTH_DIR)/dinant_dmp.v
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	cp $(SYNTH_DIR)/dinant_dmp.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc floorplan

# Placement, restarting from the saved floorplan
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(BUILD)/stamps/place
	rm -f $(RESULTS)/3_*
	$(LAYOUT_MAKE) $(foreach file,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_2_floorplan_macro.odb \
		2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc,-o $(CURDIR)/$(RESULTS)/$(file)) place

# Stages that a later stage takes as they stand
PLACE_RESULTS := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_2_floorplan_macro.odb \
	2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc 3_1_place_gp_skip_io.odb \
	3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc
CTS_RESULTS := $(PLACE_RESULTS) 4_1_cts.odb 4_cts.odb 4_cts.sdc
ROUTE_RESULTS := $(CTS_RESULTS) 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
keep_results = $(foreach file,$(1),-o $(CURDIR)/$(RESULTS)/$(file))

# Timing, clock tree and cell mix of a saved stage, one mode and corner at a time
define stage_report
	@mkdir -p $(ROUTE_DIR)/reports
	for mode in func shift; do for corner in slow fast; do \
		STAGE=$(1) STAGE_MODE=$$mode STAGE_CORNER=$$corner STAGE_DB=$(RESULTS)/$(2).odb STAGE_REPORT_DIR=$(ROUTE_DIR)/reports \
			PLATFORM_DIR=$(PLATFORM_DIR) $(STAGE_REPORT_COMMAND) > $(ROUTE_DIR)/reports/$(1)_$${mode}_$$corner.log 2>&1 \
			|| (tail -20 $(ROUTE_DIR)/reports/$(1)_$${mode}_$$corner.log; false); \
		cat $(ROUTE_DIR)/reports/summary_$(1)_$${mode}_$$corner.txt; \
	done; done
endef

# Clock tree, restarting from the saved placement
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(BUILD)/stamps/cts
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ROUTE_LAYOUT_MAKE) $(call keep_results,$(PLACE_RESULTS)) cts
	$(call stage_report,cts,4_cts)

# Global and detailed routing with antenna repair and fill cells, restarting from the saved tree
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(BUILD)/stamps/route
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ROUTE_LAYOUT_MAKE) $(call keep_results,$(CTS_RESULTS)) route
	$(call stage_report,route,5_route)

# Final report, GDS, DEF, netlist and picture, restarting from the saved routing
ROUTE_DIR := $(BUILD_ROOT)/route
FINAL_DIR := $(ROUTE_DIR)/final
final: $(FINAL_DIR)/dinant_dmp.def
$(FINAL_DIR)/dinant_dmp.def: $(BUILD)/stamps/final
	rm -f $(RESULTS)/6_*
	$(ROUTE_LAYOUT_MAKE) $(call keep_results,$(ROUTE_RESULTS)) finish
	@mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/dinant_dmp.gds
	FINAL_DB=$(RESULTS)/6_final.odb FINAL_DIR=$(FINAL_DIR) $(FINAL_OUTPUTS_COMMAND) > $(FINAL_DIR)/outputs.log 2>&1 \
		|| (tail -20 $(FINAL_DIR)/outputs.log; false)
	QT_QPA_PLATFORM=offscreen PLACED_DIR=$(FINAL_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || (tail -20 $(FINAL_DIR)/picture.log; false)
	$(call stage_report,final,6_final)

# Placed timing in both modes, DEF and picture
report: $(PLACED_DIR)/dinant_dmp.def
$(PLACED_DIR)/dinant_dmp.def: $(BUILD)/stamps/report
	@mkdir -p $(PLACED_DIR)
	for mode in shift func; do \
		MODE=$$mode PLACED_DB=$(RESULTS)/3_place.odb PLACED_DIR=$(PLACED_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
			$(PLACE_REPORT_COMMAND) > $(PLACED_DIR)/report_$$mode.log 2>&1 || (tail -30 $(PLACED_DIR)/report_$$mode.log; false); \
		cat $(PLACED_DIR)/summary_$$mode.txt; \
	done
	QT_QPA_PLATFORM=offscreen PLACED_DIR=$(PLACED_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -exit flow/picture.tcl > $(PLACED_DIR)/picture.log 2>&1 || (tail -20 $(PLACED_DIR)/picture.log; false)

# Floorplan and scan targets
check: $(PLACED_DIR)/dinant_dmp.def
	python3 scripts/check_floorplan.py --def $(PLACED_DIR)/dinant_dmp.def --config $(LAYOUT_SETTINGS)

# Equivalence of a netlist with scan against the RTL
# The placed netlist is proved after placement and the final one, with its tree and repair buffers, after routing.
EQUIV_NETLIST = $(PLACED_DIR)/dinant_dmp.v
EQUIV_STAGE = placed
define equiv_recipe
	@echo "equivalence: writing the reference from $(words $(RTL_FILES)) RTL files"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(EQUIV_REFERENCE_COMMAND) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; false)
	@echo "equivalence: copying the $(EQUIV_STAGE) netlist without scan_out"
	$(EQUIV_NETLIST_COMMAND) $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	@if sed -n '1,/;/p' $(EQUIV_DIR)/inputs/netlist.v | grep -q scan_out || ! grep -q '^ wire \[31:0\] scan_out;' $(EQUIV_DIR)/inputs/netlist.v; then \
		echo "equivalence: scan_out was not taken off the netlist copy"; false; fi
	@echo "equivalence: proving the $(EQUIV_STAGE) netlist equal to the RTL"
	start=$$(date +%s); status=0; { $(EQUIV_COMMAND); } > $(CURDIR)/$(EQUIV_DIR)/run.log 2>&1 || status=$$?; cd $(CURDIR); \
		tail -5 $(EQUIV_DIR)/run.log; echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; test $$status -eq 0
endef

equiv: $(PLACED_DIR)/dinant_dmp.def
	$(equiv_recipe)

equiv-final: EQUIV_DIR = $(BUILD)/equiv_final
equiv-final: EQUIV_NETLIST = $(FINAL_DIR)/dinant_dmp.v
equiv-final: EQUIV_STAGE = final
equiv-final: $(FINAL_DIR)/dinant_dmp.def
	$(equiv_recipe)

# Early sign-off of the placed layout's constraints and taps
EARLY_DIR := $(BUILD)/signoff_early
early-signoff: $(PLACED_DIR)/dinant_dmp.def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACED_DIR)/dinant_dmp.def --out $(EARLY_DIR) > $(EARLY_DIR).log 2>&1 \
		|| (cat $(EARLY_DIR).log; false)
	@cat $(EARLY_DIR).log
	@if grep -q "^FAIL" $(EARLY_DIR).log || ! tail -1 $(EARLY_DIR).log | grep -q "^SIGNOFF PARTIAL"; then \
		echo "early sign-off: failed"; false; fi

# Floorplan, utilization and scan targets of the routed layout
check-routed: $(FINAL_DIR)/dinant_dmp.def
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/dinant_dmp.def --config $(LAYOUT_SETTINGS) --final \
		--name $(SIGNOFF_NAME) --pending tb/pending

# Final timing and router violations against the pending list
ROUTE_LOG ?= $(ORFS_DIR)/logs/asap7/dinant_dmp/base/5_2_route.log
ROUTE_DRC_REPORT ?= $(ORFS_DIR)/reports/asap7/dinant_dmp/base/5_route_drc.rpt
check-final: $(FINAL_DIR)/dinant_dmp.def
	python3 scripts/check_final.py --reports $(ROUTE_DIR)/reports --route-log $(ROUTE_LOG) \
		--drc-report $(ROUTE_DRC_REPORT) --pending tb/pending

# Flow for CI, from a clean build folder
# Each step runs in its own make call so that its progress and failure show by name.
CI_STEPS := synth floorplan place report early-signoff check equiv cts route final check-final check-routed equiv-final views
# Patched copies of the RTL, model and testbench
ifneq ($(SOURCE_PATCHES),)
CI_STEPS := sources $(CI_STEPS)
SOURCE_ORIGINALS := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/models/*.v model/*.py model/*.rst tests/xcheck/*.sv))
.PHONY: sources
sources: $(ECO_SOURCE)/stamp
$(ECO_SOURCE)/stamp: $(SOURCE_PATCHES) $(SOURCE_ORIGINALS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(SOURCE_ORIGINALS) $(ECO_SOURCE)/
	for patch in $(SOURCE_PATCHES); do \
		echo "sources: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@
$(RTL_FILES): $(ECO_SOURCE)/stamp ;
endif
ci-flow:
	@echo "ci-flow: removing $(BUILD) and the routed reports and products"
	rm -rf $(BUILD) $(ROUTE_DIR)/reports $(FINAL_DIR)
	@start=$$(date +%s); \
	for step in $(CI_STEPS); do \
		echo "ci-flow: $$step started at $$(( $$(date +%s) - start )) s"; \
		$(MAKE) --no-print-directory $$step || { echo "ci-flow: $$step failed"; exit 1; }; \
	done; \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

# Small layout picture for the README
picture: $(PLACED_DIR)/dinant_dmp.def
	convert $(PLACED_DIR)/dinant_dmp.png -resize 320x -colors 32 PNG8:$(PICTURE_PREFIX)placed.png
	convert $(FINAL_DIR)/dinant_dmp.png -resize 320x -colors 32 PNG8:$(PICTURE_PREFIX)routed.png

# Scan shift and reset checks on the flow's netlists
CHECKS_RESULTS := $(RESULTS)
CHECKS_X_NETLIST := $(FINAL_DIR)/dinant_dmp.v
CHECKS_DIR ?= $(BUILD_ROOT)/checks
CHECKS_CHANNELS := $(CHANNELS_BUILT)
include tools/own_checks.mk

# Whole sign-off of a clean build, then the project's own checks
# The checks after the sign-off command run whatever its verdict, and the target fails if any of them fails.
SIGNOFF_FULL_DIR := $(BUILD_ROOT)/signoff/full
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
LAYOUT_CHECKS_PARASITICS := $(SIGNOFF_FULL_DIR)/parasitics
LAYOUT_CHECKS_DIR ?= $(BUILD_ROOT)/checks_layout
LAYOUT_CHECKS_NETLIST ?= $(FINAL_DIR)/dinant_dmp.v
LAYOUT_CHECKS_DEF ?= $(FINAL_DIR)/dinant_dmp.def
LAYOUT_CHECKS_MACROS ?= $(SRAM_COUNT)
MODEL_CHECK_VIEWS ?= $(BUILD_ROOT)/views
VIEWS_DIR ?= $(BUILD_ROOT)/views
include checks.mk

# Clock tree corrections for the next layout
# The table gives, for each tap and clock gate, how far sign-off's extraction of this layout moved its registers
# against the placement estimate that the balancing step used. Run it after the clock check of a whole sign-off,
# or of a parasitics run given as LAYOUT_CHECKS_PARASITICS, and commit the table, which names CLOCK_OFFSETS_SOURCE.
CLOCK_OFFSETS_SOURCE ?= $(LAYOUT_CHECKS_PARASITICS)
.PHONY: clock-offsets
clock-offsets: clock-check
	@test -n "$(CLOCK_OFFSETS_TABLE)" || { echo "clock offsets: this configuration balances without a table"; false; }
	python3 scripts/clock_offsets.py --branches $(ORFS_DIR)/reports/asap7/dinant_dmp/base/clock_branches.tsv \
		--checks $(LAYOUT_CHECKS_DIR) --source "$(CLOCK_OFFSETS_SOURCE)" --output $(CLOCK_OFFSETS_TABLE)

# Hand-off views of the routed block
include tools/views.mk
include views.mk

signoff:
	mkdir -p $(BUILD_ROOT)/signoff
	$(MAKE) --no-print-directory ci-flow
	status=0; signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_FULL_DIR) > $(SIGNOFF_FULL_DIR).log 2>&1 || status=$$?; \
		grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)" $(SIGNOFF_FULL_DIR).log; \
		for check in scan-shift x-check layout-checks; do \
			$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
		done; \
		$(MAKE) --no-print-directory check-routed || status=1; \
		exit $$status

# Four-channel shortcuts
X4_TARGETS := sources flow synth place cts route final check-routed equiv-final views views-update signoff layout-checks \
	model-check scan-shift x-check picture ci-flow clock-offsets
$(addprefix x4-,$(X4_TARGETS)):
	$(MAKE) --no-print-directory VARIANT=x4 $(@:x4-%=%)

# Targets of both configurations
help:
	@echo "Three-channel block (build/):"
	@echo "  make flow | route | final     synthesis, floorplan and placement, tree and routing, GDS and reports"
	@echo "  make signoff                  clean build, whole sign-off of signoff/dinant_dmp.toml and the own checks"
	@echo "  make views | views-update     hand-off views, and their copy into views/"
	@echo "  make layout-checks            clock window, cell shares, clock report and timing model check"
	@echo "  make model-check | scan-shift | x-check"
	@echo "Four-channel derivative (build/x4/), the same targets with VARIANT=x4 or the x4- prefix:"
	@echo "  make x4-flow | x4-route | x4-final"
	@echo "  make x4-signoff               clean build, whole sign-off of signoff/dinant_dmp_x4.toml and the own checks"
	@echo "  make x4-views | x4-views-update"
	@echo "  make x4-layout-checks | x4-model-check | x4-scan-shift | x4-x-check"
	@echo "CI: make ci (every configuration)"

# Everything CI runs, in order
# The sign-off command judges the RTL, the bench and its mutants; the rest are the project's own steps. The
# four-channel derivative gets its patched sources, its bench and its flow through routing with the early sign-off.
SIGNOFF_CI_DIR := build/signoff/ci
SIGNOFF_CI_X4_DIR := build/x4/signoff/ci
ci:
	mkdir -p build/signoff build/x4/signoff
	@echo "ci: model self-test"
	python3 model/selftest.py
	@echo "ci: regenerating the test cases"
	python3 model/make_cases.py > build/make_cases.log 2>&1 || (tail -20 build/make_cases.log; false)
	python3 tests/cases/disable_counts/make_case.py >> build/make_cases.log 2>&1 || (tail -20 build/make_cases.log; false)
	git diff --exit-code --stat -- tests/cases
	@echo "ci: documents"
	for file in README.rst doc/*.rst runs/*.rst tests/cases/README.rst model/README.rst tools/README.rst; do \
		python3 -m docutils --halt=2 --report=2 $$file /dev/null; done
	@echo "ci: sign-off of the RTL, the bench, coverage and mutants"
	signoff run signoff/dinant_dmp.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_DIR) > $(SIGNOFF_CI_DIR).log 2>&1 \
		|| (cat $(SIGNOFF_CI_DIR).log; false)
	@cat $(SIGNOFF_CI_DIR).log
	@echo "ci: channel-count test"
	tests/run_channels.sh
	@echo "ci: flow"
	$(MAKE) --no-print-directory ci-flow
	@echo "ci: scan shift and reset checks"
	$(MAKE) --no-print-directory scan-shift x-check
	@echo "ci: timing models against the routed netlist"
	$(MAKE) --no-print-directory model-check
	@echo "ci: four-channel sign-off of the patched RTL and the bench"
	$(MAKE) --no-print-directory VARIANT=x4 sources
	signoff run signoff/dinant_dmp_x4.toml --only lock,design,bench --out $(SIGNOFF_CI_X4_DIR) > $(SIGNOFF_CI_X4_DIR).log 2>&1 \
		|| (cat $(SIGNOFF_CI_X4_DIR).log; false)
	@cat $(SIGNOFF_CI_X4_DIR).log
	@echo "ci: four-channel flow"
	$(MAKE) --no-print-directory VARIANT=x4 ci-flow
	@echo "ci: four-channel scan shift and reset checks"
	$(MAKE) --no-print-directory VARIANT=x4 scan-shift x-check
	@echo "ci: passed"

clean:
	rm -rf $(BUILD) $(ROUTE_DIR)

FORCE:
