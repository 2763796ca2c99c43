module xpic_compressor_4to2 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int TOP = WIDTH - 2;

  logic [WIDTH-1:0] first_sum;
  logic [TOP:0]     first_carry;
  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-1:0] late_sum;
  logic [TOP:0]     second_carry;

  // first full adder, its carry moves one column up inside the row
  assign first_sum = a ^ b ^ c;
  assign first_carry = (a[TOP:0] & b[TOP:0]) | (a[TOP:0] & c[TOP:0]) | (b[TOP:0] & c[TOP:0]);
  assign carry_in = {first_carry, 1'b0};

  // second full adder, ordered so that the slow first sum passes one gate
  assign late_sum = d ^ carry_in;
  assign sum = first_sum ^ late_sum;
  assign second_carry = (late_sum[TOP:0] & first_sum[TOP:0]) | (~late_sum[TOP:0] & d[TOP:0]);
  assign carry = {second_carry, 1'b0};

endmodule
