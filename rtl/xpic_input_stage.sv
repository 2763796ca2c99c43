module xpic_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic        reset,
  output logic [3:0]  instance_strap,
  output logic        word_valid,
  output logic        word_packet,
  output logic [13:0] word_i,
  output logic [13:0] word_q,
  output logic [11:0] phase,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q
);

  logic control_enable;
  logic control_clk;
  logic phase_enable;
  logic phase_clk;
  logic word_enable;
  logic word_clk;
  logic sample_enable;
  logic sample_clk;

  // reset and valid registers
  assign control_enable = main_in_valid | word_valid | xpol_in_valid | sample_valid | ~rst_n | reset;

  clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    reset <= ~rst_n;
    word_valid <= main_in_valid & rst_n;
    sample_valid <= xpol_in_valid & rst_n;
  end

  // instance strap: static, so it is loaded every cycle from the ungated clock and has no reset. The packet
  // address compare then starts from a register instead of the port's input budget, which left 4 ps of setup
  // margin on the compare's path into the tap-bank clock gates. The strap must be stable from the first
  // cycle of reset, as the integration notes say.
  always_ff @(posedge clk) begin
    instance_strap <= instance_id;
  end

  // phase register
  assign phase_enable = phase_in_valid | ~rst_n;

  clock_gate phase_gate (
    .clk(clk),
    .enable(phase_enable),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= phase_in & {12{rst_n}};
  end

  // main word
  assign word_enable = main_in_valid | reset;

  clock_gate word_gate (
    .clk(clk),
    .enable(word_enable),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_i <= main_in_i;
    word_q <= main_in_q;
    word_packet <= main_in_packet;
  end

  // cross-polarized sample
  assign sample_enable = xpol_in_valid | reset;

  clock_gate sample_gate (
    .clk(clk),
    .enable(sample_enable),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= xpol_in_i;
    sample_q <= xpol_in_q;
  end

endmodule
