# Tool command lines

SYNTH_TOOL := /usr/local/bin/gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(SYNTH_VT)" RTL_DEFINES="$(RTL_DEFINES)" $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(RTL_FILES)

# Layout stages through the open flow's make, run by the layout tool
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	LAYOUT_CONFIG=$(LAYOUT_CONFIG) 	WORK_HOME=$(CURDIR)/$(ORFS_DIR) OPENROAD_EXE=$(LAYOUT_TOOL) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
# From the clock tree on, with the tree and routing settings
# The trunk's layers and the repair on extracted wires use the layout tool's own commands, so their hooks stay here.
# Its tree builder spends skew on timing unless -max_skew bounds it.
ROUTE_HOOKS := tools/trunk_layers.tcl tools/route_repair.tcl
TREE_BUILDER_ARGS := -max_skew 25
ROUTE_LAYOUT_MAKE = TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_repair.tcl \
	TREE_BUILDER_ARGS="$(TREE_BUILDER_ARGS)" $(subst $(CURDIR)/$(LAYOUT_CONFIG),$(CURDIR)/flow/route.mk,$(LAYOUT_MAKE))

# Placed timing, DEF and figures from the layout database
PLACE_REPORT_COMMAND = $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_place.tcl

# Timing, clock tree and cell mix of a saved stage
STAGE_REPORT_COMMAND = $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_stage.tcl

# Final DEF and netlist from the layout database
FINAL_OUTPUTS_COMMAND = $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/final_outputs.tcl

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs in its working folder, so they go one folder below it, the synthesis stages too.
# Without those stages as hints it found no relation between the registers in 10 minutes. The scan outputs are
# compared in no mode here, so they leave the reference and a copy of the netlist, and scan_en is held at 0.
EQUIV_TOOL := /usr/local/bin/eqcheck
EQUIV_LIBS = $(foreach flavour,LVT SLVT RVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQUIV_REFERENCE_COMMAND = $(SYNTH_TOOL) ref --top dinant_dmp $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	$(foreach define,$(RTL_DEFINES),-D $(define)) --threads $(THREADS) --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
EQUIV_NETLIST_COMMAND = sed -e '/^    scan_out,$$/d' -e 's/^ output \[31:0\] scan_out;$$/ wire [31:0] scan_out;/'
comma := ,
EQUIV_LIB_LIST = $(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS)))
define EQUIV_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'dinant_dmp'
verilog_design2_top: 'dinant_dmp'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_reg]
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB
EQUIV_WALL_S := 1800
EQUIV_COMMAND = cd $(EQUIV_DIR) && printf '%s\n' "$$EQUIV_JOB" > job.yaml && $(EQUIV_TOOL) --config job.yaml
