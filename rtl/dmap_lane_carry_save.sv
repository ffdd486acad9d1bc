// Carry-save reduction of a stack of equal-width rows to a sum row and a carry row.
module dmap_lane_carry_save #(
  parameter int WIDTH = 16,
  parameter int ROWS  = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every result is taken modulo 2^WIDTH.
  if (ROWS == 1) begin : gen_single
    assign sum = rows[0];
    assign carry = '0;
  end
  else if (ROWS == 2) begin : gen_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end
  else begin : gen_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;
    logic [GROUPS-1:0][WIDTH-1:0]    majority;

    // FULL ADDERS
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      assign next_rows[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign majority[g] = (rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2]);
      assign next_rows[2*g+1] = {majority[g][WIDTH-2:0], 1'b0};
    end

    // PASSED ROWS
    for (genvar r = 0; r < ROWS % 3; r++) begin : gen_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    dmap_lane_carry_save #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT_ROWS)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
