// Corner-turn buffer

module fdu_corner_turn (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  // Sample writes
  input  logic             sample_write,
  input  logic             sample_buffer,
  input  logic [4:0]       sample_element,
  input  logic [4:0]       sample_word,
  input  logic [31:0]      sample_data,
  input  logic             frame_complete,
  input  logic [15:0]      frame_number,
  output logic [1:0]       buffer_full,
  output logic [1:0][15:0] buffer_frame_number,

  // Reads
  input  logic             advance_west,
  input  logic             read_step,
  input  logic             read_buffer,
  input  logic             read_release,
  input  logic [4:0]       step_element,
  input  logic [5:0]       step_channel,
  output logic [15:0]      read_sample
);

  // Registered write
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        last_write_buffer;
  logic        complete_buffer;

  // Bank ports
  logic [1:0]  read_bank;
  logic [8:0]  read_address;
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][31:0] bank_data;

  // Access and capture stages
  logic        access_valid;
  logic [1:0]  access_bank;
  logic        access_half;
  logic [3:0][31:0] capture;
  logic [1:0]  capture_bank;
  logic        capture_half;

  // Register the write at the macro inputs
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
      last_write_buffer <= 1'b0;
    end else begin
      write_valid <= sample_write;
      if (sample_write) begin
        last_write_buffer <= sample_buffer;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sample_write) begin
      write_bank <= {sample_buffer, sample_element[4]};
      write_address <= {sample_element[3:0], sample_word};
      write_data <= sample_data;
    end
  end

  // Mark a buffer full at frame completion and free it at its last read
  // The flags reach the weight slot, so they reset on a clock edge.
  assign complete_buffer = sample_write ? sample_buffer : last_write_buffer;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      buffer_full <= '0;
      buffer_frame_number <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (frame_complete && complete_buffer == b[0]) begin
          buffer_full[b] <= 1'b1;
          buffer_frame_number[b] <= frame_number;
        end else if (read_release && read_buffer == b[0]) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // Select bank and address of the read step
  assign read_bank = {read_buffer, step_element[4]};
  assign read_address = {step_element[3:0], step_channel[5:1]};

  for (genvar k = 0; k < 4; k++) begin : g_bank
    assign bank_read[k] = read_step & (read_bank == k[1:0]);
    assign bank_write[k] = write_valid & (write_bank == k[1:0]);
    assign bank_address[k] = bank_write[k] ? write_address : read_address;
  end

  fdu_sram_1p_512x32 u_ct_bank0 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (bank_read[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0])
  );

  fdu_sram_1p_512x32 u_ct_bank1 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (bank_read[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1])
  );

  fdu_sram_1p_512x32 u_ct_bank2 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (bank_read[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (write_data),
    .read_data    (bank_data[2])
  );

  fdu_sram_1p_512x32 u_ct_bank3 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (bank_read[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (write_data),
    .read_data    (bank_data[3])
  );

  // Track the step through the macro access
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
      access_bank <= '0;
      access_half <= 1'b0;
      capture_bank <= '0;
      capture_half <= 1'b0;
    end else if (advance_west) begin
      access_valid <= read_step;
      access_bank <= read_bank;
      access_half <= step_channel[0];
      capture_bank <= access_bank;
      capture_half <= access_half;
    end
  end

  // Capture each bank at its pins
  // A bank is read only in an advancing cycle and holds its read data until its next read, so a stall needs no re-read.
  for (genvar k = 0; k < 4; k++) begin : g_capture
    always_ff @(posedge core_clk) begin
      if (advance_west && access_valid && access_bank == k[1:0]) begin
        capture[k] <= bank_data[k];
      end
    end
  end

  // Pick the channel half
  assign read_sample = capture_half ? capture[capture_bank][31:16] : capture[capture_bank][15:0];

  // Invariants
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge core_clk) !(bank_read[k] && bank_write[k]));
  end
  assert property (@(posedge core_clk) !(frame_complete && buffer_full[complete_buffer]));

endmodule
