// Aligner block pointer and read scheduling

module aligner_pointer (
  input  wire        clk,
  input  wire        clear,
  input  wire [13:0] ptr_delayed,
  input  wire        slip_request,
  input  wire        vrd_valid,
  output wire [3:0]  rd_en,
  output wire [27:0] rd_row,
  output wire [9:0]  rd_word,
  output wire        block_read,
  output wire        held_read,
  output wire [5:0]  offset,
  output wire        verdict_expected,
  output wire        underflow
);

  // Block start word and offset in bit pairs
  reg  [9:0]  word;
  reg  [5:0]  pairs;

  // Values derived from the pointer one cycle after it moves
  reg  [13:0] block_end;
  reg  [27:0] block_rows;
  reg  [9:0]  step_word;
  reg  [5:0]  step_pairs;
  reg  [9:0]  slip_word;
  reg  [5:0]  slip_pairs;
  reg  [9:0]  late_word;
  reg  [5:0]  late_pairs;
  reg         late_moves_word;
  reg         settled;

  reg         held_done;
  reg  [1:0]  spacing;
  reg         slip_pending;
  reg  [1:0]  outstanding;
  reg  [13:0] last_end;

  // Count a difference below half the ring as reached
  wire        block_due = (ptr_delayed - block_end) < 14'h2000;

  // Compare the held word straight from the pointer, so it can be read right after a move
  wire        held_ready = (ptr_delayed[13:4] - word - 10'd1) < 10'h200;
  wire [3:0]  held_bank = 4'd1 << word[1:0];

  wire        late_slip = slip_pending & (outstanding != 2'd0);
  wire        block_allowed = settled & held_done & (spacing == 2'd0) & ~late_slip;
  wire        late_go = late_slip & settled;

  assign block_read = block_due & block_allowed;
  assign held_read = held_ready & ~held_done;

  // Drive the bank reads straight from the decision
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_read
      wire hold_row = held_bank[bank] & ~held_done;
      assign rd_en[bank] = block_read | (held_read & held_bank[bank]);
      assign rd_row[7*bank +: 7] = hold_row ? word[8:2] : block_rows[7*bank +: 7];
    end
  endgenerate

  assign rd_word = word;
  assign offset = pairs;
  assign verdict_expected = outstanding != 2'd0;
  assign underflow = (ptr_delayed - last_end) >= 14'h2000;

  // Move the pointer
  always @(posedge clk) begin
    if (clear) begin
      word <= 10'd0;
      pairs <= 6'd0;
    end
    else if (block_read) begin
      word <= slip_pending ? slip_word : step_word;
      pairs <= slip_pending ? slip_pairs : step_pairs;
    end
    else if (late_go) begin
      word <= late_word;
      pairs <= late_pairs;
    end
  end

  // Precompute the next block's end, rows and successors
  wire [9:0]  next_word_four = word + 10'd4;
  wire [9:0]  next_word_five = word + 10'd5;
  wire [6:0]  row_first = word[8:2];
  wire [6:0]  row_second = word[8:2] + 7'd1;

  integer slot;
  always @(posedge clk) begin
    block_end <= {word, 4'd0} + 14'd65 + {10'd0, pairs[5:2]};
    for (slot = 0; slot < 4; slot = slot + 1) begin
      block_rows[7*slot +: 7] <= (slot <= word[1:0]) ? row_second : row_first;
    end
    step_word <= (pairs == 6'd63) ? next_word_five : next_word_four;
    step_pairs <= pairs + 6'd1;
    slip_word <= (pairs >= 6'd62) ? next_word_five : next_word_four;
    slip_pairs <= pairs + 6'd2;
    late_word <= (pairs == 6'd63) ? word + 10'd1 : word;
    late_pairs <= pairs + 6'd1;
    late_moves_word <= pairs == 6'd63;
  end

  // Sequence the reads
  always @(posedge clk) begin
    if (clear) begin
      settled <= 1'b0;
      held_done <= 1'b0;
      spacing <= 2'd0;
      slip_pending <= 1'b0;
      outstanding <= 2'd0;
      last_end <= 14'd0;
    end
    else begin
      settled <= ~(block_read | late_go);
      if (block_read)
        held_done <= 1'b0;
      else if (late_go & late_moves_word)
        held_done <= 1'b0;
      else if (held_read)
        held_done <= 1'b1;
      if (block_read)
        spacing <= 2'd3;
      else if (spacing != 2'd0)
        spacing <= spacing - 2'd1;
      slip_pending <= slip_request | (slip_pending & ~block_read & ~late_go);
      if (block_read & ~(vrd_valid & verdict_expected))
        outstanding <= outstanding + 2'd1;
      else if (~block_read & vrd_valid & verdict_expected)
        outstanding <= outstanding - 2'd1;
      if (block_read)
        last_end <= block_end;
    end
  end

endmodule
