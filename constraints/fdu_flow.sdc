# Kildare-FDU implementation constraints

# Core clock at the faster grade's 7.5 ns (func133), so placement, the
# clock tree and repair work against the shorter of the two functional
# periods; func at 8.333 ns has the same paths with more time
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Output clock, 100 MHz
create_clock -name out_clk -period 10.0 [get_ports out_clk]
set_clock_uncertainty -setup 0.30 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

source constraints/fdu_common.tcl

# Scan enable and test mode stay free here, so placement and repair see
# the shift and bypass paths at the functional periods as well. Both are
# static in the sign-off modes, so they count from the mean clock arrival
# and hold repair does not delay every scan enable pin.
set_input_delay {*}$core_arrival 0.0 [get_ports {scan_en test_mode}]

# The scan enable and the test mode are static in every sign-off mode
# (case analysis), and the tester holds them for many cycles around a
# change. Here they are bounded by one out_clk period, 10 ns, so their
# broadcast trees stay buffered while repair does not chase the 7.5 ns
# core_clk period or the 7.0 ns crossing bound on them.
set_max_delay 10.0 -from [get_ports {scan_en test_mode}]

# Room for the metal-only change. The weight-slot logic of the ECO
# revision, made of spare gates, lies on the paths into the weight SRAMs'
# enables and addresses; in release 1.2 it added 1.18 ns to them, and the
# ECO script cannot repair timing. Here those paths are bounded by 6.0 ns,
# so the base keeps 1.5 ns of the 7.5 ns period for the change.
set_max_delay 6.0 -to [get_pins {u_weight_store.u_wt_ram*.u_macro/A_MEN u_weight_store.u_wt_ram*.u_macro/A_WEN u_weight_store.u_wt_ram*.u_macro/A_ADDR*}]
