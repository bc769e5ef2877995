# Kildare-FDU functional mode of the 120 MHz part

# Core clock, 120 MHz
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Output clock, 100 MHz
create_clock -name out_clk -period 10.0 [get_ports out_clk]
set_clock_uncertainty -setup 0.30 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# Hold the scan enable and the test mode off, so the clock gates, the
# scan multiplexers and the reset synchronizers take their functional paths
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fdu_common.tcl
