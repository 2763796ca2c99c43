module xpic_control #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  instance_id,
  input  logic        word_valid,
  input  logic        word_packet,
  input  logic [13:0] word_i,
  input  logic [13:0] word_q,
  input  logic        sample_valid,
  input  logic [5:0]  write_pointer,
  output logic        word_accept,
  output logic        symbol_accept,
  output logic [13:2] word_stage,
  output logic [16:2] symbol_stage,
  output logic [5:0]  window_base,
  output logic        tap_clear,
  output logic [2:0]  constellation,
  output logic        lms_start,
  output logic [5:0]  lms_window_base,
  output logic [3:0]  lms_step_exponent,
  output logic        lms_update_enable
);

  localparam int ENTRIES = TAPS + 24;

  logic        busy;
  logic        packet_accept;
  logic        taken;
  logic [14:2] update_stage;
  logic        stage_enable;
  logic        stage_clk;

  logic [3:0]  step_field;
  logic [3:0]  delay_field;
  logic [2:0]  constellation_field;
  logic [3:0]  step_clamped;
  logic [3:0]  delay_clamped;
  logic [2:0]  constellation_clamped;
  logic [3:0]  step_exponent;
  logic [3:0]  loop_delay;
  logic [2:0]  constellation_code;
  logic        freeze;
  logic        config_enable;
  logic        config_clk;

  logic [6:0]  pointer_offset;
  logic [6:0]  difference;
  logic        unused_difference_carry;
  logic [5:0]  wrap_sum;
  logic [5:0]  wrap_carry;
  logic [5:0]  wrapped;
  logic        unused_wrapped_carry;

  logic [5:0]  first_window_base;
  logic [3:0]  first_step_exponent;
  logic [2:0]  first_constellation;
  logic        first_enable;
  logic        first_clk;
  logic [5:0]  second_window_base;
  logic [3:0]  second_step_exponent;
  logic        second_enable;
  logic        second_clk;
  logic        third_enable;
  logic        third_clk;

  // strobe decode and word spacing
  assign busy = |word_stage[6:2];
  assign word_accept = word_valid & ~busy;
  assign symbol_accept = word_accept & ~word_packet;
  assign packet_accept = word_accept & word_packet;
  assign taken = packet_accept & (word_i[13:10] == instance_id);
  assign tap_clear = taken & word_q[9];

  // valid pipeline
  assign stage_enable = word_accept | (|word_stage) | (|symbol_stage[16:14]) | reset;

  clock_gate stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      word_stage <= '0;
      symbol_stage <= '0;
      update_stage <= '0;
    end else begin
      word_stage <= {word_stage[12:2], word_accept};
      symbol_stage <= {symbol_stage[15:2], symbol_accept};
      update_stage <= {update_stage[13:2] & {12{~tap_clear}}, symbol_accept & ~freeze};
    end
  end

  // packet fields
  assign step_field = word_i[9:6];
  assign delay_field = word_i[5:2];
  assign constellation_field = word_q[13:11];
  assign step_clamped = (step_field[3:2] == 2'b00) ? 4'd4 : step_field;
  assign delay_clamped = (delay_field[3] & (|delay_field[2:0])) ? 4'd8 : delay_field;
  assign constellation_clamped = (constellation_field[2] & constellation_field[1]) ? 3'd5 : constellation_field;

  // configuration registers
  assign config_enable = taken | reset;

  clock_gate config_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      step_exponent <= 4'd12;
      loop_delay <= 4'd0;
      constellation_code <= 3'd5;
      freeze <= 1'b0;
    end else begin
      step_exponent <= step_clamped;
      loop_delay <= delay_clamped;
      constellation_code <= constellation_clamped;
      freeze <= word_q[10];
    end
  end

  // window base (write_pointer - 1 + sample_valid - 2 loop_delay) mod ENTRIES
  assign pointer_offset = {2'b00, loop_delay, ~sample_valid};

  xpic_prefix_adder #(
    .WIDTH(7)
  ) difference_adder (
    .a({1'b0, write_pointer}),
    .b(~pointer_offset),
    .carry_in(1'b1),
    .sum(difference),
    .carry_out(unused_difference_carry)
  );

  xpic_carry_save_adder #(
    .WIDTH(6)
  ) wrap_compressor (
    .a(write_pointer),
    .b(6'(ENTRIES)),
    .c(~pointer_offset[5:0]),
    .sum(wrap_sum),
    .carry(wrap_carry)
  );

  xpic_prefix_adder #(
    .WIDTH(6)
  ) wrap_adder (
    .a(wrap_sum),
    .b(wrap_carry),
    .carry_in(1'b1),
    .sum(wrapped),
    .carry_out(unused_wrapped_carry)
  );

  assign window_base = difference[6] ? wrapped : difference[5:0];

  // per-symbol configuration, relayed at cycles 1, 7 and 13
  assign first_enable = symbol_accept | reset;

  clock_gate first_gate (
    .clk(clk),
    .enable(first_enable),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_window_base <= window_base;
    first_step_exponent <= step_exponent;
    first_constellation <= constellation_code;
  end

  assign second_enable = symbol_stage[7] | reset;

  clock_gate second_gate (
    .clk(clk),
    .enable(second_enable),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_window_base <= first_window_base;
    second_step_exponent <= first_step_exponent;
    constellation <= first_constellation;
  end

  assign third_enable = symbol_stage[13] | reset;

  clock_gate third_gate (
    .clk(clk),
    .enable(third_enable),
    .test_enable(scan_en),
    .gated_clk(third_clk)
  );

  always_ff @(posedge third_clk) begin
    lms_window_base <= second_window_base;
    lms_step_exponent <= second_step_exponent;
  end

  // update start, a start that meets a tap clear is dropped by the unit
  assign lms_start = symbol_stage[14];
  assign lms_update_enable = update_stage[14];

endmodule
