module xpic_slicer (
  input  logic [13:0] value,
  input  logic [2:0]  constellation,
  output logic [9:0]  decision,
  output logic [9:0]  error
);

  logic        outside;
  logic [13:0] clamped;
  logic [13:0] keep_mask;
  logic [13:0] half_spacing;
  logic [13:0] level;
  logic [15:0] rounding;
  logic [15:0] partial_sum;
  logic [15:0] partial_carry;
  logic [15:0] scaled;
  logic        unused_scaled_carry;
  logic [2:0]  shift;
  logic [15:0] shifted;

  // values beyond the outer level decide for the outer level
  assign outside = value[13] ^ value[12];
  assign clamped = outside ? {value[13], value[13], {12{~value[13]}}} : value;

  // level spacing 2 Delta = 2^(12 - q)
  always_comb begin
    case (constellation)
      3'd0:    keep_mask = 14'h3000;
      3'd1:    keep_mask = 14'h3800;
      3'd2:    keep_mask = 14'h3c00;
      3'd3:    keep_mask = 14'h3e00;
      3'd4:    keep_mask = 14'h3f00;
      default: keep_mask = 14'h3f80;
    endcase
  end

  assign half_spacing = {1'b0, keep_mask[13:1]} & ~keep_mask;
  assign level = (clamped & keep_mask) | half_spacing;
  assign decision = level[13:4];

  // 4 (value - level) plus the rounding constant, then scaled by 2^(q - 5)
  always_comb begin
    case (constellation)
      3'd0:    rounding = 16'd16;
      3'd1:    rounding = 16'd8;
      3'd2:    rounding = 16'd4;
      default: rounding = 16'd0;
    endcase
  end

  xpic_carry_save_adder #(
    .WIDTH(16)
  ) error_compressor (
    .a({value, 2'b00}),
    .b(~{level, 2'b00}),
    .c(rounding),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  xpic_prefix_adder #(
    .WIDTH(16)
  ) error_adder (
    .a(partial_sum),
    .b(partial_carry),
    .carry_in(1'b1),
    .sum(scaled),
    .carry_out(unused_scaled_carry)
  );

  assign shift = 3'd5 - constellation;
  assign shifted = $signed(scaled) >>> shift;
  assign error = (shifted[15:9] == {7{shifted[9]}}) ? shifted[9:0] : {shifted[15], {9{~shifted[15]}}};

endmodule
