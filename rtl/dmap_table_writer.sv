// Applies queued writes to the lane tables, the bit loading and the core's control registers.
module dmap_table_writer (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   fabric_reset_core,
  input  logic                   scan_en,

  // WRITE QUEUE
  input  logic                   queue_valid,
  input  logic [75:0]            queue_entry,
  output logic                   queue_pop,

  // SCHEDULE
  input  logic [1:0]             table_busy,
  input  logic                   short_seen,
  input  logic                   stray_seen,
  input  logic                   overrun_seen,

  // TABLE WRITE BUS, [0] FOR LANES 0 AND 1, [1] FOR LANES 2 AND 3
  output logic [3:0]             table_write_valid,
  output logic [1:0][1:0]        table_write_select,
  output logic [1:0][5:0]        table_write_row,
  output logic [1:0][63:0]       table_write_data,

  // CORE STATE
  output logic [1:0][127:0][2:0] bit_loading,       // [page][tone]
  output logic                   ctrl_page,
  output logic [4:0]             ctrl_shift,
  output logic                   error_short,
  output logic                   error_stray,
  output logic                   error_overrun
);

  localparam logic [1:0] KIND_TABLE = 2'd0;
  localparam logic [1:0] KIND_LOADING = 2'd1;
  localparam logic [1:0] KIND_CTRL = 2'd2;
  localparam logic [1:0] KIND_CLEAR = 2'd3;
  localparam logic [4:0] SHIFT_RESET = 5'd12;

  // ENTRY DECODE

  logic [1:0]  entry_kind;
  logic [9:0]  entry_address;
  logic [63:0] entry_data;
  logic        table_ready;
  logic        issue_table;
  logic        apply_loading;
  logic        apply_ctrl;
  logic        apply_clear;

  assign entry_kind = queue_entry[75:74];
  assign entry_address = queue_entry[73:64];
  assign entry_data = queue_entry[63:0];

  // The queue holds its valid low in either reset, so nothing is applied then.
  // Table 0 and tables 1 to 3 are read at different times, so each waits on its own bit.
  assign table_ready = (entry_address[1:0] == 2'd0) ? ~table_busy[0] : ~table_busy[1];
  assign issue_table = queue_valid & (entry_kind == KIND_TABLE) & table_ready;
  assign apply_loading = queue_valid & (entry_kind == KIND_LOADING);
  assign apply_ctrl = queue_valid & (entry_kind == KIND_CTRL);
  assign apply_clear = queue_valid & (entry_kind == KIND_CLEAR);
  assign queue_pop = issue_table | apply_loading | apply_ctrl | apply_clear;

  // TABLE WRITE BUS

  // The address is {page, tone[6:0], table}. Lanes 0 and 1 take the word in the cycle after the
  // issue, lanes 2 and 3 one register stage further east.
  logic        first_clk;
  logic        first_valid;
  logic [1:0]  first_lane;
  logic [1:0]  first_select;
  logic [5:0]  first_row;
  logic [63:0] first_data;
  logic        second_valid;
  logic        second_lane;
  logic [1:0]  second_select;
  logic [5:0]  second_row;
  logic [63:0] second_data;

  dmap_clock_gate u_gate_bus (
    .clk       (clk),
    .enable    (issue_table),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_lane <= entry_address[7:6];
    first_select <= entry_address[1:0];
    first_row <= {entry_address[9:8], entry_address[5:2]};
    first_data <= entry_data;
  end

  always_ff @(posedge clk) begin
    second_lane <= first_lane[0];
    second_select <= first_select;
    second_row <= first_row;
    second_data <= first_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= issue_table;
      second_valid <= first_valid & first_lane[1];
    end
  end

  assign table_write_valid[0] = first_valid & (first_lane == 2'd0);
  assign table_write_valid[1] = first_valid & (first_lane == 2'd1);
  assign table_write_valid[2] = second_valid & ~second_lane;
  assign table_write_valid[3] = second_valid & second_lane;
  assign table_write_select = {second_select, first_select};
  assign table_write_row = {second_row, first_row};
  assign table_write_data = {second_data, first_data};

  // BIT LOADING

  // A word holds eight tones, code i in bits 4i+2:4i. The reset passes each word's gate.
  logic [7:0][2:0] loading_next;

  for (genvar tone = 0; tone < 8; tone++) begin : gen_loading_next
    assign loading_next[tone] = core_reset ? 3'd0 : entry_data[4 * tone +: 3];
  end

  for (genvar word = 0; word < 32; word++) begin : gen_loading_word
    localparam int PAGE = word / 16;
    localparam int FIRST_TONE = 8 * (word % 16);

    logic            word_clk;
    logic [7:0][2:0] codes;

    dmap_clock_gate u_gate_loading (
      .clk       (clk),
      .enable    ((apply_loading & (entry_address[4:0] == word)) | core_reset),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      codes <= loading_next;
    end

    assign bit_loading[PAGE][FIRST_TONE +: 8] = codes;
  end

  // CTRL

  always_ff @(posedge clk) begin
    if (core_reset | fabric_reset_core) begin
      ctrl_page <= 1'b0;
      ctrl_shift <= SHIFT_RESET;
    end else if (apply_ctrl) begin
      ctrl_page <= entry_data[0];
      ctrl_shift <= entry_data[12:8];
    end
  end

  // STREAM ERRORS

  // A fault in the cycle of the clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_short <= 1'b0;
      error_stray <= 1'b0;
      error_overrun <= 1'b0;
    end else begin
      error_short <= short_seen | (error_short & ~(apply_clear & entry_data[4]));
      error_stray <= stray_seen | (error_stray & ~(apply_clear & entry_data[5]));
      error_overrun <= overrun_seen | (error_overrun & ~(apply_clear & entry_data[6]));
    end
  end

endmodule
