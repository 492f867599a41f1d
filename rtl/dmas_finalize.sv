// Pixel value from the two sums: R squared less 256 M, rounded shift and saturation.

module dmas_finalize (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [24:0] in_root_sum,
  input  logic [27:0]        in_magnitude_sum,
  input  logic [16:0]        in_tag,
  input  logic [4:0]         shift,
  output logic               out_valid,
  input  logic               out_ready,
  output logic signed [15:0] out_value,
  output logic [16:0]        out_tag,
  output logic               clamp,
  output logic               busy
);

  typedef logic [49:0] row_t;

  function automatic row_t sum3(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry3(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // OCCUPANCY

  // At most two pixels are taken in, so both fit the output and hold registers and the pipeline never stalls.
  logic       accept;
  logic       release_pixel;
  logic [1:0] in_flight;
  logic [1:0] in_flight_next;

  assign accept = in_valid && in_ready;
  assign release_pixel = out_valid && out_ready;
  assign in_flight_next = in_flight + 2'(accept) - 2'(release_pixel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      in_ready <= in_flight_next < 2'd2;
    end
  end

  assign busy = in_flight != 2'd0;

  // STAGE VALID BITS

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= accept;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  // TAG QUEUE

  // The tags of the pixels in flight wait here in order, and the output register takes the oldest.
  logic [1:0][16:0] tag_entry;
  logic        tag_write_slot;
  logic        tag_read_slot;
  logic        output_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_slot <= 1'b0;
      tag_read_slot <= 1'b0;
    end else begin
      tag_write_slot <= tag_write_slot ^ accept;
      tag_read_slot <= tag_read_slot ^ output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_entry[tag_write_slot] <= in_tag;
    end
  end

  // INPUT REGISTER

  logic signed [24:0] root_sum_1;
  logic [27:0]        magnitude_sum_1;

  always_ff @(posedge clk) begin
    if (accept) begin
      root_sum_1 <= in_root_sum;
      magnitude_sum_1 <= in_magnitude_sum;
    end
  end

  // PARTIAL PRODUCTS

  // R = -s * 2^24 + a gives R^2 = a^2 + s * (2^48 - a * 2^25). Rows 0 to 23 hold the symmetric products of a,
  // row 24 the inverted a of the sign term and row 25 the inverted 256 M. The two +1 of the inversions and the
  // 2^48 go to free bits of rows 0 and 1. Everything is taken modulo 2^50.
  logic [23:0] low_bits;
  logic        sign_bit;
  row_t        rows [26];

  assign low_bits = root_sum_1[23:0];
  assign sign_bit = root_sum_1[24];

  for (genvar i = 0; i < 24; i++) begin : g_square_row
    logic [23:0] pairs;
    row_t        products;

    assign pairs = (low_bits >> (i + 1)) & {24{low_bits[i]}};
    assign products = (row_t'(pairs) << (2 * i + 2)) | (row_t'(low_bits[i]) << (2 * i));

    if (i == 0) begin : g_sign_terms
      assign rows[i] = products | (row_t'(sign_bit) << 25) | (row_t'(sign_bit) << 48);
    end else if (i == 1) begin : g_magnitude_carry
      assign rows[i] = products | row_t'(1);
    end else begin : g_products
      assign rows[i] = products;
    end
  end

  assign rows[24] = {sign_bit, ~low_bits & {24{sign_bit}}, 25'd0};
  assign rows[25] = ~{14'd0, magnitude_sum_1, 8'd0};

  // CARRY-SAVE TREE

  localparam int LEVELS = 7;

  function automatic int rows_at(input int level);
    int count;
    count = 26;
    for (int i = 0; i < level; i++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    row_t operands [COUNT];

    if (level == 0) begin : g_rows
      for (genvar i = 0; i < COUNT; i++) begin : g_row
        assign operands[i] = rows[i];
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);

      for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
        row_t a;
        row_t b;
        row_t c;

        assign a = g_level[level - 1].operands[3 * group];
        assign b = g_level[level - 1].operands[3 * group + 1];
        assign c = g_level[level - 1].operands[3 * group + 2];
        assign operands[2 * group] = sum3(a, b, c);
        assign operands[2 * group + 1] = carry3(a, b, c);
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
        assign operands[2 * (ABOVE / 3) + rest] = g_level[level - 1].operands[3 * (ABOVE / 3) + rest];
      end
    end
  end

  row_t sum_2;
  row_t carry_2;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      sum_2 <= g_level[LEVELS].operands[0];
      carry_2 <= g_level[LEVELS].operands[1];
    end
  end

  // DIFFERENCE, LOW HALF

  // The 50-bit carry-propagate add is split over two stages to keep each carry chain short.
  logic [25:0] low_total;
  logic [24:0] low_3;
  logic        low_carry_3;
  logic [24:0] high_sum_3;
  logic [24:0] high_carry_3;

  assign low_total = {1'b0, sum_2[24:0]} + {1'b0, carry_2[24:0]};

  always_ff @(posedge clk) begin
    if (valid_2) begin
      low_3 <= low_total[24:0];
      low_carry_3 <= low_total[25];
      high_sum_3 <= sum_2[49:25];
      high_carry_3 <= carry_2[49:25];
    end
  end

  // DIFFERENCE, HIGH HALF

  logic signed [49:0] difference_4;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      difference_4 <= {high_sum_3 + high_carry_3 + 25'(low_carry_3), low_3};
    end
  end

  // DIVISION BY 2^(SHIFT+1)

  logic signed [49:0] shifted;
  logic [30:0]        below_round;
  logic               round_bit;
  logic               sticky;
  logic               in_range_5;
  logic               negative_5;
  logic               increment_5;
  logic [15:0]        quotient_5;

  assign shifted = difference_4 >>> shift;
  assign below_round = ~(31'h7fffffff << shift);
  assign round_bit = shifted[0];
  assign sticky = |(difference_4[30:0] & below_round);

  // The bits above the truncated quotient are all ones exactly when those of the difference are from bit
  // 17 + SHIFT up, which needs no second shifter.
  logic [49:17] ones_from;
  logic         upper_ones_5;

  for (genvar k = 17; k <= 49; k++) begin : g_ones_from
    assign ones_from[k] = &difference_4[49:k];
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      in_range_5 <= &shifted[49:16] || ~|shifted[49:16];
      negative_5 <= difference_4[49];
      increment_5 <= round_bit && (sticky || shifted[1]);
      quotient_5 <= shifted[16:1];
      upper_ones_5 <= ones_from[6'd17 + {1'b0, shift}];
    end
  end

  // ROUNDING AND SATURATION

  logic signed [15:0] value_5;

  always_comb begin
    if (!in_range_5) begin
      value_5 = negative_5 ? -16'sd32768 : 16'sd32767;
    end else if (quotient_5 == 16'h7fff && increment_5) begin
      value_5 = 16'sd32767;
    end else begin
      value_5 = quotient_5 + 16'(increment_5);
    end
  end

  // CLAMP STROBE

  // A pixel is counted when its rounded quotient lies outside 16 bits. That is so outside the truncated range,
  // except for a truncated -32,769 that rounds up to exactly -32,768, and inside it for a truncated 32,767 that
  // rounds up. The saturation above takes the first exception too, with no change of value.
  logic top_quotient_5;
  logic rounds_to_minimum_5;
  logic clamp_6;

  assign top_quotient_5 = quotient_5 == 16'h7fff;
  assign rounds_to_minimum_5 = negative_5 && upper_ones_5 && top_quotient_5 && increment_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_6 <= 1'b0;
    end else begin
      clamp_6 <= valid_5 && (in_range_5 ? top_quotient_5 && increment_5 : !rounds_to_minimum_5);
    end
  end

  assign clamp = clamp_6;

  // OUTPUT AND HOLD REGISTERS

  // The hold register takes a pixel only while the output register is stalled. With two pixels in flight at most,
  // it is empty then, and no pixel arrives in the cycle in which it moves on.
  logic               hold_valid;
  logic signed [15:0] hold_value;
  logic               output_free;

  assign output_free = !out_valid || out_ready;
  assign output_load = output_free && (hold_valid || valid_5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= hold_valid || valid_5;
      hold_valid <= 1'b0;
    end else if (valid_5) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      out_value <= hold_valid ? hold_value : value_5;
      out_tag <= tag_entry[tag_read_slot];
    end

    if (valid_5 && !output_free) begin
      hold_value <= value_5;
    end
  end

endmodule
