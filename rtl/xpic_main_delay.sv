module xpic_main_delay (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        word_accept,
  input  logic        word_relay,
  input  logic        word_packet,
  input  logic [13:0] word_i,
  input  logic [13:0] word_q,
  output logic        main_packet,
  output logic [13:0] main_i,
  output logic [13:0] main_q
);

  logic        first_enable;
  logic        first_clk;
  logic        first_packet;
  logic [13:0] first_i;
  logic [13:0] first_q;
  logic        second_enable;
  logic        second_clk;

  // words are at least 6 cycles apart, so each is held in place and relayed at cycles 1 and 7
  assign first_enable = word_accept | reset;

  clock_gate first_gate (
    .clk(clk),
    .enable(first_enable),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_packet <= word_packet;
    first_i <= word_i;
    first_q <= word_q;
  end

  assign second_enable = word_relay | reset;

  clock_gate second_gate (
    .clk(clk),
    .enable(second_enable),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    main_packet <= first_packet;
    main_i <= first_i;
    main_q <= first_q;
  end

endmodule
