module xpic_sincos (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        symbol_accept,
  input  logic [10:2] symbol_stage,
  input  logic [11:0] phase,
  output logic [11:0] cosine,
  output logic [11:0] sine
);

  localparam int ITERATIONS = 14;
  localparam logic [16:0] GAIN = 17'd39777;

  // atan(2^-i) in units of 2^-16 of a turn
  function automatic int angle(int i);
    case (i)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      default: return 1;
    endcase
  endfunction

  // residual angle entering iteration i stays within plus or minus this bound
  function automatic int angle_bound(int i);
    int bound = 16384;
    for (int step = 0; step < i; step++) begin
      bound = (bound - angle(step) > angle(step)) ? bound - angle(step) : angle(step);
    end
    return bound;
  endfunction

  function automatic int angle_width(int i);
    return $clog2(angle_bound(i) + 1) + 1;
  endfunction

  logic        capture_enable;
  logic        capture_clk;
  logic [11:0] symbol_phase;
  logic [16:4] final_x;
  logic [16:4] final_y;
  logic        final_enable;
  logic        final_clk;
  logic [12:0] rounded_x;
  logic [12:0] rounded_y;
  logic        unused_round_x_carry;
  logic        unused_round_y_carry;
  logic        round_enable;
  logic        round_clk;

  // phase capture
  assign capture_enable = symbol_accept | reset;

  clock_gate capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    symbol_phase <= phase;
  end

  // residual angle, one stage ahead of the rotation so that every direction leaves a register
  for (genvar j = 0; j < ITERATIONS; j++) begin : residual
    localparam int WIDTH = angle_width(j);
    localparam int NEXT_WIDTH = angle_width(j + 1);

    logic [WIDTH-1:0] z;
    logic             positive;

    if (j == 0) begin : fold
      assign z = WIDTH'($signed({symbol_phase[11], symbol_phase[9:0], 4'b0000}));
    end else if (j % 2 == 0) begin : registered
      assign z = pipeline[j/2-1].angle_register.z;
    end else begin : chained
      assign z = residual[j-1].angle_step.next_z;
    end

    assign positive = ~z[WIDTH-1];

    // the next residual fits the narrower width, so it is formed modulo 2^NEXT_WIDTH
    if (j < ITERATIONS - 1) begin : angle_step
      localparam logic [NEXT_WIDTH-1:0] ANGLE = NEXT_WIDTH'(angle(j));

      logic [NEXT_WIDTH-1:0] next_z;
      logic                  unused_z_carry;

      xpic_prefix_adder #(
        .WIDTH(NEXT_WIDTH)
      ) z_adder (
        .a(z[NEXT_WIDTH-1:0]),
        .b(ANGLE ^ {NEXT_WIDTH{positive}}),
        .carry_in(positive),
        .sum(next_z),
        .carry_out(unused_z_carry)
      );
    end
  end

  // stage registers: fold in cycle 2, then two rotations a cycle
  for (genvar stage = 0; stage < ITERATIONS / 2; stage++) begin : pipeline
    logic        enable;
    logic        stage_clk;
    logic [16:0] x;
    logic [16:0] y;
    logic [1:0]  direction;

    assign enable = symbol_stage[2+stage] | reset;

    clock_gate gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    if (stage == 0) begin : fold
      logic [1:0] quadrant;

      // a quarter turn is taken out when the phase lies beyond plus or minus 1024
      assign quadrant = symbol_phase[11:10];

      always_ff @(posedge stage_clk) begin
        x <= (quadrant == 2'b00 || quadrant == 2'b11) ? GAIN : 17'd0;
        y <= (quadrant == 2'b01) ? GAIN : (quadrant == 2'b10) ? -GAIN : 17'd0;
      end
    end else begin : iterate
      always_ff @(posedge stage_clk) begin
        x <= rotation[2*stage-1].next_x;
        y <= rotation[2*stage-1].next_y;
      end
    end

    always_ff @(posedge stage_clk) begin
      direction <= {residual[2*stage+1].positive, residual[2*stage].positive};
    end

    if (stage < ITERATIONS / 2 - 1) begin : angle_register
      logic [angle_width(2*stage+2)-1:0] z;

      always_ff @(posedge stage_clk) begin
        z <= residual[2*stage+1].angle_step.next_z;
      end
    end
  end

  // rotation by plus or minus atan(2^-i)
  for (genvar i = 0; i < ITERATIONS; i++) begin : rotation
    logic [16:0] x;
    logic [16:0] y;
    logic        positive;
    logic [16:0] x_shifted;
    logic [16:0] y_shifted;
    logic [16:0] next_x;
    logic [16:0] next_y;
    logic        unused_x_carry;
    logic        unused_y_carry;

    if (i % 2 == 0) begin : registered
      assign x = pipeline[i/2].x;
      assign y = pipeline[i/2].y;
    end else begin : chained
      assign x = rotation[i-1].next_x;
      assign y = rotation[i-1].next_y;
    end

    assign positive = pipeline[i/2].direction[i%2];
    assign x_shifted = $signed(x) >>> i;
    assign y_shifted = $signed(y) >>> i;

    xpic_prefix_adder #(
      .WIDTH(17),
      .TREE("han_carlson")
    ) x_adder (
      .a(x),
      .b(y_shifted ^ {17{positive}}),
      .carry_in(positive),
      .sum(next_x),
      .carry_out(unused_x_carry)
    );

    xpic_prefix_adder #(
      .WIDTH(17),
      .TREE("han_carlson")
    ) y_adder (
      .a(y),
      .b(x_shifted ^ {17{~positive}}),
      .carry_in(~positive),
      .sum(next_y),
      .carry_out(unused_y_carry)
    );
  end

  // last iteration
  assign final_enable = symbol_stage[9] | reset;

  clock_gate final_gate (
    .clk(clk),
    .enable(final_enable),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_x <= rotation[ITERATIONS-1].next_x[16:4];
    final_y <= rotation[ITERATIONS-1].next_y[16:4];
  end

  // round by 2^5 and saturate to 12 bits
  xpic_prefix_adder #(
    .WIDTH(13)
  ) x_round_adder (
    .a({final_x[16], final_x[16:5]}),
    .b(13'd0),
    .carry_in(final_x[4]),
    .sum(rounded_x),
    .carry_out(unused_round_x_carry)
  );

  xpic_prefix_adder #(
    .WIDTH(13)
  ) y_round_adder (
    .a({final_y[16], final_y[16:5]}),
    .b(13'd0),
    .carry_in(final_y[4]),
    .sum(rounded_y),
    .carry_out(unused_round_y_carry)
  );

  assign round_enable = symbol_stage[10] | reset;

  clock_gate round_gate (
    .clk(clk),
    .enable(round_enable),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    cosine <= (rounded_x[12] == rounded_x[11]) ? rounded_x[11:0] : {rounded_x[12], {11{~rounded_x[12]}}};
    sine <= (rounded_y[12] == rounded_y[11]) ? rounded_y[11:0] : {rounded_y[12], {11{~rounded_y[12]}}};
  end

endmodule
