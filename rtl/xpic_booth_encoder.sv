module xpic_booth_encoder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]         multiplier,
  output logic [(WIDTH+1)/2-1:0]   negative,
  output logic [(WIDTH+1)/2-1:0]   one,
  output logic [(WIDTH+1)/2-1:0]   two
);

  localparam int DIGITS = (WIDTH + 1) / 2;

  logic [2*DIGITS:0] padded;

  // sign extended to an even width, with the implicit zero below bit 0
  assign padded = {{(2*DIGITS-WIDTH){multiplier[WIDTH-1]}}, multiplier, 1'b0};

  // radix-4 digit j from bits 2j+1, 2j and 2j-1
  for (genvar j = 0; j < DIGITS; j++) begin : digit
    logic [2:0] triplet;
    assign triplet = padded[2*j+2:2*j];
    assign negative[j] = triplet[2];
    assign one[j] = triplet[1] ^ triplet[0];
    assign two[j] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
  end

endmodule
