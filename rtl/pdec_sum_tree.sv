// Multi-operand sum through a carry-save tree.
module pdec_sum_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH    = 64
) (
  input  logic [OPERANDS*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]          sum
);

  function automatic int rows_after(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = OPERANDS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = OPERANDS;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int ROWS = rows_at(level);

    logic [WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : inputs
      for (genvar r = 0; r < OPERANDS; r++) begin : operand
        assign rows[r] = operands[WIDTH*r +: WIDTH];
      end
    end else begin : compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : counter
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;
        assign first    = stage[level-1].rows[3*g];
        assign second   = stage[level-1].rows[3*g+1];
        assign third    = stage[level-1].rows[3*g+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign rows[2*g]   = first ^ second ^ third;
        assign rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end
      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign rows[2*GROUPS + r - 3*GROUPS] = stage[level-1].rows[r];
      end
    end
  end

  if (OPERANDS == 1) begin : single
    assign sum = stage[0].rows[0];
  end else begin : final_add
    assign sum = stage[LEVELS].rows[0] + stage[LEVELS].rows[1];
  end

endmodule
