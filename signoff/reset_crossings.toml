# Reset crossings that remain, each with its reason
#
# Read by scripts/reset_crossings.py (make reset-crossings). Each entry
# lists paths from registers that one reset clears asynchronously (from)
# into register, clock gate or macro inputs that it does not clear (to).
# Names are registers with their bit indices stripped, or macro and clock
# gate pins. Only * and ? are wildcards. A path that no entry lists fails
# the check, and so does a pattern that matches no path.

# Core reset: bridges into out_clk

[[crossing]]
reset = "core_rst_n"
from = "core_rst_n"
to = "u_out_fifo.u_core_reset_sync.stage1"
reason = """
The core reset pin enters out_clk through this two-flop synchronizer, whose output core_running
tells the read side that the core side is in reset. It is a designed crossing of one bit, which
sign-off's crossing check judges.
"""

[[crossing]]
reset = "core_rst_n"
from = "*"
to = ["u_out_fifo.write_pointer", "u_out_fifo.write_gray"]
reason = """
The write pointer resets on a core_clk edge, so it and the macro's write address change only at an
edge. Its count enable comes from the framer, which the reset clears between edges, so at one edge
it can count a write that the reset cut, or take a mix of its old, next and zero values, before the
reset holds it at zero. Any such value reaches out_clk through the two stages of
u_write_pointer_sync, an edge after the core reset pin, which the constraints bound by 6.0 ns, has
reached core_running through its own two stages. A word is queued only while core_running is high
at the capture and the queue stage, so no read issued on such a value is queued, and read_pointer
is cleared while core_running is low.
"""

[[crossing]]
reset = "core_rst_n"
from = ["u_core_reset_sync.stage2", "u_out_fifo.*", "u_fringe_rotator.beam_word_valid"]
to = "u_out_fifo.u_out_fifo_ram.u_macro.A_*"
reason = """
The framer, which the core reset clears between core_clk edges, drives the FIFO macro's write
enable and write data, and the enable is gated by core_reset_n. The write address is the write
pointer, which changes only at an edge. A write that the reset cuts can therefore disturb only the
word at that address, the free word after the last one written. The read side can reach that word
only through the write pointer, which the entry above covers, and the words already in the FIFO
keep their values.
"""

[[crossing]]
reset = "core_rst_n"
from = ["u_out_fifo.*", "u_advance.frame_header_*"]
to = ["u_out_fifo.header_first", "u_out_fifo.header_second"]
reason = """
The queued frame numbers have no reset. They are read only while header_count is not zero, and the
core reset clears header_count, so a number loaded as the reset arrives is never written.
"""

# Core reset: weight memories, which keep their contents

[[crossing]]
reset = "core_rst_n"
from = "u_core_reset_sync.stage2"
to = ["u_weight_store.u_wt_ram?.u_macro.A_MEN", "u_weight_store.u_wt_ram?.u_macro.A_REN", "u_weight_store.u_wt_ram?.u_macro.A_WEN"]
reason = """
The weight macros' read and write enables are gated by core_reset_n, so they close as the reset
arrives. Address and write data come only from registers and stay steady between edges. An edge
at which an enable falls inside its setup or hold window can therefore disturb only the one word
at that steady address. In a read cycle the write enable stays low and no word changes. In a
write cycle that word is the pending word's own target, which can be left with its old, its new
or an undefined value, since the reset cuts the weight write that the source was making.
"""

[[crossing]]
reset = "core_rst_n"
from = "*"
to = [
    "u_advance.advance_north",
    "u_advance.advance_south",
    "u_advance.read_element",
    "u_advance.read_pass",
    "u_advance.read_channel",
    "u_advance.read_buffer",
    "u_advance.frame_start",
    "u_advance.frame_load",
    "u_advance.weight_stage_valid",
    "u_advance.weight_stage_step",
    "u_advance.weight_read_*",
    "u_advance.pair0_read_address",
    "u_advance.pair1_read_address",
    "u_advance.early_valid",
    "u_advance.early_address",
    "u_corner_turn.buffer_full",
    "u_corner_turn.buffer_frame_number",
    "u_parser.weight_pending",
]
reason = """
These registers drive the weight macros' enables and address select, so they take a synchronous
reset and change only at a core_clk edge. Their inputs change between edges as the reset clears
the registers before them, so the first edge of the reset can load a wrong or unresolved value.
Before the next edge core_reset_n has closed the weight macros' enables, and the next edge resets
the registers. Every other load of them (corner-turn reads, step tags, frame header, clock gate
enables) is cleared by the same reset or is a memory that the reset discards.
"""

[[crossing]]
reset = "core_rst_n"
from = ["u_parser.*", "u_out_fifo.reply_waiting"]
to = ["u_parser.weight_macro", "u_parser.weight_address", "u_parser.weight_data"]
reason = """
The pending word's target and data have no reset and change only at a core_clk edge, so the weight
macros' address and data pins stay steady between edges. A word loaded as the reset arrives is
written only with weight_pending, which the reset clears at the next edge, while core_reset_n has
closed the enables before that edge.
"""

[[crossing]]
reset = "core_rst_n"
from = ["u_weight_store.access_read_north", "u_weight_store.access_read_south"]
to = "u_weight_store.capture"
reason = """
The weight captures have no reset. The core reset clears early_valid at its first edge, so the
first step after the reset reads pair 0 itself, and every capture is loaded by its own read before
a lane takes it.
"""

# Core reset: corner turn, whose frames the reset discards

[[crossing]]
reset = "core_rst_n"
from = ["u_corner_turn.write_valid", "u_advance.advance_west"]
to = "u_corner_turn.u_ct_bank?.u_macro.A_*"
reason = """
The core reset clears the corner-turn frame state, so no frame held in the banks is read again. A
buffer is read only after the parser has completed a frame into it, segments 0 to 15 in order,
which writes all 512 words of both its banks. A word written at an undefined address, or left
undefined by an enable that falls at an edge, is overwritten before it is read.
"""

[[crossing]]
reset = "core_rst_n"
from = ["u_parser.sample_write", "u_corner_turn.access_*", "u_advance.advance_west"]
to = ["u_corner_turn.write_bank", "u_corner_turn.write_address", "u_corner_turn.write_data", "u_corner_turn.capture"]
reason = """
The bank write registers and the read captures have no reset. They are used only with write_valid
and access_valid, which the core reset clears, so a value loaded as the reset arrives is never
written or rotated.
"""

# Core reset: parser data registers

[[crossing]]
reset = "core_rst_n"
from = ["u_parser.*", "u_out_fifo.reply_waiting"]
to = [
    "u_parser.main_data",
    "u_parser.main_last",
    "u_parser.skid_data",
    "u_parser.skid_last",
    "u_parser.frame_label",
    "u_parser.frame_number",
    "u_parser.packet_macro",
    "u_parser.next_address",
    "u_parser.held_beat",
    "u_parser.sample_buffer",
    "u_parser.sample_element",
    "u_parser.sample_word",
    "u_parser.sample_data",
    "u_parser.config_kind",
    "u_parser.config_index",
    "u_parser.config_data",
    "u_parser.status_tag",
    "u_parser.status_frames",
    "u_parser.status_word2",
    "u_parser.status_sync",
]
reason = """
These parser registers hold data without a reset. Each is used only with a flag that the core
reset clears (main_valid, skid_valid, sample_write, config_write, reply_waiting) or is loaded
again from a header before use, since the parser discards every beat through the first elem_last
after the reset. A value loaded as the reset arrives is never used.
"""

# Core reset: lanes and rotators

[[crossing]]
reset = "core_rst_n"
from = ["g_lane[*].u_lane.*", "u_advance.advance_lanes_*", "u_weight_store.capture_pass"]
to = ["g_lane[*].u_lane.input_*", "g_lane[*].u_lane.product_*", "g_lane[*].u_lane.accumulate_*", "g_lane[*].u_lane.beam_sum"]
reason = """
The lane's samples, weights, products, sums and beam sum have no reset. They are used only behind
the valid bits of their stage (input_valid, product_valid, accumulate_done), which the core reset
clears, and the sum restarts at element 0. A value loaded as the reset arrives is never summed or
sent.
"""

[[crossing]]
reset = "core_rst_n"
from = ["u_advance.advance_west", "u_parser.config_load_next", "u_corner_turn.capture_*", "u_delay_rotator.g_active[*].active_value"]
to = [
    "u_delay_rotator.element_*",
    "u_delay_rotator.slope_*",
    "u_delay_rotator.index_*",
    "u_delay_rotator.table_*",
    "u_delay_rotator.product_*",
    "u_delay_rotator.rotated_*",
]
reason = """
The delay rotator's stage data and tags have no reset. Each stage is used only behind its valid
bit, element_valid to rotated_valid, which the core reset clears, so a value loaded as the reset
arrives never reaches the lanes.
"""

[[crossing]]
reset = "core_rst_n"
from = ["u_advance.advance_fringe", "u_delay_rotator.rotated_*", "u_fringe_rotator.*"]
to = [
    "u_fringe_rotator.pass_channel",
    "u_fringe_rotator.pass_number",
    "u_fringe_rotator.select_*",
    "u_fringe_rotator.phase_*",
    "u_fringe_rotator.index_*",
    "u_fringe_rotator.table_*",
    "u_fringe_rotator.real_*",
    "u_fringe_rotator.imag_*",
    "u_fringe_rotator.beam_word_data",
]
reason = """
The fringe rotator's stage data have no reset. They are used only behind pass_end, sending and the
stage valid bits through beam_word_valid, which the core reset clears, so a value loaded as the
reset arrives never enters the FIFO.
"""

# Core reset: clock gates

[[crossing]]
reset = "core_rst_n"
from = "u_advance.busy_count"
to = ["g_lane[*].u_lane.u_lane_gate.u_cell.GATE", "u_delay_rotator.u_pipeline_gate.u_cell.GATE", "u_fringe_rotator.u_pipeline_gate.u_cell.GATE"]
reason = """
The pipeline clock gates close when the core reset clears busy_count, so their clock can be cut
short at that edge. Behind them sit only the stage valid bits, which the same reset clears, and
the stage data that those bits qualify.
"""

[[crossing]]
reset = "core_rst_n"
from = ["u_delay_rotator.dirty", "u_parser.config_load_next", "u_fringe_rotator.dirty", "u_fringe_rotator.pass_*"]
to = ["u_delay_rotator.g_active[*].u_active_gate.u_cell.GATE", "u_fringe_rotator.g_active[*].u_active_gate.u_cell.GATE", "u_fringe_rotator.u_phase_gate.u_cell.GATE"]
reason = """
The active-set and phase clock gates close when the core reset clears their enables, so their
clock can be cut short at that edge. Every register behind them (active_value, active_phase) is
cleared by the same reset.
"""

[[crossing]]
reset = "core_rst_n"
from = "u_parser.config_write"
to = ["u_delay_rotator.g_shadow[*].u_shadow_gate.u_cell.GATE", "u_fringe_rotator.g_shadow[*].u_shadow_gate.u_cell.GATE"]
reason = """
A shadow clock gate closes when the core reset clears config_write, so the shadow value behind it,
which has no reset, can take a wrong value. A shadow value is copied into the active set only
while its dirty bit is set. The same reset clears every dirty bit, and a bit is set again only by
a write that loads its shadow value at the same edge.
"""

# Output reset

[[crossing]]
reset = "out_rst_n"
from = "u_out_fifo.output_reset_flag"
to = "u_out_fifo.u_output_reset_sync.stage1"
reason = """
The output reset enters core_clk as output_reset_flag through this two-flop synchronizer, whose
output output_down stops the framer's writes and clears write_pointer on a core_clk edge. It is a
designed crossing of one bit, which sign-off's crossing check judges.
"""

[[crossing]]
reset = "out_rst_n"
from = "u_out_fifo.read_*"
to = "u_out_fifo.u_read_pointer_sync.stage1"
reason = """
The output reset clears read_gray to zero, a jump over several bits, so the synchronizer can take
a mix of old and new bits and fifo_room can be wrong for one cycle before output_down sets it. The
top bit of read_gray equals that of read_pointer, and synthesis keeps one flop for both under
either name. A
room flag held low for a cycle only stalls every stage for that cycle. One held high lets words
into a FIFO whose contents the output reset discards, since write_pointer is cleared while
output_down is high and the read side starts again from zero.
"""

[[crossing]]
reset = "out_rst_n"
from = "u_out_fifo.filler_gray"
to = "u_out_fifo.u_filler_count_sync.stage1"
reason = """
The output reset clears filler_gray to zero, so the filler count in core_clk can be wrong for one
cycle. Its only use is bits 3 to 0 of a status reply's third word. A reply word written in that
cycle, ahead of output_down, is discarded with the FIFO's contents, and replies are dropped while
output_down is high.
"""

[[crossing]]
reset = "out_rst_n"
from = "u_out_fifo.*"
to = "u_out_fifo.u_out_fifo_ram.u_macro.B_*"
reason = """
The output reset clears the read pointer and the read issue logic between out_clk edges, so the
FIFO macro's read port can see a changing address or enable. A read changes no word, the word read
is captured only behind capture_valid, which the same reset clears, and the output reset discards
the FIFO's contents in any case.
"""

[[crossing]]
reset = "out_rst_n"
from = "u_out_fifo.*"
to = ["u_out_fifo.beam_data", "u_out_fifo.hold_data", "u_out_fifo.hold_last"]
reason = """
The output register's data and the three held words have no reset. They are sent only behind
beam_valid and hold_count, which the output reset clears, so a value loaded as the reset arrives is
never sent.
"""
