// GMP demapper

module gmp_demapper (
  input  wire         clk_dp,
  input  wire         rst,
  input  wire [127:0] rx_data,
  input  wire         rx_valid,
  input  wire         rx_frame_start,
  input  wire [13:0]  rx_cm,
  input  wire [13:0]  cfg_cm_step,
  input  wire         restart,
  output reg  [127:0] wr_data,
  output reg  [15:0]  wr_mask_a,
  output wire [15:0]  wr_mask_b,
  output reg  [9:0]   wr_word_a,
  output reg  [13:0]  wr_ptr,
  output wire         in_frame,
  output reg          ev_cm_step,
  output reg          ev_cm_range,
  output reg          ev_frame_start_err
);

  localparam [14:0] PAYLOAD_BYTES = 15'd15200;
  localparam [9:0]  LAST_WORD = 10'd949;

  // Input register
  reg [127:0] in_data;
  reg [13:0]  in_cm;
  reg         in_valid;
  reg         in_start;

  always @(posedge clk_dp) begin
    in_data <= rx_data;
    in_cm <= rx_cm;
  end

  always @(posedge clk_dp) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_start <= rx_valid & rx_frame_start;
    end
  end

  // Framing state
  reg        framed;
  reg        start_due;
  reg [9:0]  word_count;
  reg        live;
  reg        cm_known;
  reg [13:0] cm_next;
  reg [13:0] cm_gap;
  reg [14:0] cm_ceiling;
  reg [13:0] cm_floor;

  // Classify the word in the input register
  wire good_start = in_start & start_due;
  wire missing_start = in_valid & start_due & ~in_start;
  wire early_start = in_start & framed & ~start_due;
  wire cm_over = {1'b0, in_cm} > PAYLOAD_BYTES;
  wire cm_jump = ({1'b0, in_cm} > cm_ceiling) | (in_cm < cm_floor);
  wire write_word = (good_start & cm_known) | (in_valid & ~in_start & ~start_due & live);

  always @(posedge clk_dp) begin
    if (rst) begin
      framed <= 1'b0;
      start_due <= 1'b0;
      word_count <= 10'd0;
      live <= 1'b0;
      cm_known <= 1'b0;
      cm_next <= 14'd0;
      cm_gap <= 14'd0;
      ev_cm_step <= 1'b0;
      ev_cm_range <= 1'b0;
      ev_frame_start_err <= 1'b0;
    end else begin
      // Follow the frame position
      if (in_start) begin
        framed <= 1'b1;
        start_due <= 1'b0;
        word_count <= 10'd1;
        live <= good_start & cm_known;
      end else if (missing_start) begin
        framed <= 1'b0;
        start_due <= 1'b0;
        word_count <= 10'd0;
        live <= 1'b0;
      end else if (in_valid & framed) begin
        if (word_count == LAST_WORD) begin
          word_count <= 10'd0;
          start_due <= 1'b1;
        end else begin
          word_count <= word_count + 10'd1;
        end
      end

      // Capture the Cm of the next frame
      if (in_start) begin
        cm_known <= ~cm_over;
        if (!cm_over) begin
          cm_next <= in_cm;
          cm_gap <= PAYLOAD_BYTES[13:0] - in_cm;
        end
      end else if (missing_start) begin
        cm_known <= 1'b0;
      end

      // Raise the events
      ev_frame_start_err <= missing_start | early_start;
      ev_cm_range <= in_start & cm_over;
      ev_cm_step <= good_start & cm_known & ~cm_over & cm_jump;
    end
  end

  assign in_frame = live;

  // Precompute the step limits around the previous valid Cm
  always @(posedge clk_dp) begin
    cm_ceiling <= {1'b0, cm_next} + {1'b0, cfg_cm_step};
    if (cm_next > cfg_cm_step) begin
      cm_floor <= cm_next - cfg_cm_step;
    end else begin
      cm_floor <= 14'd0;
    end
  end

  // Byte j of word k is data when the word base B = 16k * Cm mod 15200 lies in the cyclic
  // interval [L(j), L(j-1)), where L(m) = -m * Cm mod 15200. The generator below builds
  // L(1)..L(16) of the next frame, one per cycle, with the wrap flag of each interval and
  // the lane mask of word 0, which has B = 0.
  reg [223:0] threshold_next;
  reg [15:0]  wraps_next;
  reg [15:0]  first_mask_next;
  reg [13:0]  generator_value;
  reg [4:0]   generator_count;
  reg [13:0]  step_next;
  reg [13:0]  step_next_wrap;

  wire [13:0] generator_down = generator_value - cm_next;
  wire [13:0] generator_up = generator_value + cm_gap;
  wire        generator_wraps = generator_value < cm_next;
  wire [13:0] generator_new = generator_wraps ? generator_up : generator_down;
  wire        generator_reached = generator_new == 14'd0;
  wire        generator_left = generator_value != 14'd0;
  wire        generator_first = generator_wraps ? (generator_reached | generator_left) : (generator_reached & generator_left);

  always @(posedge clk_dp) begin
    if (in_start & ~cm_over) begin
      generator_value <= 14'd0;
    end else if (generator_count != 5'd0) begin
      threshold_next <= {generator_new, threshold_next[223:14]};
      wraps_next <= {generator_wraps, wraps_next[15:1]};
      first_mask_next <= {generator_first, first_mask_next[15:1]};
      generator_value <= generator_new;
    end
  end

  always @(posedge clk_dp) begin
    if (rst) begin
      generator_count <= 5'd0;
    end else if (in_start & ~cm_over) begin
      generator_count <= 5'd16;
    end else if (generator_count != 5'd0) begin
      generator_count <= generator_count - 5'd1;
    end
  end

  // Derive the base step 16 * Cm mod 15200 from L(16)
  always @(posedge clk_dp) begin
    if (threshold_next[223:210] == 14'd0) begin
      step_next <= 14'd0;
    end else begin
      step_next <= PAYLOAD_BYTES[13:0] - threshold_next[223:210];
    end
  end

  // Keep the step plus 16384 - 15200 as well, so that bit 14 of the base plus it flags a wrap
  // and bits 13:0 hold the wrapped base. A zero step gives 0 here, which is harmless because
  // the base then stays at 0.
  always @(posedge clk_dp) begin
    step_next_wrap <= 14'd0 - threshold_next[223:210];
  end

  // Thresholds of the current frame
  reg [223:0] threshold;
  reg [15:0]  wraps;
  reg [13:0]  step;
  reg [13:0]  step_wrap;
  reg [13:0]  base;

  always @(posedge clk_dp) begin
    if (good_start) begin
      threshold <= threshold_next;
      wraps <= wraps_next;
      step <= step_next;
      step_wrap <= step_next_wrap;
    end
  end

  // Advance the base by one word
  wire [13:0] base_sum = base + step;
  wire [14:0] base_sum_wrap = {1'b0, base} + {1'b0, step_wrap};

  always @(posedge clk_dp) begin
    if (good_start) begin
      base <= step_next;
    end else if (in_valid) begin
      if (base_sum_wrap[14]) begin
        base <= base_sum_wrap[13:0];
      end else begin
        base <= base_sum;
      end
    end
  end

  // Decide data or stuff for each lane
  wire [16:0] above;
  wire [15:0] lane_data;

  assign above[0] = 1'b1;

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : decide
      wire in_interval;
      assign above[lane+1] = base >= threshold[14*lane +: 14];
      assign in_interval = wraps[lane] ? (above[lane+1] | ~above[lane]) : (above[lane+1] & ~above[lane]);
      assign lane_data[lane] = good_start ? first_mask_next[lane] : in_interval;
    end
  endgenerate

  // Decision register
  reg [127:0] decided_data;
  reg [15:0]  decided_mask;

  always @(posedge clk_dp) begin
    decided_data <= in_data;
  end

  always @(posedge clk_dp) begin
    if (rst) begin
      decided_mask <= 16'd0;
    end else begin
      decided_mask <= lane_data & {16{write_word}};
    end
  end

  // Count stuff lanes at or below each lane
  wire [15:0] stuff = ~decided_mask;
  wire [31:0] stuff_pairs;
  wire [47:0] stuff_quads;
  wire [63:0] stuff_octets;
  wire [31:0] stuff_upper;
  wire [4:0]  stuff_total;

  genvar position;
  generate
    for (position = 0; position < 16; position = position + 1) begin : prefix
      if (position < 1) begin : first_pairs
        assign stuff_pairs[2*position +: 2] = {1'b0, stuff[position]};
      end else begin : pairs
        assign stuff_pairs[2*position +: 2] = {1'b0, stuff[position]} + {1'b0, stuff[position-1]};
      end
      if (position < 2) begin : first_quads
        assign stuff_quads[3*position +: 3] = {1'b0, stuff_pairs[2*position +: 2]};
      end else begin : quads
        assign stuff_quads[3*position +: 3] = {1'b0, stuff_pairs[2*position +: 2]} + {1'b0, stuff_pairs[2*(position-2) +: 2]};
      end
      if (position < 4) begin : first_octets
        assign stuff_octets[4*position +: 4] = {1'b0, stuff_quads[3*position +: 3]};
      end else begin : octets
        assign stuff_octets[4*position +: 4] = {1'b0, stuff_quads[3*position +: 3]} + {1'b0, stuff_quads[3*(position-4) +: 3]};
      end
      // Wrap to four bits, which is exact for every data lane
      if (position >= 8) begin : totals
        assign stuff_upper[4*(position-8) +: 4] = stuff_octets[4*position +: 4] + stuff_octets[4*(position-8) +: 4];
      end
    end
  endgenerate

  assign stuff_total = {1'b0, stuff_octets[63:60]} + {1'b0, stuff_octets[31:28]};

  // Prefix register
  reg [127:0] prefix_data;
  reg [15:0]  prefix_mask;
  wire [63:0] prefix_shift;
  reg [4:0]   prefix_count;

  always @(posedge clk_dp) begin
    prefix_data <= decided_data;
  end

  // Register only the count bits that can be set. Lane p has at most p + 1 stuff lanes at or
  // below it, and the other bits would be constant registers.
  genvar bit_index;
  generate
    for (position = 0; position < 16; position = position + 1) begin : shift_bits
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : shift_bit
        if ((1 << bit_index) <= position + 1) begin : used
          wire count_bit;
          reg  shift_value;
          if (position < 8) begin : lower
            assign count_bit = stuff_octets[4*position + bit_index];
          end else begin : upper
            assign count_bit = stuff_upper[4*(position-8) + bit_index];
          end
          always @(posedge clk_dp) begin
            shift_value <= count_bit;
          end
          assign prefix_shift[4*position + bit_index] = shift_value;
        end else begin : unused
          assign prefix_shift[4*position + bit_index] = 1'b0;
        end
      end
    end
  endgenerate

  always @(posedge clk_dp) begin
    if (rst) begin
      prefix_mask <= 16'd0;
      prefix_count <= 5'd0;
    end else begin
      prefix_mask <= decided_mask;
      prefix_count <= 5'd16 - stuff_total;
    end
  end

  // Compact the data lanes in four shift levels of 1, 2, 4 and 8 bytes. Taking the low shift
  // bit first keeps the lanes in order, so no two lanes ever meet in one slot.
  wire [127:0] level_data [0:4];
  wire [15:0]  level_valid [0:4];
  wire [63:0]  level_shift [0:4];

  assign level_data[0] = prefix_data;
  assign level_valid[0] = prefix_mask;
  assign level_shift[0] = prefix_shift;

  genvar level;
  generate
    for (level = 0; level < 4; level = level + 1) begin : compact
      for (position = 0; position < 16; position = position + 1) begin : slot
        if (position + (1 << level) < 16) begin : movable
          localparam integer SOURCE = position + (1 << level);
          wire take = level_valid[level][SOURCE] & level_shift[level][4*SOURCE + level];
          wire stay = level_valid[level][position] & ~level_shift[level][4*position + level];
          assign level_data[level+1][8*position +: 8] = take ? level_data[level][8*SOURCE +: 8] : level_data[level][8*position +: 8];
          assign level_shift[level+1][4*position +: 4] = take ? level_shift[level][4*SOURCE +: 4] : level_shift[level][4*position +: 4];
          assign level_valid[level+1][position] = take | stay;
        end else begin : fixed
          assign level_data[level+1][8*position +: 8] = level_data[level][8*position +: 8];
          assign level_shift[level+1][4*position +: 4] = level_shift[level][4*position +: 4];
          assign level_valid[level+1][position] = level_valid[level][position] & ~level_shift[level][4*position + level];
        end
      end
    end
  endgenerate

  // Compaction register
  reg [127:0] packed_data;
  reg [15:0]  packed_valid;
  reg [4:0]   packed_count;

  always @(posedge clk_dp) begin
    packed_data <= level_data[4];
  end

  always @(posedge clk_dp) begin
    if (rst) begin
      packed_valid <= 16'd0;
      packed_count <= 5'd0;
    end else begin
      packed_valid <= level_valid[4];
      packed_count <= prefix_count;
    end
  end

  // Rotate the packed bytes to the byte position of the pointer
  wire [3:0]   byte_offset = wr_ptr[3:0];
  wire [127:0] rotate_by_one = byte_offset[0] ? {packed_data[119:0], packed_data[127:120]} : packed_data;
  wire [127:0] rotate_by_two = byte_offset[1] ? {rotate_by_one[111:0], rotate_by_one[127:112]} : rotate_by_one;
  wire [127:0] rotate_by_four = byte_offset[2] ? {rotate_by_two[95:0], rotate_by_two[127:96]} : rotate_by_two;
  wire [127:0] rotated = byte_offset[3] ? {rotate_by_four[63:0], rotate_by_four[127:64]} : rotate_by_four;
  wire [30:0]  byte_mask = {15'd0, packed_valid} << byte_offset;

  // Write register
  reg [14:0] mask_b;

  // Tie the last byte of word A + 1, which a write of at most 16 bytes never reaches
  assign wr_mask_b = {1'b0, mask_b};

  always @(posedge clk_dp) begin
    wr_data <= rotated;
  end

  // Drop the word that reaches this register with restart, and write the words behind it from 0
  always @(posedge clk_dp) begin
    if (rst | restart) begin
      wr_mask_a <= 16'd0;
      mask_b <= 15'd0;
      wr_word_a <= 10'd0;
      wr_ptr <= 14'd0;
    end else begin
      wr_mask_a <= byte_mask[15:0];
      mask_b <= byte_mask[30:16];
      wr_word_a <= wr_ptr[13:4];
      wr_ptr <= wr_ptr + {9'd0, packed_count};
    end
  end

endmodule
