// Two-flop synchronizer

module sync_2ff (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg stage_1;
  reg stage_2;

  always @(posedge clk) begin
    stage_1 <= d;
    stage_2 <= stage_1;
  end

  assign q = stage_2;

endmodule
