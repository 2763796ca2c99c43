module xpic_prefix_adder #(
  parameter int    WIDTH = 16,
  parameter        TREE = "sklansky"
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_in;
  logic [WIDTH-1:0] prefix_generate;

  // bit generate and propagate, carry in folded into bit 0
  assign propagate = a ^ b;
  assign generate_in = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};

  if (TREE == "han_carlson") begin : han_carlson
    // odd bits join the even bit below, then each other at distances 2, 4, ... in kogge-stone fashion,
    // and even bits take the odd bit below last: one level more than sklansky, with a fanout of two
    logic [LEVELS:0][WIDTH-1:0] group_generate;
    logic [LEVELS:0][WIDTH-1:0] group_propagate;

    assign group_generate[0] = generate_in;
    assign group_propagate[0] = propagate;

    for (genvar level = 0; level < LEVELS; level++) begin : tree
      localparam int DISTANCE = 1 << level;
      for (genvar i = 0; i < WIDTH; i++) begin : node
        if (i % 2 == 1 && i >= DISTANCE) begin : dot
          assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-DISTANCE]);
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-DISTANCE];
        end else begin : pass
          assign group_generate[level+1][i] = group_generate[level][i];
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end

    for (genvar i = 0; i < WIDTH; i++) begin : last
      if (i % 2 == 0 && i > 0) begin : dot
        assign prefix_generate[i] = generate_in[i] | (propagate[i] & group_generate[LEVELS][i-1]);
      end else begin : pass
        assign prefix_generate[i] = group_generate[LEVELS][i];
      end
    end
  end else begin : sklansky
    // at level l every bit with bit l of its index set takes the top of the block below
    logic [LEVELS:0][WIDTH-1:0]   group_generate;
    logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

    assign group_generate[0] = generate_in;
    assign group_propagate[0] = propagate;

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

    assign prefix_generate = group_generate[LEVELS];
  end

  // sum bits
  assign sum[0] = propagate[0] ^ carry_in;
  for (genvar i = 1; i < WIDTH; i++) begin : sum_bit
    assign sum[i] = propagate[i] ^ prefix_generate[i-1];
  end
  assign carry_out = prefix_generate[WIDTH-1];

endmodule
