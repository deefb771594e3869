# Synthesis of an ECO's layout patch

# Take the netlist to write, the patch file, its module and the module's parameters
set netlist [lindex $argv 0]
set patch_file [lindex $argv 1]
set top [lindex $argv 2]
set parameters {}
foreach parameter [lrange $argv 3 end] {
    lappend parameters -parameter $parameter
}
set kit $::env(PLATFORM_DIR)/lib/NLDM

# Read the LVT cells that the design's synthesis may use
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register under its own name and polarity, with no port buffers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer -none

# Map the module for area
read_rtl -top $top {*}$parameters $patch_file
synthesize
write_netlist -flat $netlist
report_cell_usage -flat
