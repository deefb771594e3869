// Core reset stretch

module reg_reset_stretch #(
  parameter HOLD_CYCLES = 40
) (
  input  wire clk,
  input  wire rst_sync,
  output reg  rst_hold
);

  reg [6:0] count;

  // Hold the reset after the synchronizer releases it
  // A register-side capture of an acknowledge cut by the reset must end before the core can
  // answer again, and six register clock periods fit in 40 core cycles.
  always @(posedge clk) begin
    if (rst_sync) begin
      count <= 7'd0;
      rst_hold <= 1'b1;
    end else if (rst_hold) begin
      count <= count + 7'd1;
      rst_hold <= (count < HOLD_CYCLES - 1);
    end
  end

endmodule
