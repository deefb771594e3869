// Channel slice registers and bus node

module slice_regs #(
  parameter CHANNEL = 0
) (
  input  wire        clk,

  input  wire        rst_south,
  output wire        rst_north,

  input  wire        req_valid_south,
  input  wire        req_write_south,
  input  wire [15:0] req_addr_south,
  input  wire [31:0] req_wdata_south,
  output wire        req_valid_north,
  output wire        req_write_north,
  output wire [15:0] req_addr_north,
  output wire [31:0] req_wdata_north,
  input  wire        rsp_valid_north,
  input  wire [31:0] rsp_rdata_north,
  output reg         rsp_valid_south,
  output reg  [31:0] rsp_rdata_south,

  output reg         dp_rst,
  output reg         dp_clock_enable,

  output wire [5:0]  cfg_fill,
  output wire [7:0]  cfg_lock_good,
  output wire [7:0]  cfg_lock_window,
  output wire [7:0]  cfg_lock_bad,
  output wire [11:0] cfg_hunt_data_limit,
  output wire [13:0] cfg_cm_step,
  output wire [8:0]  cfg_occ_limit,

  input  wire        status_locked,
  input  wire        status_in_frame,

  input  wire        ev_cm_step,
  input  wire        ev_cm_range,
  input  wire        ev_frame_start_err,
  input  wire        ev_flag_err,
  input  wire        ev_header_err,
  input  wire        ev_lock_lost,
  input  wire        ev_hunt_timeout,
  input  wire        ev_overflow,
  input  wire        ev_underflow,
  input  wire [1:0]  ev_type_err_count,
  input  wire [1:0]  ev_seq_err_count,
  input  wire        ev_frame_ok,
  input  wire        ev_frame_fcs_err,
  input  wire [1:0]  ev_blocks,

  output reg  [7:0]  tx_event
);

  localparam COUNTERS = 14;
  localparam SETTLE_CYCLES = 3'd7;

  // Pass the core reset north through one stage
  reg rst_local;

  always @(posedge clk) begin
    rst_local <= rst_south;
  end

  assign rst_north = rst_local;

  // Register the request on its way north
  reg        req_valid;
  reg        req_write;
  reg [15:0] req_addr;
  reg [31:0] req_wdata;

  always @(posedge clk) begin
    if (rst_local)
      req_valid <= 1'b0;
    else
      req_valid <= req_valid_south;
    req_write <= req_write_south;
    req_addr <= req_addr_south;
    req_wdata <= req_wdata_south;
  end

  assign req_valid_north = req_valid;
  assign req_write_north = req_write;
  assign req_addr_north = req_addr;
  assign req_wdata_north = req_wdata;

  // Decode an access to this channel
  wire        hit;
  wire        write;
  wire        read;
  wire [11:0] offset;
  wire        select_ctrl;
  wire        select_fill;
  wire        select_lock;
  wire        select_hunt;
  wire        select_cm;
  wire        select_occ;
  wire        select_status;
  wire        select_counter;
  wire [3:0]  counter_index;
  wire        counter_high;

  assign hit = req_valid & (req_addr[15:12] == CHANNEL + 1);
  assign write = hit & req_write;
  assign read = hit & ~req_write;
  assign offset = req_addr[11:0];

  assign select_ctrl = (offset == 12'h000);
  assign select_fill = (offset == 12'h001);
  assign select_lock = (offset == 12'h002);
  assign select_hunt = (offset == 12'h003);
  assign select_cm = (offset == 12'h004);
  assign select_occ = (offset == 12'h005);
  assign select_status = (offset == 12'h006);
  assign counter_index = offset[4:1];
  assign counter_high = offset[0];
  assign select_counter = (offset[11:5] == 7'd1) && (counter_index < COUNTERS);

  // Configuration registers
  // A zero flag per field is kept at the write, so the units see the clamped value without an
  // extra compare on their paths.
  reg        ctrl_enable;
  reg [5:0]  fill;
  reg [7:0]  lock_good;
  reg [7:0]  lock_window;
  reg [7:0]  lock_bad;
  reg [11:0] hunt_data_limit;
  reg [13:0] cm_step;
  reg [8:0]  occ_limit;
  reg        lock_good_zero;
  reg        lock_window_zero;
  reg        lock_bad_zero;
  reg        hunt_data_limit_zero;
  reg        occ_limit_small;

  always @(posedge clk) begin
    if (rst_local) begin
      ctrl_enable <= 1'b1;
      fill <= 6'd0;
      lock_good <= 8'h40;
      lock_window <= 8'h40;
      lock_bad <= 8'h10;
      hunt_data_limit <= 12'd160;
      cm_step <= 14'd8;
      occ_limit <= 9'd500;
      lock_good_zero <= 1'b0;
      lock_window_zero <= 1'b0;
      lock_bad_zero <= 1'b0;
      hunt_data_limit_zero <= 1'b0;
      occ_limit_small <= 1'b0;
    end else if (write) begin
      if (select_ctrl)
        ctrl_enable <= req_wdata[0];
      if (select_fill)
        fill <= req_wdata[5:0];
      if (select_lock) begin
        lock_good <= req_wdata[7:0];
        lock_window <= req_wdata[15:8];
        lock_bad <= req_wdata[23:16];
        lock_good_zero <= (req_wdata[7:0] == 8'd0);
        lock_window_zero <= (req_wdata[15:8] == 8'd0);
        lock_bad_zero <= (req_wdata[23:16] == 8'd0);
      end
      if (select_hunt) begin
        hunt_data_limit <= req_wdata[11:0];
        hunt_data_limit_zero <= (req_wdata[11:0] == 12'd0);
      end
      if (select_cm)
        cm_step <= req_wdata[13:0];
      if (select_occ) begin
        occ_limit <= req_wdata[8:0];
        occ_limit_small <= (req_wdata[8:3] == 6'd0);
      end
    end
  end

  assign cfg_fill = fill;
  assign cfg_lock_good = {lock_good[7:1], lock_good[0] | lock_good_zero};
  assign cfg_lock_window = {lock_window[7:1], lock_window[0] | lock_window_zero};
  assign cfg_lock_bad = {lock_bad[7:1], lock_bad[0] | lock_bad_zero};
  assign cfg_hunt_data_limit = {hunt_data_limit[11:1], hunt_data_limit[0] | hunt_data_limit_zero};
  assign cfg_cm_step = cm_step;
  assign cfg_occ_limit = occ_limit_small ? 9'd8 : occ_limit;

  // Sequence enable and disable
  // Every change of ENABLE holds the data path in reset with its clock running for a few cycles.
  // A disabled data path then stays in reset with its clock stopped, which also clears the output
  // registers that run on the ungated clock.
  reg       enable_seen;
  reg [2:0] settle_count;
  wire      enable_change;
  wire      settling;
  wire      active;

  assign enable_change = (ctrl_enable != enable_seen);
  assign settling = enable_change | (settle_count != 3'd0);
  assign active = ~rst_local & enable_seen & ~settling;

  always @(posedge clk) begin
    if (rst_local) begin
      enable_seen <= 1'b1;
      settle_count <= SETTLE_CYCLES;
    end else if (enable_change) begin
      enable_seen <= ctrl_enable;
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    dp_rst <= rst_local | settling | ~enable_seen;
    dp_clock_enable <= rst_local | settling | enable_seen;
  end

  // Register the unit events and status
  reg       event_cm_step;
  reg       event_cm_range;
  reg       event_frame_start_err;
  reg       event_flag_err;
  reg       event_header_err;
  reg       event_lock_lost;
  reg       event_hunt_timeout;
  reg       event_overflow;
  reg       event_underflow;
  reg [1:0] event_type_err_count;
  reg [1:0] event_seq_err_count;
  reg       event_frame_ok;
  reg       event_frame_fcs_err;
  reg [1:0] event_blocks;
  reg       locked;
  reg       in_frame;

  // Count every event that the units raise, so BLOCKS follows tx_valid through a disable.
  // A data path held in reset raises none.
  always @(posedge clk) begin
    if (rst_local) begin
      event_cm_step <= 1'b0;
      event_cm_range <= 1'b0;
      event_frame_start_err <= 1'b0;
      event_flag_err <= 1'b0;
      event_header_err <= 1'b0;
      event_lock_lost <= 1'b0;
      event_hunt_timeout <= 1'b0;
      event_overflow <= 1'b0;
      event_underflow <= 1'b0;
      event_type_err_count <= 2'd0;
      event_seq_err_count <= 2'd0;
      event_frame_ok <= 1'b0;
      event_frame_fcs_err <= 1'b0;
      event_blocks <= 2'd0;
      locked <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      event_cm_step <= ev_cm_step;
      event_cm_range <= ev_cm_range;
      event_frame_start_err <= ev_frame_start_err;
      event_flag_err <= ev_flag_err;
      event_header_err <= ev_header_err;
      event_lock_lost <= ev_lock_lost;
      event_hunt_timeout <= ev_hunt_timeout;
      event_overflow <= ev_overflow;
      event_underflow <= ev_underflow;
      event_type_err_count <= ev_type_err_count;
      event_seq_err_count <= ev_seq_err_count;
      event_frame_ok <= ev_frame_ok;
      event_frame_fcs_err <= ev_frame_fcs_err;
      event_blocks <= ev_blocks;
      locked <= status_locked;
      in_frame <= status_in_frame;
    end
  end

  // Mark event cycles on the output
  always @(posedge clk) begin
    if (rst_local) begin
      tx_event <= 8'b0;
    end else begin
      tx_event[0] <= event_flag_err;
      tx_event[1] <= event_header_err;
      tx_event[2] <= (event_type_err_count != 2'd0);
      tx_event[3] <= (event_seq_err_count != 2'd0);
      tx_event[4] <= event_frame_fcs_err;
      tx_event[5] <= event_cm_step | event_cm_range | event_frame_start_err;
      tx_event[6] <= event_lock_lost | event_hunt_timeout;
      tx_event[7] <= event_overflow | event_underflow;
    end
  end

  // Counters
  wire [2*COUNTERS-1:0]  increments;
  wire [48*COUNTERS-1:0] counter_values;
  wire                   clear;

  assign increments = {
    {1'b0, event_underflow},
    {1'b0, event_overflow},
    {1'b0, event_frame_start_err},
    {1'b0, event_cm_range},
    {1'b0, event_cm_step},
    {1'b0, event_hunt_timeout},
    {1'b0, event_lock_lost},
    {1'b0, event_header_err},
    {1'b0, event_flag_err},
    event_seq_err_count,
    event_type_err_count,
    {1'b0, event_frame_fcs_err},
    {1'b0, event_frame_ok},
    event_blocks
  };

  assign clear = write & select_ctrl & req_wdata[1];

  genvar n;
  generate
    for (n = 0; n < COUNTERS; n = n + 1) begin : g_counter
      counter48 u_counter (
        .clk        (clk),
        .rst        (rst_local),
        .clear      (clear),
        .write_low  (write & select_counter & (counter_index == n) & ~counter_high),
        .write_high (write & select_counter & (counter_index == n) & counter_high),
        .write_data (req_wdata),
        .increment  (increments[2*n +: 2]),
        .value      (counter_values[48*n +: 48])
      );
    end
  endgenerate

  // Keep the upper word of the last low-word read
  reg  [47:0] counter_selected;
  reg  [15:0] holding;
  integer     k;

  always @(*) begin
    counter_selected = 48'b0;
    for (k = 0; k < COUNTERS; k = k + 1) begin
      if (counter_index == k[3:0])
        counter_selected = counter_values[48*k +: 48];
    end
  end

  always @(posedge clk) begin
    if (rst_local)
      holding <= 16'b0;
    else if (read && select_counter && !counter_high)
      holding <= counter_selected[47:32];
  end

  // Select the read value
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'b0;
    if (select_ctrl)
      read_value = {31'b0, ctrl_enable};
    if (select_fill)
      read_value = {26'b0, fill};
    if (select_lock)
      read_value = {8'b0, lock_bad, lock_window, lock_good};
    if (select_hunt)
      read_value = {20'b0, hunt_data_limit};
    if (select_cm)
      read_value = {18'b0, cm_step};
    if (select_occ)
      read_value = {23'b0, occ_limit};
    if (select_status)
      read_value = {29'b0, active, in_frame, locked};
    if (select_counter && !counter_high)
      read_value = counter_selected[31:0];
    if (select_counter && counter_high)
      read_value = {16'b0, holding};
  end

  // Answer south, merging answers from further north
  always @(posedge clk) begin
    if (rst_local)
      rsp_valid_south <= 1'b0;
    else
      rsp_valid_south <= hit | rsp_valid_north;
    if (read)
      rsp_rdata_south <= read_value;
    else if (write)
      rsp_rdata_south <= 32'b0;
    else
      rsp_rdata_south <= rsp_rdata_north;
  end

endmodule
