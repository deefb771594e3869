# Layout checks beyond sign-off

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_CHECKS_DIR ?= build/checks_layout
LAYOUT_CHECKS_NETLIST ?= build/route/final/dinant_dmp.v
LAYOUT_CHECKS_DEF ?= build/route/final/dinant_dmp.def
LAYOUT_CHECKS_PARASITICS ?= build/route/signoff_full/parasitics
LAYOUT_CHECKS_THREADS ?= 4
LAYOUT_CHECKS_MACROS ?= 24
LAYOUT_CHECKS_CORNERS := SS FF
LAYOUT_CHECKS_LEFS = $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
LAYOUT_CHECKS_TIMING_INPUTS = $(LAYOUT_CHECKS_NETLIST) constraints/func.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl \
	$(foreach corner,$(LAYOUT_CHECKS_CORNERS),$(LAYOUT_CHECKS_PARASITICS)/$(corner).spef)
LAYOUT_CHECKS_RECORDS = $(foreach corner,$(LAYOUT_CHECKS_CORNERS),$(LAYOUT_CHECKS_DIR)/$(corner)/sinks.tsv \
	$(LAYOUT_CHECKS_DIR)/$(corner)/paths.tsv)

MODEL_CHECK_VIEWS ?= build/views
MODEL_CHECK_DIR ?= $(MODEL_CHECK_VIEWS)/model_check
MODEL_CHECK_CORNERS ?= SS FF
# A corner's model can be swapped, for example MODEL_CHECK_MODEL_SS=build/views/dinant_dmp_FF.lib.
MODEL_CHECK_MODELS = $(foreach corner,$(MODEL_CHECK_CORNERS),\
	$(corner)=$(or $(MODEL_CHECK_MODEL_$(corner)),$(MODEL_CHECK_VIEWS)/dinant_dmp_$(corner).lib))

# Keep the including Makefile's default goal
layout_checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: layout-checks clock-check cell-share clock-report layout-timing-inputs model-check model-check-lost-nets
.DELETE_ON_ERROR:

# Fail on a missing input
# A record from an earlier run would otherwise stand in for an input that has gone.
layout-timing-inputs:
	@for input in $(LAYOUT_CHECKS_TIMING_INPUTS); do \
		test -f $$input || { echo "layout checks: no input $$input"; echo "layout checks: FAIL"; exit 1; }; \
	done

# Note the chosen inputs
# The file is rewritten only when the choice changes, so that another netlist or SPEF folder is timed again
# even where it is older than the records.
$(LAYOUT_CHECKS_DIR)/inputs.txt: layout-timing-inputs
	@mkdir -p $(@D)
	@echo "$(LAYOUT_CHECKS_NETLIST) $(LAYOUT_CHECKS_PARASITICS)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Time one corner
$(LAYOUT_CHECKS_DIR)/%/sinks.tsv $(LAYOUT_CHECKS_DIR)/%/paths.tsv: scripts/clock_check.tcl $(LAYOUT_CHECKS_DIR)/inputs.txt \
		$(wildcard $(LAYOUT_CHECKS_TIMING_INPUTS))
	@mkdir -p $(@D)
	@rm -f $(@D)/sinks.tsv $(@D)/paths.tsv
	@{ CORNER=$* NETLIST=$(LAYOUT_CHECKS_NETLIST) SPEF=$(LAYOUT_CHECKS_PARASITICS)/$*.spef OUTPUT=$(@D) \
		sta -no_splash -threads $(LAYOUT_CHECKS_THREADS) -exit scripts/clock_check.tcl \
		&& echo 0 > $(@D)/sta.status || echo $$? > $(@D)/sta.status; } 2>&1 \
		| tee $(@D)/sta.log | { grep '^clock timing' || true; }
	@test "$$(cat $(@D)/sta.status)" = 0 \
		|| { echo "clock timing $*: sta exited $$(cat $(@D)/sta.status), see $(@D)/sta.log"; rm -f $(@D)/sinks.tsv $(@D)/paths.tsv; false; }

# Clock skew and insertion
clock-check: layout-timing-inputs $(LAYOUT_CHECKS_RECORDS)
	@python3 scripts/clock_check.py --build $(LAYOUT_CHECKS_DIR) --corners $(LAYOUT_CHECKS_CORNERS) \
		--macros $(LAYOUT_CHECKS_MACROS)

# Hold buffer and SLVT shares
cell-share:
	@python3 scripts/cell_share.py --def $(LAYOUT_CHECKS_DEF) --lef $(LAYOUT_CHECKS_LEFS) \
		--output $(LAYOUT_CHECKS_DIR)/cell_share.txt

# SRAM clock report
# The leads are the specification's range for the SRAM clock pins against their write and read-address registers,
# and the capture lag its bound on the read-data capture registers at SS.
CLOCK_LEAD_MIN_PS := -15
CLOCK_LEAD_MAX_PS := 30
CLOCK_CAPTURE_LAG_MIN_PS := -15
clock-report: layout-timing-inputs $(LAYOUT_CHECKS_RECORDS)
	@python3 scripts/clock_report.py --build $(LAYOUT_CHECKS_DIR) --corners $(LAYOUT_CHECKS_CORNERS) \
		--macros $(LAYOUT_CHECKS_MACROS) --lead-min $(CLOCK_LEAD_MIN_PS) --lead-max $(CLOCK_LEAD_MAX_PS) \
		--capture-lag-min $(CLOCK_CAPTURE_LAG_MIN_PS) \
		--output $(LAYOUT_CHECKS_DIR)/clock_report.txt

# Time the timing model and the routed netlist under the same port budgets
# The netlist goes first at each corner, because the model session takes its reference arrivals.
model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	@rm -f $(MODEL_CHECK_DIR)/*.tsv $(MODEL_CHECK_DIR)/model_check.txt
	@for pair in $(MODEL_CHECK_MODELS); do \
		corner=$${pair%%=*}; \
		for view in netlist model; do \
			log=$(MODEL_CHECK_DIR)/$${view}_$$corner.log; \
			MODEL_CHECK_VIEW=$$view MODEL_CHECK_CORNER=$$corner MODEL_CHECK_MODEL=$${pair#*=} \
				MODEL_CHECK_VIEWS=$(MODEL_CHECK_VIEWS) MODEL_CHECK_OUTPUT=$(MODEL_CHECK_DIR) \
				PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
				sta -no_splash -threads $(LAYOUT_CHECKS_THREADS) -exit scripts/model_check.tcl > $$log 2>&1 \
				&& status=0 || status=$$?; \
			grep '^model check' $$log || true; \
			test $$status -eq 0 || { echo "model check: sta exited $$status, see $$log"; echo "model check: FAIL"; exit 1; }; \
		done; \
	done
	@python3 scripts/model_check.py --output $(MODEL_CHECK_DIR) --corners $(MODEL_CHECK_CORNERS) \
		--sdc $(MODEL_CHECK_VIEWS)/constraints/interfaces.sdc

# Run every check, even after a failure
layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-check || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cell-share || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-check || status=1; \
	if [ $$status -eq 0 ]; then echo "layout checks: PASS"; else echo "layout checks: FAIL"; fi; \
	exit $$status

# Model check on a SPEF with five nets taken out, which must fail
model-check-lost-nets:
	MODEL_CHECK_VIEWS=$(MODEL_CHECK_VIEWS) CASE_BUILD=$(BUILD_ROOT)/checks/model_check_lost_nets \
		sh tests/cases/model_check/lost_nets.sh

.DEFAULT_GOAL := $(layout_checks_default_goal)
