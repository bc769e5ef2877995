// Advance control

module fdu_advance (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  // Frame state and output room
  input  logic             fifo_room,
  input  logic [1:0]       buffer_full,
  input  logic [1:0][15:0] buffer_frame_number,
  input  logic             config_load_next,

  // Pending weight word
  input  logic             weight_pending,
  input  logic [1:0]       weight_macro,
  input  logic [8:0]       weight_address,
  output logic             weight_taken,
  output logic [3:0]       weight_write,

  // Advance copies, one per load group
  output logic             advance_west,
  output logic             advance_lanes_low,
  output logic             advance_lanes_high,
  output logic             advance_north,
  output logic             advance_south,
  output logic             advance_fringe,

  // Corner-turn read and step tags
  output logic             read_step,
  output logic             read_buffer,
  output logic             read_release,
  output logic             read_start,
  output logic [4:0]       step_element,
  output logic [5:0]       step_channel,
  output logic             step_pass,
  output logic             step_frame_start,
  output logic             step_load,

  // Weight reads
  output logic [1:0]       weight_read,
  output logic [8:0]       pair0_read_address,
  output logic [8:0]       pair1_read_address,
  output logic             weight_read_pass,

  // Frame header and pipeline activity
  output logic             frame_header_valid,
  output logic [15:0]      frame_header_number,
  output logic             pipeline_busy
);

  // Advance edges from a read issue until its last beam word has left the fringe rotator
  localparam logic [4:0] PIPELINE_DEPTH = 5'd23;

  // Read position
  logic [4:0]  read_element;
  logic        read_pass;
  logic [5:0]  read_channel;
  logic        frame_start;
  logic        frame_load;
  logic        read_full;
  logic        last_position;

  // Weight read stages 1 to 3, then the weight read stage
  logic [2:0]  weight_stage_valid;
  logic [2:0][11:0] weight_stage_step;
  logic        weight_read_valid;
  logic        weight_read_first;
  logic        weight_read_early;
  logic [5:0]  stage3_channel;
  logic        stage3_pass;
  logic [4:0]  stage3_element;
  logic [3:0]  stage3_group_next;

  // Early element-0 read of pair 0
  logic        early_valid;
  logic [8:0]  early_address;
  logic        early_set;
  logic        early_consume;
  logic        early_hit;

  // Weight slot
  logic [3:0]  macro_read;

  logic [4:0]  busy_count;

  // Register the advance decision once per load group
  (* keep *)
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      advance_west <= 1'b0;
    end else begin
      advance_west <= fifo_room;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      advance_lanes_low <= 1'b0;
    end else begin
      advance_lanes_low <= fifo_room;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      advance_lanes_high <= 1'b0;
    end else begin
      advance_lanes_high <= fifo_room;
    end
  end

  // Reset the copies and registers that drive the weight macros on a clock edge
  // The macros keep their contents through a core reset, so their pins may change only at a clock edge. An
  // asynchronous clear would change them between edges.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      advance_north <= 1'b0;
    end else begin
      advance_north <= fifo_room;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      advance_south <= 1'b0;
    end else begin
      advance_south <= fifo_room;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      advance_fringe <= 1'b0;
    end else begin
      advance_fringe <= fifo_room;
    end
  end

  // Issue a read step
  assign read_full = buffer_full[read_buffer];
  assign read_step = advance_west & read_full;
  assign last_position = (read_channel == 6'd63) & read_pass & (read_element == 5'd31);
  assign read_release = read_step & last_position;
  assign read_start = read_step & frame_start;

  // Step through elements, passes, channels and buffers
  // The position and the weight stages reach the weight slot, so they reset on a clock edge like the weight read
  // stage.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_element <= '0;
      read_pass <= 1'b0;
      read_channel <= '0;
      read_buffer <= 1'b0;
      frame_start <= 1'b1;
      frame_load <= 1'b0;
    end else if (read_step) begin
      read_element <= read_element + 5'd1;
      if (read_element == 5'd31) begin
        read_pass <= ~read_pass;
        if (read_pass) begin
          read_channel <= read_channel + 6'd1;
        end
      end
      if (last_position) begin
        read_buffer <= ~read_buffer;
      end
      frame_start <= last_position;
      if (frame_start) begin
        frame_load <= config_load_next;
      end
    end
  end

  // Tag each step with the configuration load sampled at the first step of its frame
  assign step_element = read_element;
  assign step_channel = read_channel;
  assign step_pass = read_pass;
  assign step_frame_start = frame_start;
  assign step_load = frame_start ? config_load_next : frame_load;

  // Frame header
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_header_valid <= 1'b0;
      frame_header_number <= '0;
    end else begin
      frame_header_valid <= read_start;
      if (read_start) begin
        frame_header_number <= buffer_frame_number[read_buffer];
      end
    end
  end

  // Delay the weight reads to meet the rotated samples at the lanes
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      weight_stage_valid <= '0;
      weight_stage_step[0] <= '0;
      weight_stage_step[1] <= '0;
      weight_stage_step[2] <= '0;
    end else if (advance_north) begin
      weight_stage_valid <= {weight_stage_valid[1:0], read_step};
      weight_stage_step[0] <= {read_channel, read_pass, read_element};
      weight_stage_step[1] <= weight_stage_step[0];
      weight_stage_step[2] <= weight_stage_step[1];
    end
  end

  assign stage3_channel = weight_stage_step[2][11:6];
  assign stage3_pass = weight_stage_step[2][5];
  assign stage3_element = weight_stage_step[2][4:0];
  assign stage3_group_next = stage3_channel[5:2] + {3'd0, &stage3_channel[1:0]};

  // Weight read stage
  // The last step of pass 1 also reads element 0 of the next channel from pair 0. The stage drives the weight
  // macros, so it resets on a clock edge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      weight_read_valid <= 1'b0;
      weight_read_pass <= 1'b0;
      weight_read_first <= 1'b0;
      weight_read_early <= 1'b0;
      pair0_read_address <= '0;
      pair1_read_address <= '0;
    end else if (advance_north) begin
      weight_read_valid <= weight_stage_valid[2];
      weight_read_pass <= stage3_pass;
      weight_read_first <= ~stage3_pass & (stage3_element == 5'd0);
      weight_read_early <= stage3_pass & (stage3_element == 5'd31);
      if (stage3_pass & (stage3_element == 5'd31)) begin
        pair0_read_address <= {stage3_group_next, 5'd0};
      end else begin
        pair0_read_address <= {stage3_channel[5:2], stage3_element};
      end
      pair1_read_address <= {stage3_channel[5:2], stage3_element};
    end
  end

  // Read the weight pairs
  // Element 0 of pass 0 uses the held early word while it is valid.
  assign weight_read[0] = advance_north & weight_read_valid & (weight_read_early | (~weight_read_pass & ~(weight_read_first & early_valid)));
  assign weight_read[1] = advance_south & weight_read_valid & weight_read_pass;

  // Weight slot
  // A pending word goes to its macro in a cycle in which that macro is not read.
  always_comb begin
    macro_read = {weight_read[1], weight_read[1], weight_read[0], weight_read[0]};
    weight_write = '0;
    if (weight_pending && !scan_en && !macro_read[weight_macro]) begin
      weight_write[weight_macro] = 1'b1;
    end
  end

  assign weight_taken = |weight_write;

  // Track the held early word
  // A write to its address clears it, so the first step of the channel reads pair 0 itself.
  assign early_set = weight_read[0] & weight_read_early;
  assign early_consume = advance_north & weight_read_valid & weight_read_first;
  assign early_hit = early_valid & (weight_write[0] | weight_write[1]) & (weight_address == early_address);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      early_valid <= 1'b0;
      early_address <= '0;
    end else begin
      if (early_set) begin
        early_valid <= 1'b1;
        early_address <= pair0_read_address;
      end else if (early_consume || early_hit) begin
        early_valid <= 1'b0;
      end
    end
  end

  // Keep the lane and rotator clocks running while anything is in flight
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy_count <= '0;
    end else if (read_step) begin
      busy_count <= PIPELINE_DEPTH - 5'd1;
    end else if (advance_west && busy_count != 5'd0) begin
      busy_count <= busy_count - 5'd1;
    end
  end

  assign pipeline_busy = (busy_count != 5'd0) | (|buffer_full);

  // Invariants
  assert property (@(posedge core_clk) (weight_write & macro_read) == 4'b0000);
  assert property (@(posedge core_clk) !(early_set && (early_consume || early_hit)));

endmodule
