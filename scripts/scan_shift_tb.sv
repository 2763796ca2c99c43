`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SHOWN = 4;
  localparam int MAX_CYCLES = 65536;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  xpic dut (
    .clk(clk),
    .rst_n(1'b1),
    .instance_id(4'd0),
    .main_in_i(14'd0),
    .main_in_q(14'd0),
    .main_in_valid(1'b0),
    .main_in_packet(1'b0),
    .phase_in(12'd0),
    .phase_in_valid(1'b0),
    .xpol_in_i(12'd0),
    .xpol_in_q(12'd0),
    .xpol_in_valid(1'b0),
    .main_out_i(),
    .main_out_q(),
    .main_out_valid(),
    .main_out_packet(),
    .decision_i(),
    .decision_q(),
    .error_i(),
    .error_q(),
    .decision_valid(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int count;
  int invert;
  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] word;
  logic expected;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures;

  initial begin : run
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    longest = 0;
    if (!$value$plusargs("invert=%d", invert)) begin
      $display("FAIL scan_shift: no +invert given");
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), count) || count < 1) begin
        $display("FAIL scan_shift: no flop count for chain %0d", c);
        $fatal(1);
      end
      length[c] = count;
      if (length[c] > longest)
        longest = length[c];
      compared[c] = 0;
      mismatches[c] = 0;
    end

    // twice the longest chain, so that every chain is refilled and then flushed with known bits
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: chains of %0d flops are longer than the bench allows", longest);
      $fatal(1);
    end
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k < length[c])
          continue;
        word = sent[k - length[c]];
        expected = word[c] ^ (invert[0] & length[c][0]);
        compared[c]++;
        if (scan_out[c] !== expected) begin
          if (mismatches[c] < SHOWN)
            $display("shift %0d: scan_out[%0d] is %b, expected %b", k, c, scan_out[c], expected);
          mismatches[c]++;
        end
      end
      sent[k] = $urandom;
      scan_in = sent[k];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && invert[0] & length[c][0]) begin
        $display("PASS scan_chain %0d: %0d flops, %0d bits out inverted", c, length[c], compared[c]);
      end else if (mismatches[c] == 0) begin
        $display("PASS scan_chain %0d: %0d flops, %0d bits out as sent", c, length[c], compared[c]);
      end else begin
        $display("FAIL scan_chain %0d: %0d flops, %0d of %0d bits wrong", c, length[c], mismatches[c], compared[c]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

endmodule
