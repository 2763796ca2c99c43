module xpic_compressor_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after one level: 4:2 compressors on groups of four, a 3:2 on a group of three
  function automatic int reduced(int count);
    return 2 * (count / 4) + (((count % 4) == 3) ? 2 : (count % 4));
  endfunction

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int depth();
    int count = ROWS;
    int levels = 0;
    while (count > 2) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_at(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows;
    end else begin : reduce
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 4;
      localparam int REST = PREVIOUS % 4;

      for (genvar group = 0; group < GROUPS; group++) begin : quad
        xpic_compressor_4to2 #(.WIDTH(WIDTH)) compressor (
          .a(stage[level-1].row[4*group]),
          .b(stage[level-1].row[4*group+1]),
          .c(stage[level-1].row[4*group+2]),
          .d(stage[level-1].row[4*group+3]),
          .sum(row[2*group]),
          .carry(row[2*group+1])
        );
      end

      if (REST == 3) begin : triple
        xpic_carry_save_adder #(.WIDTH(WIDTH)) adder (
          .a(stage[level-1].row[4*GROUPS]),
          .b(stage[level-1].row[4*GROUPS+1]),
          .c(stage[level-1].row[4*GROUPS+2]),
          .sum(row[2*GROUPS]),
          .carry(row[2*GROUPS+1])
        );
      end else begin : rest
        for (genvar extra = 0; extra < REST; extra++) begin : pass
          assign row[2*GROUPS+extra] = stage[level-1].row[4*GROUPS+extra];
        end
      end
    end
  end

  assign sum = stage[LEVELS].row[0];
  assign carry = stage[LEVELS].row[1];

endmodule
