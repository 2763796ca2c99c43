module xpic_booth_product_sum #(
  parameter int A_WIDTH = 12,
  parameter int DIGITS = 6,
  parameter int PRODUCTS = 2,
  parameter int OUT_WIDTH = 29
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0] multiplicand,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]  negative,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]  one,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]  two,
  output logic [OUT_WIDTH-1:0]             sum,
  output logic [OUT_WIDTH-1:0]             carry
);

  localparam int ROWS = PRODUCTS * DIGITS + PRODUCTS + 1;

  logic [ROWS-1:0][OUT_WIDTH-1:0] rows;

  xpic_booth_partial_products #(
    .A_WIDTH(A_WIDTH),
    .DIGITS(DIGITS),
    .PRODUCTS(PRODUCTS),
    .OUT_WIDTH(OUT_WIDTH)
  ) partial_products (
    .multiplicand(multiplicand),
    .negative(negative),
    .one(one),
    .two(two),
    .rows(rows)
  );

  xpic_compressor_tree #(
    .ROWS(ROWS),
    .WIDTH(OUT_WIDTH)
  ) tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
