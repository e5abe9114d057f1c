// Unsigned multiply reduced to a sum and a carry vector
module carry_save_multiply #(
  parameter int WidthA = 8,
  parameter int WidthB = 8
) (
  input  logic [WidthA-1:0]        a,
  input  logic [WidthB-1:0]        b,
  output logic [WidthA+WidthB-1:0] sum,
  output logic [WidthA+WidthB-1:0] carry
);

  localparam int Width = WidthA + WidthB;

  // Each level turns every three rows into two
  function automatic int rows_at(input int level);
    int rows;
    rows = WidthB;
    for (int step = 0; step < level; step++)
      rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_at(level) > 2)
      level++;
    return level;
  endfunction

  localparam int Levels = tree_depth();

  for (genvar level = 0; level <= Levels; level++) begin : stage
    logic [Width-1:0] rows [rows_at(level)];

    if (level == 0) begin : products
      for (genvar i = 0; i < WidthB; i++) begin : product
        assign rows[i] = b[i] ? Width'(a) << i : '0;
      end
    end else begin : compress
      localparam int Above = rows_at(level - 1);
      localparam int Groups = Above / 3;

      for (genvar group = 0; group < Groups; group++) begin : adder
        logic [Width-1:0] x;
        logic [Width-1:0] y;
        logic [Width-1:0] z;

        assign x = stage[level-1].rows[3*group];
        assign y = stage[level-1].rows[3*group+1];
        assign z = stage[level-1].rows[3*group+2];
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar i = 3 * Groups; i < Above; i++) begin : pass
        assign rows[i-Groups] = stage[level-1].rows[i];
      end
    end
  end

  assign sum = stage[Levels].rows[0];
  assign carry = stage[Levels].rows[1];

endmodule
