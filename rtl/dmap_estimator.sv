// Tone-table read, tentative slicing and the interference terms P, R and B of one lane.
module dmap_estimator (
  input  logic          clk,                  // table macros
  input  logic          pipeline_clk,         // gated lane registers

  // TABLE READS
  input  logic          coefficient_read,     // cycle S0
  input  logic [5:0]    coefficient_row,      // {page, chain, step}
  input  logic          centroid_read,        // cycle S3
  input  logic [5:0]    centroid_row,

  // TABLE WRITES
  input  logic          table_write_valid,
  input  logic [1:0]    table_write_select,
  input  logic [5:0]    table_write_row,
  input  logic [63:0]   table_write_data,

  // SAMPLES, CYCLE S1
  input  logic [21:0]   sample_y,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]   sample_u,             // only sliced, from the top bits of each axis
  input  logic [21:0]   sample_l,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]    loading_y,
  input  logic [2:0]    loading_u,
  input  logic [2:0]    loading_l,

  // S1 REGISTERS
  output logic [2:0]    lower_i,              // tentative lower-edge level
  output logic [2:0]    lower_q,

  // S2 REGISTERS
  output logic [11:0]   p_i,
  output logic [11:0]   p_q,
  output logic [11:0]   r_i,
  output logic [11:0]   r_q,
  output logic [13:0]   p3_i,
  output logic [13:0]   p3_q,
  output logic [13:0]   r3_i,
  output logic [13:0]   r3_q,
  output logic [11:0]   b_i,                  // B / 4, since B is a multiple of 4
  output logic [11:0]   b_q,
  output logic [2:0]    loading,

  // S4 REGISTERS
  output logic [191:0]  centroids
);

  // TABLES
  logic [3:0]       table_read;
  logic [3:0]       table_write;
  logic [3:0][63:0] table_data;

  assign table_read = {{3{centroid_read}}, coefficient_read};

  for (genvar m = 0; m < 4; m++) begin : gen_table
    assign table_write[m] = table_write_valid && (table_write_select == 2'(m));

    dmap_table_ram u_table_ram (
      .clk        (clk),
      .read       (table_read[m]),
      .read_row   ((m == 0) ? coefficient_row : centroid_row),
      .write      (table_write[m]),
      .write_row  (table_write_row),
      .write_data (table_write_data),
      .read_data  (table_data[m])
    );
  end

  // TENTATIVE SLICE
  // Raw samples are sliced at 0 and at 2A = 256, from their top three bits.
  function automatic logic [2:0] slice_raw(input logic [2:0] top, input logic four, input logic two);
    logic negative;
    logic outer;
    negative = top[2];
    outer = negative ? (top[1:0] != 2'b11) : (top[1:0] != 2'b00);
    if (four)
      slice_raw = negative ? (outer ? 3'b101 : 3'b111) : (outer ? 3'b011 : 3'b001);
    else if (two)
      slice_raw = negative ? 3'b111 : 3'b001;
    else
      slice_raw = 3'b000;
  endfunction

  // Codes 1 and 2 have two I levels, 3 and 4 four; codes 2 and 3 have two Q levels, 4 four.
  function automatic logic [1:0] axis_i(input logic [2:0] code);
    axis_i = {code == 3'd3 || code == 3'd4, code == 3'd1 || code == 3'd2};
  endfunction

  function automatic logic [1:0] axis_q(input logic [2:0] code);
    axis_q = {code == 3'd4, code == 3'd2 || code == 3'd3};
  endfunction

  // S1 REGISTERS
  logic [63:0] coefficients;
  logic [21:0] sample;
  logic [2:0]  sample_loading;
  logic [2:0]  upper_i;
  logic [2:0]  upper_q;
  logic [1:0]  upper_axis_i;
  logic [1:0]  upper_axis_q;
  logic [1:0]  lower_axis_i;
  logic [1:0]  lower_axis_q;

  assign upper_axis_i = axis_i(loading_u);
  assign upper_axis_q = axis_q(loading_u);
  assign lower_axis_i = axis_i(loading_l);
  assign lower_axis_q = axis_q(loading_l);

  always_ff @(posedge pipeline_clk) begin
    coefficients <= table_data[0];
    sample <= sample_y;
    sample_loading <= loading_y;
    upper_i <= slice_raw(sample_u[10:8], upper_axis_i[1], upper_axis_i[0]);
    upper_q <= slice_raw(sample_u[21:19], upper_axis_q[1], upper_axis_q[0]);
    lower_i <= slice_raw(sample_l[10:8], lower_axis_i[1], lower_axis_i[0]);
    lower_q <= slice_raw(sample_l[21:19], lower_axis_q[1], lower_axis_q[0]);
  end

  // COEFFICIENTS
  logic [7:0] c0_i;
  logic [7:0] c0_q;
  logic [7:0] c1_i;
  logic [7:0] c1_q;
  logic [7:0] c2_i;
  logic [7:0] c2_q;
  logic [7:0] c3_i;
  logic [7:0] c3_q;

  assign {c3_q, c3_i, c2_q, c2_i, c1_q, c1_i, c0_q, c0_i} = coefficients;

  // P AND R
  // With U = ui + j uq:
  //   P_I = 4 c0_I + ui c2_I + ui c3_I + uq c2_Q - uq c3_Q
  //   P_Q = 4 c0_Q + ui c2_Q + ui c3_Q + uq c3_I - uq c2_I
  //   R_I = -4 c0_Q - ui c2_Q + ui c3_Q + uq c2_I + uq c3_I
  //   R_Q = 4 c0_I + ui c2_I - ui c3_I + uq c2_Q + uq c3_Q
  logic [11:0] p_i_next;
  logic [11:0] p_q_next;
  logic [11:0] r_i_next;
  logic [11:0] r_q_next;
  logic [13:0] p3_i_next;
  logic [13:0] p3_q_next;
  logic [13:0] r3_i_next;
  logic [13:0] r3_q_next;

  dmap_lane_kernel_sum #(
    .BASE_NEGATE (1'b0),
    .TERM_NEGATE (4'b1000)
  ) u_p_i (
    .base        (c0_i),
    .coefficient ({c3_q, c2_q, c3_i, c2_i}),
    .level       ({upper_q, upper_q, upper_i, upper_i}),
    .single      (p_i_next),
    .triple      (p3_i_next)
  );

  dmap_lane_kernel_sum #(
    .BASE_NEGATE (1'b0),
    .TERM_NEGATE (4'b1000)
  ) u_p_q (
    .base        (c0_q),
    .coefficient ({c2_i, c3_i, c3_q, c2_q}),
    .level       ({upper_q, upper_q, upper_i, upper_i}),
    .single      (p_q_next),
    .triple      (p3_q_next)
  );

  dmap_lane_kernel_sum #(
    .BASE_NEGATE (1'b1),
    .TERM_NEGATE (4'b0001)
  ) u_r_i (
    .base        (c0_q),
    .coefficient ({c3_i, c2_i, c3_q, c2_q}),
    .level       ({upper_q, upper_q, upper_i, upper_i}),
    .single      (r_i_next),
    .triple      (r3_i_next)
  );

  dmap_lane_kernel_sum #(
    .BASE_NEGATE (1'b0),
    .TERM_NEGATE (4'b0010)
  ) u_r_q (
    .base        (c0_i),
    .coefficient ({c3_q, c2_q, c3_i, c2_i}),
    .level       ({upper_q, upper_q, upper_i, upper_i}),
    .single      (r_q_next),
    .triple      (r3_q_next)
  );

  // B
  // B is a multiple of 4, and B / 4 = y_I - ui c1_I + uq c1_Q or y_Q - ui c1_Q - uq c1_I. A
  // negative product row is inverted and its +1 collected in the correction row.
  function automatic logic [5:0][11:0] b_rows(input logic [10:0] value, input logic [7:0] coefficient_i,
                                             input logic negate_i, input logic [7:0] coefficient_q,
                                             input logic negate_q, input logic [2:0] level_i,
                                             input logic [2:0] level_q);
    logic flip_i;
    logic flip_q;
    logic three_i;
    logic three_q;
    flip_i = level_i[2] ^ negate_i;
    flip_q = level_q[2] ^ negate_q;
    three_i = level_i[1] ^ level_i[2];
    three_q = level_q[1] ^ level_q[2];
    b_rows[0] = {value[10], value};
    b_rows[1] = level_i[0] ? (12'(signed'(coefficient_i)) ^ {12{flip_i}}) : '0;
    b_rows[2] = (level_i[0] && three_i) ? ({{3{coefficient_i[7]}}, coefficient_i, 1'b0} ^ {12{flip_i}}) : '0;
    b_rows[3] = level_q[0] ? (12'(signed'(coefficient_q)) ^ {12{flip_q}}) : '0;
    b_rows[4] = (level_q[0] && three_q) ? ({{3{coefficient_q[7]}}, coefficient_q, 1'b0} ^ {12{flip_q}}) : '0;
    b_rows[5] = 12'(level_i[0] && flip_i) + 12'(level_i[0] && three_i && flip_i)
              + 12'(level_q[0] && flip_q) + 12'(level_q[0] && three_q && flip_q);
  endfunction

  logic [11:0] b_i_sum;
  logic [11:0] b_i_carry;
  logic [11:0] b_q_sum;
  logic [11:0] b_q_carry;

  dmap_lane_carry_save #(
    .WIDTH (12),
    .ROWS  (6)
  ) u_b_i (
    .rows  (b_rows(sample[10:0], c1_i, 1'b1, c1_q, 1'b0, upper_i, upper_q)),
    .sum   (b_i_sum),
    .carry (b_i_carry)
  );

  dmap_lane_carry_save #(
    .WIDTH (12),
    .ROWS  (6)
  ) u_b_q (
    .rows  (b_rows(sample[21:11], c1_q, 1'b1, c1_i, 1'b1, upper_i, upper_q)),
    .sum   (b_q_sum),
    .carry (b_q_carry)
  );

  // S2 REGISTERS
  always_ff @(posedge pipeline_clk) begin
    p_i <= p_i_next;
    p_q <= p_q_next;
    r_i <= r_i_next;
    r_q <= r_q_next;
    p3_i <= p3_i_next;
    p3_q <= p3_q_next;
    r3_i <= r3_i_next;
    r3_q <= r3_q_next;
    b_i <= b_i_sum + b_i_carry;
    b_q <= b_q_sum + b_q_carry;
    loading <= sample_loading;
  end

  // CENTROID REGISTERS
  // Tables 1 to 3 are read in S3 and land here at the end of S4.
  always_ff @(posedge pipeline_clk) begin
    centroids <= {table_data[3], table_data[2], table_data[1]};
  end

endmodule
