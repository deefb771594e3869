// Netlist X check testbench
`timescale 1ns/1ps

module x_check_tb #(
  parameter int NUM_CHANNELS = 3
);

  localparam real CORE_PERIOD_NS = 0.678;
  localparam real REG_PERIOD_NS = 4.0;

  // Reset bounds in edges of each pin's own clock
  localparam int CORE_RESET_EDGES = 10;
  localparam int REG_RESET_EDGES = 3;
  localparam int ACK_CYCLES = 16;

  localparam int RESET_REG_CYCLES = 8;
  localparam int IDLE_REG_CYCLES = 300;
  localparam int TAIL_REG_CYCLES = 100;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire [527:0] tx_data;
  wire [3:0]   tx_valid;
  wire [31:0]  tx_event;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [31:0]  scan_out;

  dinant_dmp dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .rx_data        (512'd0),
    .rx_valid       (4'd0),
    .rx_frame_start (4'd0),
    .rx_cm          (56'd0),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_event       (tx_event),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;

  int core_edges = 0;
  int reg_edges = 0;
  int failures = 0;
  logic reading = 1'b0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_reg) reg_edges++;

  // Output records, indexed tx_valid, tx_event, tx_data, reg_ack, reg_rdata
  string names [5] = '{"tx_valid", "tx_event", "tx_data", "reg_ack", "reg_rdata"};
  int    known_from [5] = '{-1, -1, -1, -1, -1};
  int    unknown_after [5] = '{0, 0, 0, 0, 0};
  int    first_unknown [5] = '{-1, -1, -1, -1, -1};
  int    nonzero [5] = '{0, 0, 0, 0, 0};

  function automatic void record(int index, logic unknown, logic is_nonzero, int edges, int bound);
    if (!unknown && known_from[index] < 0)
      known_from[index] = edges;
    if (unknown && known_from[index] >= 0 && first_unknown[index] < 0 && edges >= bound)
      first_unknown[index] = edges;
    if (unknown && edges >= bound) begin
      if (unknown_after[index] == 0)
        $display("x_check_tb: %s unknown at edge %0d, %0t", names[index], edges, $time);
      unknown_after[index]++;
    end
    if (!unknown && is_nonzero)
      nonzero[index]++;
  endfunction

  // Flag an idle or absent channel that drives data
  function automatic logic idle_data(logic [527:0] data, logic [3:0] valid);
    for (int channel = 0; channel < 4; channel++)
      if (valid[channel] !== 1'b1 && data[132 * channel +: 132] !== '0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Sample the core outputs between edges
  always @(negedge clk_core) begin
    record(0, $isunknown(tx_valid), tx_valid != 0, core_edges, CORE_RESET_EDGES);
    record(1, $isunknown(tx_event), tx_event != 0, core_edges, CORE_RESET_EDGES);
    record(2, $isunknown(tx_data), idle_data(tx_data, tx_valid), core_edges, CORE_RESET_EDGES);
  end

  // Sample the register outputs between edges
  always @(negedge clk_reg) begin
    record(3, $isunknown(reg_ack), !reading && reg_ack, reg_edges, REG_RESET_EDGES);
    record(4, $isunknown(reg_rdata), reg_ack !== 1'b1 && reg_rdata !== '0, reg_edges, REG_RESET_EDGES);
  end

  // Read one register through the four-phase handshake
  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    int waited = 0;
    @(negedge clk_reg);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    reading = 1'b1;
    while (reg_ack !== 1'b1 && waited <= ACK_CYCLES + 1) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $error("x_check_tb: read of 0x%04h got no acknowledge in %0d clk_reg cycles", address, waited);
      failures++;
    end
    else if (reg_rdata !== expected) begin
      $error("x_check_tb: read of 0x%04h gave 0x%08h, expected 0x%08h", address, reg_rdata, expected);
      failures++;
    end
    else
      $display("x_check_tb: read 0x%04h = 0x%08h after %0d clk_reg cycles", address, reg_rdata, waited);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited <= ACK_CYCLES) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $error("x_check_tb: acknowledge of 0x%04h stayed %b", address, reg_ack);
      failures++;
    end
    reading = 1'b0;
  endtask

  initial begin
    // Hold both resets from power-up
    $display("x_check_tb: both resets low for %0d clk_reg cycles", RESET_REG_CYCLES);
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);

    // Release the resets between edges of their own clocks
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("x_check_tb: resets released at clk_core edge %0d, clk_reg edge %0d", core_edges, reg_edges);

    // Idle, then read the identifier, the channel count and channel 0's control
    repeat (IDLE_REG_CYCLES) @(posedge clk_reg);
    $display("x_check_tb: idle until clk_core edge %0d, reading registers", core_edges);
    read_register(16'h0000, 32'h444D_5001);
    read_register(16'h0001, NUM_CHANNELS);
    read_register(16'h1000, 32'h0000_0001);
    repeat (TAIL_REG_CYCLES) @(posedge clk_reg);

    // Report every output and judge the control outputs
    $display("x_check_tb: ran %0d clk_core and %0d clk_reg edges", core_edges, reg_edges);
    $display("x_check_tb:    output  known from edge  unknown after bound  first unknown  nonzero when idle");
    for (int index = 0; index < 5; index++)
      $display("x_check_tb: %9s  %15d  %19d  %13d  %16d", names[index], known_from[index],
               unknown_after[index], first_unknown[index], nonzero[index]);
    for (int index = 0; index < 5; index++) begin
      if (index == 2 || index == 4)
        continue;
      if (unknown_after[index] != 0) begin
        $error("x_check_tb: %s was unknown at %0d samples after its bound", names[index], unknown_after[index]);
        failures++;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (index != 2 && nonzero[index] != 0) begin
        $error("x_check_tb: %s was not 0 at %0d samples with idle inputs", names[index], nonzero[index]);
        failures++;
      end
    end
    if (known_from[0] > CORE_RESET_EDGES || known_from[1] > CORE_RESET_EDGES || known_from[3] > REG_RESET_EDGES) begin
      $error("x_check_tb: a control output became known after its reset bound");
      failures++;
    end
    $display("x_check_tb: data outputs: tx_data %s, reg_rdata %s",
             unknown_after[2] == 0 ? "known" : "UNKNOWN at times", unknown_after[4] == 0 ? "known" : "UNKNOWN at times");
    $display("x_check_tb: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
