// Dinant-DMP top level

module dinant_dmp #(
`ifdef DINANT_DMP_CHANNELS
  parameter NUM_CHANNELS = `DINANT_DMP_CHANNELS
`else
  parameter NUM_CHANNELS = 3
`endif
) (
  input  wire         clk_core,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_reg_n,

  input  wire [511:0] rx_data,
  input  wire [3:0]   rx_valid,
  input  wire [3:0]   rx_frame_start,
  input  wire [55:0]  rx_cm,
  output wire [527:0] tx_data,
  output wire [3:0]   tx_valid,
  output wire [31:0]  tx_event,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out
);

  // Leave scan to the flow
  assign scan_out = 32'b0;

  // Synchronize the resets
  wire rst_reg;
  wire rst_core_sync;
  wire rst_core;

  reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_n_pin (rst_reg_n),
    .rst       (rst_reg)
  );

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst       (rst_core_sync)
  );

  reg_reset_stretch u_reset_stretch (
    .clk      (clk_core),
    .rst_sync (rst_core_sync),
    .rst_hold (rst_core)
  );

  // Register port
  wire        request_level;
  wire        held_write;
  wire [15:0] held_addr;
  wire [31:0] held_wdata;
  wire        ack_level;
  wire [31:0] core_read_data;

  reg_port u_reg_port (
    .clk            (clk_reg),
    .rst            (rst_reg),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .core_read_data (core_read_data)
  );

  // Bus links, numbered from the north
  // Slice c takes link c + 1 on its south side and drives link c on its north side, so the
  // root in the south strip drives link NUM_CHANNELS and channel 0 ends the chain.
  wire        rst_link       [0:NUM_CHANNELS];
  wire        req_valid_link [0:NUM_CHANNELS];
  wire        req_write_link [0:NUM_CHANNELS];
  wire [15:0] req_addr_link  [0:NUM_CHANNELS];
  wire [31:0] req_wdata_link [0:NUM_CHANNELS];
  wire        rsp_valid_link [0:NUM_CHANNELS];
  wire [31:0] rsp_rdata_link [0:NUM_CHANNELS];

  assign rst_link[NUM_CHANNELS] = rst_core;
  assign rsp_valid_link[0] = 1'b0;
  assign rsp_rdata_link[0] = 32'b0;

  reg_core #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_reg_core (
    .clk           (clk_core),
    .rst           (rst_core),
    .request_level (request_level),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .ack_level     (ack_level),
    .read_data     (core_read_data),
    .req_valid     (req_valid_link[NUM_CHANNELS]),
    .req_write     (req_write_link[NUM_CHANNELS]),
    .req_addr      (req_addr_link[NUM_CHANNELS]),
    .req_wdata     (req_wdata_link[NUM_CHANNELS]),
    .rsp_valid     (rsp_valid_link[NUM_CHANNELS]),
    .rsp_rdata     (rsp_rdata_link[NUM_CHANNELS])
  );

  // Channel slices
  genvar c;
  generate
    for (c = 0; c < NUM_CHANNELS; c = c + 1) begin : g_slice
      channel_slice #(
        .CHANNEL (c)
      ) u_slice (
        .clk             (clk_core),
        .scan_en         (scan_en),
        .rst_south       (rst_link[c + 1]),
        .rst_north       (rst_link[c]),
        .req_valid_south (req_valid_link[c + 1]),
        .req_write_south (req_write_link[c + 1]),
        .req_addr_south  (req_addr_link[c + 1]),
        .req_wdata_south (req_wdata_link[c + 1]),
        .req_valid_north (req_valid_link[c]),
        .req_write_north (req_write_link[c]),
        .req_addr_north  (req_addr_link[c]),
        .req_wdata_north (req_wdata_link[c]),
        .rsp_valid_north (rsp_valid_link[c]),
        .rsp_rdata_north (rsp_rdata_link[c]),
        .rsp_valid_south (rsp_valid_link[c + 1]),
        .rsp_rdata_south (rsp_rdata_link[c + 1]),
        .rx_data         (rx_data[128*c +: 128]),
        .rx_valid        (rx_valid[c]),
        .rx_frame_start  (rx_frame_start[c]),
        .rx_cm           (rx_cm[14*c +: 14]),
        .tx_data         (tx_data[132*c +: 132]),
        .tx_valid        (tx_valid[c]),
        .tx_event        (tx_event[8*c +: 8])
      );
    end

    // Drive absent channels low
    for (c = NUM_CHANNELS; c < 4; c = c + 1) begin : g_absent
      assign tx_data[132*c +: 132] = 132'b0;
      assign tx_valid[c] = 1'b0;
      assign tx_event[8*c +: 8] = 8'b0;
    end
  endgenerate

endmodule
