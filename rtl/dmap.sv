// Soft demapper for one wavelength: 128 bins in, four LLRs per tone out, tables over AHB-Lite.
module dmap #(
  parameter int LLR_CANDIDATES = 6
) (
  // CORE CLOCK AND BINS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic        bin_sos,
  input  logic [87:0] bin_data,

  // LLRS
  output logic        llr_valid,
  output logic        llr_sos,
  output logic [79:0] llr_data,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,        // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // The chains are stitched in the netlist, so the RTL ties their outputs low.
  assign scan_out = 16'd0;

  // RESETS

  logic core_reset;
  logic fabric_reset_core;
  logic core_reset_fabric;

  dmap_reset_sync u_reset_sync_core (
    .clk       (clk),
    .test_mode (test_mode),
    .reset_n   (rst_n),
    .reset     (core_reset)
  );

  // The hresetn port carries the AHB input delay, which leaves no room in a one-period
  // crossing bound, so its copy into clk starts from an hclk register.
  logic hresetn_registered;

  always_ff @(posedge hclk) begin
    hresetn_registered <= hresetn;
  end

  dmap_reset_sync u_reset_sync_fabric_core (
    .clk       (clk),
    .test_mode (test_mode),
    .reset_n   (hresetn_registered),
    .reset     (fabric_reset_core)
  );

  dmap_reset_sync u_reset_sync_core_fabric (
    .clk       (hclk),
    .test_mode (test_mode),
    .reset_n   (rst_n),
    .reset     (core_reset_fabric)
  );

  // FABRIC SIDE

  logic        queue_push;
  logic [75:0] queue_push_entry;
  logic        queue_full;
  logic        queue_empty;
  logic        queue_valid;
  logic [75:0] queue_entry;
  logic        queue_pop;
  logic        page_in_use;
  logic        error_short;
  logic        error_stray;
  logic        error_overrun;

  dmap_ahb #(
    .LLR_CANDIDATES (LLR_CANDIDATES)
  ) u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .queue_push        (queue_push),
    .queue_push_entry  (queue_push_entry),
    .queue_full        (queue_full),
    .queue_empty       (queue_empty),
    .page_in_use       (page_in_use),
    .error_short       (error_short),
    .error_stray       (error_stray),
    .error_overrun     (error_overrun),
    .core_reset_fabric (core_reset_fabric)
  );

  dmap_write_queue u_write_queue (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_reset_fabric (core_reset_fabric),
    .queue_push        (queue_push),
    .queue_push_entry  (queue_push_entry),
    .queue_full        (queue_full),
    .queue_empty       (queue_empty),
    .clk               (clk),
    .core_reset        (core_reset),
    .fabric_reset_core (fabric_reset_core),
    .queue_valid       (queue_valid),
    .queue_entry       (queue_entry),
    .queue_pop         (queue_pop),
    .scan_en           (scan_en)
  );

  // CONTROL

  logic                   beat_write;
  logic                   beat_page;
  logic [4:0]             beat_index;
  logic                   edge_read;
  logic                   read_page;
  logic                   group_valid;
  logic                   group_chain;
  logic [3:0]             group_step;
  logic                   group_page;
  logic [4:0]             group_shift;
  logic                   ctrl_page;
  logic [4:0]             ctrl_shift;
  logic [1:0]             table_busy;
  logic                   short_seen;
  logic                   stray_seen;
  logic                   overrun_seen;
  logic [3:0]             table_write_valid;
  logic [1:0][1:0]        table_write_select;
  logic [1:0][5:0]        table_write_row;
  logic [1:0][63:0]       table_write_data;
  logic [1:0][127:0][2:0] bit_loading;

  dmap_schedule u_schedule (
    .clk          (clk),
    .core_reset   (core_reset),
    .bin_valid    (bin_valid),
    .bin_sos      (bin_sos),
    .beat_write   (beat_write),
    .beat_page    (beat_page),
    .beat_index   (beat_index),
    .edge_read    (edge_read),
    .read_page    (read_page),
    .group_valid  (group_valid),
    .group_chain  (group_chain),
    .group_step   (group_step),
    .group_page   (group_page),
    .group_shift  (group_shift),
    .ctrl_page    (ctrl_page),
    .ctrl_shift   (ctrl_shift),
    .table_busy   (table_busy),
    .page_in_use  (page_in_use),
    .short_seen   (short_seen),
    .stray_seen   (stray_seen),
    .overrun_seen (overrun_seen)
  );

  dmap_table_writer u_table_writer (
    .clk                (clk),
    .core_reset         (core_reset),
    .fabric_reset_core  (fabric_reset_core),
    .scan_en            (scan_en),
    .queue_valid        (queue_valid),
    .queue_entry        (queue_entry),
    .queue_pop          (queue_pop),
    .table_busy         (table_busy),
    .short_seen         (short_seen),
    .stray_seen         (stray_seen),
    .overrun_seen       (overrun_seen),
    .table_write_valid  (table_write_valid),
    .table_write_select (table_write_select),
    .table_write_row    (table_write_row),
    .table_write_data   (table_write_data),
    .bit_loading        (bit_loading),
    .ctrl_page          (ctrl_page),
    .ctrl_shift         (ctrl_shift),
    .error_short        (error_short),
    .error_stray        (error_stray),
    .error_overrun      (error_overrun)
  );

  // INPUT REORDER

  logic [3:0][21:0] sample_y;
  logic [3:0][21:0] sample_u;
  logic [3:0][21:0] sample_l;
  logic [3:0][2:0]  loading_y;
  logic [3:0][2:0]  loading_u;
  logic [3:0][2:0]  loading_l;

  dmap_in_reorder u_in_reorder (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .beat_write  (beat_write),
    .beat_page   (beat_page),
    .beat_index  (beat_index),
    .edge_read   (edge_read),
    .read_page   (read_page),
    .group_valid (group_valid),
    .group_chain (group_chain),
    .group_step  (group_step),
    .group_page  (group_page),
    .bit_loading (bit_loading),
    .sample_y    (sample_y),
    .sample_u    (sample_u),
    .sample_l    (sample_l),
    .loading_y   (loading_y),
    .loading_u   (loading_u),
    .loading_l   (loading_l)
  );

  // LANES

  // Every lane runs the same schedule, so lane 3, the nearest to the output buffer, gives the
  // group of the LLRs, and the other lanes' copies go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       lane_llr_valid;
  logic [3:0]       lane_llr_chain;
  logic [3:0][3:0]  lane_llr_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][19:0] lane_llr_tone;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    dmap_lane #(
      .LLR_CANDIDATES (LLR_CANDIDATES),
      .LANE           (lane)
    ) u_lane (
      .clk                (clk),
      .core_reset         (core_reset),
      .scan_en            (scan_en),
      .group_valid        (group_valid),
      .group_chain        (group_chain),
      .group_step         (group_step),
      .group_page         (group_page),
      .group_shift        (group_shift),
      .sample_y           (sample_y[lane]),
      .sample_u           (sample_u[lane]),
      .sample_l           (sample_l[lane]),
      .loading_y          (loading_y[lane]),
      .loading_u          (loading_u[lane]),
      .loading_l          (loading_l[lane]),
      .table_write_valid  (table_write_valid[lane]),
      .table_write_select (table_write_select[lane / 2]),
      .table_write_row    (table_write_row[lane / 2]),
      .table_write_data   (table_write_data[lane / 2]),
      .llr_valid          (lane_llr_valid[lane]),
      .llr_chain          (lane_llr_chain[lane]),
      .llr_step           (lane_llr_step[lane]),
      .llr_tone           (lane_llr_tone[lane])
    );
  end

  // OUTPUT REORDER

  dmap_out_reorder u_out_reorder (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .lane_valid (lane_llr_valid[3]),
    .lane_chain (lane_llr_chain[3]),
    .lane_step  (lane_llr_step[3]),
    .lane_tone  (lane_llr_tone),
    .llr_valid  (llr_valid),
    .llr_sos    (llr_sos),
    .llr_data   (llr_data)
  );

endmodule
