// Register port, core side and bus root

module reg_core #(
  parameter NUM_CHANNELS = 4
) (
  input  wire        clk,
  input  wire        rst,

  input  wire        request_level,
  input  wire        held_write,
  input  wire [15:0] held_addr,
  input  wire [31:0] held_wdata,
  output reg         ack_level,
  output reg  [31:0] read_data,

  output reg         req_valid,
  output reg         req_write,
  output reg  [15:0] req_addr,
  output reg  [31:0] req_wdata,
  input  wire        rsp_valid,
  input  wire [31:0] rsp_rdata
);

  localparam [31:0] IDENTIFIER = 32'h444D_5001;
  localparam [3:0]  LAST_PAGE = NUM_CHANNELS[3:0];

  wire        request_sync;
  wire        start;
  wire        complete;
  wire        deliver;
  wire        slice_target;
  wire        global_target;

  reg         busy;
  reg         launch;
  reg         abort;
  reg         ack_pending;
  reg         local_valid;
  reg  [31:0] local_rdata;
  reg  [31:0] scratch;
  reg  [31:0] global_value;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // Accept one access per rise of the request
  assign start = ~rst & request_sync & ~busy & ~ack_pending & ~ack_level;

  // Sample the held access once the request is seen
  always @(posedge clk) begin
    if (start) begin
      req_write <= held_write;
      req_addr <= held_addr;
      req_wdata <= held_wdata;
    end
  end

  // Route by address
  assign slice_target = (req_addr[15:12] != 4'd0) && (req_addr[15:12] <= LAST_PAGE);
  assign global_target = (req_addr[15:12] == 4'd0);

  always @(*) begin
    case (req_addr[11:0])
      12'h000: global_value = IDENTIFIER;
      12'h001: global_value = NUM_CHANNELS;
      12'h002: global_value = scratch;
      default: global_value = 32'b0;
    endcase
  end

  // Launch on the bus or answer locally
  always @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      local_valid <= 1'b0;
      scratch <= 32'b0;
    end else begin
      req_valid <= launch & slice_target;
      local_valid <= launch & ~slice_target;
      if (launch && global_target && req_write && req_addr[11:0] == 12'h002)
        scratch <= req_wdata;
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      if (global_target && !req_write)
        local_rdata <= global_value;
      else
        local_rdata <= 32'b0;
    end
  end

  // Track the access and drop it if the request falls first
  assign complete = rsp_valid | local_valid;
  assign deliver = complete & ~abort & request_sync;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      launch <= 1'b0;
      abort <= 1'b0;
      ack_pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      launch <= start;
      if (start)
        busy <= 1'b1;
      else if (complete)
        busy <= 1'b0;
      if (start)
        abort <= 1'b0;
      else if (busy && !request_sync)
        abort <= 1'b1;
      ack_pending <= deliver;
      ack_level <= request_sync & (ack_level | ack_pending);
    end
  end

  // Load the answer a cycle ahead of the acknowledge
  // No reset here: the register side samples this only after the acknowledge rises, and a core
  // reset must not change a value that the register side may still be capturing.
  always @(posedge clk) begin
    if (deliver) begin
      if (local_valid)
        read_data <= local_rdata;
      else
        read_data <= rsp_rdata;
    end
  end

endmodule
