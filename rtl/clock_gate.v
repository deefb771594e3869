// Clock gate wrapper

module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire clk_gated
);

  ICGx2_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (clk_gated)
  );

endmodule
