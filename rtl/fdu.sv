// Kildare-FDU top level

module fdu (
  input  logic        core_clk,
  // The output stage also samples the raw core reset through a synchronizer to close its open packet
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Element stream
  input  logic [31:0] elem_data,
  input  logic        elem_valid,
  input  logic        elem_last,
  output logic        elem_ready,
  input  logic        frame_sync,

  // Beam stream
  input  logic        out_clk,
  input  logic        out_rst_n,
  output logic [31:0] beam_data,
  output logic        beam_valid,
  output logic        beam_last,
  input  logic        beam_ready,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // Read only once the scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic             core_reset_n;
  logic             out_reset_n;

  // Parser to corner turn
  logic             sample_write;
  logic             sample_buffer;
  logic [4:0]       sample_element;
  logic [4:0]       sample_word;
  logic [31:0]      sample_data;
  logic             frame_complete;
  logic [15:0]      frame_number;
  logic [1:0]       buffer_full;
  logic [1:0][15:0] buffer_frame_number;

  // Weight words
  logic             weight_pending;
  logic [1:0]       weight_macro;
  logic [8:0]       weight_address;
  logic [63:0]      weight_data;
  logic             weight_taken;
  logic [3:0]       weight_write;

  // Configuration
  logic             read_start;
  logic             config_load_next;
  logic             config_write;
  logic             config_kind;
  logic [4:0]       config_index;
  logic [47:0]      config_data;
  logic             config_load_done;

  // Status reply
  logic             status_request;
  logic [15:0]      status_tag;
  logic [31:0]      status_word1;
  logic [31:0]      status_word2;
  logic [31:0]      status_word3;
  logic             status_busy;

  // Advance and read steps
  logic             fifo_room;
  logic             advance_west;
  logic             advance_lanes_low;
  logic             advance_lanes_high;
  logic             advance_north;
  logic             advance_south;
  logic             advance_fringe;
  logic             read_step;
  logic             read_buffer;
  logic             read_release;
  logic [4:0]       step_element;
  logic [5:0]       step_channel;
  logic             step_pass;
  logic             step_frame_start;
  logic             step_load;
  logic [1:0]       weight_read;
  logic [8:0]       pair0_read_address;
  logic [8:0]       pair1_read_address;
  logic             weight_read_pass;
  logic             frame_header_valid;
  logic [15:0]      frame_header_number;
  logic             pipeline_busy;

  // Data path
  logic [15:0]      read_sample;
  logic [15:0]      rotated_sample;
  logic             rotated_valid;
  logic             rotated_first;
  logic             rotated_last;
  logic [5:0]       rotated_channel;
  logic             rotated_pass;
  logic             rotated_load;
  logic [7:0][15:0] lane_weight;
  logic [7:0][31:0] beam_sum;
  logic             beam_word_valid;
  logic [31:0]      beam_word_data;
  logic             beam_word_last;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // Domain resets
  fdu_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  fdu_reset_sync u_out_reset_sync (
    .clock       (out_clk),
    .reset_in_n  (out_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (out_reset_n)
  );

  fdu_parser u_parser (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .elem_data        (elem_data),
    .elem_valid       (elem_valid),
    .elem_last        (elem_last),
    .elem_ready       (elem_ready),
    .frame_sync       (frame_sync),
    .sample_write     (sample_write),
    .sample_buffer    (sample_buffer),
    .sample_element   (sample_element),
    .sample_word      (sample_word),
    .sample_data      (sample_data),
    .frame_complete   (frame_complete),
    .frame_number     (frame_number),
    .buffer_full      (buffer_full),
    .weight_pending   (weight_pending),
    .weight_macro     (weight_macro),
    .weight_address   (weight_address),
    .weight_data      (weight_data),
    .weight_taken     (weight_taken),
    .read_start       (read_start),
    .config_load_next (config_load_next),
    .config_write     (config_write),
    .config_kind      (config_kind),
    .config_index     (config_index),
    .config_data      (config_data),
    .config_load_done (config_load_done),
    .status_request   (status_request),
    .status_tag       (status_tag),
    .status_word1     (status_word1),
    .status_word2     (status_word2),
    .status_word3     (status_word3),
    .status_busy      (status_busy)
  );

  fdu_corner_turn u_corner_turn (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .sample_write        (sample_write),
    .sample_buffer       (sample_buffer),
    .sample_element      (sample_element),
    .sample_word         (sample_word),
    .sample_data         (sample_data),
    .frame_complete      (frame_complete),
    .frame_number        (frame_number),
    .buffer_full         (buffer_full),
    .buffer_frame_number (buffer_frame_number),
    .advance_west        (advance_west),
    .read_step           (read_step),
    .read_buffer         (read_buffer),
    .read_release        (read_release),
    .step_element        (step_element),
    .step_channel        (step_channel),
    .read_sample         (read_sample)
  );

  fdu_advance u_advance (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .fifo_room           (fifo_room),
    .buffer_full         (buffer_full),
    .buffer_frame_number (buffer_frame_number),
    .config_load_next    (config_load_next),
    .weight_pending      (weight_pending),
    .weight_macro        (weight_macro),
    .weight_address      (weight_address),
    .weight_taken        (weight_taken),
    .weight_write        (weight_write),
    .advance_west        (advance_west),
    .advance_lanes_low   (advance_lanes_low),
    .advance_lanes_high  (advance_lanes_high),
    .advance_north       (advance_north),
    .advance_south       (advance_south),
    .advance_fringe      (advance_fringe),
    .read_step           (read_step),
    .read_buffer         (read_buffer),
    .read_release        (read_release),
    .read_start          (read_start),
    .step_element        (step_element),
    .step_channel        (step_channel),
    .step_pass           (step_pass),
    .step_frame_start    (step_frame_start),
    .step_load           (step_load),
    .weight_read         (weight_read),
    .pair0_read_address  (pair0_read_address),
    .pair1_read_address  (pair1_read_address),
    .weight_read_pass    (weight_read_pass),
    .frame_header_valid  (frame_header_valid),
    .frame_header_number (frame_header_number),
    .pipeline_busy       (pipeline_busy)
  );

  fdu_delay_rotator u_delay_rotator (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .pipeline_busy    (pipeline_busy),
    .advance_west     (advance_west),
    .read_step        (read_step),
    .step_element     (step_element),
    .step_channel     (step_channel),
    .step_pass        (step_pass),
    .step_frame_start (step_frame_start),
    .step_load        (step_load),
    .read_sample      (read_sample),
    .config_write     (config_write),
    .config_kind      (config_kind),
    .config_index     (config_index),
    .config_data      (config_data[15:0]),
    .rotated_sample   (rotated_sample),
    .rotated_valid    (rotated_valid),
    .rotated_first    (rotated_first),
    .rotated_last     (rotated_last),
    .rotated_channel  (rotated_channel),
    .rotated_pass     (rotated_pass),
    .rotated_load     (rotated_load)
  );

  fdu_weight_store u_weight_store (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .advance_north      (advance_north),
    .advance_south      (advance_south),
    .weight_read        (weight_read),
    .pair0_read_address (pair0_read_address),
    .pair1_read_address (pair1_read_address),
    .weight_read_pass   (weight_read_pass),
    .weight_write       (weight_write),
    .weight_address     (weight_address),
    .weight_data        (weight_data),
    .lane_weight        (lane_weight)
  );

  // Lanes 0 to 3 and 4 to 7 each take their own advance copy
  for (genvar l = 0; l < 8; l++) begin : g_lane
    fdu_lane u_lane (
      .core_clk      (core_clk),
      .core_reset_n  (core_reset_n),
      .scan_en       (scan_en),
      .pipeline_busy (pipeline_busy),
      .advance       (l < 4 ? advance_lanes_low : advance_lanes_high),
      .sample        (rotated_sample),
      .sample_valid  (rotated_valid),
      .sample_first  (rotated_first),
      .sample_last   (rotated_last),
      .weight        (lane_weight[l]),
      .beam_sum      (beam_sum[l])
    );
  end

  fdu_fringe_rotator u_fringe_rotator (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .pipeline_busy    (pipeline_busy),
    .advance_fringe   (advance_fringe),
    .rotated_valid    (rotated_valid),
    .rotated_last     (rotated_last),
    .rotated_channel  (rotated_channel),
    .rotated_pass     (rotated_pass),
    .rotated_load     (rotated_load),
    .beam_sum         (beam_sum),
    .config_write     (config_write),
    .config_kind      (config_kind),
    .config_index     (config_index[3:0]),
    .config_data      (config_data),
    .config_load_done (config_load_done),
    .beam_word_valid  (beam_word_valid),
    .beam_word_data   (beam_word_data),
    .beam_word_last   (beam_word_last)
  );

  fdu_out_fifo u_out_fifo (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .out_clk             (out_clk),
    .out_reset_n         (out_reset_n),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .frame_header_valid  (frame_header_valid),
    .frame_header_number (frame_header_number),
    .beam_word_valid     (beam_word_valid),
    .beam_word_data      (beam_word_data),
    .beam_word_last      (beam_word_last),
    .status_request      (status_request),
    .status_tag          (status_tag),
    .status_word1        (status_word1),
    .status_word2        (status_word2),
    .status_word3        (status_word3),
    .status_busy         (status_busy),
    .fifo_room           (fifo_room),
    .beam_data           (beam_data),
    .beam_valid          (beam_valid),
    .beam_last           (beam_last),
    .beam_ready          (beam_ready)
  );

endmodule
