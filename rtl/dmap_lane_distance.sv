// Weighted squared distance of one candidate slot, (dI^2 + dQ^2) >> e, over two stages.
module dmap_lane_distance (
  input  logic          pipeline_clk,
  input  logic [11:0]   difference_i,         // S5 registers, sign and folded magnitude
  input  logic [11:0]   difference_q,
  input  logic [3:0]    exponent,
  output logic [22:0]   weighted              // S7 register
);

  // SQUARE ROWS
  // A negative d arrives as v = ~d and is squared as (v + 1)^2 = v^2 + 2v + 1, so only an
  // 11-bit magnitude enters the partial products. The rows of v^2 for bits i and i + 6 do not
  // overlap and share one row.
  function automatic logic [6:0][22:0] square_rows(input logic [11:0] value);
    logic [10:0]        magnitude;
    logic [10:0][22:0]  single;
    magnitude = value[10:0];
    for (int i = 0; i < 11; i++) begin
      single[i] = magnitude[i] ? ((23'(magnitude >> (i + 1)) << (2 * i + 2)) | (23'(1) << (2 * i))) : '0;
    end
    for (int i = 0; i < 5; i++) begin
      square_rows[i] = single[i] | single[i+6];
    end
    square_rows[5] = single[5];
    square_rows[6] = value[11] ? 23'({magnitude, 1'b1}) : '0;
  endfunction

  // S6
  logic [22:0] sum_next;
  logic [22:0] carry_next;

  dmap_lane_carry_save #(
    .WIDTH (23),
    .ROWS  (14)
  ) u_square (
    .rows  ({square_rows(difference_q), square_rows(difference_i)}),
    .sum   (sum_next),
    .carry (carry_next)
  );

  logic [22:0] sum;
  logic [22:0] carry;
  logic [3:0]  sum_exponent;

  always_ff @(posedge pipeline_clk) begin
    sum <= sum_next;
    carry <= carry_next;
    sum_exponent <= exponent;
  end

  // S7
  logic [22:0] total;

  assign total = sum + carry;

  always_ff @(posedge pipeline_clk) begin
    weighted <= total >> sum_exponent;
  end

endmodule
