// Weight store

module fdu_weight_store (
  input  logic            core_clk,
  input  logic            core_reset_n,
  input  logic            scan_en,

  // Reads from the advance control
  input  logic            advance_north,
  input  logic            advance_south,
  input  logic [1:0]      weight_read,
  input  logic [8:0]      pair0_read_address,
  input  logic [8:0]      pair1_read_address,
  input  logic            weight_read_pass,

  // Weight writes
  input  logic [3:0]      weight_write,
  input  logic [8:0]      weight_address,
  input  logic [63:0]     weight_data,

  // Weights to the lanes
  output logic [7:0][15:0] lane_weight
);

  logic [3:0][8:0]  macro_address;
  logic [3:0][63:0] macro_data;
  logic [1:0]       read_enable;
  logic [3:0]       write_enable;

  // Access and capture stages
  logic        access_read_north;
  logic        access_read_south;
  logic        access_pass;
  logic [3:0][63:0] capture;
  logic        capture_pass;

  // Close the macros while the core reset is asserted
  // The reset clears the read and write logic between clock edges. Their registers change only at an edge, so
  // the gate is closed before any of them can drive a wrong address, and the macros keep their contents.
  assign read_enable = weight_read & {2{core_reset_n}};
  assign write_enable = weight_write & {4{core_reset_n}};

  // Write address replaces the read address in a write slot
  assign macro_address[0] = weight_write[0] ? weight_address : pair0_read_address;
  assign macro_address[1] = weight_write[1] ? weight_address : pair0_read_address;
  assign macro_address[2] = weight_write[2] ? weight_address : pair1_read_address;
  assign macro_address[3] = weight_write[3] ? weight_address : pair1_read_address;

  fdu_sram_1p_512x64 u_wt_ram0 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .write_enable (write_enable[0]),
    .address      (macro_address[0]),
    .write_data   (weight_data),
    .read_data    (macro_data[0])
  );

  fdu_sram_1p_512x64 u_wt_ram1 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .write_enable (write_enable[1]),
    .address      (macro_address[1]),
    .write_data   (weight_data),
    .read_data    (macro_data[1])
  );

  fdu_sram_1p_512x64 u_wt_ram2 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .write_enable (write_enable[2]),
    .address      (macro_address[2]),
    .write_data   (weight_data),
    .read_data    (macro_data[2])
  );

  fdu_sram_1p_512x64 u_wt_ram3 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .write_enable (write_enable[3]),
    .address      (macro_address[3]),
    .write_data   (weight_data),
    .read_data    (macro_data[3])
  );

  // Track each pair's read through the macro access
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_read_north <= 1'b0;
      access_pass <= 1'b0;
      capture_pass <= 1'b0;
    end else if (advance_north) begin
      access_read_north <= weight_read[0];
      access_pass <= weight_read_pass;
      capture_pass <= access_pass;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_read_south <= 1'b0;
    end else if (advance_south) begin
      access_read_south <= weight_read[1];
    end
  end

  // Capture at the macro pins
  // The pair-0 capture also holds the early word until the first step of the next channel uses it.
  for (genvar m = 0; m < 2; m++) begin : g_capture_north
    always_ff @(posedge core_clk) begin
      if (advance_north && access_read_north) begin
        capture[m] <= macro_data[m];
      end
    end
  end

  for (genvar m = 2; m < 4; m++) begin : g_capture_south
    always_ff @(posedge core_clk) begin
      if (advance_south && access_read_south) begin
        capture[m] <= macro_data[m];
      end
    end
  end

  // Lane l takes beam 8p + l: macro 2p + l/4, slot l mod 4
  for (genvar l = 0; l < 8; l++) begin : g_lane_weight
    assign lane_weight[l] = capture_pass ? capture[2 + l / 4][16 * (l % 4) +: 16] : capture[l / 4][16 * (l % 4) +: 16];
  end

  // Invariants
  for (genvar m = 0; m < 4; m++) begin : g_check
    assert property (@(posedge core_clk) !(weight_write[m] && weight_read[m / 2]));
  end

endmodule
