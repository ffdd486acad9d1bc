// One lane of the demapper: table read and estimator, decision loop and LLR unit, eleven cycles deep.
module dmap_lane #(
  parameter int LLR_CANDIDATES = 9,
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0                      // every lane is built alike
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  // GROUP, CYCLE S0
  input  logic          group_valid,
  input  logic          group_chain,
  input  logic [3:0]    group_step,
  input  logic          group_page,
  input  logic [4:0]    group_shift,

  // SAMPLES, CYCLE S1
  input  logic [21:0]   sample_y,
  input  logic [21:0]   sample_u,
  input  logic [21:0]   sample_l,
  input  logic [2:0]    loading_y,
  input  logic [2:0]    loading_u,
  input  logic [2:0]    loading_l,

  // TABLE WRITES
  input  logic          table_write_valid,
  input  logic [1:0]    table_write_select,
  input  logic [5:0]    table_write_row,
  input  logic [63:0]   table_write_data,

  // LLRS, CYCLE S0 + 11
  output logic          llr_valid,
  output logic          llr_chain,
  output logic [3:0]    llr_step,
  output logic [19:0]   llr_tone
);

  // CLOCK GATE
  // Stage k holds a group from the end of cycle S0 + k, so the lane clock runs while any
  // stage, or the next group, holds one. The reset opens the gate so that the valid bits clear.
  logic [10:0] valid;
  logic        pipeline_enable;
  logic        pipeline_clk;

  assign pipeline_enable = group_valid || (|valid) || core_reset;

  dmap_clock_gate u_gate_pipeline (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // GROUP PIPELINE
  logic [10:0]      chain;
  logic [10:0][3:0] step;
  logic [2:0]       page;

  always_ff @(posedge pipeline_clk) begin
    if (core_reset)
      valid <= '0;
    else
      valid <= {valid[9:0], group_valid};
  end

  always_ff @(posedge pipeline_clk) begin
    chain <= {chain[9:0], group_chain};
    step <= {step[9:0], group_step};
    page <= {page[1:0], group_page};
  end

  // LLR SHIFT
  // The shift is taken with a symbol's first group and handed on when that group reaches S9.
  // Starts 34 or more cycles apart keep each copy in place while its symbol needs it.
  logic [4:0] shift_taken;
  logic [4:0] shift;

  always_ff @(posedge pipeline_clk) begin
    if (group_valid && !group_chain && group_step == 4'd0)
      shift_taken <= group_shift;
  end

  always_ff @(posedge pipeline_clk) begin
    if (valid[8] && !chain[8] && step[8] == 4'd0)
      shift <= shift_taken;
  end

  // ESTIMATOR
  logic [2:0]   lower_i;
  logic [2:0]   lower_q;
  logic [11:0]  p_i;
  logic [11:0]  p_q;
  logic [11:0]  r_i;
  logic [11:0]  r_q;
  logic [13:0]  p3_i;
  logic [13:0]  p3_q;
  logic [13:0]  r3_i;
  logic [13:0]  r3_q;
  logic [11:0]  b_i;
  logic [11:0]  b_q;
  logic [2:0]   estimate_loading;
  logic [191:0] centroids;

  dmap_estimator u_estimator (
    .clk                (clk),
    .pipeline_clk       (pipeline_clk),
    .coefficient_read   (group_valid),
    .coefficient_row    ({group_page, group_chain, group_step}),
    .centroid_read      (valid[2]),
    .centroid_row       ({page[2], chain[2], step[2]}),
    .table_write_valid  (table_write_valid),
    .table_write_select (table_write_select),
    .table_write_row    (table_write_row),
    .table_write_data   (table_write_data),
    .sample_y           (sample_y),
    .sample_u           (sample_u),
    .sample_l           (sample_l),
    .loading_y          (loading_y),
    .loading_u          (loading_u),
    .loading_l          (loading_l),
    .lower_i            (lower_i),
    .lower_q            (lower_q),
    .p_i                (p_i),
    .p_q                (p_q),
    .r_i                (r_i),
    .r_q                (r_q),
    .p3_i               (p3_i),
    .p3_q               (p3_q),
    .r3_i               (r3_i),
    .r3_q               (r3_q),
    .b_i                (b_i),
    .b_q                (b_q),
    .loading            (estimate_loading),
    .centroids          (centroids)
  );

  // DECISION LOOP
  logic [10:0] corrected_i;
  logic [10:0] corrected_q;
  logic [2:0]  decision_i;
  logic [2:0]  decision_q;
  logic [2:0]  decision_loading;

  dmap_cancel_loop u_cancel_loop (
    .pipeline_clk (pipeline_clk),
    .first_step   (step[1] == 4'd0),
    .lower_i      (lower_i),
    .lower_q      (lower_q),
    .p_i          (p_i),
    .p_q          (p_q),
    .r_i          (r_i),
    .r_q          (r_q),
    .p3_i         (p3_i),
    .p3_q         (p3_q),
    .r3_i         (r3_i),
    .r3_q         (r3_q),
    .b_i          (b_i),
    .b_q          (b_q),
    .loading_in   (estimate_loading),
    .decision_i   (decision_i),
    .decision_q   (decision_q),
    .loading_out  (decision_loading),
    .corrected_i  (corrected_i),
    .corrected_q  (corrected_q)
  );

  // LLR UNIT
  dmap_llr #(
    .LLR_CANDIDATES (LLR_CANDIDATES)
  ) u_llr (
    .pipeline_clk (pipeline_clk),
    .decision_i   (decision_i),
    .decision_q   (decision_q),
    .loading      (decision_loading),
    .corrected_i  (corrected_i),
    .corrected_q  (corrected_q),
    .centroids    (centroids),
    .shift        (shift),
    .llr_tone     (llr_tone)
  );

  assign llr_valid = valid[10];
  assign llr_chain = chain[10];
  assign llr_step = step[10];

endmodule
