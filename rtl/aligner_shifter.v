// Aligner window and block shifter

module aligner_shifter (
  input  wire         clk,
  input  wire         clk_dp,
  input  wire         clear,
  input  wire         scan_en,
  input  wire [511:0] rd_data,
  input  wire         block_read,
  input  wire         held_read,
  input  wire [1:0]   bank,
  input  wire [5:0]   offset,
  output reg          blk_valid,
  output reg  [513:0] blk_data
);

  reg          read_taken;
  reg          capture_taken;
  reg          coarse_valid;
  reg  [1:0]   read_bank;
  reg  [5:0]   read_offset;
  reg          held_taken;
  reg          held_captured;
  reg  [1:0]   held_bank;
  reg  [127:0] held_word;
  reg  [527:0] coarse;

  // Follow the reads down the pipeline
  always @(posedge clk_dp) begin
    if (clear) begin
      read_taken <= 1'b0;
      capture_taken <= 1'b0;
      coarse_valid <= 1'b0;
      blk_valid <= 1'b0;
      held_taken <= 1'b0;
      held_captured <= 1'b0;
    end
    else begin
      read_taken <= block_read;
      capture_taken <= read_taken;
      coarse_valid <= capture_taken;
      blk_valid <= coarse_valid;
      held_taken <= held_read;
      held_captured <= held_taken;
    end
  end

  // Keep the block position until the next block read
  always @(posedge clk_dp) begin
    if (block_read) begin
      read_bank <= bank;
      read_offset <= offset;
    end
    if (held_read)
      held_bank <= bank;
  end

  // Load the held word from its bank capture register
  wire held_clock;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_captured),
    .test_enable (scan_en),
    .clk_gated   (held_clock)
  );

  always @(posedge held_clock) begin
    held_word <= rd_data[128*held_bank +: 128];
  end

  // Order the banks behind the held word
  wire [127:0] bank_word [0:3];
  wire [639:0] window;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      assign bank_word[slot] = rd_data[128*slot +: 128];
      assign window[128*(slot+1) +: 128] = bank_word[(read_bank + slot + 1) % 4];
    end
  endgenerate

  assign window[127:0] = held_word;

  // Shift by whole 16-bit steps first
  wire coarse_clock;

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (capture_taken),
    .test_enable (scan_en),
    .clk_gated   (coarse_clock)
  );

  always @(posedge coarse_clock) begin
    coarse <= window[16*read_offset[5:3] +: 528];
  end

  // Then by the remaining bit pairs
  wire block_clock;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (coarse_valid),
    .test_enable (scan_en),
    .clk_gated   (block_clock)
  );

  always @(posedge block_clock) begin
    blk_data <= coarse[2*read_offset[2:0] +: 514];
  end

endmodule
