// One component of P or R and its triple, as four times a base coefficient plus four level-weighted coefficients.
module dmap_lane_kernel_sum #(
  parameter bit       BASE_NEGATE = 1'b0,
  parameter bit [3:0] TERM_NEGATE = 4'b0000
) (
  input  logic [7:0]        base,
  input  logic [3:0][7:0]   coefficient,
  input  logic [3:0][2:0]   level,         // -3, -1, 0, 1 or 3
  output logic [11:0]       single,
  output logic [13:0]       triple
);

  // LEVEL DECODE
  logic [3:0] active;
  logic [3:0] three;
  logic [3:0] negate;

  for (genvar k = 0; k < 4; k++) begin : gen_decode
    assign active[k] = level[k][0];
    assign three[k] = level[k][1] ^ level[k][2];
    assign negate[k] = level[k][2] ^ TERM_NEGATE[k];
  end

  // SINGLE ROWS
  // A negated row is inverted here, and its +1 is collected in the correction row.
  logic [9:0][11:0]  single_rows;
  logic [3:0]        single_correction;

  assign single_rows[0] = {{2{base[7]}}, base, 2'b00} ^ {12{BASE_NEGATE}};

  for (genvar k = 0; k < 4; k++) begin : gen_single
    assign single_rows[1+k] = active[k] ? ({{4{coefficient[k][7]}}, coefficient[k]} ^ {12{negate[k]}}) : '0;
    assign single_rows[5+k] = (active[k] && three[k]) ? ({{3{coefficient[k][7]}}, coefficient[k], 1'b0} ^ {12{negate[k]}}) : '0;
  end

  assign single_correction = 4'(BASE_NEGATE)
                           + 4'(active[0] && negate[0]) + 4'(active[0] && three[0] && negate[0])
                           + 4'(active[1] && negate[1]) + 4'(active[1] && three[1] && negate[1])
                           + 4'(active[2] && negate[2]) + 4'(active[2] && three[2] && negate[2])
                           + 4'(active[3] && negate[3]) + 4'(active[3] && three[3] && negate[3]);

  assign single_rows[9] = 12'(single_correction);

  // TRIPLE ROWS
  // Three times a level of one or three is 3 = 1 + 2 or 9 = 1 + 8.
  logic [10:0][13:0] triple_rows;
  logic [4:0]        triple_correction;

  assign triple_rows[0] = {{4{base[7]}}, base, 2'b00} ^ {14{BASE_NEGATE}};
  assign triple_rows[1] = {{3{base[7]}}, base, 3'b000} ^ {14{BASE_NEGATE}};

  for (genvar k = 0; k < 4; k++) begin : gen_triple
    assign triple_rows[2+k] = active[k] ? ({{6{coefficient[k][7]}}, coefficient[k]} ^ {14{negate[k]}}) : '0;
    assign triple_rows[6+k] = !active[k] ? '0
                            : three[k] ? ({{3{coefficient[k][7]}}, coefficient[k], 3'b000} ^ {14{negate[k]}})
                            : ({{5{coefficient[k][7]}}, coefficient[k], 1'b0} ^ {14{negate[k]}});
  end

  assign triple_correction = 5'(2 * BASE_NEGATE)
                           + 5'(2 * (active[0] && negate[0]))
                           + 5'(2 * (active[1] && negate[1]))
                           + 5'(2 * (active[2] && negate[2]))
                           + 5'(2 * (active[3] && negate[3]));

  assign triple_rows[10] = 14'(triple_correction);

  // REDUCTION
  logic [11:0] single_sum;
  logic [11:0] single_carry;
  logic [13:0] triple_sum;
  logic [13:0] triple_carry;

  dmap_lane_carry_save #(
    .WIDTH (12),
    .ROWS  (10)
  ) u_single (
    .rows  (single_rows),
    .sum   (single_sum),
    .carry (single_carry)
  );

  dmap_lane_carry_save #(
    .WIDTH (14),
    .ROWS  (11)
  ) u_triple (
    .rows  (triple_rows),
    .sum   (triple_sum),
    .carry (triple_carry)
  );

  assign single = single_sum + single_carry;
  assign triple = triple_sum + triple_carry;

endmodule
