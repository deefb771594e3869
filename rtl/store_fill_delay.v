// Store write pointer and fill delay

module store_fill_delay (
  input  wire        clk,
  input  wire        rst,
  input  wire        restart,
  input  wire [13:0] wr_ptr,
  input  wire [5:0]  cfg_fill,
  output reg  [13:0] ptr_live,
  output reg  [13:0] ptr_delayed
);

  reg  [13:0] history [0:63];
  reg  [5:0]  head;
  reg  [5:0]  age;

  wire        clear = rst | restart;
  wire [13:0] live_next = clear ? 14'd0 : wr_ptr;

  // Pick the entry F - 1 cycles behind the live pointer
  wire [5:0]  depth = cfg_fill - 6'd2;
  wire [5:0]  tap = head - depth;
  wire        tap_valid = depth < age;
  wire [13:0] tap_value = tap_valid ? history[tap] : 14'd0;

  // Fill 0 passes the next live pointer, fill 1 the live one
  reg  [13:0] delayed_next;
  always @(*) begin
    if (clear)
      delayed_next = 14'd0;
    else if (cfg_fill == 6'd0)
      delayed_next = live_next;
    else if (cfg_fill == 6'd1)
      delayed_next = ptr_live;
    else
      delayed_next = tap_value;
  end

  // Keep the live pointer and its delayed copy
  always @(posedge clk) begin
    ptr_live <= live_next;
    ptr_delayed <= delayed_next;
  end

  // Record one live pointer per cycle
  always @(posedge clk) begin
    history[head + 6'd1] <= ptr_live;
  end

  // Count the entries written since the last restart
  always @(posedge clk) begin
    if (clear) begin
      head <= 6'd0;
      age <= 6'd0;
    end
    else begin
      head <= head + 6'd1;
      if (age != 6'd63)
        age <= age + 6'd1;
    end
  end

endmodule
