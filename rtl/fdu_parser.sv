// Element stream parser

module fdu_parser (
  input  logic        core_clk,
  input  logic        core_reset_n,

  // Element stream
  input  logic [31:0] elem_data,
  input  logic        elem_valid,
  input  logic        elem_last,
  output logic        elem_ready,
  input  logic        frame_sync,

  // Corner-turn writes
  output logic        sample_write,
  output logic        sample_buffer,
  output logic [4:0]  sample_element,
  output logic [4:0]  sample_word,
  output logic [31:0] sample_data,
  output logic        frame_complete,
  output logic [15:0] frame_number,
  input  logic [1:0]  buffer_full,

  // Weight word
  output logic        weight_pending,
  output logic [1:0]  weight_macro,
  output logic [8:0]  weight_address,
  output logic [63:0] weight_data,
  input  logic        weight_taken,

  // Configuration shadow set
  input  logic        read_start,
  output logic        config_load_next,
  output logic        config_write,
  output logic        config_kind,
  output logic [4:0]  config_index,
  output logic [47:0] config_data,
  input  logic        config_load_done,

  // Status reply
  output logic        status_request,
  output logic [15:0] status_tag,
  output logic [31:0] status_word1,
  output logic [31:0] status_word2,
  output logic [31:0] status_word3,
  input  logic        status_busy
);

  localparam logic [15:0] REVISION = 16'h0001;

  localparam logic [3:0] TYPE_NULL = 4'd0;
  localparam logic [3:0] TYPE_SAMPLE = 4'd1;
  localparam logic [3:0] TYPE_WEIGHT = 4'd2;
  localparam logic [3:0] TYPE_DELAY = 4'd3;
  localparam logic [3:0] TYPE_FRINGE = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;

  localparam logic [6:0] SAMPLE_BEATS_LAST = 7'd63;
  localparam logic [11:0] SYNC_PERIOD_LAST = 12'd4095;

  typedef enum logic [1:0] {
    BODY_SAMPLE,
    BODY_WEIGHT,
    BODY_DELAY,
    BODY_FRINGE
  } body_t;

  function automatic logic [7:0] saturated_increment(input logic [7:0] count);
    saturated_increment = (count == 8'hff) ? count : count + 8'd1;
  endfunction

  // Input skid buffer
  logic        main_valid;
  logic [31:0] main_data;
  logic        main_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        push;
  logic        pop;
  logic        main_load;
  logic [1:0]  buffered_next;
  logic        ready_next;

  // Decode state
  logic        discard;
  logic        in_body;
  body_t       body;
  logic [6:0]  beat_count;
  logic [6:0]  body_last;
  logic        filling;
  logic [3:0]  expected_segment;
  logic [3:0]  segment;
  logic        write_buffer;
  logic [15:0] frame_label;
  logic [31:0] held_beat;
  logic [1:0]  packet_macro;
  logic [8:0]  next_address;

  // Configuration and frame counts
  logic [15:0] frames_completed;
  logic [1:0]  frames_read;
  logic        shadow_pending;
  logic [1:0]  shadow_frame;

  // Error and frame sync counters
  logic [7:0]  sequence_errors;
  logic [7:0]  long_packets;
  logic [7:0]  short_packets;
  logic [7:0]  unknown_packets;
  logic [7:0]  sync_early;
  logic [7:0]  sync_missing;
  logic        frame_sync_sampled;
  logic        sync_seen;
  logic [11:0] sync_count;
  logic [15:0] status_frames;
  logic [15:0] status_sync;

  // Decode terms
  logic [3:0]  header_type;
  logic [3:0]  header_segment;
  logic        segment_accept;
  logic        at_body_end;
  logic        shadow_blocked;
  logic        sample_blocked;
  logic        can_pop;
  logic        header_pop;
  logic        body_pop;
  logic        fill_write;
  logic        fill_start;
  logic        fill_end;
  logic        segment_end;

  assign header_type = main_data[31:28];
  assign header_segment = main_data[19:16];
  assign segment_accept = (header_segment == 4'd0) || (header_segment == expected_segment);
  assign at_body_end = (beat_count == body_last);
  assign shadow_blocked = shadow_pending && (shadow_frame != frames_completed[1:0]);
  assign sample_blocked = buffer_full[write_buffer];

  // Hold the head beat while its target is busy
  always_comb begin
    can_pop = 1'b1;
    if (filling) begin
      can_pop = 1'b0;
    end else if (discard) begin
      can_pop = 1'b1;
    end else if (!in_body) begin
      if (header_type == TYPE_STATUS) begin
        can_pop = !(status_busy || status_request);
      end
    end else begin
      case (body)
        BODY_SAMPLE: can_pop = !sample_blocked;
        BODY_WEIGHT: can_pop = !(beat_count[0] && weight_pending);
        BODY_DELAY: can_pop = !shadow_blocked;
        BODY_FRINGE: can_pop = !(beat_count[0] && shadow_blocked);
      endcase
    end
  end

  assign pop = main_valid && can_pop;
  assign header_pop = pop && !discard && !in_body;
  assign body_pop = pop && !discard && in_body;

  // Fill a short sample segment with zeros
  assign fill_write = filling && !sample_blocked;
  assign fill_end = fill_write && (beat_count == SAMPLE_BEATS_LAST);
  always_comb begin
    fill_start = 1'b0;
    if (header_pop && header_type == TYPE_SAMPLE && segment_accept && main_last) begin
      fill_start = 1'b1;
    end
    if (body_pop && body == BODY_SAMPLE && !at_body_end && main_last) begin
      fill_start = 1'b1;
    end
  end

  assign segment_end = fill_end || (body_pop && body == BODY_SAMPLE && at_body_end);

  // Register ready from the buffer occupancy
  assign push = elem_valid && elem_ready;
  assign main_load = !main_valid || pop;
  assign buffered_next = {1'b0, main_valid} + {1'b0, skid_valid} + {1'b0, push} - {1'b0, pop};
  assign ready_next = (buffered_next < 2'd2) && !fill_start && !(filling && !fill_end);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      elem_ready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      elem_ready <= ready_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_load) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_last <= skid_last;
      end else begin
        main_data <= elem_data;
        main_last <= elem_last;
      end
    end
    if (push && (skid_valid || !main_load)) begin
      skid_data <= elem_data;
      skid_last <= elem_last;
    end
  end

  // Decode packets
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      discard <= 1'b1;
      in_body <= 1'b0;
      body <= BODY_SAMPLE;
      beat_count <= '0;
      body_last <= '0;
      filling <= 1'b0;
      expected_segment <= '0;
      segment <= '0;
      write_buffer <= 1'b0;
      sequence_errors <= '0;
      long_packets <= '0;
      short_packets <= '0;
      unknown_packets <= '0;
    end else begin
      if (fill_write) begin
        beat_count <= beat_count + 7'd1;
      end

      if (fill_end) begin
        filling <= 1'b0;
        in_body <= 1'b0;
      end

      // Discard through elem_last
      if (pop && discard && main_last) begin
        discard <= 1'b0;
      end

      // Decode a header
      if (header_pop) begin
        beat_count <= '0;
        case (header_type)
          TYPE_NULL: begin
            if (!main_last) begin
              discard <= 1'b1;
              long_packets <= saturated_increment(long_packets);
            end
          end
          TYPE_SAMPLE: begin
            if (segment_accept) begin
              segment <= header_segment;
              body <= BODY_SAMPLE;
              body_last <= SAMPLE_BEATS_LAST;
              in_body <= 1'b1;
              if (main_last) begin
                filling <= 1'b1;
                short_packets <= saturated_increment(short_packets);
              end
            end else begin
              sequence_errors <= saturated_increment(sequence_errors);
              if (!main_last) begin
                discard <= 1'b1;
              end
            end
          end
          TYPE_WEIGHT: begin
            body <= BODY_WEIGHT;
            body_last <= {main_data[5:0], 1'b1};
            if (main_last) begin
              short_packets <= saturated_increment(short_packets);
            end else begin
              in_body <= 1'b1;
            end
          end
          TYPE_DELAY: begin
            body <= BODY_DELAY;
            body_last <= 7'd0;
            if (main_last) begin
              short_packets <= saturated_increment(short_packets);
            end else begin
              in_body <= 1'b1;
            end
          end
          TYPE_FRINGE: begin
            body <= BODY_FRINGE;
            body_last <= 7'd1;
            if (main_last) begin
              short_packets <= saturated_increment(short_packets);
            end else begin
              in_body <= 1'b1;
            end
          end
          TYPE_STATUS: begin
            if (!main_last) begin
              discard <= 1'b1;
              long_packets <= saturated_increment(long_packets);
            end
          end
          default: begin
            unknown_packets <= saturated_increment(unknown_packets);
            if (!main_last) begin
              discard <= 1'b1;
            end
          end
        endcase
      end

      // Find the end of the body
      if (body_pop) begin
        beat_count <= beat_count + 7'd1;
        if (at_body_end) begin
          in_body <= 1'b0;
          if (!main_last) begin
            discard <= 1'b1;
            long_packets <= saturated_increment(long_packets);
          end
        end else if (main_last) begin
          short_packets <= saturated_increment(short_packets);
          if (body == BODY_SAMPLE) begin
            filling <= 1'b1;
          end else begin
            in_body <= 1'b0;
          end
        end
      end

      // Close the segment and the frame
      if (segment_end) begin
        expected_segment <= segment + 4'd1;
        if (segment == 4'd15) begin
          write_buffer <= !write_buffer;
        end
      end
    end
  end

  // Hold the frame number and the weight target
  always_ff @(posedge core_clk) begin
    if (header_pop && header_type == TYPE_SAMPLE && header_segment == 4'd0) begin
      frame_label <= main_data[15:0];
    end
    if (header_pop && header_type == TYPE_WEIGHT) begin
      packet_macro <= main_data[25:24];
      next_address <= main_data[23:15];
    end else if (body_pop && body == BODY_WEIGHT && beat_count[0]) begin
      next_address <= next_address + 9'd1;
    end
  end

  // Hold the first beat of a weight word or fringe write
  always_ff @(posedge core_clk) begin
    if (body_pop && !beat_count[0] && (body == BODY_WEIGHT || body == BODY_FRINGE)) begin
      held_beat <= main_data;
    end
  end

  // Write samples into the corner turn
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_write <= 1'b0;
      frame_complete <= 1'b0;
      frames_completed <= '0;
    end else begin
      sample_write <= fill_write || (body_pop && body == BODY_SAMPLE);
      frame_complete <= segment_end && (segment == 4'd15);
      if (segment_end && segment == 4'd15) begin
        frames_completed <= frames_completed + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (segment_end && segment == 4'd15) begin
      frame_number <= frame_label;
    end
    sample_buffer <= write_buffer;
    sample_element <= {segment, beat_count[5]};
    sample_word <= beat_count[4:0];
    sample_data <= filling ? 32'h0000_0000 : main_data;
  end

  // Present the pending weight word
  // The flag drives the weight macros' write enables, so it resets on a clock edge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      weight_pending <= 1'b0;
    end else if (body_pop && body == BODY_WEIGHT && beat_count[0]) begin
      weight_pending <= 1'b1;
    end else if (weight_taken) begin
      weight_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (body_pop && body == BODY_WEIGHT && beat_count[0]) begin
      weight_macro <= packet_macro;
      weight_address <= next_address;
      weight_data <= {main_data, held_beat};
    end
  end

  // Write the shadow set
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_write <= 1'b0;
      shadow_pending <= 1'b0;
      shadow_frame <= '0;
      frames_read <= '0;
      config_load_next <= 1'b0;
    end else begin
      config_write <= 1'b0;

      if (config_load_done) begin
        shadow_pending <= 1'b0;
      end

      if (body_pop && body == BODY_DELAY) begin
        config_write <= 1'b1;
        shadow_pending <= 1'b1;
        shadow_frame <= frames_completed[1:0];
      end
      if (body_pop && body == BODY_FRINGE && beat_count[0]) begin
        config_write <= 1'b1;
        shadow_pending <= 1'b1;
        shadow_frame <= frames_completed[1:0];
      end

      if (read_start) begin
        frames_read <= frames_read + 2'd1;
      end
      config_load_next <= shadow_pending && (shadow_frame == frames_read);
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_pop && header_type == TYPE_DELAY) begin
      config_kind <= 1'b0;
      config_index <= main_data[20:16];
    end
    if (header_pop && header_type == TYPE_FRINGE) begin
      config_kind <= 1'b1;
      config_index <= {1'b0, main_data[19:16]};
    end
    if (body_pop && body == BODY_DELAY) begin
      config_data <= {32'h0000_0000, main_data[15:0]};
    end
    if (body_pop && body == BODY_FRINGE && beat_count[0]) begin
      config_data <= {main_data[15:0], held_beat};
    end
  end

  // Take the status snapshot
  // The words hold until the next request, because the framer reads them while it writes the reply.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= header_pop && header_type == TYPE_STATUS;
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_pop && header_type == TYPE_STATUS) begin
      status_tag <= main_data[15:0];
      status_frames <= frames_completed;
      status_word2 <= {unknown_packets, short_packets, long_packets, sequence_errors};
      status_sync <= {sync_missing, sync_early};
    end
  end

  assign status_word1 = {REVISION, status_frames};
  assign status_word3 = {status_sync, 16'h0000};

  // Count early and missing frame sync pulses
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_sync_sampled <= 1'b0;
      sync_seen <= 1'b0;
      sync_count <= '0;
      sync_early <= '0;
      sync_missing <= '0;
    end else begin
      frame_sync_sampled <= frame_sync;
      if (frame_sync_sampled) begin
        sync_seen <= 1'b1;
        sync_count <= '0;
        if (sync_seen && sync_count != SYNC_PERIOD_LAST) begin
          sync_early <= saturated_increment(sync_early);
        end
      end else if (sync_seen) begin
        sync_count <= sync_count + 12'd1;
        if (sync_count == SYNC_PERIOD_LAST) begin
          sync_missing <= saturated_increment(sync_missing);
        end
      end
    end
  end

  // Check invariants
  assert property (@(posedge core_clk) !push || !(main_valid && skid_valid));
  assert property (@(posedge core_clk) !fill_write || body == BODY_SAMPLE);
  assert property (@(posedge core_clk) !(filling && discard));

endmodule
