// Elastic store

module elastic_store (
  input  wire         clk,
  input  wire         clk_dp,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [127:0] wr_data,
  input  wire [15:0]  wr_mask_a,
  input  wire [15:0]  wr_mask_b,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [9:0]   wr_word_a,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [13:0]  wr_ptr,
  input  wire [3:0]   rd_en,
  input  wire [27:0]  rd_row,
  input  wire [9:0]   rd_word,
  input  wire         restart,
  input  wire [5:0]   cfg_fill,
  input  wire [8:0]   cfg_occ_limit,
  output wire [13:0]  ptr_live,
  output wire [13:0]  ptr_delayed,
  output wire [511:0] rd_data,
  output reg          overflow
);

  // Write pointer history
  store_fill_delay u_fill_delay (
    .clk         (clk_dp),
    .rst         (rst),
    .restart     (restart),
    .wr_ptr      (wr_ptr),
    .cfg_fill    (cfg_fill),
    .ptr_live    (ptr_live),
    .ptr_delayed (ptr_delayed)
  );

  // Decode the two written words
  wire [8:0]   wr_word_b = wr_word_a[8:0] + 9'd1;
  wire         write_a = |wr_mask_a;
  wire         write_b = |wr_mask_b;

  reg  [127:0] fill_copy;
  reg  [127:0] fill_snapshot;
  reg          fill_changed;
  reg  [3:0]   read_pending;
  reg  [3:0]   copy_pending;
  wire [3:0]   read_conflict;

  genvar bank;
  genvar half;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire         hit_a = wr_word_a[1:0] == bank;
      wire         hit_b = wr_word_b[1:0] == bank;
      wire         write_enable = (hit_a & write_a) | (hit_b & write_b);
      wire [6:0]   write_row = hit_a ? wr_word_a[8:2] : wr_word_b[8:2];
      wire [15:0]  byte_mask = hit_a ? wr_mask_a : wr_mask_b;
      wire [127:0] bit_mask;
      wire [6:0]   read_row = rd_row[7*bank +: 7];
      wire [127:0] macro_data;
      wire         capture_clock;
      wire         write_clock;
      wire         read_clock;
      wire         macro_read = rd_en[bank] & ~read_conflict[bank];
      wire         write_clock_enable = write_enable;
      wire         read_clock_enable = rd_en[bank];
      reg  [127:0] capture;

      // Widen the byte mask to bits
      for (half = 0; half < 16; half = half + 1) begin : g_mask
        assign bit_mask[8*half +: 8] = {8{byte_mask[half]}};
      end

      // Divert a read of the row being written to the fill copy
      assign read_conflict[bank] = rd_en[bank] & write_enable & (read_row == write_row);

      // Clock the macros only in their write and read cycles
      // The read gate takes the read decision ahead of the row-conflict compare, which keeps the compare off the
      // gate's enable path. In a conflict cycle the macros get an edge with ren_in low.
      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_clock_enable),
        .test_enable (scan_en),
        .clk_gated   (write_clock)
      );

      clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_clock_enable),
        .test_enable (scan_en),
        .clk_gated   (read_clock)
      );

      // Stop on a macro access that its gate would miss
      always @(posedge clk_dp) begin
        if (!rst && !scan_en) begin
          assert (~write_enable | write_clock_enable);
          assert (~macro_read | read_clock_enable);
        end
      end

      for (half = 0; half < 2; half = half + 1) begin : g_macro
        ram_128x64_1r1w u_ram (
          .read_clock   (read_clock),
          .read_enable  (macro_read),
          .read_row     (read_row),
          .read_data    (macro_data[64*half +: 64]),
          .write_clock  (write_clock),
          .write_enable (write_enable),
          .write_row    (write_row),
          .write_data   (wr_data[64*half +: 64]),
          .write_mask   (bit_mask[64*half +: 64])
        );
      end

      // Capture the read data between the bank macros
      clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending[bank]),
        .test_enable (scan_en),
        .clk_gated   (capture_clock)
      );

      always @(posedge capture_clock) begin
        capture <= copy_pending[bank] ? fill_snapshot : macro_data;
      end

      assign rd_data[128*bank +: 128] = capture;
    end
  endgenerate

  // Track the word being filled
  integer lane;
  always @(posedge clk_dp) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      if (wr_mask_a[lane] | wr_mask_b[lane])
        fill_copy[8*lane +: 8] <= wr_data[8*lane +: 8];
    end
  end

  // Hold the copy as it stood before the last edge
  wire snapshot_clock;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (fill_changed),
    .test_enable (scan_en),
    .clk_gated   (snapshot_clock)
  );

  always @(posedge snapshot_clock) begin
    fill_snapshot <= fill_copy;
  end

  // Register the read requests
  always @(posedge clk_dp) begin
    if (rst) begin
      fill_changed <= 1'b0;
      read_pending <= 4'd0;
      copy_pending <= 4'd0;
    end
    else begin
      fill_changed <= write_a | write_b;
      read_pending <= rd_en;
      copy_pending <= read_conflict;
    end
  end

  // Check the occupancy against its limit
  wire [9:0]  occupancy = ptr_live[13:4] - rd_word;
  wire [8:0]  occupancy_limit = (cfg_occ_limit < 9'd8) ? 9'd8 : cfg_occ_limit;
  wire        over_limit = occupancy > {1'b0, occupancy_limit};

  always @(posedge clk_dp) begin
    if (rst)
      overflow <= 1'b0;
    else
      overflow <= over_limit & ~overflow & ~restart;
  end

endmodule
