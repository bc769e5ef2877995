# Kildare-FDU sign-off settings that both revisions share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdu_func.sdc"]

# The 133 MHz speed grade: core_clk at 7.5 ns, everything else as in func
[[mode]]
name = "func133"
sdc = ["constraints/fdu_func133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdu_shift.sdc"]

# SRAMs, with the PDK's views: the flow platform's copy of the 512x64
# Liberty states its outputs' max capacitance as 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Resets: asserted asynchronously, released through reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "out_rst_n"]
modes = ["func", "func133"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain"

# In shift the test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "out_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the registers, and the tester holds them released while shifting"

# FIFO pointers and the filler count, in Gray code. The top bit of the
# write pointer's Gray code equals the binary pointer's, and synthesis
# keeps one register for both.
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.write_pointer[8]", "u_out_fifo.read_gray", "u_out_fifo.filler_gray"]
reason = "Gray-coded FIFO pointers and filler count, through fdu_sync"

# Reset bridge from out_clk into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.output_reset_flag"]
reason = "the output reset flag into core_clk, through fdu_sync"

# Scan is added after synthesis: every flop becomes a scan flop, and
# eight chains are stitched by location after global placement, each from
# a buffered scan_in to a buffered scan_out in place of the RTL's tie-low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, and the chains are stitched in the layout, so scan_in now feeds the chains and scan_out comes from their last flops"

# Shift mode: the functional ports keep their functional budgets in ns,
# since the neighbouring blocks' delays do not scale with the tester's clock
[[timing.port]]
name = ["elem_*"]
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["frame_sync"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["beam_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in every mode, from and to the chip's test controller, with
# the same budgets in ns in both speed grades
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func133", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Kit decks: the extra rules are left out, as at a release of over 10,000
# cells, because on this 3.8 mm2 die they run for over an hour on one core
[decks]
extra_rules = false
