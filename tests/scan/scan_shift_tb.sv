// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 5.0;

  logic        clock = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  // Shift stimulus, one 32-bit word per edge
  logic [31:0] stimulus [0:4095];
  int          cycles;
  string       stimulus_file;
  string       trace_file;
  int          trace;

  wire [527:0] tx_data;
  wire [3:0]   tx_valid;
  wire [31:0]  tx_event;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  // Both domains shift on one clock, so their edges coincide
  dinant_dmp dut (
    .clk_core       (clock),
    .clk_reg        (clock),
    .rst_core_n     (1'b1),
    .rst_reg_n      (1'b1),
    .rx_data        (512'd0),
    .rx_valid       (4'd0),
    .rx_frame_start (4'd0),
    .rx_cm          (56'd0),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_event       (tx_event),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (16'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  initial begin
    // Read the run's files
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan_shift_tb: +stimulus, +trace and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > 4096) begin
      $error("scan_shift_tb: %0d cycles is outside 1 to 4096", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $error("scan_shift_tb: cannot write %s", trace_file);
      $finish;
    end
    $display("scan_shift_tb: shifting %0d cycles at %0.1f ns", cycles, PERIOD_NS);

    // Shift, recording scan_out after every edge
    scan_in = stimulus[0];
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge clock);
      #1;
      $fdisplay(trace, "%b", scan_out);
      if (edge_index + 1 < cycles)
        scan_in = stimulus[edge_index + 1];
      if ((edge_index + 1) % 100 == 0)
        $display("scan_shift_tb: %0d of %0d edges", edge_index + 1, cycles);
    end

    $fclose(trace);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
