module xpic_tap_rounder (
  input  logic [19:0] tap,
  output logic [11:0] operand
);

  logic        round_up;
  logic [11:0] rounded;
  logic        overflow;

  // half away from zero: a negative tap exactly at one half stays
  assign round_up = tap[7] & (~tap[19] | (|tap[6:0]));

  xpic_prefix_adder #(.WIDTH(12)) adder (
    .a(tap[19:8]),
    .b(12'd0),
    .carry_in(round_up),
    .sum(rounded),
    .carry_out()
  );

  // only a positive tap can round past the top
  assign overflow = ~tap[19] & rounded[11];
  assign operand = overflow ? 12'h7ff : rounded;

endmodule
