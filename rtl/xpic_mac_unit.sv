module xpic_mac_unit #(
  parameter int LANE = 0,
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  window_base,
  output logic [5:0]  read_address,
  output logic [2:0]  mac_step,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [19:0] tap_i,
  input  logic [19:0] tap_q,
  output logic [28:0] acc_sum_r,
  output logic [28:0] acc_carry_r,
  output logic [28:0] acc_sum_i,
  output logic [28:0] acc_carry_i
);

  // sequencer and stage valids
  logic       reading;
  logic [2:0] step;
  logic [5:0] address;
  logic       operand_valid;
  logic       operand_first;
  logic       product_valid;
  logic       product_first;
  logic       control_enable;
  logic       control_clock;
  logic [5:0] first_address;
  logic [5:0] previous_address;
  logic [2:0] next_step;
  logic       last_step;

  assign control_enable = start | reading | operand_valid | product_valid | reset;

  clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  xpic_window_start #(
    .LANE(LANE),
    .TAPS(TAPS)
  ) window_start (
    .window_base(window_base),
    .first_address(first_address)
  );

  xpic_address_step #(.TAPS(TAPS)) address_step (
    .address(address),
    .previous_address(previous_address)
  );

  xpic_prefix_adder #(.WIDTH(3)) step_adder (
    .a(step),
    .b(3'd0),
    .carry_in(1'b1),
    .sum(next_step),
    .carry_out()
  );

  assign last_step = step == 3'd5;

  always_ff @(posedge control_clock) begin
    if (reset) begin
      reading <= 1'b0;
      step <= '0;
      address <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      operand_valid <= reading;
      operand_first <= reading && step == 3'd0;
      product_valid <= operand_valid;
      product_first <= operand_first;
      if (start) begin
        reading <= 1'b1;
        step <= '0;
        address <= first_address;
      end else if (reading) begin
        reading <= ~last_step;
        step <= next_step;
        address <= previous_address;
      end
    end
  end

  assign read_address = address;
  assign mac_step = step;

  // operand stage: tap rounded to 12 bits and booth encoded here, so the product stage starts at the selects
  logic [11:0] rounded_i;
  logic [11:0] rounded_q;
  logic [5:0]  digit_negative_i;
  logic [5:0]  digit_one_i;
  logic [5:0]  digit_two_i;
  logic [5:0]  digit_negative_q;
  logic [5:0]  digit_one_q;
  logic [5:0]  digit_two_q;
  logic        operand_enable;
  logic        operand_clock;
  logic [11:0] operand_sample_i;
  logic [11:0] operand_sample_q;
  logic [5:0]  tap_negative_i;
  logic [5:0]  tap_one_i;
  logic [5:0]  tap_two_i;
  logic [5:0]  tap_negative_q;
  logic [5:0]  tap_one_q;
  logic [5:0]  tap_two_q;

  xpic_tap_rounder rounder_i (
    .tap(tap_i),
    .operand(rounded_i)
  );

  xpic_tap_rounder rounder_q (
    .tap(tap_q),
    .operand(rounded_q)
  );

  xpic_booth_encoder #(.WIDTH(12)) encoder_i (
    .multiplier(rounded_i),
    .negative(digit_negative_i),
    .one(digit_one_i),
    .two(digit_two_i)
  );

  xpic_booth_encoder #(.WIDTH(12)) encoder_q (
    .multiplier(rounded_q),
    .negative(digit_negative_q),
    .one(digit_one_q),
    .two(digit_two_q)
  );

  assign operand_enable = reading | reset;

  clock_gate operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .test_enable(scan_en),
    .gated_clk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_sample_i <= sample_i;
    operand_sample_q <= sample_q;
    tap_negative_i <= digit_negative_i;
    tap_one_i <= digit_one_i;
    tap_two_i <= digit_two_i;
    tap_negative_q <= digit_negative_q;
    tap_one_q <= digit_one_q;
    tap_two_q <= digit_two_q;
  end

  // product stage: c x in carry-save form, the imaginary tap digits negated for the real part
  logic [28:0] partial_sum_r;
  logic [28:0] partial_carry_r;
  logic [28:0] partial_sum_i;
  logic [28:0] partial_carry_i;
  logic        product_enable;
  logic        product_clock;
  logic [28:0] product_sum_r;
  logic [28:0] product_carry_r;
  logic [28:0] product_sum_i;
  logic [28:0] product_carry_i;

  xpic_booth_product_sum #(
    .A_WIDTH(12),
    .DIGITS(6),
    .PRODUCTS(2),
    .OUT_WIDTH(29)
  ) product_r (
    .multiplicand({operand_sample_q, operand_sample_i}),
    .negative({~tap_negative_q, tap_negative_i}),
    .one({tap_one_q, tap_one_i}),
    .two({tap_two_q, tap_two_i}),
    .sum(partial_sum_r),
    .carry(partial_carry_r)
  );

  xpic_booth_product_sum #(
    .A_WIDTH(12),
    .DIGITS(6),
    .PRODUCTS(2),
    .OUT_WIDTH(29)
  ) product_i (
    .multiplicand({operand_sample_i, operand_sample_q}),
    .negative({tap_negative_q, tap_negative_i}),
    .one({tap_one_q, tap_one_i}),
    .two({tap_two_q, tap_two_i}),
    .sum(partial_sum_i),
    .carry(partial_carry_i)
  );

  assign product_enable = operand_valid | reset;

  clock_gate product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum_r <= partial_sum_r;
    product_carry_r <= partial_carry_r;
    product_sum_i <= partial_sum_i;
    product_carry_i <= partial_carry_i;
  end

  // accumulate stage: the first product of a symbol replaces the old total
  logic [28:0] held_sum_r;
  logic [28:0] held_carry_r;
  logic [28:0] held_sum_i;
  logic [28:0] held_carry_i;
  logic [28:0] total_sum_r;
  logic [28:0] total_carry_r;
  logic [28:0] total_sum_i;
  logic [28:0] total_carry_i;
  logic        accumulate_enable;
  logic        accumulate_clock;

  // the first product of lane 0 starts from the combiner's rounding constant 2^9 in place of zero, so that
  // cycle 10 compresses only the lanes' rows (a fifth, constant row cost ihp-route-1 a 3:2 level on its
  // failing path); the totals are unchanged modulo 2^29
  localparam logic [28:0] START = (LANE == 0) ? 29'd512 : 29'd0;

  assign held_sum_r = (acc_sum_r & {29{~product_first}}) | (START & {29{product_first}});
  assign held_carry_r = acc_carry_r & {29{~product_first}};
  assign held_sum_i = (acc_sum_i & {29{~product_first}}) | (START & {29{product_first}});
  assign held_carry_i = acc_carry_i & {29{~product_first}};

  xpic_compressor_4to2 #(.WIDTH(29)) accumulate_r (
    .a(product_sum_r),
    .b(product_carry_r),
    .c(held_carry_r),
    .d(held_sum_r),
    .sum(total_sum_r),
    .carry(total_carry_r)
  );

  xpic_compressor_4to2 #(.WIDTH(29)) accumulate_i (
    .a(product_sum_i),
    .b(product_carry_i),
    .c(held_carry_i),
    .d(held_sum_i),
    .sum(total_sum_i),
    .carry(total_carry_i)
  );

  assign accumulate_enable = product_valid | reset;

  clock_gate accumulate_gate (
    .clk(clk),
    .enable(accumulate_enable),
    .test_enable(scan_en),
    .gated_clk(accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    acc_sum_r <= total_sum_r;
    acc_carry_r <= total_carry_r;
    acc_sum_i <= total_sum_i;
    acc_carry_i <= total_carry_i;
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

  // the combiner reads the totals in the cycle after the last product, so the gate must hold them until the
  // next symbol's first product
  totals_held: assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) !product_valid |=> $stable({acc_sum_r, acc_carry_r, acc_sum_i, acc_carry_i}));
`endif

endmodule
