// the RTL's default, so that the bench reads the cases of the size that the design elaborates
`ifndef XPIC_TAPS
`define XPIC_TAPS 12
`endif

module xpic_tb;

  localparam int TAPS = `XPIC_TAPS;
  localparam int MAX_CYCLES = 32768;
  localparam int MAX_EVENTS = 16384;
  localparam int SHOWN = 12;

  logic clk;
  logic rst_n;
  logic [3:0] instance_id;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .decision_valid(decision_valid)
  );

  logic [71:0] stimulus [MAX_CYCLES];
  logic [95:0] expected [MAX_EVENTS + 1];

  string test;
  string folder;
  real period_ns;
  int cycles;
  int check_from;
  int events;
  int case_taps;
  logic [7:0] flags;

  logic [70:0] actual;
  logic [70:0] wanted;
  int next_event;
  int mismatches;
  int shown;
  int checked;
  logic shifted;

  int pulses;
  int first_pulse;
  int last_pulse;
  int newest_sample;
  int latency;
  int worst_latency;
  int strobes [$];

  task automatic report(input string name, input logic [13:0] got, input logic [13:0] want, input int width,
                        input int cycle);
    if (got != want) begin
      if (shown < SHOWN)
        $display("cycle %0d: %s is %0h, expected %0h", cycle, name, got & ((1 << width) - 1),
                 want & ((1 << width) - 1));
      shown++;
    end
  endtask

  task automatic compare(input int cycle);
    actual = {main_out_i, main_out_q, main_out_valid, main_out_packet, decision_i, decision_q, error_i, error_q,
              decision_valid};
    checked++;
    if (actual === wanted)
      return;
    mismatches++;
    report("main_out_i", main_out_i, wanted[70:57], 14, cycle);
    report("main_out_q", main_out_q, wanted[56:43], 14, cycle);
    report("main_out_valid", {13'd0, main_out_valid}, {13'd0, wanted[42]}, 1, cycle);
    report("main_out_packet", {13'd0, main_out_packet}, {13'd0, wanted[41]}, 1, cycle);
    report("decision_i", {4'd0, decision_i}, {4'd0, wanted[40:31]}, 10, cycle);
    report("decision_q", {4'd0, decision_q}, {4'd0, wanted[30:21]}, 10, cycle);
    report("error_i", {4'd0, error_i}, {4'd0, wanted[20:11]}, 10, cycle);
    report("error_q", {4'd0, error_q}, {4'd0, wanted[10:1]}, 10, cycle);
    report("decision_valid", {13'd0, decision_valid}, {13'd0, wanted[0]}, 1, cycle);
  endtask

  task automatic drive(input logic [71:0] word);
    rst_n = word[68];
    scan_en = word[69];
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

  // throughput and sample-to-error figures
  task automatic measure(input int cycle);
    if (rst_n && xpol_in_valid)
      newest_sample = cycle;
    if (rst_n && main_in_valid && !main_in_packet)
      strobes.push_back(newest_sample);
  endtask

  task automatic count(input int cycle);
    if (!decision_valid)
      return;
    if (pulses == 0)
      first_pulse = cycle;
    last_pulse = cycle;
    pulses++;
    if (strobes.size() == 0) begin
      $display("cycle %0d: decision_valid without a symbol sent", cycle);
      mismatches++;
      return;
    end
    latency = cycle - strobes.pop_front();
    if (latency > worst_latency)
      worst_latency = latency;
  endtask

  initial begin : run
    clk = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    instance_id = 4'd0;
    drive(72'd0);
    mismatches = 0;
    shown = 0;
    checked = 0;
    pulses = 0;
    first_pulse = 0;
    last_pulse = 0;
    newest_sample = -1000;
    worst_latency = 0;
    next_event = 1;
    shifted = 1'b0;
    wanted = '0;
    for (int i = 0; i < MAX_EVENTS + 1; i++)
      expected[i] = '0;
    for (int i = 0; i < MAX_CYCLES; i++)
      stimulus[i] = '0;

    folder = $sformatf("tests/cases/taps%0d/", TAPS);
    $readmemh({folder, test, ".stim.hex"}, stimulus);
    $readmemh({folder, test, ".expect.hex"}, expected);
    cycles = int'(expected[0][95:72]);
    check_from = int'(expected[0][71:48]);
    events = int'(expected[0][47:24]);
    case_taps = int'(expected[0][19:12]);
    flags = expected[0][11:4];
    instance_id = expected[0][3:0];
    if (cycles < 1 || cycles > MAX_CYCLES || events < 1 || events > MAX_EVENTS || check_from < 1) begin
      $display("case %s: no valid header in %s%s.expect.hex", test, folder, test);
      $display("BENCH FAIL");
      $finish;
      disable run;
    end
    if (case_taps != TAPS) begin
      if (case_taps == 0)
        $display("case %s: %s%s.expect.hex has no TAPS in its header", test, folder, test);
      else
        $display("case %s: %s%s.expect.hex was written for TAPS = %0d, the design has TAPS = %0d", test, folder,
                 test, case_taps, TAPS);
      $display("BENCH FAIL");
      $finish;
      disable run;
    end
    $display("case %s: %0d cycles, checked from cycle %0d, instance %0d, TAPS = %0d, period %0.3f ns", test, cycles,
             check_from, instance_id, TAPS, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * real'(cycles + 200));
        $display("watchdog: case %s has no verdict after %0d cycles", test, cycles + 200);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      if (cycle >= check_from) begin
        while (next_event <= events && int'(expected[next_event][95:72]) == cycle) begin
          wanted = expected[next_event][70:0];
          next_event++;
        end
        if (!shifted) begin
          compare(cycle);
          if (flags[0])
            count(cycle);
        end
      end
      drive(stimulus[cycle]);

      // shift leaves every register free, so the outputs are not compared until a reset with scan_en low
      if (scan_en)
        shifted = 1'b1;
      else if (!rst_n)
        shifted = 1'b0;
      if (flags[0])
        measure(cycle);
    end
    @(negedge clk);

    if (next_event != events + 1) begin
      $display("case %s: %0d of %0d output events reached", test, next_event - 1, events);
      mismatches++;
    end
    if (flags[0]) begin
      if (pulses < 2) begin
        $display("case %s: fewer than two decisions, no figures", test);
        mismatches++;
      end else begin
        if ((last_pulse - first_pulse) % (pulses - 1) == 0)
          $display("FIGURE cycles_per_symbol %0d", (last_pulse - first_pulse) / (pulses - 1));
        else
          $display("FIGURE cycles_per_symbol %0.3f", real'(last_pulse - first_pulse) / real'(pulses - 1));
        $display("FIGURE xpol_to_error_cycles %0d", worst_latency);
      end
    end
    $display("case %s: %0d cycles checked, %0d with a mismatch", test, checked, mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
