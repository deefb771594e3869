# Scan shift mode

# Tester clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

# Hold every scan flip-flop on its scan input and open every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc

# Scan enable
set_input_delay {*}$core_arrival -max 1000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
