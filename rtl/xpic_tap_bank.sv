module xpic_tap_bank #(
  parameter int TAPS = 12
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         clear,
  input  logic [TAPS/6-1:0][2:0]       mac_step,
  output logic [TAPS/6-1:0][19:0]      mac_tap_i,
  output logic [TAPS/6-1:0][19:0]      mac_tap_q,
  input  logic [TAPS/6-1:0][2:0]       lms_step,
  output logic [TAPS/6-1:0][19:0]      lms_tap_i,
  output logic [TAPS/6-1:0][19:0]      lms_tap_q,
  input  logic [TAPS/6-1:0]            write_enable,
  input  logic [TAPS/6-1:0][2:0]       write_step,
  input  logic [TAPS/6-1:0][19:0]      write_i,
  input  logic [TAPS/6-1:0][19:0]      write_q
);

  localparam int LANES = TAPS / 6;

  logic zero;

  assign zero = reset | clear;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_taps
    logic [19:0]      written_i;
    logic [19:0]      written_q;
    logic [5:0][19:0] tap_i;
    logic [5:0][19:0] tap_q;

    // one write word a lane, forced to zero by reset and clear
    assign written_i = zero ? '0 : write_i[lane];
    assign written_q = zero ? '0 : write_q[lane];

    // taps of the lane, each behind its own gate
    for (genvar step = 0; step < 6; step++) begin : tap
      logic        load;
      logic        tap_clock;
      logic [19:0] stored_i;
      logic [19:0] stored_q;

      assign load = (write_enable[lane] && write_step[lane] == 3'(step)) || zero;

      clock_gate gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(tap_clock)
      );

      always_ff @(posedge tap_clock) begin
        stored_i <= written_i;
        stored_q <= written_q;
      end

      assign tap_i[step] = stored_i;
      assign tap_q[step] = stored_q;
    end

    // read ports of the lane
    assign mac_tap_i[lane] = tap_i[mac_step[lane]];
    assign mac_tap_q[lane] = tap_q[mac_step[lane]];
    assign lms_tap_i[lane] = tap_i[lms_step[lane]];
    assign lms_tap_q[lane] = tap_q[lms_step[lane]];
  end

endmodule
