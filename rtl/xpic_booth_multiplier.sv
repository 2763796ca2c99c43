module xpic_booth_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int OUT_WIDTH = 24
) (
  input  logic signed [A_WIDTH-1:0] multiplicand,
  input  logic signed [B_WIDTH-1:0] multiplier,
  output logic [OUT_WIDTH-1:0]      sum,
  output logic [OUT_WIDTH-1:0]      carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;

  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;

  xpic_booth_encoder #(
    .WIDTH(B_WIDTH)
  ) encoder (
    .multiplier(multiplier),
    .negative(negative),
    .one(one),
    .two(two)
  );

  xpic_booth_product_sum #(
    .A_WIDTH(A_WIDTH),
    .DIGITS(DIGITS),
    .PRODUCTS(1),
    .OUT_WIDTH(OUT_WIDTH)
  ) product (
    .multiplicand(multiplicand),
    .negative(negative),
    .one(one),
    .two(two),
    .sum(sum),
    .carry(carry)
  );

endmodule
