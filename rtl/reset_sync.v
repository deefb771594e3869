// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire rst_n_pin,
  output wire rst
);

  reg stage_1;
  reg stage_2;

  // Sample the pin twice; the pin is the only asynchronous input
  always @(posedge clk) begin
    stage_1 <= rst_n_pin;
    stage_2 <= stage_1;
  end

  assign rst = ~stage_2;

endmodule
