// Register port, register clock side

module reg_port (
  input  wire        clk,
  input  wire        rst,

  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  output reg         request_level,
  output reg         held_write,
  output reg  [15:0] held_addr,
  output reg  [31:0] held_wdata,
  input  wire        ack_level,
  input  wire [31:0] core_read_data
);

  wire ack_sync;
  wire idle;
  wire start;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // Hold starts off for two cycles after a reset
  // The acknowledge synchronizer has no reset and can still carry an acknowledge of an access cut by
  // the reset. Two cycles flush it, and the core has seen the request fall long before.
  reg reset_hold_1;
  reg reset_hold_2;

  always @(posedge clk) begin
    reset_hold_1 <= rst;
    reset_hold_2 <= reset_hold_1;
  end

  // Start only once the core has dropped the previous acknowledge
  assign idle = ~request_level & ~reg_ack;
  assign start = ~rst & ~reset_hold_1 & ~reset_hold_2 & idle & reg_req & ~ack_sync;

  // Hold the access for the core
  // These registers have no reset, so a register reset never changes what the core may be sampling.
  always @(posedge clk) begin
    if (start) begin
      held_write <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Run the handshake
  // A request that falls before its acknowledge can only come from a requester that was reset.
  // The access is then dropped, because the register side's own reset reaches it two cycles later
  // and a late acknowledge would answer the requester's next access.
  always @(posedge clk) begin
    if (rst) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (request_level) begin
      if (!reg_req) begin
        request_level <= 1'b0;
      end else if (ack_sync) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= core_read_data;
      end
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'b0;
    end
  end

endmodule
