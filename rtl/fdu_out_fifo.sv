// Output framer, FIFO and beam stream

module fdu_out_fifo (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        out_clk,
  input  logic        out_reset_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Framer inputs
  input  logic        frame_header_valid,
  input  logic [15:0] frame_header_number,
  input  logic        beam_word_valid,
  input  logic [31:0] beam_word_data,
  input  logic        beam_word_last,
  input  logic        status_request,
  input  logic [15:0] status_tag,
  input  logic [31:0] status_word1,
  input  logic [31:0] status_word2,
  // Bits [3:0] arrive as zero and are replaced by the filler count
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] status_word3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        status_busy,
  output logic        fifo_room,

  // Beam stream
  output logic [31:0] beam_data,
  output logic        beam_valid,
  output logic        beam_last,
  input  logic        beam_ready
);

  localparam logic [31:0] FILLER = 32'h8000_8000;
  localparam logic [3:0] TYPE_BEAM = 4'd1;
  localparam logic [3:0] TYPE_REPLY = 4'd2;
  localparam logic [8:0] ROOM_LIMIT = 9'd192;
  localparam logic [10:0] BEAM_WORDS = 11'd1024;
  localparam logic [10:0] REPLY_WORDS = 11'd3;

  function automatic logic [8:0] gray_from_binary9(input logic [8:0] value);
    gray_from_binary9 = value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] binary_from_gray9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      binary_from_gray9[i] = ^(value >> i);
    end
  endfunction

  function automatic logic [3:0] gray_from_binary4(input logic [3:0] value);
    gray_from_binary4 = value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] binary_from_gray4(input logic [3:0] value);
    for (int i = 0; i < 4; i++) begin
      binary_from_gray4[i] = ^(value >> i);
    end
  endfunction

  // FIFO memory
  logic        fifo_write;
  logic        write_enable;
  logic [31:0] write_data;
  logic [8:0]  write_pointer;
  logic        read_issue;
  logic [8:0]  read_pointer;
  logic [8:0]  read_gray;
  logic [31:0] read_data;

  fdu_sram_2p_256x32 u_out_fifo_ram (
    .scan_en       (scan_en),
    .write_clock   (core_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[7:0]),
    .write_data    (write_data),
    .read_clock    (out_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_data)
  );

  // Core clock side

  logic        output_reset_flag;
  logic        output_down;
  logic        pointer_ready;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_core;
  logic [8:0]  read_pointer_core;
  logic [8:0]  used_words;
  logic [3:0]  filler_gray;
  logic [3:0]  filler_gray_core;
  logic [3:0]  filler_count_core;

  logic [15:0] header_first;
  logic [15:0] header_second;
  logic [1:0]  header_count;
  logic        packet_open;
  logic        packet_dropping;
  logic        reply_waiting;
  logic        reply_active;
  logic [1:0]  reply_index;

  logic        write_allowed;
  logic        between_packets;
  logic        reply_start;
  logic        reply_drop;
  logic        header_start;
  logic        header_write;
  logic        word_write;
  logic        reply_write;

  // Bring the output reset into core_clk
  // The flag clears one edge after out_reset_n releases, so the framer resumes only after the read side has left reset.
  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      output_reset_flag <= 1'b1;
    end else begin
      output_reset_flag <= 1'b0;
    end
  end

  fdu_sync #(.WIDTH(1)) u_output_reset_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (output_reset_flag),
    .data_out (output_down)
  );

  // Hold writes until the reset releases
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pointer_ready <= 1'b0;
    end else begin
      pointer_ready <= 1'b1;
    end
  end

  // Bring the read pointer and filler count into core_clk
  fdu_sync #(.WIDTH(9)) u_read_pointer_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  fdu_sync #(.WIDTH(4)) u_filler_count_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (filler_gray),
    .data_out (filler_gray_core)
  );

  assign read_pointer_core = binary_from_gray9(read_gray_core);
  assign filler_count_core = binary_from_gray4(filler_gray_core);
  assign used_words = write_pointer - read_pointer_core;

  // Choose the word to write
  // A reply starts between packets, ahead of a queued header, and otherwise only with room. The header goes
  // without room, so the reply must not wait for room behind it. Replies alone cannot then overflow a FIFO that
  // the output holds up.
  assign write_allowed = pointer_ready && !output_down;
  assign between_packets = !packet_open && !reply_active;
  assign reply_start = between_packets && reply_waiting && write_allowed && (fifo_room || header_count != 2'd0);
  assign reply_drop = between_packets && reply_waiting && output_down;
  assign header_start = between_packets && !reply_start && (header_count != 2'd0) && (write_allowed || output_down);
  assign header_write = header_start && write_allowed;
  assign word_write = beam_word_valid && packet_open && !packet_dropping && write_allowed;
  assign reply_write = reply_start || (reply_active && write_allowed);
  assign fifo_write = word_write || header_write || reply_write;

  always_comb begin
    if (reply_start) begin
      write_data = {TYPE_REPLY, 12'h000, status_tag};
    end else if (reply_active) begin
      case (reply_index)
        2'd1: write_data = status_word1;
        2'd2: write_data = status_word2;
        default: write_data = {status_word3[31:4], filler_count_core};
      endcase
    end else if (header_write) begin
      write_data = {TYPE_BEAM, 12'h000, header_first};
    end else begin
      write_data = beam_word_data;
    end
  end

  // Queue frame headers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      header_count <= '0;
    end else if (frame_header_valid && !header_start) begin
      header_count <= header_count + 2'd1;
    end else if (!frame_header_valid && header_start) begin
      header_count <= header_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_start) begin
      header_first <= header_second;
    end
    if (frame_header_valid) begin
      if (header_count == 2'd0 || (header_count == 2'd1 && header_start)) begin
        header_first <= frame_header_number;
      end else begin
        header_second <= frame_header_number;
      end
    end
  end

  // Track the open packet and reply
  // Once the output side has been in reset, the rest of the open packet is dropped even if the reset ends first.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      packet_open <= 1'b0;
      packet_dropping <= 1'b0;
      reply_waiting <= 1'b0;
      reply_active <= 1'b0;
      reply_index <= '0;
    end else begin
      if (header_start) begin
        packet_open <= 1'b1;
        packet_dropping <= !write_allowed;
      end else if (packet_open && beam_word_valid && beam_word_last) begin
        packet_open <= 1'b0;
        packet_dropping <= 1'b0;
      end else if (packet_open && !write_allowed) begin
        packet_dropping <= 1'b1;
      end

      if (status_request) begin
        reply_waiting <= 1'b1;
      end
      if (reply_drop) begin
        reply_waiting <= 1'b0;
      end
      if (reply_start) begin
        reply_active <= 1'b1;
        reply_index <= 2'd1;
      end
      if (reply_active) begin
        reply_index <= reply_index + 2'd1;
        if (!write_allowed || reply_index == 2'd3) begin
          reply_active <= 1'b0;
          reply_waiting <= 1'b0;
        end
      end
    end
  end

  assign status_busy = reply_waiting;

  // Close the macro's write port while the core reset is asserted
  // The write pointer, and so the write address, changes only at a clock edge. A write cut by the reset can
  // disturb only the free word at that address, which the read side never takes.
  assign write_enable = fifo_write & core_reset_n;

  // Advance the write pointer
  // Either reset clears it on a core_clk edge, the output reset through output_down, so that the macro's write
  // address never changes between edges and the Gray pointer jumps only at an edge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || output_down) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 9'd1;
      write_gray <= gray_from_binary9(write_pointer + 9'd1);
    end
  end

  // Register the room flag
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fifo_room <= 1'b1;
    end else begin
      fifo_room <= output_down || (used_words <= ROOM_LIMIT);
    end
  end

  // Output clock side

  logic [8:0]  write_gray_out;
  logic        fifo_empty;
  logic        core_running;
  logic        closing;
  logic        filler_issue;
  logic [2:0]  words_held;
  logic        queue_room;
  logic [1:0]  in_flight;
  logic        issued_valid;
  logic        issued_filler;
  logic        capture_valid;
  logic        capture_filler;
  logic        incoming_valid;
  logic [31:0] capture_data;
  logic [10:0] packet_remaining;

  logic [31:0] incoming_data;
  logic        incoming_header;
  logic        incoming_last;
  logic        output_free;
  logic        take_held;
  logic        incoming_to_output;
  logic        incoming_to_hold;
  logic [1:0]  hold_count;
  logic [1:0]  hold_insert;
  logic [31:0] hold_data [3];
  logic        hold_last [3];

  fdu_sync #(.WIDTH(9)) u_write_pointer_sync (
    .clock    (out_clk),
    .reset_n  (out_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_out)
  );

  fdu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clock    (out_clk),
    .reset_n  (out_reset_n),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  assign fifo_empty = (read_gray == write_gray_out);

  // Issue a read or a filler word only while the queue can take every word in flight
  assign in_flight = {1'b0, issued_valid} + {1'b0, capture_valid};
  assign words_held = {2'b00, beam_valid} + {1'b0, hold_count} + {1'b0, in_flight};
  assign queue_room = (words_held <= 3'd3);
  assign read_issue = queue_room && !fifo_empty && !closing && core_running;
  assign filler_issue = queue_room && closing && (packet_remaining > {9'd0, in_flight});

  // Clear the read pointer on an out_clk edge once the core reset is seen
  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!core_running) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 9'd1;
      read_gray <= gray_from_binary9(read_pointer + 9'd1);
    end
  end

  // Track words through the macro and the capture register
  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      issued_valid <= 1'b0;
      issued_filler <= 1'b0;
      capture_valid <= 1'b0;
      capture_filler <= 1'b0;
    end else begin
      issued_valid <= read_issue || filler_issue;
      issued_filler <= filler_issue;
      capture_valid <= issued_valid && (issued_filler || core_running);
      capture_filler <= issued_filler;
    end
  end

  // Capture at the macro pins
  always_ff @(posedge out_clk) begin
    capture_data <= read_data;
  end

  // Drop words read from the macro once the core reset is seen
  // A core reset can cut a write to the word after the last one written, and the write pointer may still count
  // it. The pointer reaches this side through two synchronizer stages, later than the reset pin reaches
  // core_running, so dropping the words still in the read stages when core_running falls keeps that word out.
  // Filler then closes the packet.
  assign incoming_valid = capture_valid && (capture_filler || core_running);

  // Count packet words as they enter the queue
  assign incoming_data = capture_filler ? FILLER : capture_data;
  assign incoming_header = (packet_remaining == 11'd0);
  assign incoming_last = (packet_remaining == 11'd1);

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      packet_remaining <= '0;
    end else if (incoming_valid) begin
      if (incoming_header) begin
        packet_remaining <= (incoming_data[31:28] == TYPE_REPLY) ? REPLY_WORDS : BEAM_WORDS;
      end else begin
        packet_remaining <= packet_remaining - 11'd1;
      end
    end
  end

  // Close an open packet with filler after a core reset
  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      closing <= 1'b0;
      filler_gray <= '0;
    end else if (closing) begin
      if (packet_remaining == 11'd0 && !issued_valid && !capture_valid) begin
        closing <= 1'b0;
      end
    end else if (!core_running && !issued_valid && !capture_valid && packet_remaining != 11'd0) begin
      closing <= 1'b1;
      filler_gray <= gray_from_binary4(binary_from_gray4(filler_gray) + 4'd1);
    end
  end

  // Load the output register, holding up to three words behind it
  assign output_free = !beam_valid || beam_ready;
  assign take_held = output_free && (hold_count != 2'd0);
  assign incoming_to_output = output_free && (hold_count == 2'd0) && incoming_valid;
  assign incoming_to_hold = incoming_valid && !incoming_to_output;
  assign hold_insert = hold_count - {1'b0, take_held};

  always_ff @(posedge out_clk or negedge out_reset_n) begin
    if (!out_reset_n) begin
      beam_valid <= 1'b0;
      beam_last <= 1'b0;
      hold_count <= '0;
    end else begin
      if (output_free) begin
        if (hold_count != 2'd0) begin
          beam_valid <= 1'b1;
          beam_last <= hold_last[0];
        end else if (incoming_valid) begin
          beam_valid <= 1'b1;
          beam_last <= incoming_last;
        end else begin
          beam_valid <= 1'b0;
        end
      end
      hold_count <= hold_insert + {1'b0, incoming_to_hold};
    end
  end

  always_ff @(posedge out_clk) begin
    if (output_free) begin
      if (hold_count != 2'd0) begin
        beam_data <= hold_data[0];
      end else if (incoming_valid) begin
        beam_data <= incoming_data;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (incoming_to_hold && hold_insert == 2'(i)) begin
        hold_data[i] <= incoming_data;
        hold_last[i] <= incoming_last;
      end else if (take_held && i < 2) begin
        hold_data[i] <= hold_data[i + 1];
        hold_last[i] <= hold_last[i + 1];
      end
    end
  end

  // Check invariants
  assert property (@(posedge core_clk) !fifo_write || used_words != 9'h100);
  assert property (@(posedge core_clk) !beam_word_valid || packet_open);
  assert property (@(posedge core_clk) !reply_write || !packet_open);
  assert property (@(posedge core_clk) !status_request || !reply_waiting);
  assert property (@(posedge core_clk) !frame_header_valid || header_count != 2'd2 || header_start);
  assert property (@(posedge out_clk) !incoming_to_hold || hold_insert != 2'd3);
  assert property (@(posedge out_clk) disable iff (output_reset_flag) !$past(beam_valid && !beam_ready) || (beam_valid && beam_data == $past(beam_data) && beam_last == $past(beam_last)));

endmodule
