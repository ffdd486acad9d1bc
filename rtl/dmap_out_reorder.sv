// Output reorder buffer: LLR pairs in lane order, beats out in tone order.
module dmap_out_reorder (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // LANES, IN CYCLE S0+11
  input  logic             lane_valid,
  input  logic             lane_chain,
  input  logic [3:0]       lane_step,
  input  logic [3:0][19:0] lane_tone,

  // LLR STREAM
  output logic             llr_valid,
  output logic             llr_sos,
  output logic [79:0]      llr_data
);

  localparam logic [3:0] STEP_READ_START = 4'd13;

  // Pairs sit as in the input buffer, pair p of lane l in bank (l + p) mod 4 at
  // {page, chain, lane, p[2]}, with tone 2p+1 in bits 39:20.

  logic [3:0]       bank_read_enable;
  logic [4:0]       read_address;
  logic [3:0][39:0] bank_read_data;
  logic             write_enable;
  logic [3:0][4:0]  bank_write_address;
  logic [3:0][39:0] bank_write_data;

  // EVEN STEP HOLDING

  logic             even_clk_first;
  logic             even_clk_second;
  logic [3:0][19:0] even_first;
  logic [3:0][19:0] even_second;
  logic [3:0][19:0] even_tone;

  dmap_clock_gate u_gate_even_first (
    .clk       (clk),
    .enable    (lane_valid & ~lane_step[0] & ~lane_chain),
    .scan_en   (scan_en),
    .gated_clk (even_clk_first)
  );

  dmap_clock_gate u_gate_even_second (
    .clk       (clk),
    .enable    (lane_valid & ~lane_step[0] & lane_chain),
    .scan_en   (scan_en),
    .gated_clk (even_clk_second)
  );

  always_ff @(posedge even_clk_first) begin
    even_first <= lane_tone;
  end

  always_ff @(posedge even_clk_second) begin
    even_second <= lane_tone;
  end

  assign even_tone = lane_chain ? even_second : even_first;

  // WRITES

  // An odd step completes pair step >> 1 in every lane, and the four lanes' pairs land in four
  // different banks. The write goes straight from the lanes' output registers, because pair 7
  // of lane 0, chain 0 is read in the next cycle for beat 3.
  logic [2:0] write_pair;
  logic       write_page;

  assign write_enable = lane_valid & lane_step[0];
  assign write_pair = lane_step[3:1];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write
    logic [1:0] lane;

    assign lane = 2'(bank) - write_pair[1:0];
    assign bank_write_address[bank] = {write_page, lane_chain, lane, write_pair[2]};
    assign bank_write_data[bank] = {lane_tone[lane], even_tone[lane]};
  end

  // The page flips once chain 1, step 15 is written.
  always_ff @(posedge clk) begin
    if (core_reset)
      write_page <= 1'b0;
    else if (write_enable & lane_chain & (lane_step == 4'd15))
      write_page <= ~write_page;
  end

  // READS

  // Beat 0 is read two cycles after chain 1, step 13 arrives, which is cycle T_k + 41, so
  // that it leaves in T_k + 43 after the macro's read register and the output register.
  logic       read_active;
  logic [4:0] read_beat;
  logic       read_page;
  logic [1:0] read_bank;
  logic [1:0] read_bank_upper;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_active <= 1'b0;
      read_beat <= 5'd0;
      read_page <= 1'b0;
    end else if (lane_valid & lane_chain & (lane_step == STEP_READ_START)) begin
      read_active <= 1'b1;
      read_beat <= 5'd0;
      read_page <= write_page;
    end else if (read_active) begin
      read_active <= read_beat != 5'd31;
      read_beat <= read_beat + 5'd1;
    end
  end

  // Beat n holds pairs 2n[1:0] and 2n[1:0]+1 of lane n[3:2], chain n[4].
  assign read_bank = read_beat[3:2] + {read_beat[0], 1'b0};
  assign read_bank_upper = read_bank + 2'd1;
  assign read_address = {read_page, read_beat[4:1]};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    assign bank_read_enable[bank] = read_active & ((read_bank == bank) | (read_bank_upper == bank));
  end

  // BANKS

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    dmap_buffer_ram #(
      .WIDTH (40)
    ) u_buffer_ram (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (read_address),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_enable),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank])
    );
  end

  // OUTPUT REGISTERS

  logic       data_valid;
  logic       data_first;
  logic [1:0] data_bank;
  logic [1:0] data_bank_upper;
  logic       output_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      llr_valid <= 1'b0;
      llr_sos <= 1'b0;
    end else begin
      data_valid <= read_active;
      data_first <= read_active & (read_beat == 5'd0);
      llr_valid <= data_valid;
      llr_sos <= data_first;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_bank;
  end

  assign data_bank_upper = data_bank + 2'd1;

  // The data register clears with the reset and after the last beat, so it is zero whenever
  // llr_valid is low.
  dmap_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (data_valid | llr_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (data_valid & ~core_reset)
      llr_data <= {bank_read_data[data_bank_upper], bank_read_data[data_bank]};
    else
      llr_data <= 80'd0;
  end

endmodule
