// Input reorder buffer: beats in arrival order, tone pairs out in lane order.
module dmap_in_reorder (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // BIN STREAM
  input  logic                   bin_valid,
  input  logic [87:0]            bin_data,

  // SCHEDULE
  input  logic                   beat_write,
  input  logic                   beat_page,
  input  logic [4:0]             beat_index,
  input  logic                   edge_read,
  input  logic                   read_page,
  input  logic                   group_valid,
  input  logic                   group_chain,
  input  logic [3:0]             group_step,
  input  logic                   group_page,

  // BIT LOADING, [page][tone]
  input  logic [1:0][127:0][2:0] bit_loading,

  // LANES, IN CYCLE S0+1
  output logic [3:0][21:0]       sample_y,
  output logic [3:0][21:0]       sample_u,
  output logic [3:0][21:0]       sample_l,
  output logic [3:0][2:0]        loading_y,
  output logic [3:0][2:0]        loading_u,
  output logic [3:0][2:0]        loading_l
);

  // A word is one pair of tones of a lane and chain, {tone 2p+1, tone 2p}. Pair p of lane l
  // lives in bank (l + p) mod 4 at address {page, chain, lane, p[2]}.

  logic [3:0]       bank_read_enable;
  logic [3:0][4:0]  bank_read_address;
  logic [3:0][43:0] bank_read_data;
  logic [3:0]       bank_write_enable;
  logic [3:0][43:0] bank_write_data;
  logic [4:0]       write_address;

  // BEAT REGISTER

  logic        beat_clk;
  logic [87:0] beat_data;

  dmap_clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (bin_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= bin_data;
  end

  // WRITES

  // Beat n holds pairs 2n[1:0] and 2n[1:0]+1 of lane n[3:2], chain n[4], in two adjacent banks.
  logic [1:0] write_bank;
  logic [1:0] write_bank_upper;

  assign write_bank = beat_index[3:2] + {beat_index[0], 1'b0};
  assign write_bank_upper = write_bank + 2'd1;
  assign write_address = {beat_page, beat_index[4:1]};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write
    logic lower;
    logic upper;

    assign lower = write_bank == bank;
    assign upper = write_bank_upper == bank;
    assign bank_write_enable[bank] = beat_write & (lower | upper);
    assign bank_write_data[bank] = lower ? beat_data[43:0] : beat_data[87:44];
  end

  // READS

  // Step 0 reads pair 0, step 2k-1 pair k, and step 15 pair 0 of the next lane. The edge
  // cycles read pair 7 of the lane below. Lane l then reads bank (l + rotation) mod 4.
  logic       read_cycle;
  logic       upper_edge;
  logic [3:0] step_after;
  logic [2:0] read_pair;
  logic [1:0] rotation;

  assign read_cycle = group_valid & ((group_step == 4'd0) | group_step[0]);
  assign upper_edge = group_valid & (group_step == 4'd15);
  assign step_after = group_step + 4'd1;
  assign read_pair = edge_read ? 3'd7 : step_after[3:1];
  assign rotation = read_pair[1:0] + {1'b0, upper_edge};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    logic       idle;
    logic       chain;
    logic [1:0] lane;

    // Chain 1 has no lane above lane 3, nor a lane 4 needing pair 7 of lane 3. Step 15 of
    // chain 0, lane 3 reads chain 1, lane 0 from bank 0.
    assign idle = group_chain & (((bank == 0) & upper_edge) | ((bank == 2) & edge_read));
    assign chain = group_chain | ((bank == 0) & upper_edge);
    assign lane = 2'(bank) - read_pair[1:0];
    assign bank_read_enable[bank] = (edge_read | read_cycle) & ~idle;
    assign bank_read_address[bank] = {read_page, chain, lane, read_pair[2]};
  end

  // BANKS

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    dmap_buffer_ram #(
      .WIDTH (44)
    ) u_buffer_ram (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (write_address),
      .write_data    (bank_write_data[bank])
    );
  end

  // PRESENTATION STATE

  logic       present_first;
  logic       present_read;
  logic       present_edge;
  logic       present_chain;
  logic [1:0] present_rotation;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      present_first <= 1'b0;
      present_read <= 1'b0;
      present_edge <= 1'b0;
    end else begin
      present_first <= group_valid & (group_step == 4'd0);
      present_read <= read_cycle;
      present_edge <= edge_read;
    end
  end

  always_ff @(posedge clk) begin
    present_chain <= group_chain;
    present_rotation <= rotation;
  end

  // LOWER-EDGE WORDS

  // Only tone 15 of the lane below is kept, lane l taking bank (l + 2) mod 4. The chain 0
  // edge cycle fills chain 0 lanes 1 to 3 and chain 1 lane 0, the chain 1 edge cycle chain 1
  // lanes 1 to 3. Tone 0 has no lower neighbour and gets zero.
  logic                  edge_clk_first;
  logic                  edge_clk_second;
  logic [3:0][21:0]      edge_first;     // chain 1 lane 0, chain 0 lanes 1 to 3
  logic [3:1][21:0]      edge_second;    // chain 1 lanes 1 to 3
  logic [1:0][3:0][21:0] lower_word;

  dmap_clock_gate u_gate_edge_first (
    .clk       (clk),
    .enable    (present_edge & ~present_chain),
    .scan_en   (scan_en),
    .gated_clk (edge_clk_first)
  );

  dmap_clock_gate u_gate_edge_second (
    .clk       (clk),
    .enable    (present_edge & present_chain),
    .scan_en   (scan_en),
    .gated_clk (edge_clk_second)
  );

  always_ff @(posedge edge_clk_first) begin
    edge_first <= {bank_read_data[1][43:22], bank_read_data[0][43:22], bank_read_data[3][43:22], bank_read_data[2][43:22]};
  end

  always_ff @(posedge edge_clk_second) begin
    edge_second <= {bank_read_data[1][43:22], bank_read_data[0][43:22], bank_read_data[3][43:22]};
  end

  assign lower_word[0] = {edge_first[3:1], 22'd0};
  assign lower_word[1] = {edge_second, edge_first[0]};

  // PAIR HOLDING

  logic [1:0]       hold_clk;
  logic [3:0][43:0] hold_first;
  logic [3:0][43:0] hold_second;
  logic [3:0][43:0] word;

  dmap_clock_gate u_gate_hold_first (
    .clk       (clk),
    .enable    (present_read & ~present_chain),
    .scan_en   (scan_en),
    .gated_clk (hold_clk[0])
  );

  dmap_clock_gate u_gate_hold_second (
    .clk       (clk),
    .enable    (present_read & present_chain),
    .scan_en   (scan_en),
    .gated_clk (hold_clk[1])
  );

  always_ff @(posedge hold_clk[0]) begin
    hold_first <= word;
  end

  always_ff @(posedge hold_clk[1]) begin
    hold_second <= word;
  end

  // SAMPLES

  for (genvar lane = 0; lane < 4; lane++) begin : gen_sample
    logic [43:0] held;
    logic [1:0]  bank;

    assign bank = 2'(lane) + present_rotation;
    assign word[lane] = bank_read_data[bank];
    assign held = present_chain ? hold_second[lane] : hold_first[lane];

    // Step 0 takes both tones of the word read, an odd step its own tone from the held pair
    // and the upper one from the word read, an even step both from the held pair.
    always_comb begin
      if (present_first) begin
        sample_y[lane] = word[lane][21:0];
        sample_u[lane] = word[lane][43:22];
      end else if (present_read) begin
        sample_y[lane] = held[43:22];
        sample_u[lane] = word[lane][21:0];
      end else begin
        sample_y[lane] = held[21:0];
        sample_u[lane] = held[43:22];
      end
    end

    assign sample_l[lane] = present_chain ? lower_word[1][lane] : lower_word[0][lane];
  end

  // BIT LOADING

  // The loading of tone j+1 chosen for step j serves again as the tone's own loading at step
  // j+1 of the same chain, two cycles later.
  logic [127:0][2:0] page_loading;

  assign page_loading = group_page ? bit_loading[1] : bit_loading[0];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_loading
    logic [31:0][2:0] lane_loading;    // [{chain, step}]
    logic [2:0]       first_next;
    logic [2:0]       upper_next;
    logic [2:0]       lower_next;
    logic [2:0]       upper_delayed;
    logic [2:0]       next_lane_first;
    logic             chain_above;
    logic             chain_below;
    logic [6:0]       tone_above;
    logic [6:0]       tone_below;

    for (genvar chain = 0; chain < 2; chain++) begin : gen_chain
      for (genvar step = 0; step < 16; step++) begin : gen_step
        assign lane_loading[16 * chain + step] = page_loading[64 * chain + 16 * lane + step];
      end
    end

    // The lane above lane 3 is chain 1, lane 0, and the lane below lane 0 is chain 0, lane 3.
    // Tone 127 has no upper neighbour and tone 0 no lower one.
    assign chain_above = (lane == 3) ? 1'b1 : group_chain;
    assign chain_below = (lane == 0) ? 1'b0 : group_chain;
    assign tone_above = {chain_above, 2'(lane + 1), 4'd0};
    assign tone_below = {chain_below, 2'(lane - 1), 4'd15};
    assign next_lane_first = ((lane == 3) & group_chain) ? 3'd0 : page_loading[tone_above];
    assign lower_next = ((lane == 0) & ~group_chain) ? 3'd0 : page_loading[tone_below];

    assign first_next = lane_loading[{group_chain, 4'd0}];
    assign upper_next = upper_edge ? next_lane_first : lane_loading[{group_chain, step_after}];

    always_ff @(posedge clk) begin
      loading_u[lane] <= upper_next;
      upper_delayed <= loading_u[lane];
      loading_y[lane] <= (group_step == 4'd0) ? first_next : upper_delayed;
      loading_l[lane] <= lower_next;
    end
  end

endmodule
