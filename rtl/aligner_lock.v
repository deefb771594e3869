// Aligner hunt and lock state

module aligner_lock (
  input  wire        clk,
  input  wire        clear,
  input  wire [7:0]  cfg_lock_good,
  input  wire [7:0]  cfg_lock_window,
  input  wire [7:0]  cfg_lock_bad,
  input  wire [11:0] cfg_hunt_data_limit,
  input  wire        vrd_valid,
  input  wire        vrd_flag_ok,
  input  wire        vrd_has_control,
  input  wire        vrd_header_ok,
  input  wire        vrd_types_ok,
  input  wire        vrd_seq_ok,
  input  wire        verdict_expected,
  output wire        emit_now,
  output reg         locked,
  output wire        slip_request,
  output reg         ev_flag_err,
  output reg         ev_header_err,
  output reg         ev_lock_lost,
  output reg         ev_hunt_timeout
);

  reg  [7:0]  good_count;
  reg  [11:0] data_count;
  reg  [8:0]  slip_count;
  reg  [7:0]  bad_count;
  reg  [7:0]  window_count;
  reg         skip_next;

  // Settings of zero act as one
  wire [7:0]  good_limit = (cfg_lock_good == 8'd0) ? 8'd1 : cfg_lock_good;
  wire [7:0]  window_limit = (cfg_lock_window == 8'd0) ? 8'd1 : cfg_lock_window;
  wire [7:0]  bad_limit = (cfg_lock_bad == 8'd0) ? 8'd1 : cfg_lock_bad;
  wire [11:0] data_limit = (cfg_hunt_data_limit == 12'd0) ? 12'd1 : cfg_hunt_data_limit;

  // Judge every verdict except the one after a slip
  wire        taken = vrd_valid & verdict_expected;
  wire        judged = taken & ~skip_next;

  // Classify the block
  wire        checks_ok = vrd_header_ok & vrd_types_ok & vrd_seq_ok;
  wire        good = vrd_flag_ok & vrd_has_control & checks_ok;
  wire        failed = ~vrd_flag_ok | (vrd_has_control & ~checks_ok);
  wire        neutral = vrd_flag_ok & ~vrd_has_control;

  wire [8:0]  good_next = {1'b0, good_count} + 9'd1;
  wire [12:0] data_next = {1'b0, data_count} + 13'd1;
  wire [8:0]  bad_next = {1'b0, bad_count} + {8'd0, ~vrd_flag_ok};
  wire [8:0]  window_next = {1'b0, window_count} + 9'd1;

  wire        hunt_fail = ~locked & judged & (failed | (neutral & (data_next >= {1'b0, data_limit})));
  wire        lock_gain = ~locked & judged & good & (good_next >= {1'b0, good_limit});
  wire        lock_loss = locked & judged & ~vrd_flag_ok & (bad_next >= {1'b0, bad_limit});
  wire        window_end = window_next >= {1'b0, window_limit};
  wire        slip = hunt_fail | lock_loss;
  wire        timeout = hunt_fail & (slip_count == 9'd256);

  assign emit_now = lock_gain | (locked & judged & ~lock_loss);
  assign slip_request = slip;

  // Step the hunt and lock counters
  always @(posedge clk) begin
    if (clear) begin
      locked <= 1'b0;
      skip_next <= 1'b0;
      good_count <= 8'd0;
      data_count <= 12'd0;
      slip_count <= 9'd0;
      bad_count <= 8'd0;
      window_count <= 8'd0;
    end
    else begin
      if (taken)
        skip_next <= slip;

      if (lock_gain)
        locked <= 1'b1;
      else if (lock_loss)
        locked <= 1'b0;

      if (slip | lock_gain) begin
        good_count <= 8'd0;
        data_count <= 12'd0;
      end
      else if (judged & ~locked & good) begin
        good_count <= good_next[7:0];
        data_count <= 12'd0;
      end
      else if (judged & ~locked & neutral) begin
        data_count <= data_next[11:0];
      end

      // The slip that ends lock is the first of a new sweep
      if (lock_gain | timeout)
        slip_count <= 9'd0;
      else if (lock_loss)
        slip_count <= 9'd1;
      else if (hunt_fail)
        slip_count <= slip_count + 9'd1;

      if (lock_gain | (locked & judged & window_end)) begin
        bad_count <= 8'd0;
        window_count <= 8'd0;
      end
      else if (locked & judged) begin
        bad_count <= bad_next[7:0];
        window_count <= window_next[7:0];
      end
    end
  end

  // Register the events
  always @(posedge clk) begin
    if (clear) begin
      ev_flag_err <= 1'b0;
      ev_header_err <= 1'b0;
      ev_lock_lost <= 1'b0;
      ev_hunt_timeout <= 1'b0;
    end
    else begin
      ev_flag_err <= locked & judged & ~vrd_flag_ok;
      ev_header_err <= locked & judged & vrd_has_control & ~vrd_header_ok;
      ev_lock_lost <= lock_loss;
      ev_hunt_timeout <= timeout;
    end
  end

endmodule
