// Carry-save reduction of a stack of equal-width rows to a sum row and a carry row.
module dmap_lane_carry_save #(
  parameter int WIDTH = 16,
  parameter int ROWS  = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // LEVEL SIZES
  // Each level adds rows three at a time and passes the one or two left over.
  function automatic int rows_at(input int level);
    rows_at = ROWS;
    for (int k = 0; k < level; k++) begin
      rows_at = 2 * (rows_at / 3) + rows_at % 3;
    end
  endfunction

  function automatic int level_count();
    level_count = 0;
    while (rows_at(level_count) > 2) begin
      level_count = level_count + 1;
    end
  endfunction

  localparam int LEVELS = level_count();

  // Every result is taken modulo 2^WIDTH.
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stack;

  assign stack[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    // FULL ADDERS
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;       // the top carry leaves the word

      assign first = stack[level][3*g];
      assign second = stack[level][3*g+1];
      assign third = stack[level][3*g+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign stack[level+1][2*g] = first ^ second ^ third;
      assign stack[level+1][2*g+1] = {majority, 1'b0};
    end

    // PASSED ROWS
    for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : gen_pass
      if (r < 2 * GROUPS + COUNT % 3) begin : gen_row
        assign stack[level+1][r] = stack[level][r+GROUPS];
      end
      else begin : gen_empty
        assign stack[level+1][r] = '0;
      end
    end
  end

  if (ROWS == 1) begin : gen_single
    assign sum = stack[LEVELS][0];
    assign carry = '0;
  end
  else begin : gen_pair
    assign sum = stack[LEVELS][0];
    assign carry = stack[LEVELS][1];
  end

endmodule
