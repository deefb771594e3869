// Reverse transcoder
module reverse_transcoder (
  input              clk,
  input              clk_dp,
  input              rst,
  input              scan_en,
  input              blk_valid,
  input      [513:0] blk_data,
  input              emit_now,
  input              restart,
  output reg         vrd_valid,
  output reg         vrd_flag_ok,
  output reg         vrd_has_control,
  output reg         vrd_header_ok,
  output reg         vrd_types_ok,
  output reg         vrd_seq_ok,
  output reg [131:0] tx_data,
  output reg         tx_valid
);

  localparam [1:0] SYNC_DATA = 2'b10;
  localparam [1:0] SYNC_CONTROL = 2'b01;
  localparam [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, SYNC_CONTROL};

  // Sequence tables hold four bits for each state before a step (UNKNOWN in [3:0], IDLE in [7:4],
  // FRAME in [11:8]), the error flag over the one-hot next state {FRAME, IDLE, UNKNOWN}.
  localparam [11:0] SEQUENCE_IDENTITY = 12'b0100_0010_0001;

  // Map CB TYPE to the block type
  function [7:0] block_type;
    input [3:0] cb_type;
    begin
      case (cb_type)
        4'h1: block_type = 8'h1E;
        4'h2: block_type = 8'h2D;
        4'h3: block_type = 8'h33;
        4'h4: block_type = 8'h66;
        4'h5: block_type = 8'h55;
        4'h6: block_type = 8'h78;
        4'h7: block_type = 8'h4B;
        4'h8: block_type = 8'h87;
        4'h9: block_type = 8'h99;
        4'hA: block_type = 8'hAA;
        4'hB: block_type = 8'hB4;
        4'hC: block_type = 8'hCC;
        4'hD: block_type = 8'hD2;
        4'hE: block_type = 8'hE1;
        4'hF: block_type = 8'hFF;
        default: block_type = 8'h00;
      endcase
    end
  endfunction

  // Apply table first, then table second
  function [11:0] sequence_compose;
    input [11:0] first;
    input [11:0] second;
    integer s;
    integer t;
    reg [3:0] entry;
    begin
      for (s = 0; s < 3; s = s + 1) begin
        entry = 4'd0;
        for (t = 0; t < 3; t = t + 1)
          entry = entry | ({4{first[4*s+t]}} & second[4*t +: 4]);
        sequence_compose[4*s +: 4] = {entry[3] | first[4*s+3], entry[2:0]};
      end
    end
  endfunction

  // Step one state entry through a table
  function [3:0] sequence_apply;
    input [3:0]  entry;
    input [11:0] table_in;
    integer t;
    reg [3:0] selected;
    begin
      selected = 4'd0;
      for (t = 0; t < 3; t = t + 1)
        selected = selected | ({4{entry[t]}} & table_in[4*t +: 4]);
      sequence_apply = {selected[3] | entry[3], selected[2:0]};
    end
  endfunction

  // Return only the error of one step
  function sequence_error;
    input [3:0]  entry;
    input [11:0] table_in;
    integer t;
    begin
      sequence_error = entry[3];
      for (t = 0; t < 3; t = t + 1)
        sequence_error = sequence_error | (entry[t] & table_in[4*t+3]);
    end
  endfunction

  // Split the flag field and the rows
  wire flag = blk_data[0];
  wire flag_check = blk_data[1];

  wire [7:0]   chain;
  wire [23:0]  position;
  wire [31:0]  cb_type;
  wire [7:0]   is_control;
  wire [7:0]   class_start;
  wire [7:0]   class_terminate;
  wire [7:0]   class_idle;
  wire [7:0]   class_error;
  wire [7:0]   gap_before;

  genvar r;
  genvar p;
  generate
    for (r = 0; r < 8; r = r + 1) begin : row_decode
      wire [63:0] row = blk_data[2+64*r +: 64];
      wire [7:1]  byte_zero;
      wire [7:0]  trailing_zero;

      assign chain[r] = row[0];
      assign position[3*r +: 3] = row[3:1];
      assign cb_type[4*r +: 4] = row[7:4];

      // Mark the rows that the FC chain reaches
      if (r == 0) begin : first_row
        assign is_control[r] = flag;
        assign gap_before[r] = row[3:1] != 3'd0;
      end else begin : later_row
        assign is_control[r] = flag & (&chain[r-1:0]);
        assign gap_before[r] = row[3:1] != position[3*(r-1) +: 3] + 3'd1;
      end

      // Classify the row as its own rebuilt block
      // trailing_zero[k] is set when payload bytes k+1 to 7 are all zero, which a Tk needs.
      for (p = 1; p < 8; p = p + 1) begin : payload_byte
        assign byte_zero[p] = ~|row[8*p +: 8];
      end
      for (p = 0; p < 7; p = p + 1) begin : trailing_bytes
        assign trailing_zero[p] = &byte_zero[7:p+1];
      end
      assign trailing_zero[7] = 1'b1;

      assign class_start[r] = row[7:4] == 4'h6;
      assign class_terminate[r] = row[7] & trailing_zero[row[6:4]];
      assign class_idle[r] = (row[7:4] == 4'h7) | ((row[7:4] == 4'h1) & trailing_zero[0]);
      assign class_error[r] = ~(class_start[r] | class_terminate[r] | class_idle[r]);
    end
  endgenerate

  // Find the source row of every position
  // A control row goes to its POS. A data row fills the free positions in order, so free position p
  // takes data row p + c, where c counts the control rows with POS above p. With POS rising, the
  // control rows at or below p form a prefix of the rows, so c is the control count n less the
  // length of that prefix, and both are read off thermometer codes without an adder. Eight control
  // rows leave no free position, so both codes stop at seven.
  wire [63:0] control_select;
  wire [7:0]  control_position;
  wire [7:0]  control_count;
  reg  [63:0] source_select;

  assign control_count[0] = ~is_control[0];

  generate
    for (r = 1; r < 8; r = r + 1) begin : count_decode
      assign control_count[r] = is_control[r-1] & ~is_control[r];
    end

    for (p = 0; p < 8; p = p + 1) begin : placement
      for (r = 0; r < 8; r = r + 1) begin : by_row
        assign control_select[8*p+r] = is_control[r] & (position[3*r +: 3] == p);
      end
      assign control_position[p] = |control_select[8*p +: 8];
    end
  endgenerate

  integer place;
  integer source;
  integer prefix;
  reg [7:0] at_or_below;
  reg [7:0] prefix_length;
  reg       data_hit;

  always @* begin
    source_select = control_select;
    for (place = 0; place < 8; place = place + 1) begin
      for (source = 0; source < 8; source = source + 1)
        at_or_below[source] = is_control[source] & (position[3*source +: 3] <= place[2:0]);
      prefix_length[0] = ~at_or_below[0];
      for (prefix = 1; prefix < 8; prefix = prefix + 1)
        prefix_length[prefix] = at_or_below[prefix-1] & ~at_or_below[prefix];
      for (source = place; source < 8; source = source + 1) begin
        data_hit = 1'b0;
        for (prefix = 0; prefix + source - place < 8; prefix = prefix + 1)
          data_hit = data_hit | (prefix_length[prefix] & control_count[prefix + source - place]);
        source_select[8*place+source] = source_select[8*place+source] | (~control_position[place] & data_hit);
      end
    end
  end

  // Check the control headers
  wire flag_ok = flag ^ flag_check;
  wire has_control = flag & ~flag_check;
  wire chain_closed = ~&chain;

  wire [7:0] position_order_ok;
  wire [7:0] cb_type_known;

  generate
    for (r = 0; r < 8; r = r + 1) begin : header_check
      if (r == 0) begin : first_row
        assign position_order_ok[r] = 1'b1;
      end else begin : later_row
        assign position_order_ok[r] = ~is_control[r] | (position[3*r +: 3] > position[3*(r-1) +: 3]);
      end
      assign cb_type_known[r] = ~is_control[r] | (cb_type[4*r +: 4] != 4'h0);
    end
  endgenerate

  wire header_ok = ~flag | (chain_closed & (&position_order_ok) & (&cb_type_known));
  wire types_ok = ~|(is_control & class_error);

  // Build one sequence table per control row
  // Data blocks never change the state, so the data blocks in front of a control row only matter
  // as an error in IDLE, and one gap bit per row stands for all of them.
  wire [95:0] row_table;

  generate
    for (r = 0; r < 8; r = r + 1) begin : sequence_row
      wire [2:0] next_state;
      wire [2:0] keep_state;
      wire       start = class_start[r];
      wire       terminate = class_terminate[r];
      wire       idle = class_idle[r];
      wire       gap = gap_before[r];

      assign keep_state = {3{~(start | terminate | idle)}};
      assign next_state = {start, terminate | idle, 1'b0};

      assign row_table[12*r +: 12] = is_control[r]
        ? {idle | start, next_state | (keep_state & 3'b100),
           gap | terminate, next_state | (keep_state & 3'b010),
           1'b0, next_state | (keep_state & 3'b001)}
        : SEQUENCE_IDENTITY;
    end
  endgenerate

  // Reduce the eight tables as a tree and apply them from UNKNOWN
  wire [11:0] pair_table [0:3];
  wire [11:0] quad_table [0:1];
  wire [3:0]  first_half;
  wire [3:0]  both_halves;

  generate
    for (r = 0; r < 4; r = r + 1) begin : pair_reduce
      assign pair_table[r] = sequence_compose(row_table[24*r +: 12], row_table[24*r+12 +: 12]);
    end
  endgenerate

  assign quad_table[0] = sequence_compose(pair_table[0], pair_table[1]);
  assign quad_table[1] = sequence_compose(pair_table[2], pair_table[3]);
  assign first_half = sequence_apply(4'b0001, quad_table[0]);
  assign both_halves = sequence_apply(first_half, quad_table[1]);

  // Add the data blocks behind the last control row
  wire seq_ok = ~sequence_error(both_halves, {4'b0100, ~control_position[7], 3'b010, 4'b0001});

  // Register the verdict
  reg block_error;

  always @(posedge clk_dp) begin
    if (rst) begin
      vrd_valid <= 1'b0;
    end else begin
      vrd_valid <= blk_valid & ~restart;
    end
  end

  always @(posedge clk_dp) begin
    if (rst) begin
      vrd_flag_ok <= 1'b0;
      vrd_has_control <= 1'b0;
      vrd_header_ok <= 1'b0;
      vrd_types_ok <= 1'b0;
      vrd_seq_ok <= 1'b0;
      block_error <= 1'b0;
    end else if (blk_valid) begin
      vrd_flag_ok <= flag_ok;
      vrd_has_control <= has_control;
      vrd_header_ok <= header_ok;
      vrd_types_ok <= types_ok;
      vrd_seq_ok <= seq_ok;
      block_error <= ~flag_ok | (has_control & ~header_ok);
    end
  end

  // Hold the rows and their placement
  // The register is loaded once per block. The next block lands at the edge that sends the last
  // pair, so a block every four cycles never overwrites a pair still to be sent. The blocks are
  // rebuilt two at a time on the way out, which keeps the placement out of the decode cycle.
  wire        hold_clock;
  reg [511:0] held_rows;
  reg [63:0]  held_select;
  reg [7:0]   held_control;

  clock_gate u_hold_gate (
    .clk(clk_dp),
    .enable(blk_valid),
    .test_enable(scan_en),
    .clk_gated(hold_clock)
  );

  always @(posedge hold_clock) begin
    held_rows <= blk_data[513:2];
    held_select <= source_select;
    held_control <= control_position;
  end

  // Count the pairs to send
  reg [3:1] pair_pending;

  always @(posedge clk_dp) begin
    if (rst | restart) begin
      pair_pending <= 3'd0;
    end else begin
      pair_pending <= {pair_pending[2:1], vrd_valid & emit_now};
    end
  end

  // Rebuild the two blocks of the current pair
  wire [3:0]   pair_phase = {pair_pending, vrd_valid};
  wire [131:0] block_pair;

  generate
    for (p = 0; p < 2; p = p + 1) begin : slot
      reg [7:0]  row_select;
      reg        is_control_block;
      reg [63:0] row_value;
      integer    k;
      integer    j;

      always @* begin
        row_select = 8'd0;
        is_control_block = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
          row_select = row_select | ({8{pair_phase[k]}} & held_select[8*(2*k+p) +: 8]);
          is_control_block = is_control_block | (pair_phase[k] & held_control[2*k+p]);
        end
      end

      always @* begin
        row_value = 64'd0;
        for (j = 0; j < 8; j = j + 1)
          row_value = row_value | ({64{row_select[j]}} & held_rows[64*j +: 64]);
      end

      assign block_pair[66*p +: 66] = is_control_block
        ? {row_value[63:8], block_type(row_value[7:4]), SYNC_CONTROL}
        : {row_value, SYNC_DATA};
    end
  endgenerate

  // Register the pair
  // emit_now arrives late in its cycle, so it only gates the pair in the last gate levels.
  wire send = ~(rst | restart) & ((vrd_valid & emit_now) | (|pair_pending));

  always @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  always @(posedge clk) begin
    tx_data <= {132{send}} & (block_error ? {ERROR_BLOCK, ERROR_BLOCK} : block_pair);
  end

endmodule
