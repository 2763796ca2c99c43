`timescale 1ns/1ps

`ifndef XPIC_TAPS
`define XPIC_TAPS 12
`endif

module reset_x_tb;

  localparam int MAX_CYCLES = 32768;
  localparam int SHOWN = 12;
  localparam int FIRST_LOW = 3;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 32;

  logic clk;
  logic rst_n;
  logic [3:0] instance_id;
  logic [13:0] main_in_i;
  logic [13:0] main_in_q;
  logic main_in_valid;
  logic main_in_packet;
  logic [11:0] phase_in;
  logic phase_in_valid;
  logic [11:0] xpol_in_i;
  logic [11:0] xpol_in_q;
  logic xpol_in_valid;

  logic [13:0] main_out_i;
  logic [13:0] main_out_q;
  logic main_out_valid;
  logic main_out_packet;
  logic [9:0] decision_i;
  logic [9:0] decision_q;
  logic [9:0] error_i;
  logic [9:0] error_q;
  logic decision_valid;

  xpic dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .main_out_i(main_out_i),
    .main_out_q(main_out_q),
    .main_out_valid(main_out_valid),
    .main_out_packet(main_out_packet),
    .decision_i(decision_i),
    .decision_q(decision_q),
    .error_i(error_i),
    .error_q(error_q),
    .decision_valid(decision_valid),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  logic [71:0] stimulus [MAX_CYCLES];
  logic [95:0] header [1];
  logic [71:0] word;
  logic [70:0] east;
  string test;
  string folder;
  int cycles;
  int first;
  int release_cycle;
  int last;
  int not_zero;
  int unknown;
  int words;

  task automatic drive(input logic [71:0] word);
    rst_n = word[68];
    main_in_i = word[67:54];
    main_in_q = word[53:40];
    main_in_valid = word[39];
    main_in_packet = word[38];
    phase_in = word[37:26];
    phase_in_valid = word[25];
    xpol_in_i = word[24:13];
    xpol_in_q = word[12:1];
    xpol_in_valid = word[0];
  endtask

  task automatic tick;
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin : run
    clk = 1'b0;
    not_zero = 0;
    unknown = 0;
    words = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 600;
    for (int i = 0; i < MAX_CYCLES; i++)
      stimulus[i] = 'x;
    header[0] = 'x;
    word = 'x;
    folder = $sformatf("tests/cases/taps%0d/", `XPIC_TAPS);
    $readmemh({folder, test, ".stim.hex"}, stimulus);
    $readmemh({folder, test, ".expect.hex"}, header, 0, 0);
    instance_id = header[0][3:0];

    // the case's own stimulus from the cycle after its reset
    first = 0;
    while (first < MAX_CYCLES && stimulus[first][68] !== 1'b1)
      first++;
    if (first + cycles <= MAX_CYCLES)
      word = stimulus[first + cycles - 1];
    if (first + cycles > MAX_CYCLES || $isunknown(word) || $isunknown(instance_id)) begin
      $display("FAIL reset_x: %s%s has no %0d cycles of stimulus after its reset", folder, test, cycles);
      $fatal(1);
    end

    // every state and input unknown, rst_n low for its minimum length, idle, then the case
    release_cycle = FIRST_LOW + RESET_CYCLES;
    last = release_cycle + IDLE_CYCLES + cycles;
    for (int cycle = 0; cycle < last; cycle++) begin
      east = {main_out_i, main_out_q, main_out_valid, main_out_packet, decision_i, decision_q, error_i, error_q,
              decision_valid};

      // zero from the cycle after rst_n is first low until a word leaves, and never unknown after that
      if (cycle > FIRST_LOW && cycle <= release_cycle + IDLE_CYCLES && east !== '0) begin
        if (not_zero + unknown < SHOWN)
          $display("cycle %0d: east outputs %b, expected zero", cycle, east);
        not_zero++;
      end
      if (cycle > release_cycle + IDLE_CYCLES && main_out_valid === 1'b1)
        words++;
      if (cycle > release_cycle + IDLE_CYCLES && $isunknown(east)) begin
        if (not_zero + unknown < SHOWN)
          $display("cycle %0d: east outputs %b, unknown", cycle, east);
        unknown++;
      end

      if (cycle < release_cycle + IDLE_CYCLES) begin
        drive('x);
        if (cycle >= FIRST_LOW)
          rst_n = cycle >= release_cycle;
        if (cycle >= release_cycle) begin
          main_in_valid = 1'b0;
          phase_in_valid = 1'b0;
          xpol_in_valid = 1'b0;
        end
      end else begin
        drive(stimulus[first + cycle - release_cycle - IDLE_CYCLES]);
      end
      tick;
    end

    $display("%s reset_x_zero: east outputs zero in cycles %0d to %0d (rst_n low in %0d to %0d), %0d cycles not",
             not_zero ? "FAIL" : "PASS", FIRST_LOW + 1, release_cycle + IDLE_CYCLES, FIRST_LOW, release_cycle - 1,
             not_zero);
    $display("%s reset_x_known: east outputs known in %0d cycles of case %s, %0d cycles not, %0d words out",
             unknown || words == 0 ? "FAIL" : "PASS", cycles - 1, test, unknown, words);
    if (not_zero == 0 && unknown == 0 && words > 0) begin
      $display("RESET X PASS");
      $finish;
    end
    $display("RESET X FAIL");
    $fatal(1);
  end

endmodule
