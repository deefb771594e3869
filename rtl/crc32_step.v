// CRC-32 step over one data word
module crc32_step #(
  parameter DATA_BITS = 128
) (
  input  [31:0]          crc_in,
  input  [DATA_BITS-1:0] data,
  output [31:0]          crc_out
);

  localparam INPUT_BITS = DATA_BITS + 32;
  localparam [31:0] POLYNOMIAL = 32'hEDB88320;

  // Find which inputs feed each output bit
  // The inputs are {data, crc_in}. The serial reflected CRC is run on masks, one per register bit, so
  // every output becomes a single XOR reduction and synthesis builds a balanced tree for it.
  function [32*INPUT_BITS-1:0] tap_masks;
    input integer unused;
    reg [32*INPUT_BITS-1:0] register_masks;
    reg [INPUT_BITS-1:0] feedback;
    integer n;
    integer j;
    begin
      register_masks = {32*INPUT_BITS{1'b0}};
      for (j = 0; j < 32; j = j + 1)
        register_masks[j*INPUT_BITS+j] = 1'b1;
      for (n = 0; n < DATA_BITS; n = n + 1) begin
        feedback = register_masks[0 +: INPUT_BITS];
        feedback[32+n] = ~feedback[32+n];
        for (j = 0; j < 31; j = j + 1)
          register_masks[j*INPUT_BITS +: INPUT_BITS] = register_masks[(j+1)*INPUT_BITS +: INPUT_BITS];
        register_masks[31*INPUT_BITS +: INPUT_BITS] = {INPUT_BITS{1'b0}};
        for (j = 0; j < 32; j = j + 1)
          if (POLYNOMIAL[j])
            register_masks[j*INPUT_BITS +: INPUT_BITS] = register_masks[j*INPUT_BITS +: INPUT_BITS] ^ feedback;
      end
      tap_masks = register_masks;
    end
  endfunction

  localparam [32*INPUT_BITS-1:0] MASKS = tap_masks(0);

  wire [INPUT_BITS-1:0] inputs = {data, crc_in};

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : output_bit
      assign crc_out[i] = ^(inputs & MASKS[i*INPUT_BITS +: INPUT_BITS]);
    end
  endgenerate

endmodule
