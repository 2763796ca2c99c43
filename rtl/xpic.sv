// XPIC_TAPS sets the tap count of a build (6, 12 or 18); each level's design description defines it
`ifndef XPIC_TAPS
`define XPIC_TAPS 12
`endif

module xpic #(
  parameter int TAPS = `XPIC_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  instance_id,
  input  logic [13:0] main_in_i,
  input  logic [13:0] main_in_q,
  input  logic        main_in_valid,
  input  logic        main_in_packet,
  input  logic [11:0] phase_in,
  input  logic        phase_in_valid,
  input  logic [11:0] xpol_in_i,
  input  logic [11:0] xpol_in_q,
  input  logic        xpol_in_valid,
  output logic [13:0] main_out_i,
  output logic [13:0] main_out_q,
  output logic        main_out_valid,
  output logic        main_out_packet,
  output logic [9:0]  decision_i,
  output logic [9:0]  decision_q,
  output logic [9:0]  error_i,
  output logic [9:0]  error_q,
  output logic        decision_valid,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = TAPS / 6;

  logic                          reset;
  logic [3:0]                    instance_strap;
  logic                          word_valid;
  logic                          word_packet;
  logic [13:0]                   word_i;
  logic [13:0]                   word_q;
  logic [11:0]                   phase;
  logic                          sample_valid;
  logic [11:0]                   sample_i;
  logic [11:0]                   sample_q;

  logic                          word_accept;
  logic                          symbol_accept;
  logic [13:2]                   word_stage;
  logic [16:2]                   symbol_stage;
  logic [5:0]                    window_base;
  logic                          tap_clear;
  logic [2:0]                    constellation;
  logic                          lms_start;
  logic [5:0]                    lms_window_base;
  logic [3:0]                    lms_step_exponent;
  logic                          lms_update_enable;

  logic [5:0]                    write_pointer;
  logic [2*LANES-1:0][5:0]       read_address;
  logic [2*LANES-1:0][11:0]      read_i;
  logic [2*LANES-1:0][11:0]      read_q;

  logic [LANES-1:0][2:0]         mac_step;
  logic [LANES-1:0][19:0]        mac_tap_i;
  logic [LANES-1:0][19:0]        mac_tap_q;
  logic [LANES-1:0][2:0]         lms_step;
  logic [LANES-1:0][19:0]        lms_tap_i;
  logic [LANES-1:0][19:0]        lms_tap_q;
  logic [LANES-1:0]              write_enable;
  logic [LANES-1:0][2:0]         write_step;
  logic [LANES-1:0][19:0]        write_i;
  logic [LANES-1:0][19:0]        write_q;
  logic [1:0][LANES-1:0][28:0]   accumulator_sum;
  logic [1:0][LANES-1:0][28:0]   accumulator_carry;

  logic [11:0]                   cosine;
  logic [11:0]                   sine;
  logic                          main_packet;
  logic [13:0]                   main_i;
  logic [13:0]                   main_q;
  logic [1:0][13:0]              corrected;
  logic [1:0][9:0]               decision;
  logic [1:0][9:0]               error;
  logic [1:0][20:0]              rotated;

  assign scan_out = '0;

  xpic_input_stage input_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .instance_id(instance_id),
    .main_in_i(main_in_i),
    .main_in_q(main_in_q),
    .main_in_valid(main_in_valid),
    .main_in_packet(main_in_packet),
    .phase_in(phase_in),
    .phase_in_valid(phase_in_valid),
    .xpol_in_i(xpol_in_i),
    .xpol_in_q(xpol_in_q),
    .xpol_in_valid(xpol_in_valid),
    .reset(reset),
    .instance_strap(instance_strap),
    .word_valid(word_valid),
    .word_packet(word_packet),
    .word_i(word_i),
    .word_q(word_q),
    .phase(phase),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  xpic_control #(
    .TAPS(TAPS)
  ) control (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .instance_id(instance_strap),
    .word_valid(word_valid),
    .word_packet(word_packet),
    .word_i(word_i),
    .word_q(word_q),
    .sample_valid(sample_valid),
    .write_pointer(write_pointer),
    .word_accept(word_accept),
    .symbol_accept(symbol_accept),
    .word_stage(word_stage),
    .symbol_stage(symbol_stage),
    .window_base(window_base),
    .tap_clear(tap_clear),
    .constellation(constellation),
    .lms_start(lms_start),
    .lms_window_base(lms_window_base),
    .lms_step_exponent(lms_step_exponent),
    .lms_update_enable(lms_update_enable)
  );

  xpic_sample_buffer #(
    .TAPS(TAPS)
  ) sample_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .write_pointer(write_pointer),
    .read_address(read_address),
    .read_i(read_i),
    .read_q(read_q)
  );

  xpic_tap_bank #(
    .TAPS(TAPS)
  ) tap_bank (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(tap_clear),
    .mac_step(mac_step),
    .mac_tap_i(mac_tap_i),
    .mac_tap_q(mac_tap_q),
    .lms_step(lms_step),
    .lms_tap_i(lms_tap_i),
    .lms_tap_q(lms_tap_q),
    .write_enable(write_enable),
    .write_step(write_step),
    .write_i(write_i),
    .write_q(write_q)
  );

  // lanes, sample buffer port j for the MAC unit and port LANES + j for the LMS unit
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    xpic_mac_unit #(
      .LANE(lane),
      .TAPS(TAPS)
    ) mac_unit (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .start(symbol_accept),
      .window_base(window_base),
      .read_address(read_address[lane]),
      .mac_step(mac_step[lane]),
      .sample_i(read_i[lane]),
      .sample_q(read_q[lane]),
      .tap_i(mac_tap_i[lane]),
      .tap_q(mac_tap_q[lane]),
      .acc_sum_r(accumulator_sum[0][lane]),
      .acc_carry_r(accumulator_carry[0][lane]),
      .acc_sum_i(accumulator_sum[1][lane]),
      .acc_carry_i(accumulator_carry[1][lane])
    );

    xpic_lms_unit #(
      .LANE(lane),
      .TAPS(TAPS)
    ) lms_unit (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .start(lms_start),
      .window_base(lms_window_base),
      .step_exponent(lms_step_exponent),
      .update_enable(lms_update_enable),
      .cancel(tap_clear),
      .rotated_error_i(rotated[0]),
      .rotated_error_q(rotated[1]),
      .read_address(read_address[LANES+lane]),
      .sample_i(read_i[LANES+lane]),
      .sample_q(read_q[LANES+lane]),
      .lms_step(lms_step[lane]),
      .tap_i(lms_tap_i[lane]),
      .tap_q(lms_tap_q[lane]),
      .write_enable(write_enable[lane]),
      .write_step(write_step[lane]),
      .write_i(write_i[lane]),
      .write_q(write_q[lane])
    );
  end

  xpic_sincos sincos (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .symbol_accept(symbol_accept),
    .symbol_stage(symbol_stage[10:2]),
    .phase(phase),
    .cosine(cosine),
    .sine(sine)
  );

  xpic_main_delay main_delay (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_accept(word_accept),
    .word_relay(word_stage[7]),
    .word_packet(word_packet),
    .word_i(word_i),
    .word_q(word_q),
    .main_packet(main_packet),
    .main_i(main_i),
    .main_q(main_q)
  );

  xpic_combiner #(
    .TAPS(TAPS)
  ) combiner (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .symbol_stage(symbol_stage[12:10]),
    .accumulator_sum(accumulator_sum),
    .accumulator_carry(accumulator_carry),
    .cosine(cosine),
    .sine(sine),
    .main_symbol({main_q, main_i}),
    .corrected(corrected)
  );

  for (genvar c = 0; c < 2; c++) begin : slicers
    xpic_slicer slicer (
      .value(corrected[c]),
      .constellation(constellation),
      .decision(decision[c]),
      .error(error[c])
    );
  end

  xpic_output_stage output_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_leave(word_stage[13]),
    .symbol_leave(symbol_stage[13]),
    .main_packet(main_packet),
    .main_i(main_i),
    .main_q(main_q),
    .corrected(corrected),
    .decision(decision),
    .error(error),
    .main_out_i(main_out_i),
    .main_out_q(main_out_q),
    .main_out_valid(main_out_valid),
    .main_out_packet(main_out_packet),
    .decision_i(decision_i),
    .decision_q(decision_q),
    .error_i(error_i),
    .error_q(error_q),
    .decision_valid(decision_valid)
  );

  xpic_error_rotator error_rotator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .symbol_stage(symbol_stage[16:15]),
    .error({error_q, error_i}),
    .cosine(cosine),
    .sine(sine),
    .step_exponent(lms_step_exponent),
    .rotated(rotated)
  );

  // error-to-tap latency check
  logic                         error_with_update;
  logic [LANES-1:0]             last_step_written;
  logic                         last_tap_written;

  assign error_with_update = decision_valid & lms_start & lms_update_enable & ~tap_clear;

  for (genvar lane = 0; lane < LANES; lane++) begin : last_write
    assign last_step_written[lane] = write_enable[lane] & (write_step[lane] == 3'd5);
  end

  assign last_tap_written = &last_step_written;

  // tap clears and resets of the last 10 cycles, for the check alone
  logic [9:0] recent_clear;
  logic [9:0] recent_reset;

  always_ff @(posedge clk) begin
    recent_clear <= {recent_clear[8:0], tap_clear};
    recent_reset <= {recent_reset[8:0], reset};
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

  // the error rotator scales the error by the exponent it sees at stage 16 and the LMS units capture theirs at
  // stage 14: symbols at least 6 cycles apart keep the register unchanged in between
  exponent_agreement: assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) symbol_stage[16] |-> lms_step_exponent == $past(lms_step_exponent, 2));

  // the last tap is written exactly 10 cycles after the error leaves, inside the 13-cycle limit, unless a tap
  // clear or a reset cancels the update first. A random start can only excuse a write, never demand one.
  error_to_tap_latency: assert property (@(posedge clk) disable iff (reset || scan_en || !checks_on) $past(error_with_update, 10) |-> last_tap_written || tap_clear || (|recent_clear[8:0]) || (|recent_reset));
`endif

endmodule
