// Channel slice

module channel_slice #(
  parameter CHANNEL = 0
) (
  input  wire         clk,
  input  wire         scan_en,

  input  wire         rst_south,
  output wire         rst_north,

  input  wire         req_valid_south,
  input  wire         req_write_south,
  input  wire [15:0]  req_addr_south,
  input  wire [31:0]  req_wdata_south,
  output wire         req_valid_north,
  output wire         req_write_north,
  output wire [15:0]  req_addr_north,
  output wire [31:0]  req_wdata_north,
  input  wire         rsp_valid_north,
  input  wire [31:0]  rsp_rdata_north,
  output wire         rsp_valid_south,
  output wire [31:0]  rsp_rdata_south,

  input  wire [127:0] rx_data,
  input  wire         rx_valid,
  input  wire         rx_frame_start,
  input  wire [13:0]  rx_cm,
  output wire [131:0] tx_data,
  output wire         tx_valid,
  output wire [7:0]   tx_event
);

  wire         clk_dp;
  wire         dp_rst;
  wire         dp_clock_enable;

  wire [5:0]   cfg_fill;
  wire [7:0]   cfg_lock_good;
  wire [7:0]   cfg_lock_window;
  wire [7:0]   cfg_lock_bad;
  wire [11:0]  cfg_hunt_data_limit;
  wire [13:0]  cfg_cm_step;
  wire [8:0]   cfg_occ_limit;

  wire [127:0] wr_data;
  wire [15:0]  wr_mask_a;
  wire [15:0]  wr_mask_b;
  wire [9:0]   wr_word_a;
  wire [13:0]  wr_ptr;
  wire         in_frame;
  wire         ev_cm_step;
  wire         ev_cm_range;
  wire         ev_frame_start_err;

  wire [3:0]   rd_en;
  wire [27:0]  rd_row;
  wire [9:0]   rd_word;
  wire [13:0]  ptr_live;
  wire [13:0]  ptr_delayed;
  wire [511:0] rd_data;
  wire         overflow;

  wire         blk_valid;
  wire [513:0] blk_data;
  wire         emit_now;
  wire         locked;
  wire         restart;
  wire         ev_flag_err;
  wire         ev_header_err;
  wire         ev_lock_lost;
  wire         ev_hunt_timeout;
  wire         ev_overflow;
  wire         ev_underflow;

  wire         vrd_valid;
  wire         vrd_flag_ok;
  wire         vrd_has_control;
  wire         vrd_header_ok;
  wire         vrd_types_ok;
  wire         vrd_seq_ok;

  wire [1:0]   ev_type_err_count;
  wire [1:0]   ev_seq_err_count;
  wire         ev_frame_ok;
  wire         ev_frame_fcs_err;
  wire [1:0]   ev_blocks;

  // Count blocks from tx_valid itself, which the data-path reset clears only after its last cycle
  assign ev_blocks = {tx_valid, 1'b0};

  // Gate the data path clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (dp_clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_dp)
  );

  // Registers, counters and bus node
  slice_regs #(
    .CHANNEL (CHANNEL)
  ) u_regs (
    .clk                 (clk),
    .rst_south           (rst_south),
    .rst_north           (rst_north),
    .req_valid_south     (req_valid_south),
    .req_write_south     (req_write_south),
    .req_addr_south      (req_addr_south),
    .req_wdata_south     (req_wdata_south),
    .req_valid_north     (req_valid_north),
    .req_write_north     (req_write_north),
    .req_addr_north      (req_addr_north),
    .req_wdata_north     (req_wdata_north),
    .rsp_valid_north     (rsp_valid_north),
    .rsp_rdata_north     (rsp_rdata_north),
    .rsp_valid_south     (rsp_valid_south),
    .rsp_rdata_south     (rsp_rdata_south),
    .dp_rst              (dp_rst),
    .dp_clock_enable     (dp_clock_enable),
    .cfg_fill            (cfg_fill),
    .cfg_lock_good       (cfg_lock_good),
    .cfg_lock_window     (cfg_lock_window),
    .cfg_lock_bad        (cfg_lock_bad),
    .cfg_hunt_data_limit (cfg_hunt_data_limit),
    .cfg_cm_step         (cfg_cm_step),
    .cfg_occ_limit       (cfg_occ_limit),
    .status_locked       (locked),
    .status_in_frame     (in_frame),
    .ev_cm_step          (ev_cm_step),
    .ev_cm_range         (ev_cm_range),
    .ev_frame_start_err  (ev_frame_start_err),
    .ev_flag_err         (ev_flag_err),
    .ev_header_err       (ev_header_err),
    .ev_lock_lost        (ev_lock_lost),
    .ev_hunt_timeout     (ev_hunt_timeout),
    .ev_overflow         (ev_overflow),
    .ev_underflow        (ev_underflow),
    .ev_type_err_count   (ev_type_err_count),
    .ev_seq_err_count    (ev_seq_err_count),
    .ev_frame_ok         (ev_frame_ok),
    .ev_frame_fcs_err    (ev_frame_fcs_err),
    .ev_blocks           (ev_blocks),
    .tx_event            (tx_event)
  );

  // Demapper
  gmp_demapper u_demapper (
    .clk_dp             (clk_dp),
    .rst                (dp_rst),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_frame_start     (rx_frame_start),
    .rx_cm              (rx_cm),
    .cfg_cm_step        (cfg_cm_step),
    .restart            (restart),
    .wr_data            (wr_data),
    .wr_mask_a          (wr_mask_a),
    .wr_mask_b          (wr_mask_b),
    .wr_word_a          (wr_word_a),
    .wr_ptr             (wr_ptr),
    .in_frame           (in_frame),
    .ev_cm_step         (ev_cm_step),
    .ev_cm_range        (ev_cm_range),
    .ev_frame_start_err (ev_frame_start_err)
  );

  // Store
  elastic_store u_store (
    .clk           (clk),
    .clk_dp        (clk_dp),
    .rst           (dp_rst),
    .scan_en       (scan_en),
    .wr_data       (wr_data),
    .wr_mask_a     (wr_mask_a),
    .wr_mask_b     (wr_mask_b),
    .wr_word_a     (wr_word_a),
    .wr_ptr        (wr_ptr),
    .rd_en         (rd_en),
    .rd_row        (rd_row),
    .rd_word       (rd_word),
    .restart       (restart),
    .cfg_fill      (cfg_fill),
    .cfg_occ_limit (cfg_occ_limit),
    .ptr_live      (ptr_live),
    .ptr_delayed   (ptr_delayed),
    .rd_data       (rd_data),
    .overflow      (overflow)
  );

  // Aligner
  block_aligner u_aligner (
    .clk                 (clk),
    .clk_dp              (clk_dp),
    .rst                 (dp_rst),
    .scan_en             (scan_en),
    .ptr_delayed         (ptr_delayed),
    .ptr_live            (ptr_live),
    .rd_data             (rd_data),
    .overflow            (overflow),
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
    .rd_en               (rd_en),
    .rd_row              (rd_row),
    .rd_word             (rd_word),
    .blk_valid           (blk_valid),
    .blk_data            (blk_data),
    .emit_now            (emit_now),
    .locked              (locked),
    .restart             (restart),
    .ev_flag_err         (ev_flag_err),
    .ev_header_err       (ev_header_err),
    .ev_lock_lost        (ev_lock_lost),
    .ev_hunt_timeout     (ev_hunt_timeout),
    .ev_overflow         (ev_overflow),
    .ev_underflow        (ev_underflow)
  );

  // Transcoder
  reverse_transcoder u_transcoder (
    .clk             (clk),
    .clk_dp          (clk_dp),
    .rst             (dp_rst),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_data        (blk_data),
    .emit_now        (emit_now),
    .restart         (restart),
    .vrd_valid       (vrd_valid),
    .vrd_flag_ok     (vrd_flag_ok),
    .vrd_has_control (vrd_has_control),
    .vrd_header_ok   (vrd_header_ok),
    .vrd_types_ok    (vrd_types_ok),
    .vrd_seq_ok      (vrd_seq_ok),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid)
  );

  // Mark the first cycle of lock
  // The aligner sets locked at the edge that registers the first emitted pair on tx_data, so the
  // rise of locked lines up with that pair and puts the checker back into its unknown state.
  reg  locked_previous;
  wire lock_gain;

  always @(posedge clk) begin
    if (dp_rst)
      locked_previous <= 1'b0;
    else
      locked_previous <= locked;
  end

  assign lock_gain = locked & ~locked_previous;

  // Delay the checker's reset
  // The data-path reset rises with the last pair still on tx_data, and that pair's FCS verdicts
  // take four more edges to leave the checker. The clock gate stays open through the seven settling
  // cycles of a disable, so the checker drains before its own reset reaches it.
  reg  [3:0] checker_rst_delay;
  wire       checker_rst;

  always @(posedge clk) begin
    checker_rst_delay <= {checker_rst_delay[2:0], dp_rst};
  end

  assign checker_rst = checker_rst_delay[3];

  // Checker
  stream_checker u_checker (
    .clk               (clk),
    .clk_dp            (clk_dp),
    .rst               (checker_rst),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .restart           (restart),
    .lock_gain         (lock_gain),
    .ev_type_err_count (ev_type_err_count),
    .ev_seq_err_count  (ev_seq_err_count),
    .ev_frame_ok       (ev_frame_ok),
    .ev_frame_fcs_err  (ev_frame_fcs_err)
  );

endmodule
