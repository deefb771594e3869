// Block aligner

module block_aligner (
  input  wire         clk,
  input  wire         clk_dp,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [13:0]  ptr_delayed,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [13:0]  ptr_live,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [511:0] rd_data,
  input  wire         overflow,
  input  wire [7:0]   cfg_lock_good,
  input  wire [7:0]   cfg_lock_window,
  input  wire [7:0]   cfg_lock_bad,
  input  wire [11:0]  cfg_hunt_data_limit,
  input  wire         vrd_valid,
  input  wire         vrd_flag_ok,
  input  wire         vrd_has_control,
  input  wire         vrd_header_ok,
  input  wire         vrd_types_ok,
  input  wire         vrd_seq_ok,
  output wire [3:0]   rd_en,
  output wire [27:0]  rd_row,
  output wire [9:0]   rd_word,
  output wire         blk_valid,
  output wire [513:0] blk_data,
  output wire         emit_now,
  output wire         locked,
  output reg          restart,
  output wire         ev_flag_err,
  output wire         ev_header_err,
  output wire         ev_lock_lost,
  output wire         ev_hunt_timeout,
  output reg          ev_overflow,
  output reg          ev_underflow
);

  wire        clear = rst | restart;
  wire        block_read;
  wire        held_read;
  wire [5:0]  offset;
  wire        verdict_expected;
  wire        underflow;
  wire        slip_request;

  // Restart the store once per overflow or underflow
  always @(posedge clk_dp) begin
    if (rst) begin
      restart <= 1'b0;
      ev_overflow <= 1'b0;
      ev_underflow <= 1'b0;
    end
    else begin
      restart <= (overflow | underflow) & ~restart;
      ev_overflow <= overflow & ~restart;
      ev_underflow <= underflow & ~restart;
    end
  end

  // Pointer and reads
  aligner_pointer u_pointer (
    .clk              (clk_dp),
    .clear            (clear),
    .ptr_delayed      (ptr_delayed),
    .slip_request     (slip_request),
    .vrd_valid        (vrd_valid),
    .rd_en            (rd_en),
    .rd_row           (rd_row),
    .rd_word          (rd_word),
    .block_read       (block_read),
    .held_read        (held_read),
    .offset           (offset),
    .verdict_expected (verdict_expected),
    .underflow        (underflow)
  );

  // Window and shifter
  aligner_shifter u_shifter (
    .clk          (clk),
    .clk_dp       (clk_dp),
    .clear        (clear),
    .scan_en      (scan_en),
    .rd_data      (rd_data),
    .block_read   (block_read),
    .held_read    (held_read),
    .bank         (rd_word[1:0]),
    .offset       (offset),
    .blk_valid    (blk_valid),
    .blk_data     (blk_data)
  );

  // Hunt and lock
  aligner_lock u_lock (
    .clk                 (clk_dp),
    .clear               (clear),
    .cfg_lock_good       (cfg_lock_good),
    .cfg_lock_window     (cfg_lock_window),
    .cfg_lock_bad        (cfg_lock_bad),
    .cfg_hunt_data_limit (cfg_hunt_data_limit),
    .vrd_valid           (vrd_valid),
    .vrd_flag_ok         (vrd_flag_ok),
    .vrd_has_control     (vrd_has_control),
    .vrd_header_ok       (vrd_header_ok),
    .vrd_types_ok        (vrd_types_ok),
    .vrd_seq_ok          (vrd_seq_ok),
    .verdict_expected    (verdict_expected),
    .emit_now            (emit_now),
    .locked              (locked),
    .slip_request        (slip_request),
    .ev_flag_err         (ev_flag_err),
    .ev_header_err       (ev_header_err),
    .ev_lock_lost        (ev_lock_lost),
    .ev_hunt_timeout     (ev_hunt_timeout)
  );

endmodule
