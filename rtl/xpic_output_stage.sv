module xpic_output_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            word_leave,
  input  logic            symbol_leave,
  input  logic            main_packet,
  input  logic [13:0]     main_i,
  input  logic [13:0]     main_q,
  input  logic [1:0][13:0] corrected,
  input  logic [1:0][9:0] decision,
  input  logic [1:0][9:0] error,
  output logic [13:0]     main_out_i,
  output logic [13:0]     main_out_q,
  output logic            main_out_valid,
  output logic            main_out_packet,
  output logic [9:0]      decision_i,
  output logic [9:0]      decision_q,
  output logic [9:0]      error_i,
  output logic [9:0]      error_q,
  output logic            decision_valid
);

  logic valid_enable;
  logic valid_clk;
  logic main_enable;
  logic main_clk;
  logic slicer_enable;
  logic slicer_clk;

  // output valids, high for one cycle
  assign valid_enable = word_leave | main_out_valid | ~rst_n;

  clock_gate valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    main_out_valid <= word_leave & rst_n;
    decision_valid <= symbol_leave & rst_n;
  end

  // main stream, a packet leaves unchanged
  assign main_enable = word_leave | ~rst_n;

  clock_gate main_gate (
    .clk(clk),
    .enable(main_enable),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_out_i <= (main_packet ? main_i : corrected[0]) & {14{rst_n}};
    main_out_q <= (main_packet ? main_q : corrected[1]) & {14{rst_n}};
    main_out_packet <= main_packet & rst_n;
  end

  // decision and error
  assign slicer_enable = symbol_leave | ~rst_n;

  clock_gate slicer_gate (
    .clk(clk),
    .enable(slicer_enable),
    .test_enable(scan_en),
    .gated_clk(slicer_clk)
  );

  always_ff @(posedge slicer_clk) begin
    decision_i <= decision[0] & {10{rst_n}};
    decision_q <= decision[1] & {10{rst_n}};
    error_i <= error[0] & {10{rst_n}};
    error_q <= error[1] & {10{rst_n}};
  end

endmodule
