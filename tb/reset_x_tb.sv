// Four-state power-up reset testbench, which fails when a control output of dmap stays unknown.
`timescale 1ns/1ps

module reset_x_tb;

  // RESETS AND RUN LENGTH
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CORE_CHECK_START = 3;      // clk edge from which llr_valid is low
  localparam int GATE_CHECK_START = 4;      // clk edge after the first one in reset
  localparam int FABRIC_CHECK_START = 1;    // hclk edge from which the AHB outputs are reset
  localparam int CYCLES_AFTER_RESET = 400;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bin_valid = 1'b0;
  logic bin_sos = 1'b0;
  logic [87:0] bin_data = '0;
  wire llr_valid;
  wire llr_sos;
  wire [79:0] llr_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready = 1'b1;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dmap dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bin_valid (bin_valid),
    .bin_sos   (bin_sos),
    .bin_data  (bin_data),
    .llr_valid (llr_valid),
    .llr_sos   (llr_sos),
    .llr_data  (llr_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .hwrite    (hwrite),
    .hready    (hready),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // The 976.5625 ps period is rounded to 976 ps on the 1 ps grid.
  always #0.488 clk = ~clk;

  initial begin
    #0.377;
    forever #1.25 hclk = ~hclk;
  end

  // EDGE COUNTS
  int clk_edges = 0;
  int hclk_edges = 0;
  int core_release_edge = -1;

  always @(posedge clk) clk_edges <= clk_edges + 1;

  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  // RESET SEQUENCE
  // Both resets are low from power-up. rst_n rises half a period after its 16th clk edge,
  // and hresetn rises just after its 4th hclk edge, as an AHB reset controller drives it.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = clk_edges;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their clock, half a period after they change.
  int llr_valid_unknown = 0;
  int llr_sos_unknown = 0;
  int hreadyout_unknown = 0;
  int hresp_unknown = 0;
  int llr_data_unknown = 0;
  int hrdata_unknown = 0;
  int scan_out_unknown = 0;
  int clk_samples = 0;
  int hclk_samples = 0;

  always @(negedge clk) begin
    if (clk_edges >= CORE_CHECK_START) begin
      clk_samples++;
      if ($isunknown(llr_valid)) begin
        llr_valid_unknown++;
        if (llr_valid_unknown == 1)
          $display("reset_x: llr_valid is %b after clk edge %0d", llr_valid, clk_edges);
      end
      if ($isunknown(llr_sos)) begin
        llr_sos_unknown++;
        if (llr_sos_unknown == 1)
          $display("reset_x: llr_sos is %b after clk edge %0d", llr_sos, clk_edges);
      end
      if ($isunknown(llr_data))
        llr_data_unknown++;
      if ($isunknown(scan_out))
        scan_out_unknown++;
    end
  end

  always @(negedge hclk) begin
    if (hclk_edges >= FABRIC_CHECK_START) begin
      hclk_samples++;
      if ($isunknown(hreadyout)) begin
        hreadyout_unknown++;
        if (hreadyout_unknown == 1)
          $display("reset_x: hreadyout is %b after hclk edge %0d", hreadyout, hclk_edges);
      end
      if ($isunknown(hresp)) begin
        hresp_unknown++;
        if (hresp_unknown == 1)
          $display("reset_x: hresp is %b after hclk edge %0d", hresp, hclk_edges);
      end
      if ($isunknown(hrdata))
        hrdata_unknown++;
    end
  end

  // CLOCK GATES
  // Every gate model counts itself and the rising edges of its clock at which its enable is
  // unknown. The check starts one edge after the synchronised reset first clocks the design,
  // because gates in front of flip-flops without a reset take their enables from registers
  // cleared at that edge.
  int gates;
  int gate_unknown_edges;
  logic gates_checked = 1'b0;

  initial begin
    repeat (GATE_CHECK_START - 1) @(posedge clk);
    @(negedge clk);
    gates_checked = 1'b1;
  end

  // RESULT
  function automatic void report(input string name, input string clock, input int start,
                                 input int count, input string unit, input int unknown,
                                 input string role);
    $display("  %-10s %-5s from edge %0d  %4d %-8s %5d unknown  %s", name, clock, start, count,
             unit, unknown, role);
  endfunction

  initial begin
    wait (core_release_edge >= 0);
    repeat (CYCLES_AFTER_RESET) @(posedge clk);
    @(negedge clk);
    #0.001;
    $display("reset_x: rst_n low for %0d clk edges, released after edge %0d",
             CORE_RESET_CYCLES, core_release_edge);
    $display("reset_x: hresetn low for %0d hclk edges, released after edge %0d",
             FABRIC_RESET_CYCLES, FABRIC_RESET_CYCLES);
    $display("reset_x: bin_valid low and AHB idle, %0d clk cycles after the release",
             CYCLES_AFTER_RESET);
    report("llr_valid", "clk", CORE_CHECK_START, clk_samples, "samples", llr_valid_unknown, "control");
    report("llr_sos", "clk", CORE_CHECK_START, clk_samples, "samples", llr_sos_unknown, "control");
    report("hreadyout", "hclk", FABRIC_CHECK_START, hclk_samples, "samples", hreadyout_unknown, "control");
    report("hresp", "hclk", FABRIC_CHECK_START, hclk_samples, "samples", hresp_unknown, "control");
    report("enables", "both", GATE_CHECK_START, gates, "gates", gate_unknown_edges, "clock gates");
    report("llr_data", "clk", CORE_CHECK_START, clk_samples, "samples", llr_data_unknown, "data, reported only");
    report("hrdata", "hclk", FABRIC_CHECK_START, hclk_samples, "samples", hrdata_unknown, "data, reported only");
    report("scan_out", "clk", CORE_CHECK_START, clk_samples, "samples", scan_out_unknown, "test, reported only");

    if (llr_valid_unknown + llr_sos_unknown + hreadyout_unknown + hresp_unknown > 0)
      $display("reset_x: FAIL, a control output is unknown after reset");
    if (gate_unknown_edges > 0)
      $display("reset_x: FAIL, a clock gate enable is unknown after reset");
    if (llr_valid_unknown + llr_sos_unknown + hreadyout_unknown + hresp_unknown + gate_unknown_edges > 0)
      $fatal(1, "unknown after reset");

    $display("reset_x: PASS");
    $finish;
  end

endmodule
