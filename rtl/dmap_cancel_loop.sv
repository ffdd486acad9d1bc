// Two-cycle decision loop: the corrected sample from the lower neighbour's level, then its final slice.
module dmap_cancel_loop (
  input  logic          pipeline_clk,

  // S2
  input  logic          first_step,           // the group in S2 is at step 0
  input  logic [2:0]    lower_i,              // its tentative lower-edge level
  input  logic [2:0]    lower_q,
  input  logic [11:0]   p_i,
  input  logic [11:0]   p_q,
  input  logic [11:0]   r_i,
  input  logic [11:0]   r_q,
  input  logic [13:0]   p3_i,
  input  logic [13:0]   p3_q,
  input  logic [13:0]   r3_i,
  input  logic [13:0]   r3_q,
  input  logic [11:0]   b_i,                  // B / 4
  input  logic [11:0]   b_q,
  input  logic [2:0]    loading_in,

  // S4
  output logic [2:0]    decision_i,           // final level, -3, -1, 0, 1 or 3
  output logic [2:0]    decision_q,
  output logic [2:0]    loading_out,          // loading of the group in S4
  output logic [10:0]   corrected_i,          // register, y' / 4 in LSB, clamped
  output logic [10:0]   corrected_q
);

  // LOWER NEIGHBOUR
  // Decoded for loop cycle 1: a nonzero level, a level of three, a positive level.
  logic lower_active_i;
  logic lower_three_i;
  logic lower_positive_i;
  logic lower_active_q;
  logic lower_three_q;
  logic lower_positive_q;

  // LOOP CYCLE 1
  // y' = B - a P - b R, with -a P taken as the inverted multiple plus one when a is positive.
  logic [15:0] term_p_i;
  logic [15:0] term_p_q;
  logic [15:0] term_r_i;
  logic [15:0] term_r_q;
  logic [15:0] base_i;
  logic [15:0] base_q;
  logic [15:0] partial_i;
  logic [15:0] partial_q;
  logic [14:0] majority_i;       // the top carry leaves the word
  logic [14:0] majority_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] corrected_next_i;       // the two low bits only carry into bit 2
  logic [15:0] corrected_next_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign term_p_i = ({16{lower_active_i}} & (lower_three_i ? 16'(signed'(p3_i)) : 16'(signed'(p_i)))) ^ {16{lower_positive_i}};
  assign term_p_q = ({16{lower_active_i}} & (lower_three_i ? 16'(signed'(p3_q)) : 16'(signed'(p_q)))) ^ {16{lower_positive_i}};
  assign term_r_i = ({16{lower_active_q}} & (lower_three_q ? 16'(signed'(r3_i)) : 16'(signed'(r_i)))) ^ {16{lower_positive_q}};
  assign term_r_q = ({16{lower_active_q}} & (lower_three_q ? 16'(signed'(r3_q)) : 16'(signed'(r_q)))) ^ {16{lower_positive_q}};

  // B has two zero bits at the bottom, which carry the +1 of the P term.
  assign base_i = {{2{b_i[11]}}, b_i, 1'b0, lower_positive_i};
  assign base_q = {{2{b_q[11]}}, b_q, 1'b0, lower_positive_i};

  assign partial_i = base_i ^ term_p_i ^ term_r_i;
  assign partial_q = base_q ^ term_p_q ^ term_r_q;
  assign majority_i = (base_i[14:0] & term_p_i[14:0]) | (base_i[14:0] & term_r_i[14:0]) | (term_p_i[14:0] & term_r_i[14:0]);
  assign majority_q = (base_q[14:0] & term_p_q[14:0]) | (base_q[14:0] & term_r_q[14:0]) | (term_p_q[14:0] & term_r_q[14:0]);

  assign corrected_next_i = partial_i + {majority_i, lower_positive_q};
  assign corrected_next_q = partial_q + {majority_q, lower_positive_q};

  logic [15:2] corrected_full_i;       // y' / 4, rounded down
  logic [15:2] corrected_full_q;
  logic [2:0]  loading_full;

  always_ff @(posedge pipeline_clk) begin
    corrected_full_i <= corrected_next_i[15:2];
    corrected_full_q <= corrected_next_q[15:2];
    loading_full <= loading_in;
  end

  // LOOP CYCLE 2
  // Corrected samples are sliced at 0 and at 2T = 1024, from their top six bits.
  function automatic logic [2:0] slice_corrected(input logic [5:0] top, input logic four, input logic two);
    logic negative;
    logic outer;
    negative = top[5];
    outer = negative ? (top[4:0] != 5'b11111) : (top[4:0] != 5'b00000);
    if (four)
      slice_corrected = negative ? (outer ? 3'b101 : 3'b111) : (outer ? 3'b011 : 3'b001);
    else if (two)
      slice_corrected = negative ? 3'b111 : 3'b001;
    else
      slice_corrected = 3'b000;
  endfunction

  function automatic logic [10:0] clamp_corrected(input logic [13:0] quarter);
    if (quarter[13:10] == {4{quarter[10]}})
      clamp_corrected = quarter[10:0];
    else
      clamp_corrected = quarter[13] ? 11'h400 : 11'h3ff;
  endfunction

  logic [2:0] lower_next_i;
  logic [2:0] lower_next_q;

  assign decision_i = slice_corrected(corrected_full_i[15:10], loading_full == 3'd3 || loading_full == 3'd4,
                                      loading_full == 3'd1 || loading_full == 3'd2);
  assign decision_q = slice_corrected(corrected_full_q[15:10], loading_full == 3'd4,
                                      loading_full == 3'd2 || loading_full == 3'd3);
  assign loading_out = loading_full;

  // Step 0 takes the tentative level of the lane below in place of a final decision.
  assign lower_next_i = first_step ? lower_i : decision_i;
  assign lower_next_q = first_step ? lower_q : decision_q;

  always_ff @(posedge pipeline_clk) begin
    lower_active_i <= lower_next_i[0];
    lower_three_i <= lower_next_i[1] ^ lower_next_i[2];
    lower_positive_i <= lower_next_i[0] && !lower_next_i[2];
    lower_active_q <= lower_next_q[0];
    lower_three_q <= lower_next_q[1] ^ lower_next_q[2];
    lower_positive_q <= lower_next_q[0] && !lower_next_q[2];
  end

  // S4 REGISTERS
  always_ff @(posedge pipeline_clk) begin
    corrected_i <= clamp_corrected(corrected_full_i[15:2]);
    corrected_q <= clamp_corrected(corrected_full_q[15:2]);
  end

endmodule
