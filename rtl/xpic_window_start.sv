module xpic_window_start #(
  parameter int LANE = 0,
  parameter int TAPS = 12
) (
  input  logic [5:0] window_base,
  output logic [5:0] first_address
);

  localparam int ENTRIES = TAPS + 24;
  localparam int OFFSET = 6 * LANE;

  // entry of the lane's first tap, window_base - OFFSET modulo ENTRIES
  if (OFFSET == 0) begin : base
    assign first_address = window_base;
  end else begin : offset
    logic [5:0] difference;
    logic [5:0] wrapped;
    logic       no_borrow;

    xpic_prefix_adder #(.WIDTH(6)) subtract (
      .a(window_base),
      .b(~6'(OFFSET)),
      .carry_in(1'b1),
      .sum(difference),
      .carry_out(no_borrow)
    );

    xpic_prefix_adder #(.WIDTH(6)) wrap (
      .a(window_base),
      .b(6'(ENTRIES - OFFSET)),
      .carry_in(1'b0),
      .sum(wrapped),
      .carry_out()
    );

    assign first_address = no_borrow ? difference : wrapped;
  end

endmodule
