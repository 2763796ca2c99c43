module xpic_booth_partial_products #(
  parameter int A_WIDTH = 12,
  parameter int DIGITS = 6,
  parameter int PRODUCTS = 2,
  parameter int OUT_WIDTH = 29
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0]               multiplicand,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                negative,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                one,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                two,
  output logic [PRODUCTS*DIGITS+PRODUCTS:0][OUT_WIDTH-1:0] rows
);

  // each partial product keeps its inverted sign bit and the sign extension of every row becomes this constant
  function automatic logic [OUT_WIDTH-1:0] sign_offset();
    logic [OUT_WIDTH-1:0] offset = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int j = 0; j < DIGITS; j++) begin
        offset = offset - (OUT_WIDTH'(1) << (2 * j + A_WIDTH));
      end
    end
    return offset;
  endfunction

  localparam logic [OUT_WIDTH-1:0] SIGN_OFFSET = sign_offset();
  localparam int LAST = 2 * (DIGITS - 1);

  // partial product rows, the negate bit of digit j - 1 sits two columns below row j
  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    for (genvar j = 0; j < DIGITS; j++) begin : digit
      logic [A_WIDTH:0] extended;
      logic [A_WIDTH:0] doubled;
      logic [A_WIDTH:0] selected;
      logic [A_WIDTH:0] partial;

      assign extended = {multiplicand[p][A_WIDTH-1], multiplicand[p]};
      assign doubled = {multiplicand[p], 1'b0};
      assign selected = ({(A_WIDTH+1){one[p][j]}} & extended) | ({(A_WIDTH+1){two[p][j]}} & doubled);
      assign partial = selected ^ {(A_WIDTH+1){negative[p][j]}};

      if (j == 0) begin : first
        assign rows[p*DIGITS+j] = OUT_WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]});
      end else begin : later
        assign rows[p*DIGITS+j] = (OUT_WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * j)) | (OUT_WIDTH'(negative[p][j-1]) << (2 * j - 2));
      end
    end

    // negate bit of the last digit, in a row of its own
    assign rows[PRODUCTS*DIGITS+p] = OUT_WIDTH'(negative[p][DIGITS-1]) << LAST;
  end

  assign rows[PRODUCTS*DIGITS+PRODUCTS] = SIGN_OFFSET;

endmodule
