module xpic_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]           propagate;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  // bit generate and propagate, carry in folded into bit 0
  assign propagate = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
  assign group_propagate[0] = propagate;

  // sklansky tree: at level l every bit with bit l of its index set takes the top of the block below
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (((i >> level) & 1) == 1) begin : dot
        localparam int PARTNER = ((i >> level) << level) - 1;
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][PARTNER]);
        if (level < LEVELS - 1) begin : keep
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][PARTNER];
        end
      end else begin : pass
        assign group_generate[level+1][i] = group_generate[level][i];
        if (level < LEVELS - 1) begin : keep
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // sum bits
  assign sum[0] = propagate[0] ^ carry_in;
  for (genvar i = 1; i < WIDTH; i++) begin : sum_bit
    assign sum[i] = propagate[i] ^ group_generate[LEVELS][i-1];
  end
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
