# Synthesis of dinant_dmp

# Take the output folder, then the RTL files
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set kit $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# Read the slow corner of each flavour, cells first and the macro last for its other units
foreach flavour $::env(VT_LIST) {
    set tag [dict get {L LVT SL SLVT R RVT} $flavour]
    read_liberty $kit/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    read_liberty $kit/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
}
read_liberty $kit/fakeregfile_128x64.lib

# Bar the cells that layout or scan cannot take
# DFFHQx4 has no scan twin, and the scan flops go in by swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_reg_n}

# Group the cells by module while optimizing across the borders
set_keep_hierarchy -all -across

# Read the design and the functional constraints
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top dinant_dmp {*}$defines $rtl_files
set_thread_count 8
read_sdc -read_dir constraints -read_dir /opt/signoff constraints/func.sdc

# Build, keeping the inner stages as hints for the equivalence check
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/dinant_dmp.v

# Report
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
