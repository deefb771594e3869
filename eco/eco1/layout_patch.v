// Layout patch of the sticky events

// Events of one slice
// Every input is a register's inverted output or the old D input of a read-data bit, as the layout has them.
module events_patch (
  input  wire       clk,
  input  wire       rst_local_n,
  input  wire       req_valid_n,
  input  wire       req_write_n,
  input  wire [15:0] req_addr_n,
  input  wire [7:0] req_wdata_n,
  input  wire [7:0] tx_event_n,
  input  wire [7:0] read_data_old,
  output wire [7:0] read_data_new
);

  parameter [3:0] PAGE = 4'd1;

  reg  [7:0] events;
  wire [15:0] address;
  wire       select;
  wire       write;
  wire       read;
  wire [7:0] clear;

  // Decode offset 0x007 of this slice
  assign address = ~req_addr_n;
  assign select = ~req_valid_n & (address == {PAGE, 12'h007});
  assign write = select & ~req_write_n;
  assign read = select & req_write_n;
  assign clear = {8{write}} & ~req_wdata_n;

  // Set wins over clear
  always @(posedge clk) begin
    if (!rst_local_n)
      events <= 8'b0;
    else
      events <= ~tx_event_n | (events & ~clear);
  end

  // Add the register to the read data
  assign read_data_new = read_data_old | ({8{read}} & events);

endmodule

// Identifier bits 1:0
// The identifier 0x444D_5001 becomes 0x444D_5002 where the core side loads a read of address 0x0000.
module identifier_patch (
  input  wire        launch_n,
  input  wire        req_write_n,
  input  wire [15:0] req_addr_n,
  input  wire [1:0]  local_data_old,
  output wire [1:0]  local_data_new
);

  wire identifier_read;

  assign identifier_read = ~launch_n & req_write_n & (req_addr_n == 16'hffff);
  assign local_data_new = {local_data_old[1] | identifier_read, local_data_old[0] & ~identifier_read};

endmodule
