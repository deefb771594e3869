// Stream checker
module stream_checker (
  input              clk,
  input              clk_dp,
  input              rst,
  input      [131:0] tx_data,
  input              tx_valid,
  input              restart,
  input              lock_gain,
  output reg [1:0]   ev_type_err_count,
  output reg [1:0]   ev_seq_err_count,
  output reg         ev_frame_ok,
  output reg         ev_frame_fcs_err
);

  localparam [1:0] STATE_UNKNOWN = 2'd0;
  localparam [1:0] STATE_IDLE = 2'd1;
  localparam [1:0] STATE_FRAME = 2'd2;

  localparam [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Decode a terminate type into {valid, data bytes}
  function [3:0] terminate_size;
    input [7:0] block_type;
    begin
      case (block_type)
        8'h87: terminate_size = 4'b1_000;
        8'h99: terminate_size = 4'b1_001;
        8'hAA: terminate_size = 4'b1_010;
        8'hB4: terminate_size = 4'b1_011;
        8'hCC: terminate_size = 4'b1_100;
        8'hD2: terminate_size = 4'b1_101;
        8'hE1: terminate_size = 4'b1_110;
        8'hFF: terminate_size = 4'b1_111;
        default: terminate_size = 4'b0_000;
      endcase
    end
  endfunction

  // Classify both blocks
  wire [1:0]   is_data;
  wire [1:0]   is_start;
  wire [1:0]   is_terminate;
  wire [1:0]   is_idle;
  wire [1:0]   is_error;
  wire [5:0]   data_bytes;
  wire [127:0] frame_bytes;

  genvar b;
  genvar j;
  generate
    for (b = 0; b < 2; b = b + 1) begin : classify
      wire [65:0] block = tx_data[66*b +: 66];
      wire [7:0]  block_type = block[9:2];
      wire        control = block[1:0] == 2'b01;
      wire [3:0]  terminate = terminate_size(block_type);
      wire [7:1]  byte_zero;
      wire [7:0]  trailing_zero;

      // Check the payload bytes behind the data of a terminate
      for (j = 1; j < 8; j = j + 1) begin : payload_byte
        assign byte_zero[j] = ~|block[2+8*j +: 8];
      end
      for (j = 0; j < 7; j = j + 1) begin : trailing_bytes
        assign trailing_zero[j] = &byte_zero[7:j+1];
      end
      assign trailing_zero[7] = 1'b1;

      assign is_data[b] = tx_valid & (block[1:0] == 2'b10);
      assign is_start[b] = tx_valid & control & (block_type == 8'h78);
      assign is_idle[b] = tx_valid & control & (((block_type == 8'h1E) & trailing_zero[0]) | (block_type == 8'h4B));
      assign is_terminate[b] = tx_valid & control & terminate[3] & trailing_zero[terminate[2:0]];
      assign is_error[b] = tx_valid & ~(is_data[b] | is_start[b] | is_idle[b] | is_terminate[b]);
      assign data_bytes[3*b +: 3] = terminate[2:0];

      // Pad a terminate to eight bytes with zeros
      // The pad is taken out again by the residue that the end of frame is compared with.
      assign frame_bytes[64*b +: 64] = is_terminate[b] ? {8'h00, block[65:10]} : block[65:2];
    end
  endgenerate

  // Step the sequence state through both blocks
  reg  [1:0] state;
  wire [1:0] state_first = (restart | lock_gain) ? STATE_UNKNOWN : state;
  wire [1:0] state_second;
  wire [1:0] state_next;
  wire [1:0] seq_error;
  wire [1:0] frame_include;
  wire [1:0] frame_end;

  assign seq_error[0] = ((state_first == STATE_IDLE) & (is_data[0] | is_terminate[0]))
                      | ((state_first == STATE_FRAME) & (is_idle[0] | is_start[0]));
  assign frame_include[0] = (state_first == STATE_FRAME) & (is_data[0] | is_terminate[0]);
  assign frame_end[0] = (state_first == STATE_FRAME) & is_terminate[0];
  assign state_second = is_start[0] ? STATE_FRAME
                      : (is_terminate[0] | is_idle[0]) ? STATE_IDLE
                      : state_first;

  assign seq_error[1] = ((state_second == STATE_IDLE) & (is_data[1] | is_terminate[1]))
                      | ((state_second == STATE_FRAME) & (is_idle[1] | is_start[1]));
  assign frame_include[1] = (state_second == STATE_FRAME) & (is_data[1] | is_terminate[1]);
  assign frame_end[1] = (state_second == STATE_FRAME) & is_terminate[1];
  assign state_next = is_start[1] ? STATE_FRAME
                    : (is_terminate[1] | is_idle[1]) ? STATE_IDLE
                    : state_second;

  always @(posedge clk_dp) begin
    if (rst) begin
      state <= STATE_UNKNOWN;
    end else begin
      state <= state_next;
    end
  end

  // Register the block events
  always @(posedge clk) begin
    if (rst) begin
      ev_type_err_count <= 2'd0;
      ev_seq_err_count <= 2'd0;
    end else begin
      ev_type_err_count <= {1'b0, is_error[0]} + {1'b0, is_error[1]};
      ev_seq_err_count <= {1'b0, seq_error[0]} + {1'b0, seq_error[1]};
    end
  end

  // Line up the frame bytes of the cycle
  // A single block goes into the later half, behind zeros, because leading zeros leave a CRC
  // from a zero state unchanged.
  reg [127:0] chunk_bytes;
  reg         chunk_single;
  reg         chunk_double;
  reg         start_before;
  reg         start_after;
  reg         end_first;
  reg [2:0]   end_size_first;

  always @(posedge clk_dp) begin
    chunk_bytes[63:0] <= {64{&frame_include}} & frame_bytes[63:0];
    chunk_bytes[127:64] <= frame_include[1] ? frame_bytes[127:64] : ({64{frame_include[0]}} & frame_bytes[63:0]);
    end_size_first <= frame_end[1] ? data_bytes[5:3] : data_bytes[2:0];
  end

  always @(posedge clk_dp) begin
    if (rst) begin
      chunk_single <= 1'b0;
      chunk_double <= 1'b0;
      start_before <= 1'b0;
      start_after <= 1'b0;
      end_first <= 1'b0;
    end else begin
      chunk_single <= ^frame_include;
      chunk_double <= &frame_include;
      start_before <= is_start[0];
      start_after <= is_start[1];
      end_first <= |frame_end;
    end
  end

  // Find the data part of the CRC step
  wire [31:0] chunk_crc;

  crc32_step #(.DATA_BITS(128)) u_chunk_crc (
    .crc_in(32'd0),
    .data(chunk_bytes),
    .crc_out(chunk_crc)
  );

  reg [31:0] data_crc;
  reg        data_single;
  reg        data_double;
  reg        data_start_before;
  reg        data_start_after;
  reg        end_second;
  reg [2:0]  end_size_second;

  always @(posedge clk_dp) begin
    data_crc <= chunk_crc;
    end_size_second <= end_size_first;
  end

  always @(posedge clk_dp) begin
    if (rst) begin
      data_single <= 1'b0;
      data_double <= 1'b0;
      data_start_before <= 1'b0;
      data_start_after <= 1'b0;
      end_second <= 1'b0;
    end else begin
      data_single <= chunk_single;
      data_double <= chunk_double;
      data_start_before <= start_before;
      data_start_after <= start_after;
      end_second <= end_first;
    end
  end

  // Advance the frame CRC by 0, 8 or 16 bytes
  reg  [31:0] frame_crc;
  wire [31:0] crc_base = data_start_before ? CRC_INIT : frame_crc;
  wire [31:0] advanced_single;
  wire [31:0] advanced_double;

  crc32_step #(.DATA_BITS(64)) u_advance_single (
    .crc_in(crc_base),
    .data(64'd0),
    .crc_out(advanced_single)
  );

  crc32_step #(.DATA_BITS(128)) u_advance_double (
    .crc_in(crc_base),
    .data(128'd0),
    .crc_out(advanced_double)
  );

  wire [31:0] crc_after = data_crc
    ^ (data_double ? advanced_double : data_single ? advanced_single : crc_base);

  reg [31:0] end_crc;
  reg        end_third;
  reg [2:0]  end_size_third;

  always @(posedge clk_dp) begin
    frame_crc <= data_start_after ? CRC_INIT : crc_after;
    end_crc <= crc_after;
    end_size_third <= end_size_second;
  end

  always @(posedge clk_dp) begin
    if (rst) begin
      end_third <= 1'b0;
    end else begin
      end_third <= end_second;
    end
  end

  // Build the residue for each terminate size
  // The residue is advanced by the zero pad of the terminate, 8 - k bytes.
  wire [255:0] padded_residue;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : residue
      crc32_step #(.DATA_BITS(64 - 8 * k)) u_residue (
        .crc_in(CRC_RESIDUE),
        .data({(64 - 8 * k){1'b0}}),
        .crc_out(padded_residue[32*k +: 32])
      );
    end
  endgenerate

  // Judge the frame
  wire fcs_match = end_crc == padded_residue[32*end_size_third +: 32];

  always @(posedge clk) begin
    if (rst) begin
      ev_frame_ok <= 1'b0;
      ev_frame_fcs_err <= 1'b0;
    end else begin
      ev_frame_ok <= end_third & fcs_match;
      ev_frame_fcs_err <= end_third & ~fcs_match;
    end
  end

endmodule
