module xpic_tap_saturator (
  input  logic [20:0] value,
  output logic [19:0] tap
);

  logic overflow;

  assign overflow = value[20] ^ value[19];
  assign tap = overflow ? {value[20], {19{~value[20]}}} : value[19:0];

endmodule
