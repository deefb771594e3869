// 48-bit event counter

module counter48 (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,
  input  wire        write_low,
  input  wire        write_high,
  input  wire [31:0] write_data,
  input  wire [1:0]  increment,
  output wire [47:0] value
);

  reg  [31:0] low;
  reg  [15:0] high;
  reg         carry;

  wire        hold;
  wire [32:0] low_sum;
  wire [15:0] high_sum;

  // Lose the increment to any write or clear in the same cycle
  assign hold = clear | write_low | write_high;
  assign low_sum = {1'b0, low} + {31'b0, increment};

  // Count in the low word and register its carry
  always @(posedge clk) begin
    if (rst | clear) begin
      low <= 32'b0;
      carry <= 1'b0;
    end else begin
      if (write_low)
        low <= write_data;
      else if (!hold)
        low <= low_sum[31:0];
      carry <= low_sum[32] & ~hold;
    end
  end

  // Add the carry into the high word one cycle later
  // The value seen by the register bus includes a carry still in flight, so a read never tears.
  // A high-word write in that cycle replaces the carried value, as the write wins.
  assign high_sum = high + {15'b0, carry};

  always @(posedge clk) begin
    if (rst | clear)
      high <= 16'b0;
    else if (write_high)
      high <= write_data[15:0];
    else
      high <= high_sum;
  end

  assign value = {high_sum, low};

endmodule
