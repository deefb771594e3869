# Scan shift mode

# Tester clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

source constraints/interfaces.sdc

# Scan enable
# The tester drives scan_en with the scan inputs' budget, so it is timed to every SE and clock-gate TE pin rather
# than held at a constant, and the scan and data paths of the flip-flops are both timed at the shift period.
set_input_delay {*}$core_arrival -max 1000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
