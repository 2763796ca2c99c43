module xpic_sample_buffer #(
  parameter int TAPS = 12
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              sample_valid,
  input  logic [11:0]                       sample_i,
  input  logic [11:0]                       sample_q,
  output logic [5:0]                        write_pointer,
  input  logic [2*(TAPS/6)-1:0][5:0]        read_address,
  output logic [2*(TAPS/6)-1:0][11:0]       read_i,
  output logic [2*(TAPS/6)-1:0][11:0]       read_q
);

  localparam int ENTRIES = TAPS + 24;
  localparam int PORTS = 2 * (TAPS / 6);

  // write pointer
  logic       pointer_enable;
  logic       pointer_clock;
  logic [5:0] pointer_incremented;
  logic       pointer_wraps;

  assign pointer_enable = sample_valid | reset;

  clock_gate pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clock)
  );

  xpic_prefix_adder #(.WIDTH(6)) pointer_adder (
    .a(write_pointer),
    .b(6'd0),
    .carry_in(1'b1),
    .sum(pointer_incremented),
    .carry_out()
  );

  assign pointer_wraps = write_pointer == 6'(ENTRIES - 1);

  always_ff @(posedge pointer_clock) begin
    if (reset || pointer_wraps) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= pointer_incremented;
    end
  end

  // entries, each behind its own gate, all loading one shared word that reset forces to zero
  logic [11:0]              written_i;
  logic [11:0]              written_q;
  logic [ENTRIES-1:0][11:0] entry_i;
  logic [ENTRIES-1:0][11:0] entry_q;

  assign written_i = reset ? '0 : sample_i;
  assign written_q = reset ? '0 : sample_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic        write;
    logic        entry_clock;
    logic [11:0] stored_i;
    logic [11:0] stored_q;

    assign write = (sample_valid && write_pointer == 6'(e)) || reset;

    clock_gate gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_i <= written_i;
      stored_q <= written_q;
    end

    assign entry_i[e] = stored_i;
    assign entry_q[e] = stored_q;
  end

  // read ports
  for (genvar port = 0; port < PORTS; port++) begin : read
    assign read_i[port] = entry_i[read_address[port]];
    assign read_q[port] = entry_q[read_address[port]];
  end

endmodule
