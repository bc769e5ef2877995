# Flow settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set cell_lib_fast $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib

# SRAM macros, with the PDK's views: the flow platform's copy of the
# 512x64 Liberty states its outputs' max capacitance as 6.4e-14 pF
set macro_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set macro_lefs {}
set macro_libs_slow {}
set macro_libs_fast {}
foreach master $macro_masters {
    lappend macro_lefs $sram_dir/lef/$master.lef
    lappend macro_libs_slow $sram_dir/lib/${master}_$slow_corner.lib
    lappend macro_libs_fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Synthesis
set top fdu
set synthesis_period_ps 8333
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set insert_buffer {sg13g2_buf_1 A X}

# Cells that logic mapping leaves alone: clock gates come only from the
# RTL wrapper, scan flops only from scan replacement, delay cells only
# from hold repair
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
}

# Floorplan
set site CoreSite
set utilization 0.53
set aspect_ratio 1.6
set core_margin {10.08 11.34}

# Growth from the mapped netlist to the routed one: clock tree, repair
# buffers and sizing, on top of the scan flops, ties and hold cells that
# the floorplan counts itself
set growth_fraction 0.20
set hold_cell sg13g2_dlygate4sd3_1

# Outline fixed at RTL freeze as {width height} of the core in um. The
# routed block of run 002 measured 52.5% utilization on this core, within
# half a point of the planned 53%, so the outline in use was kept.
set core_size {2435.04 1523.34}

# Macro rows and channels, in um
set column_channel 100.0
set bank_channel 100.0
set weight_gap 40.0
set fifo_channel 100.0

# Halos in um: the pin edge stays narrow so capture registers sit at the
# pins, the other edges keep cells off the macro's supply straps
set halo_pin_edge 6.0
set halo_other_edge 12.0

# Room for the later change to the advance loop: padding in sites on
# each side of every advance control register, about 4,000 um2 in all
set advance_padding 10

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 4.0

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Power grid: Metal5 straps lie midway between rails (rows are 3.78 um),
# so the rails' via stacks to TopMetal1 pass beside them. A VDD and VSS
# pair every 30.24 um crosses every SRAM supply pin, the 38.8 um
# periphery pins too, and takes under a fifth of the Metal5 tracks.
# pdngen's offset places a strap's centre and its spacing runs edge to
# edge; an offset to the lower edge put a VSS strap over a VDD rail's
# via stack to TopMetal1 and shorted them on Metal5.
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 30.24
set metal5_strap_offset [expr {1.5 * 3.78}]
set metal5_strap_spacing [expr {3 * 3.78 - 2.2}]
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 13.6

# Placement
set place_density 0.62
set place_padding 1

# Spare cells for a metal-only change: one island mix, on a grid that
# puts every cell within spare_reach um of an island, and a denser block
# of islands around the registers that the weight slot reads. Every
# input is tied low, at most spare_tie_fanout loads a tie cell.
set spare_mix {
    sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2
    sg13g2_nand3_1 1 sg13g2_nand4_1 1 sg13g2_nor4_1 1 sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
    sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 1 sg13g2_antennanp 2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_reset_register {u_weight_store.access_read_north$_*}
set spare_pitch 200.0
set spare_reach 150.0
set spare_macro_clearance 15.0
# Rows farther than spare_reach less spare_block_margin um from every
# island get a hard placement blockage; at most spare_block_limit percent
# of the row length may be blocked
set spare_block_margin 5.0
set spare_block_limit 1.0
set spare_dense_registers {u_advance.early_* u_advance.weight_* u_parser.weight_*}
set spare_dense_grid {4 3}
set spare_dense_pitch 70.0
set spare_row_width 24.0
set spare_island_span 40.0

# Design repair: a net longer than this gets a buffer, which also keeps
# a routed Metal3 run from reaching the antenna limit at a small gate
set max_wire_length 500

# Clock tree: leaf clusters within the library's fanout limit of 8. A
# buffer every 400 um of Metal4 keeps the slew low, and the fewer stages
# keep the insertion delay of the far corner-turn banks under 2.7 ns.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_fanout_limit 8
set clock_cluster_diameter 60
set clock_buffer_distance 400

# Clock buffer sizing after the tree: leaf sizes, smallest first, the
# branch buffers' smaller size, and the margin in ns under each clock's
# latest register arrival that a smaller buffer must keep
set clock_leaf_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_branch_buffer sg13g2_buf_8
set clock_sizing_guard 0.02

# Useful skew for the SRAM read paths: the slack in ns that an SRAM's
# read paths must reach before its clock or its capture leaves are left
# alone, the most buffers put ahead of one capture leaf and the delay in
# ns that one such buffer adds, and how far in um an SRAM's own clock
# buffer may stand from the net that feeds it (one tree buffer spacing)
set clock_skew_margin 0.25
set clock_skew_stages 4
set clock_skew_stage_delay 0.13
set clock_skew_reach 400

# Skew budget in ns on placement parasitics, against the limit of 0.6 ns.
# Routed SRAM clock pins arrive 0.2 to 0.3 ns earlier than this estimate
# and the latest registers about 0.05 ns earlier (runs 020 and 021). With
# 0.43 ns the routed spread over registers and SRAM clock pins was
# 0.502 ns (run 021), so 0.47 ns leaves about 0.05 ns under the limit.
set clock_skew_budget 0.47

# Clock nets are routed on Metal4 and Metal5, so their estimate takes
# Metal4's resistance, under a third of the platform's default for clocks
set clock_wire_layer Metal4

# Repair margins after the tree, in ns. Sign-off's fast corner, with its
# minimum RC, found hold 0.01 ns worse than the flow's routed estimate.
set setup_margin 0.05
set hold_margin 0.1
set hold_cells_allowed {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Global route: Metal2 and Metal3 keep room for pin access
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set clock_min_layer Metal4
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Detailed route
set route_iterations 40
set antenna_rounds 3

# Timing report
set report_paths 20

# Static drop estimate at the slow corner's supply, with the timer's
# default activity, against the specification's 3%
set supply_volts 1.08
set ir_drop_limit_pct 3.0

# Clock sink repair: a register on a branch net farther than this from the
# branch's driver, in um of Manhattan distance, moves to a leaf buffer. At
# 225 um a buf_16 branch gave 228 ps of clock slew at the typical corner.
set clock_sink_reach 150
