// Max-log LLRs of one tone from the weighted distances to the learned centroids around its final decision.
module dmap_llr #(
  parameter int LLR_CANDIDATES = 9
) (
  input  logic          pipeline_clk,

  // S4
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    decision_i,           // final level, -3, -1, 0, 1 or 3
  input  logic [2:0]    decision_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]    loading,
  input  logic [10:0]   corrected_i,          // register, y' / 4 in LSB, clamped
  input  logic [10:0]   corrected_q,
  input  logic [191:0]  centroids,            // register, centroid c in bits 12c+11:12c

  // S10
  input  logic [4:0]    shift,                // LLR_SHIFT of the symbol in S10
  output logic [19:0]   llr_tone              // S10 register
);

  // WINDOW SIZE
  // A value of LLR_CANDIDATES between two window sizes builds the smaller window.
  localparam int WINDOW_I = (LLR_CANDIDATES >= 12) ? 4 : 3;
  localparam int WINDOW_Q = (LLR_CANDIDATES >= 16) ? 4 : (LLR_CANDIDATES >= 9) ? 3 : 2;
  localparam int SLOTS = WINDOW_I * WINDOW_Q;

  // WINDOW PLACEMENT, S4
  // Each slot of an axis takes one of two neighbouring grid positions, base or base + 1.
  // Three wide, the window starts one up when the decision is positive (upper); two wide, it
  // holds positions p and p xor 2, picked by the low position bit (odd). Axes with fewer levels
  // keep the start at zero, so their levels at positions 1 and 2 land in fixed slots. The
  // placement is registered here to keep its decode out of S5.
  logic       four_i_next;
  logic       two_i_next;
  logic       four_q_next;
  logic       two_q_next;
  logic       upper_i_next;
  logic       upper_q_next;
  logic       odd_q_next;

  assign four_i_next = (loading == 3'd3) || (loading == 3'd4);
  assign two_i_next = (loading == 3'd1) || (loading == 3'd2);
  assign four_q_next = (loading == 3'd4);
  assign two_q_next = (loading == 3'd2) || (loading == 3'd3);
  assign upper_i_next = four_i_next && !decision_i[2];
  assign upper_q_next = four_q_next && !decision_q[2];
  assign odd_q_next = four_q_next && decision_q[1];

  logic four_i;
  logic two_i;
  logic four_q;
  logic two_q;
  logic upper_i;
  logic upper_q;
  logic odd_q;

  always_ff @(posedge pipeline_clk) begin
    four_i <= four_i_next;
    two_i <= two_i_next;
    four_q <= four_q_next;
    two_q <= two_q_next;
    upper_i <= upper_i_next;
    upper_q <= upper_q_next;
    odd_q <= odd_q_next;
  end

  function automatic int slot_base(input int window, input int slot);
    slot_base = (window == 2) ? 2 * slot : slot;
  endfunction

  logic [WINDOW_I-1:0] step_i;
  logic [WINDOW_Q-1:0] step_q;

  for (genvar s = 0; s < WINDOW_I; s++) begin : gen_step_i
    assign step_i[s] = (WINDOW_I == 3) && upper_i;
  end

  for (genvar s = 0; s < WINDOW_Q; s++) begin : gen_step_q
    if (WINDOW_Q == 2) begin : gen_pair
      assign step_q[s] = four_q ? odd_q : (s == 0);
    end
    else begin : gen_wide
      assign step_q[s] = (WINDOW_Q == 3) && upper_q;
    end
  end

  // LEVEL AND USE OF A POSITION
  // Grid positions 0 to 3 are levels -3, -1, 1 and 3. A one-level axis sits at level 0 and
  // uses the centroid row of position 2.
  function automatic logic signed [6:0] nominal(input logic [1:0] position, input logic one_level);
    if (one_level)
      nominal = 7'sd0;
    else
      nominal = 7'(32 * signed'({1'b0, position}) - 48);
  endfunction

  function automatic logic position_used(input logic [1:0] position, input logic four, input logic two);
    position_used = four || (two && (position[1] ^ position[0])) || (!four && !two && position == 2'd2);
  endfunction

  // A negative difference d is registered as ~d on its low bits, so that S6 squares an
  // 11-bit magnitude without a row of XOR gates in front of its adder tree.
  function automatic logic [11:0] fold(input logic [11:0] difference);
    fold = {difference[11], difference[10:0] ^ {11{difference[11]}}};
  endfunction

  // S5 SLOTS
  logic [SLOTS-1:0][11:0] difference_i;
  logic [SLOTS-1:0][11:0] difference_q;
  logic [SLOTS-1:0][3:0]  exponent;
  logic [SLOTS-1:0][22:0] weighted;

  for (genvar qw = 0; qw < WINDOW_Q; qw++) begin : gen_slot_q
    for (genvar iw = 0; iw < WINDOW_I; iw++) begin : gen_slot_i
      localparam int BASE_I = slot_base(WINDOW_I, iw);
      localparam int BASE_Q = slot_base(WINDOW_Q, qw);
      localparam int NEXT_I = (BASE_I < 3) ? BASE_I + 1 : 3;
      localparam int NEXT_Q = (BASE_Q < 3) ? BASE_Q + 1 : 3;
      localparam int SLOT = qw * WINDOW_I + iw;

      logic [1:0]        position_i;
      logic [1:0]        position_q;
      logic [11:0]       centroid;
      logic              used;
      logic [8:0]        coarse_i;       // d / 8, rounded down
      logic [8:0]        coarse_q;

      assign position_i = step_i[iw] ? 2'(NEXT_I) : 2'(BASE_I);
      assign position_q = step_q[qw] ? 2'(NEXT_Q) : 2'(BASE_Q);

      // CENTROID
      always_comb begin
        case ({step_q[qw], step_i[iw]})
          2'b00:   centroid = centroids[12 * (4 * BASE_Q + BASE_I) +: 12];
          2'b01:   centroid = centroids[12 * (4 * BASE_Q + NEXT_I) +: 12];
          2'b10:   centroid = centroids[12 * (4 * NEXT_Q + BASE_I) +: 12];
          default: centroid = centroids[12 * (4 * NEXT_Q + NEXT_I) +: 12];
        endcase
      end

      assign used = position_used(position_i, four_i, two_i) && position_used(position_q, four_q, two_q);

      // DIFFERENCE
      // The centroid sits on a multiple of 8 LSB, so only the upper bits are subtracted.
      assign coarse_i = 9'(signed'(corrected_i[10:3])) - 9'(nominal(position_i, !four_i && !two_i))
                      - 9'(signed'(centroid[3:0]));
      assign coarse_q = 9'(signed'(corrected_q[10:3])) - 9'(nominal(position_q, !four_q && !two_q))
                      - 9'(signed'(centroid[7:4]));

      // An unused slot gets d = 2047 on both axes and e = 0, farther than any real point.
      always_ff @(posedge pipeline_clk) begin
        difference_i[SLOT] <= used ? fold({coarse_i, corrected_i[2:0]}) : 12'h7ff;
        difference_q[SLOT] <= used ? fold({coarse_q, corrected_q[2:0]}) : 12'h7ff;
        exponent[SLOT] <= used ? centroid[11:8] : 4'd0;
      end

      // S6, S7
      dmap_lane_distance u_distance (
        .pipeline_clk (pipeline_clk),
        .difference_i (difference_i[SLOT]),
        .difference_q (difference_q[SLOT]),
        .exponent     (exponent[SLOT]),
        .weighted     (weighted[SLOT])
      );
    end
  end

  // CONTROL PIPELINE
  // Window placement for the bit classes in S9, and the carried bits for S10: I sign, Q sign,
  // I magnitude and Q magnitude. A four-wide window has no placement to carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]      place_i_stage;
  logic [3:0]      place_q_stage;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0][3:0] carried_stage;

  always_ff @(posedge pipeline_clk) begin
    place_i_stage <= {place_i_stage[2:0], upper_i};
    place_q_stage <= {place_q_stage[2:0], (WINDOW_Q == 2) ? odd_q : upper_q};
    carried_stage <= {carried_stage[3:0], {four_q, four_i, four_q || two_q, four_i || two_i}};
  end

  // S8 LINE MINIMA
  // Columns share an I position and rows a Q position.
  logic [WINDOW_I-1:0][22:0] column_minimum;
  logic [WINDOW_Q-1:0][22:0] row_minimum;

  for (genvar iw = 0; iw < WINDOW_I; iw++) begin : gen_column
    logic [WINDOW_Q-1:0][22:0] column;
    logic [22:0]               minimum;

    for (genvar qw = 0; qw < WINDOW_Q; qw++) begin : gen_entry
      assign column[qw] = weighted[qw * WINDOW_I + iw];
    end

    dmap_lane_minimum #(
      .WIDTH (23),
      .COUNT (WINDOW_Q)
    ) u_minimum (
      .values  (column),
      .minimum (minimum)
    );

    always_ff @(posedge pipeline_clk) begin
      column_minimum[iw] <= minimum;
    end
  end

  for (genvar qw = 0; qw < WINDOW_Q; qw++) begin : gen_row
    logic [22:0] minimum;

    dmap_lane_minimum #(
      .WIDTH (23),
      .COUNT (WINDOW_I)
    ) u_minimum (
      .values  (weighted[qw * WINDOW_I +: WINDOW_I]),
      .minimum (minimum)
    );

    always_ff @(posedge pipeline_clk) begin
      row_minimum[qw] <= minimum;
    end
  end

  // S9 BIT CLASSES
  // For each axis, the smallest distance among positions with sign bit 1 (0, 1), sign bit 0
  // (2, 3), magnitude bit 1 (0, 3) and magnitude bit 0 (1, 2).
  function automatic logic [22:0] smaller(input logic [22:0] first, input logic [22:0] second);
    smaller = (second < first) ? second : first;
  endfunction

  logic [3:0][22:0] class_i;      // sign 1, sign 0, magnitude 1, magnitude 0
  logic [3:0][22:0] class_q;

  if (WINDOW_I == 4) begin : gen_class_i_full
    assign class_i[0] = smaller(column_minimum[0], column_minimum[1]);
    assign class_i[1] = smaller(column_minimum[2], column_minimum[3]);
    assign class_i[2] = smaller(column_minimum[0], column_minimum[3]);
    assign class_i[3] = smaller(column_minimum[1], column_minimum[2]);
  end
  else begin : gen_class_i_three
    logic [22:0] lower_pair;
    logic [22:0] upper_pair;

    assign lower_pair = smaller(column_minimum[0], column_minimum[1]);
    assign upper_pair = smaller(column_minimum[1], column_minimum[2]);
    assign class_i[0] = place_i_stage[3] ? column_minimum[0] : lower_pair;
    assign class_i[1] = place_i_stage[3] ? upper_pair : column_minimum[2];
    assign class_i[2] = place_i_stage[3] ? column_minimum[2] : column_minimum[0];
    assign class_i[3] = place_i_stage[3] ? lower_pair : upper_pair;
  end

  if (WINDOW_Q == 4) begin : gen_class_q_full
    assign class_q[0] = smaller(row_minimum[0], row_minimum[1]);
    assign class_q[1] = smaller(row_minimum[2], row_minimum[3]);
    assign class_q[2] = smaller(row_minimum[0], row_minimum[3]);
    assign class_q[3] = smaller(row_minimum[1], row_minimum[2]);
  end
  else if (WINDOW_Q == 3) begin : gen_class_q_three
    logic [22:0] lower_pair;
    logic [22:0] upper_pair;

    assign lower_pair = smaller(row_minimum[0], row_minimum[1]);
    assign upper_pair = smaller(row_minimum[1], row_minimum[2]);
    assign class_q[0] = place_q_stage[3] ? row_minimum[0] : lower_pair;
    assign class_q[1] = place_q_stage[3] ? upper_pair : row_minimum[2];
    assign class_q[2] = place_q_stage[3] ? row_minimum[2] : row_minimum[0];
    assign class_q[3] = place_q_stage[3] ? lower_pair : upper_pair;
  end
  else begin : gen_class_q_two
    assign class_q[0] = row_minimum[0];
    assign class_q[1] = row_minimum[1];
    assign class_q[2] = place_q_stage[3] ? row_minimum[1] : row_minimum[0];
    assign class_q[3] = place_q_stage[3] ? row_minimum[0] : row_minimum[1];
  end

  // Fields 0 to 3 are I sign, Q sign, I magnitude and Q magnitude.
  logic [3:0][22:0] distance_one;
  logic [3:0][22:0] distance_zero;

  always_ff @(posedge pipeline_clk) begin
    distance_one <= {class_q[2], class_i[2], class_q[0], class_i[0]};
    distance_zero <= {class_q[3], class_i[3], class_q[1], class_i[1]};
  end

  // S10 LLRS
  // LLR = clamp((D1 - D0) >>> LLR_SHIFT, -15, 15), zero for a bit the tone does not carry.
  function automatic logic [4:0] llr_field(input logic [22:0] one, input logic [22:0] zero, input logic [4:0] amount);
    logic signed [23:0] difference;
    logic signed [23:0] scaled;
    difference = signed'({1'b0, one}) - signed'({1'b0, zero});
    scaled = difference >>> amount;
    if (scaled > 24'sd15)
      llr_field = 5'b01111;
    else if (scaled < -24'sd15)
      llr_field = 5'b10001;
    else
      llr_field = scaled[4:0];
  endfunction

  logic [3:0][4:0] field;

  for (genvar f = 0; f < 4; f++) begin : gen_field
    assign field[f] = carried_stage[4][f] ? llr_field(distance_one[f], distance_zero[f], shift) : 5'd0;
  end

  always_ff @(posedge pipeline_clk) begin
    llr_tone <= field;
  end

endmodule
