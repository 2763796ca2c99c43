module xpic_lms_unit #(
  parameter int LANE = 0,
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  window_base,
  input  logic [3:0]  step_exponent,
  input  logic        update_enable,
  input  logic        cancel,
  input  logic [20:0] rotated_error_i,
  input  logic [20:0] rotated_error_q,
  output logic [5:0]  read_address,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic [2:0]  lms_step,
  input  logic [19:0] tap_i,
  input  logic [19:0] tap_q,
  output logic        write_enable,
  output logic [2:0]  write_step,
  output logic [19:0] write_i,
  output logic [19:0] write_q
);

  // sequencer and stage valids, every symbol in flight is dropped by cancel
  logic       reading;
  logic [2:0] step;
  logic [5:0] address;
  logic [3:0] exponent;
  logic       update;
  logic       sampled_valid;
  logic       encoded_valid;
  logic       product_valid;
  logic       resolved_valid;
  logic       control_enable;
  logic       control_clock;
  logic [5:0] first_address;
  logic [5:0] previous_address;
  logic [2:0] next_step;
  logic       last_step;

  assign control_enable = start | reading | sampled_valid | encoded_valid | product_valid | resolved_valid | reset;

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
    if (reset || cancel) begin
      reading <= 1'b0;
      sampled_valid <= 1'b0;
      encoded_valid <= 1'b0;
      product_valid <= 1'b0;
      resolved_valid <= 1'b0;
    end else begin
      sampled_valid <= reading;
      encoded_valid <= sampled_valid;
      product_valid <= encoded_valid;
      resolved_valid <= product_valid;
      if (start) begin
        reading <= 1'b1;
      end else if (reading) begin
        reading <= ~last_step;
      end
    end

    if (reset) begin
      step <= '0;
      address <= '0;
      exponent <= '0;
      update <= 1'b0;
    end else if (start) begin
      step <= '0;
      address <= first_address;
      exponent <= step_exponent;
      update <= update_enable;
    end else if (reading) begin
      step <= next_step;
      address <= previous_address;
    end
  end

  assign read_address = address;

  // sample stage
  logic        sample_enable;
  logic        sample_clock;
  logic [11:0] sampled_i;
  logic [11:0] sampled_q;
  logic [2:0]  sampled_step;
  logic [3:0]  sampled_exponent;
  logic        sampled_update;

  assign sample_enable = reading | reset;

  clock_gate sample_gate (
    .clk(clk),
    .enable(sample_enable),
    .test_enable(scan_en),
    .gated_clk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sampled_i <= sample_i;
    sampled_q <= sample_q;
    sampled_step <= step;
    sampled_exponent <= exponent;
    sampled_update <= update;
  end

  // encode stage: the regressor is booth encoded a cycle ahead of its product
  logic [5:0] digit_negative_i;
  logic [5:0] digit_one_i;
  logic [5:0] digit_two_i;
  logic [5:0] digit_negative_q;
  logic [5:0] digit_one_q;
  logic [5:0] digit_two_q;
  logic       encode_enable;
  logic       encode_clock;
  logic [5:0] sample_negative_i;
  logic [5:0] sample_one_i;
  logic [5:0] sample_two_i;
  logic [5:0] sample_negative_q;
  logic [5:0] sample_one_q;
  logic [5:0] sample_two_q;
  logic [2:0] encoded_step;
  logic [3:0] encoded_exponent;
  logic       encoded_update;

  xpic_booth_encoder #(.WIDTH(12)) encoder_i (
    .multiplier(sampled_i),
    .negative(digit_negative_i),
    .one(digit_one_i),
    .two(digit_two_i)
  );

  xpic_booth_encoder #(.WIDTH(12)) encoder_q (
    .multiplier(sampled_q),
    .negative(digit_negative_q),
    .one(digit_one_q),
    .two(digit_two_q)
  );

  assign encode_enable = sampled_valid | reset;

  clock_gate encode_gate (
    .clk(clk),
    .enable(encode_enable),
    .test_enable(scan_en),
    .gated_clk(encode_clock)
  );

  always_ff @(posedge encode_clock) begin
    sample_negative_i <= digit_negative_i;
    sample_one_i <= digit_one_i;
    sample_two_i <= digit_two_i;
    sample_negative_q <= digit_negative_q;
    sample_one_q <= digit_one_q;
    sample_two_q <= digit_two_q;
    encoded_step <= sampled_step;
    encoded_exponent <= sampled_exponent;
    encoded_update <= sampled_update;
  end

  assign lms_step = encoded_step;

  // product stage: the error arrives scaled by 2^s with s = 15 - k, the tap enters the tree as one more row at 2^15,
  // and the digits are negated so the tree gives T = (w 2^k + 2^(k-1) - 1 - u) 2^s = w 2^15 + 2^14 - 2^s - u 2^s,
  // whose floor over 2^15 is w - rnd_k(u): the result sits in fixed bits 35 to 15 whatever k is
  localparam int WIDTH = 36;
  localparam int ROWS = 2 * 6 + 2 + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows_i;
  logic [ROWS-1:0][WIDTH-1:0] rows_q;
  logic [3:0]                 shift;
  logic [14:0]                rounding;
  logic [WIDTH-1:0]           aligned_i;
  logic [WIDTH-1:0]           aligned_q;
  logic [WIDTH-1:0]           partial_sum_i;
  logic [WIDTH-1:0]           partial_carry_i;
  logic [WIDTH-1:0]           partial_sum_q;
  logic [WIDTH-1:0]           partial_carry_q;
  logic                       product_enable;
  logic                       product_clock;
  logic [WIDTH-1:0]           product_sum_i;
  logic [WIDTH-1:0]           product_carry_i;
  logic [WIDTH-1:0]           product_sum_q;
  logic [WIDTH-1:0]           product_carry_q;
  logic [2:0]                 product_step;
  logic                       product_update;

  // -u_i = -r_i x_i - r_q x_q
  xpic_booth_partial_products #(
    .A_WIDTH(21),
    .DIGITS(6),
    .PRODUCTS(2),
    .OUT_WIDTH(WIDTH)
  ) partial_products_i (
    .multiplicand({rotated_error_q, rotated_error_i}),
    .negative({~sample_negative_q, ~sample_negative_i}),
    .one({sample_one_q, sample_one_i}),
    .two({sample_two_q, sample_two_i}),
    .rows(rows_i)
  );

  // -u_q = r_i x_q - r_q x_i
  xpic_booth_partial_products #(
    .A_WIDTH(21),
    .DIGITS(6),
    .PRODUCTS(2),
    .OUT_WIDTH(WIDTH)
  ) partial_products_q (
    .multiplicand({rotated_error_i, rotated_error_q}),
    .negative({sample_negative_q, ~sample_negative_i}),
    .one({sample_one_q, sample_one_i}),
    .two({sample_two_q, sample_two_i}),
    .rows(rows_q)
  );

  // 2^14 - 2^s below the tap, with s = 15 - k = ~k
  assign shift = ~encoded_exponent;
  assign rounding = 15'h4000 - (15'd1 << shift);
  assign aligned_i = {tap_i[19], tap_i, rounding};
  assign aligned_q = {tap_q[19], tap_q, rounding};

  xpic_compressor_tree #(
    .ROWS(ROWS + 1),
    .WIDTH(WIDTH)
  ) tree_i (
    .rows({aligned_i, rows_i}),
    .sum(partial_sum_i),
    .carry(partial_carry_i)
  );

  xpic_compressor_tree #(
    .ROWS(ROWS + 1),
    .WIDTH(WIDTH)
  ) tree_q (
    .rows({aligned_q, rows_q}),
    .sum(partial_sum_q),
    .carry(partial_carry_q)
  );

  assign product_enable = encoded_valid | reset;

  clock_gate product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum_i <= partial_sum_i;
    product_carry_i <= partial_carry_i;
    product_sum_q <= partial_sum_q;
    product_carry_q <= partial_carry_q;
    product_step <= encoded_step;
    product_update <= encoded_update;
  end

  // resolve stage: one prefix add of T, of which bits 35 down to 15 are kept
  logic [WIDTH-1:0] updated_i;
  logic [WIDTH-1:0] updated_q;
  logic             resolve_enable;
  logic             resolve_clock;
  logic [20:0]      resolved_i;
  logic [20:0]      resolved_q;
  logic [2:0]       resolved_step;
  logic             resolved_update;

  xpic_prefix_adder #(.WIDTH(WIDTH)) adder_i (
    .a(product_sum_i),
    .b(product_carry_i),
    .carry_in(1'b0),
    .sum(updated_i),
    .carry_out()
  );

  xpic_prefix_adder #(.WIDTH(WIDTH)) adder_q (
    .a(product_sum_q),
    .b(product_carry_q),
    .carry_in(1'b0),
    .sum(updated_q),
    .carry_out()
  );

  assign resolve_enable = product_valid | reset;

  clock_gate resolve_gate (
    .clk(clk),
    .enable(resolve_enable),
    .test_enable(scan_en),
    .gated_clk(resolve_clock)
  );

  always_ff @(posedge resolve_clock) begin
    resolved_i <= updated_i[35:15];
    resolved_q <= updated_q[35:15];
    resolved_step <= product_step;
    resolved_update <= product_update;
  end

  // write stage: saturate and write
  xpic_tap_saturator saturator_i (
    .value(resolved_i),
    .tap(write_i)
  );

  xpic_tap_saturator saturator_q (
    .value(resolved_q),
    .tap(write_q)
  );

  assign write_enable = resolved_valid & resolved_update & ~cancel;
  assign write_step = resolved_step;

endmodule
