# Clock margins, port budgets and crossings of both modes

# Clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set reg_arrival [at_mean_arrival clk_reg]

# Framer inputs
set framer_inputs [get_ports {rx_data[*] rx_valid[*] rx_frame_start[*] rx_cm[*]}]
set_input_delay {*}$core_arrival -max 250 $framer_inputs
set_input_delay {*}$core_arrival -min 0 $framer_inputs

# Analyzer outputs
set analyzer_outputs [get_ports {tx_data[*] tx_valid[*] tx_event[*]}]
set_output_delay {*}$core_arrival -max 340 $analyzer_outputs
set_output_delay {*}$core_arrival -min 0 $analyzer_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_arrival -max 2200 $register_inputs
set_input_delay {*}$reg_arrival -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_arrival -max 2200 $register_outputs
set_output_delay {*}$reg_arrival -min 0 $register_outputs

# Scan ports
# Chain 31 holds the register clock's flip-flops, the others the core clock's. The tester takes a fifth of the
# 5 ns shift period on each side.
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 1000 [get_ports $core_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_arrival -max 1000 [get_ports $core_outputs]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_outputs]
set_input_delay {*}$reg_arrival -max 1000 [get_ports {scan_in[31]}]
set_input_delay {*}$reg_arrival -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$reg_arrival -max 1000 [get_ports {scan_out[31]}]
set_output_delay {*}$reg_arrival -min 0 [get_ports {scan_out[31]}]

# Register to core crossing
# The core samples the held address and data two core edges after the request's first synchronizer stage can see it,
# so bound the path at two core periods less 150 ps for the request's own wire and resolution time.
set_max_delay -ignore_clock_latency 1200 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks; the bound above replaces it.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Core to register crossing
# The register side takes the read data two register edges after the acknowledge reaches its synchronizer, which leaves
# 8 ns, so bound the path at one register period to keep its wires short.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold is not checked across the asynchronous clocks; the bound above replaces it.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Asynchronous resets
# Each reset pin feeds only its two-flop synchronizer, so bound it at one core period instead of a clocked budget.
set_max_delay -ignore_clock_latency 678 -from [get_ports {rst_core_n rst_reg_n}]
# The reset pins are asynchronous, so they have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
