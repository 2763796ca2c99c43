module xpic_error_rotator (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [16:15]    symbol_stage,
  input  logic [1:0][9:0] error,
  input  logic [11:0]     cosine,
  input  logic [11:0]     sine,
  input  logic [3:0]      step_exponent,
  output logic [1:0][20:0] rotated
);

  logic [4:0]       real_negative;
  logic [4:0]       real_one;
  logic [4:0]       real_two;
  logic [4:0]       imaginary_negative;
  logic [4:0]       imaginary_one;
  logic [4:0]       imaginary_two;
  logic [1:0][22:0] product_sum;
  logic [1:0][22:0] product_carry;
  logic             product_enable;
  logic             product_clk;
  logic [1:0][22:0] held_sum;
  logic [1:0][22:0] held_carry;
  logic             rotated_enable;
  logic             rotated_clk;
  logic [3:0]       shift;
  logic [1:0][20:0] scaled;

  // cycle 15: e_r cos - e_i sin and e_r sin + e_i cos, with the error as the Booth multiplier
  xpic_booth_encoder #(
    .WIDTH(10)
  ) real_encoder (
    .multiplier(error[0]),
    .negative(real_negative),
    .one(real_one),
    .two(real_two)
  );

  xpic_booth_encoder #(
    .WIDTH(10)
  ) imaginary_encoder (
    .multiplier(error[1]),
    .negative(imaginary_negative),
    .one(imaginary_one),
    .two(imaginary_two)
  );

  // e_i is negated by inverting the sign of every Booth digit
  xpic_booth_product_sum #(
    .A_WIDTH(12),
    .DIGITS(5),
    .PRODUCTS(2),
    .OUT_WIDTH(23)
  ) real_products (
    .multiplicand({sine, cosine}),
    .negative({~imaginary_negative, real_negative}),
    .one({imaginary_one, real_one}),
    .two({imaginary_two, real_two}),
    .sum(product_sum[0]),
    .carry(product_carry[0])
  );

  xpic_booth_product_sum #(
    .A_WIDTH(12),
    .DIGITS(5),
    .PRODUCTS(2),
    .OUT_WIDTH(23)
  ) imaginary_products (
    .multiplicand({cosine, sine}),
    .negative({imaginary_negative, real_negative}),
    .one({imaginary_one, real_one}),
    .two({imaginary_two, real_two}),
    .sum(product_sum[1]),
    .carry(product_carry[1])
  );

  assign product_enable = symbol_stage[15] | reset;

  clock_gate product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    held_sum <= product_sum;
    held_carry <= product_carry;
  end

  // cycle 16: rounded by 2^11 and saturated to 10 bits
  for (genvar c = 0; c < 2; c++) begin : resolve
    logic [22:0] rounding_sum;
    logic [22:0] rounding_carry;
    logic [22:0] total;
    logic        unused_carry;
    logic [11:0] rounded;
    logic [9:0]  saturated;

    xpic_carry_save_adder #(
      .WIDTH(23)
    ) compressor (
      .a(held_sum[c]),
      .b(held_carry[c]),
      .c(23'd1024),
      .sum(rounding_sum),
      .carry(rounding_carry)
    );

    xpic_prefix_adder #(
      .WIDTH(23)
    ) adder (
      .a(rounding_sum),
      .b(rounding_carry),
      .carry_in(1'b0),
      .sum(total),
      .carry_out(unused_carry)
    );

    assign rounded = total[22:11];
    assign saturated = (rounded[11:9] == {3{rounded[9]}}) ? rounded[9:0] : {rounded[11], {9{~rounded[11]}}};
  end

  assign rotated_enable = symbol_stage[16] | reset;

  clock_gate rotated_gate (
    .clk(clk),
    .enable(rotated_enable),
    .test_enable(scan_en),
    .gated_clk(rotated_clk)
  );

  // cycle 16: the LMS units take the rotated error times 2^(15 - k), so that their update keeps fixed bits and
  // needs no shift after its carry-propagate add; k is at least 4, so the shift is at most 11
  assign shift = ~step_exponent;

  for (genvar c = 0; c < 2; c++) begin : scale
    assign scaled[c] = {{11{resolve[c].saturated[9]}}, resolve[c].saturated} << shift;
  end

  always_ff @(posedge rotated_clk) begin
    rotated <= scaled;
  end

`ifndef SYNTHESIS
  // for the checks alone: they hold from the registered reset's first action after power-up, and stand off
  // while scan_en is high and from then until the next registered reset, since shift leaves every register free
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      checks_on <= 1'b0;
    else if (reset)
      checks_on <= 1'b1;
  end

  // the packet decoder never lets k below 4, so the scaled error always fits in 21 bits
  step_exponent_range: assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) rotated_enable |-> step_exponent >= 4'd4);
`endif

endmodule
