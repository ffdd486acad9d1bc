// AHB-Lite slave for the tables, the bit loading and the control registers.
module dmap_ahb #(
  parameter int LLR_CANDIDATES = 9
) (
  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,               // bit 0 (SEQ, BUSY) changes nothing here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // WRITE QUEUE
  output logic        queue_push,
  output logic [75:0] queue_push_entry,
  input  logic        queue_full,           // after this cycle's push
  input  logic        queue_empty,          // after this cycle's push

  // CORE STATUS
  input  logic        page_in_use,          // clk domain
  input  logic        error_short,          // clk domain
  input  logic        error_stray,          // clk domain
  input  logic        error_overrun,        // clk domain
  input  logic        core_reset_fabric
);

  localparam logic [1:0] KIND_TABLE = 2'd0;
  localparam logic [1:0] KIND_CTRL = 2'd2;
  localparam logic [1:0] KIND_CLEAR = 2'd3;
  localparam logic [31:0] ID_VALUE = {24'h444D01, 8'(LLR_CANDIDATES)};
  localparam logic [4:0] SHIFT_RESET = 5'd12;

  // ADDRESS DECODE

  logic        accept;
  logic        select_table;
  logic        select_loading;
  logic        select_ctrl;
  logic        select_status;
  logic        select_clear;
  logic        select_id;
  logic        core_side;
  logic        mapped;
  logic        size_error;
  logic        write_error;
  logic        access_error;
  logic        queued;
  logic        staged;
  logic [1:0]  address_kind;
  logic [9:0]  entry_address;

  assign accept = hsel & hready & htrans[1];

  assign select_table = haddr[15:13] == 3'b000;
  assign select_loading = haddr[15:7] == 9'h040;
  assign select_ctrl = haddr[15:2] == 14'h0C00;
  assign select_status = haddr[15:2] == 14'h0C01;
  assign select_clear = haddr[15:2] == 14'h0C02;
  assign select_id = haddr[15:2] == 14'h0C03;

  assign core_side = select_table | select_loading | select_ctrl | select_clear;
  assign mapped = core_side | select_status | select_id;

  assign size_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  assign write_error = hwrite & (~core_side | core_reset_fabric);
  assign access_error = size_error | ~mapped | write_error;

  // Even table words stop in the staging register, every other write is queued.
  assign staged = hwrite & select_table & ~haddr[2];
  assign queued = hwrite & core_side & ~staged;

  assign address_kind[1] = select_ctrl | select_clear;
  assign address_kind[0] = select_loading | select_clear;

  always_comb begin
    if (select_table)
      entry_address = haddr[12:3];
    else if (select_loading)
      entry_address = {5'b00000, haddr[6:2]};
    else
      entry_address = 10'd0;
  end

  // DATA PHASE

  logic        data_write;     // queued write
  logic        data_stage;     // even table word
  logic [1:0]  data_kind;
  logic [9:0]  data_address;
  logic [31:0] staging;
  logic [31:0] read_data;

  assign queue_push = data_write & hreadyout;

  assign queue_push_entry[75:74] = data_kind;
  assign queue_push_entry[73:64] = data_address;
  assign queue_push_entry[63:32] = (data_kind == KIND_TABLE) ? hwdata : 32'd0;
  assign queue_push_entry[31:0] = (data_kind == KIND_TABLE) ? staging : hwdata;

  always_ff @(posedge hclk) begin
    if (accept & hreadyout) begin
      data_kind <= address_kind;
      data_address <= entry_address;
    end
  end

  always_ff @(posedge hclk) begin
    if (data_stage)
      staging <= hwdata;
  end

  // RESPONSE

  // The response flip-flops take the decode of the address phase directly, so a wait state
  // or an ERROR starts in the first data-phase cycle. A low hreadyout is either a wait for
  // queue room (hresp low) or the first ERROR cycle (hresp high).
  always_ff @(posedge hclk) begin
    if (~hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      data_write <= 1'b0;
      data_stage <= 1'b0;
    end else if (~hreadyout) begin
      hreadyout <= hresp | ~queue_full;
    end else if (accept & access_error) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
      hrdata <= 32'd0;
      data_write <= 1'b0;
      data_stage <= 1'b0;
    end else if (accept) begin
      hreadyout <= ~(queued & queue_full);
      hresp <= 1'b0;
      hrdata <= read_data;
      data_write <= queued;
      data_stage <= staged;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      data_write <= 1'b0;
      data_stage <= 1'b0;
    end
  end

  // CTRL COPY

  logic       ctrl_write;
  logic       ctrl_page;
  logic [4:0] ctrl_shift;
  logic       ctrl_page_next;
  logic [4:0] ctrl_shift_next;

  assign ctrl_write = queue_push & (data_kind == KIND_CTRL);

  // Reads see the value after this edge, so a read straight after a write returns it.
  always_comb begin
    if (~hresetn | core_reset_fabric) begin
      ctrl_page_next = 1'b0;
      ctrl_shift_next = SHIFT_RESET;
    end else if (ctrl_write) begin
      ctrl_page_next = hwdata[0];
      ctrl_shift_next = hwdata[12:8];
    end else begin
      ctrl_page_next = ctrl_page;
      ctrl_shift_next = ctrl_shift;
    end
  end

  always_ff @(posedge hclk) begin
    ctrl_page <= ctrl_page_next;
    ctrl_shift <= ctrl_shift_next;
  end

  // STATUS

  logic       clear_write;
  logic       lost;
  logic       lost_next;
  logic [3:0] status_sync;     // overrun, stray, short, page

  dmap_sync #(
    .WIDTH (4)
  ) u_sync_status (
    .clk      (hclk),
    .data_in  ({error_overrun, error_stray, error_short, page_in_use}),
    .data_out (status_sync)
  );

  assign clear_write = queue_push & (data_kind == KIND_CLEAR);

  always_comb begin
    if (~hresetn)
      lost_next = 1'b0;
    else if (core_reset_fabric)
      lost_next = 1'b1;
    else if (clear_write & hwdata[3])
      lost_next = 1'b0;
    else
      lost_next = lost;
  end

  always_ff @(posedge hclk) begin
    lost <= lost_next;
  end

  // READ DATA

  always_comb begin
    if (hwrite)
      read_data = 32'd0;
    else if (select_ctrl)
      read_data = {19'd0, ctrl_shift_next, 7'd0, ctrl_page_next};
    else if (select_status)
      read_data = {25'd0, status_sync[3:1], lost_next, core_reset_fabric, queue_empty, status_sync[0]};
    else if (select_id)
      read_data = ID_VALUE;
    else
      read_data = 32'd0;
  end

endmodule
