# Kildare-FDU constraints shared by every mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock ports, driven by the chip's clock buffers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk out_clk}]

# Other ports, connected to neighbouring blocks on the same die
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {elem_data* elem_valid elem_last frame_sync}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {beam_ready core_rst_n out_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {test_mode scan_en scan_in*}]
set_load 0.015 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set out_arrival [at_mean_arrival out_clk]

# Element stream, west edge
set_input_delay {*}$core_arrival -max 3.75 [get_ports {elem_data* elem_valid elem_last}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {elem_data* elem_valid elem_last}]
set_output_delay {*}$core_arrival -max 4.2 [get_ports elem_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports elem_ready]

# Frame sync, north edge
set_input_delay {*}$core_arrival -max 4.5 [get_ports frame_sync]
set_input_delay {*}$core_arrival -min 0.0 [get_ports frame_sync]

# Beam stream, east edge
set_output_delay {*}$out_arrival -max 4.0 [get_ports {beam_data* beam_valid beam_last}]
set_output_delay {*}$out_arrival -min 0.0 [get_ports {beam_data* beam_valid beam_last}]
set_input_delay {*}$out_arrival -max 4.0 [get_ports beam_ready]
set_input_delay {*}$out_arrival -min 0.0 [get_ports beam_ready]

# Scan chains 0 to 6 on core_clk, south edge
set_input_delay {*}$core_arrival -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_arrival -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Scan chain 7 on out_clk, south edge
set_input_delay {*}$out_arrival -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$out_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$out_arrival -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$out_arrival -min 0.0 [get_ports {scan_out[7]}]

# The resets are asserted asynchronously and released through a
# synchronizer in their own domain, or through the test mode bypass.
# Bound the release so that it reaches every reset pin well inside one
# core_clk cycle of the faster grade: 6.0 ns leaves 1.5 ns of the 7.5 ns
# period of func133, more than the 0.25 ns setup uncertainty, and 2.333 ns
# of the 8.333 ns of func. Its hold has no meaning without a launching clock.
set_max_delay 6.0 -from [get_ports {core_rst_n out_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n out_rst_n}]

# FIFO Gray pointers, reset bridges and status counters cross from
# core_clk to out_clk only into synchronizers. Bound each crossing below
# the shortest functional period, core_clk's 7.5 ns in func133, so the
# bits of a Gray pointer reach the first stage within one write cycle in
# every mode; hold between unrelated clocks has no meaning.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]

# The read pointer, reset bridge and status from out_clk to core_clk,
# bounded and cut for hold for the same reasons
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]
