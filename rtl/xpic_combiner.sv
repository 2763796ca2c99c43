module xpic_combiner #(
  parameter int TAPS = 12
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [12:10]                 symbol_stage,
  input  logic [1:0][TAPS/6-1:0][28:0] accumulator_sum,
  input  logic [1:0][TAPS/6-1:0][28:0] accumulator_carry,
  input  logic [11:0]                  cosine,
  input  logic [11:0]                  sine,
  input  logic [1:0][13:0]             main_symbol,
  output logic [1:0][13:0]             corrected
);

  localparam int LANES = TAPS / 6;
  localparam int ROWS = 2 * LANES;

  logic            fir_enable;
  logic            fir_clk;
  logic [1:0][13:0] fir_output;
  logic [5:0]      cosine_negative;
  logic [5:0]      cosine_one;
  logic [5:0]      cosine_two;
  logic [5:0]      sine_negative;
  logic [5:0]      sine_one;
  logic [5:0]      sine_two;
  logic [1:0][26:0] product_sum;
  logic [1:0][26:0] product_carry;
  logic            product_enable;
  logic            product_clk;
  logic [1:0][26:0] rotated_sum;
  logic [1:0][26:0] rotated_carry;
  logic            corrected_enable;
  logic            corrected_clk;

  // cycle 10: lane sums, rounded by 2^10 and saturated
  for (genvar c = 0; c < 2; c++) begin : fir
    logic [ROWS-1:0][28:0] rows;
    logic [28:0]           sum;
    logic [28:0]           carry;
    logic [22:0]           low;
    logic                  low_carry;
    logic [5:0]            high_plain;
    logic [5:0]            high_plus;
    logic                  unused_plain;
    logic                  unused_plus;
    logic                  overflow_plain;
    logic                  overflow_plus;
    logic [5:0]            high;
    logic                  overflow;
    logic [13:0]           rounded;
    logic [13:0]           saturated;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_rows
      assign rows[2*lane] = accumulator_sum[c][lane];
      assign rows[2*lane+1] = accumulator_carry[c][lane];
    end
    // the rounding constant 2^9 enters at lane 0's first accumulate

    xpic_compressor_tree #(
      .ROWS(ROWS),
      .WIDTH(29)
    ) tree (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    // carry select on the top six bits, so that the overflow test runs beside the add
    xpic_prefix_adder #(
      .WIDTH(23),
      .TREE("han_carlson")
    ) low_adder (
      .a(sum[22:0]),
      .b(carry[22:0]),
      .carry_in(1'b0),
      .sum(low),
      .carry_out(low_carry)
    );

    xpic_prefix_adder #(
      .WIDTH(6)
    ) high_adder (
      .a(sum[28:23]),
      .b(carry[28:23]),
      .carry_in(1'b0),
      .sum(high_plain),
      .carry_out(unused_plain)
    );

    xpic_prefix_adder #(
      .WIDTH(6)
    ) high_carry_adder (
      .a(sum[28:23]),
      .b(carry[28:23]),
      .carry_in(1'b1),
      .sum(high_plus),
      .carry_out(unused_plus)
    );

    // the rounded sum fits in 14 bits when its top six bits are equal
    assign overflow_plain = (|high_plain) & ~(&high_plain);
    assign overflow_plus = (|high_plus) & ~(&high_plus);
    assign high = low_carry ? high_plus : high_plain;
    assign overflow = low_carry ? overflow_plus : overflow_plain;

    assign rounded = {high[0], low[22:10]};
    assign saturated = overflow ? {high[5], {13{~high[5]}}} : rounded;
  end

  assign fir_enable = symbol_stage[10] | reset;

  clock_gate fir_gate (
    .clk(clk),
    .enable(fir_enable),
    .test_enable(scan_en),
    .gated_clk(fir_clk)
  );

  always_ff @(posedge fir_clk) begin
    fir_output <= {fir[1].saturated, fir[0].saturated};
  end

  // cycle 11: derotation products f_r cos + f_i sin and f_i cos - f_r sin
  xpic_booth_encoder #(
    .WIDTH(12)
  ) cosine_encoder (
    .multiplier(cosine),
    .negative(cosine_negative),
    .one(cosine_one),
    .two(cosine_two)
  );

  xpic_booth_encoder #(
    .WIDTH(12)
  ) sine_encoder (
    .multiplier(sine),
    .negative(sine_negative),
    .one(sine_one),
    .two(sine_two)
  );

  xpic_booth_product_sum #(
    .A_WIDTH(14),
    .DIGITS(6),
    .PRODUCTS(2),
    .OUT_WIDTH(27)
  ) real_products (
    .multiplicand({fir_output[1], fir_output[0]}),
    .negative({sine_negative, cosine_negative}),
    .one({sine_one, cosine_one}),
    .two({sine_two, cosine_two}),
    .sum(product_sum[0]),
    .carry(product_carry[0])
  );

  // the sine is negated by inverting the sign of every Booth digit
  xpic_booth_product_sum #(
    .A_WIDTH(14),
    .DIGITS(6),
    .PRODUCTS(2),
    .OUT_WIDTH(27)
  ) imaginary_products (
    .multiplicand({fir_output[0], fir_output[1]}),
    .negative({~sine_negative, cosine_negative}),
    .one({sine_one, cosine_one}),
    .two({sine_two, cosine_two}),
    .sum(product_sum[1]),
    .carry(product_carry[1])
  );

  assign product_enable = symbol_stage[11] | reset;

  clock_gate product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    rotated_sum <= product_sum;
    rotated_carry <= product_carry;
  end

  // cycle 12: g = sat14(rnd11(v)) and z = sat14(m + g), with m + rnd11(v) formed in parallel
  for (genvar c = 0; c < 2; c++) begin : derotate
    logic [26:0] rotation_sum;
    logic [26:0] rotation_carry;
    logic [26:0] rotation_total;
    logic        unused_rotation_carry;
    logic [15:0] rounded;
    logic [26:0] combined_sum;
    logic [26:0] combined_carry;
    logic [26:0] combined_total;
    logic        unused_combined_carry;
    logic [15:0] combined;
    logic [13:0] main_plus_limit;
    logic        unused_limit_carry;
    logic        above;
    logic        below;
    logic [13:0] high_limit;
    logic [13:0] low_limit;
    logic [13:0] combined_saturated;
    logic [13:0] result;

    xpic_carry_save_adder #(
      .WIDTH(27)
    ) rotation_compressor (
      .a(rotated_sum[c]),
      .b(rotated_carry[c]),
      .c(27'd1024),
      .sum(rotation_sum),
      .carry(rotation_carry)
    );

    xpic_prefix_adder #(
      .WIDTH(27)
    ) rotation_adder (
      .a(rotation_sum),
      .b(rotation_carry),
      .carry_in(1'b0),
      .sum(rotation_total),
      .carry_out(unused_rotation_carry)
    );

    assign rounded = rotation_total[26:11];

    xpic_compressor_4to2 #(
      .WIDTH(27)
    ) combined_compressor (
      .a(rotated_sum[c]),
      .b(rotated_carry[c]),
      .c(27'd1024),
      .d({{2{main_symbol[c][13]}}, main_symbol[c], 11'd0}),
      .sum(combined_sum),
      .carry(combined_carry)
    );

    xpic_prefix_adder #(
      .WIDTH(27)
    ) combined_adder (
      .a(combined_sum),
      .b(combined_carry),
      .carry_in(1'b0),
      .sum(combined_total),
      .carry_out(unused_combined_carry)
    );

    assign combined = combined_total[26:11];

    // m + 8191 is needed only for a negative m, where it cannot overflow
    xpic_prefix_adder #(
      .WIDTH(14)
    ) limit_adder (
      .a(main_symbol[c]),
      .b(14'h1fff),
      .carry_in(1'b0),
      .sum(main_plus_limit),
      .carry_out(unused_limit_carry)
    );

    assign above = ~rounded[15] & (rounded[14] | rounded[13]);
    assign below = rounded[15] & ~(rounded[14] & rounded[13]);
    assign high_limit = main_symbol[c][13] ? main_plus_limit : 14'h1fff;
    assign low_limit = main_symbol[c][13] ? 14'h2000 : {1'b1, main_symbol[c][12:0]};
    assign combined_saturated = (combined[15:13] == {3{combined[13]}}) ? combined[13:0] : {combined[15], {13{~combined[15]}}};
    assign result = above ? high_limit : below ? low_limit : combined_saturated;
  end

  assign corrected_enable = symbol_stage[12] | reset;

  clock_gate corrected_gate (
    .clk(clk),
    .enable(corrected_enable),
    .test_enable(scan_en),
    .gated_clk(corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected <= {derotate[1].result, derotate[0].result};
  end

endmodule
