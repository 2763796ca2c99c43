module xpic_address_step #(
  parameter int TAPS = 12
) (
  input  logic [5:0] address,
  output logic [5:0] previous_address
);

  localparam int ENTRIES = TAPS + 24;

  logic [5:0] decremented;

  xpic_prefix_adder #(.WIDTH(6)) adder (
    .a(address),
    .b(6'h3f),
    .carry_in(1'b0),
    .sum(decremented),
    .carry_out()
  );

  assign previous_address = (address == 6'd0) ? 6'(ENTRIES - 1) : decremented;

endmodule
