# Functional mode

# Core clock
create_clock -name clk_core -period 678 [get_ports clk_core]

# Register clock
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

# Hold the clock gates and scan flip-flops in mission mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc

# Scan outputs
# The tester samples scan_out only in shift mode, so their functional paths are not timed.
set_false_path -to [get_ports {scan_out[*]}]

# Scan inputs
# With scan_en held at 0 the scan flip-flops take their data inputs, so nothing from scan_in is sampled. The pins
# are held rather than cut, because the library times SI whatever SE holds and a cut leaves each chain's first SI
# pin as an unconstrained endpoint.
set_case_analysis 0 [get_ports {scan_in[*]}]
