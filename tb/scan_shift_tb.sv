// Scan shift testbench for a gate-level netlist of dmap.
`timescale 1ns/1ps

module scan_shift_tb;

  // SHIFT MODE
  localparam int CHAINS = 16;
  localparam int FABRIC_CHAIN = 15;
  localparam int MAX_LENGTH = 16384;
  localparam int CHECKED_BITS = 512;
  localparam realtime PERIOD = 10.0;
  localparam realtime FABRIC_OFFSET = 3.0;  // hclk runs apart from clk

  // PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire llr_valid;
  wire llr_sos;
  wire [79:0] llr_data;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  dmap dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bin_valid (1'b0),
    .bin_sos   (1'b0),
    .bin_data  (88'd0),
    .llr_valid (llr_valid),
    .llr_sos   (llr_sos),
    .llr_data  (llr_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (16'd0),
    .htrans    (2'd0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // EXPECTED CHAINS
  // The chain file is written from the netlist before simulation. A chain missing from it
  // fails here.
  int length [CHAINS];
  int inversions [CHAINS];
  bit known [CHAINS];
  int cycles;

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    int longest;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan shift: no +chains= file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan shift: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversions) == 3) begin
      if (chain >= 0 && chain < CHAINS && chain_length >= 0 && chain_length <= MAX_LENGTH) begin
        length[chain] = chain_length;
        inversions[chain] = chain_inversions;
        known[chain] = 1'b1;
      end
    end
    $fclose(file);
    $display("scan shift: lengths and inversions traced from the netlist into %s", path);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (known[i] && length[i] > longest) begin
        longest = length[i];
      end
    end
    cycles = longest + CHECKED_BITS;
  end

  // CLOCKS
  initial begin
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2 + FABRIC_OFFSET);
    forever begin
      hclk = 1'b1;
      #(PERIOD / 2);
      hclk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // SHIFT AND COMPARE
  // Each chain is fed and sampled at the falling edge of its own clock. After r rising edges
  // scan_out must show bit r - length of the sequence sent, inverted when the chain has an
  // odd number of inversions. Flip-flops start unknown, so a chain longer than expected
  // shows X at the first compare.
  int edges [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_seen [CHAINS];
  bit done [CHAINS];

  for (genvar i = 0; i < CHAINS; i++) begin : gen_chain
    wire chain_clock = (i == FABRIC_CHAIN) ? hclk : clk;
    bit sent [MAX_LENGTH + CHECKED_BITS + 1];
    logic [31:0] random = 32'h9e37_79b9 * (i + 1);

    initial begin
      sent[0] = random[0];
      scan_in[i] = random[0];
    end

    always @(negedge chain_clock) begin : shift
      logic expected;
      logic seen;

      if (!done[i]) begin
        edges[i]++;

        if (known[i] && edges[i] >= length[i]) begin
          expected = sent[edges[i] - length[i]] ^ (inversions[i] % 2 == 1);
          seen = scan_out[i];
          if (seen === expected) begin
            checked[i]++;
          end else begin
            if (errors[i] == 0) begin
              first_error[i] = edges[i] - length[i];
              first_seen[i] = seen;
            end
            errors[i]++;
          end
        end

        if (edges[i] >= cycles) begin
          done[i] = 1'b1;
        end else begin
          random = {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
          sent[edges[i]] = random[0];
          scan_in[i] = random[0];
        end
      end
    end
  end

  // REPORT
  initial begin
    int failed;

    wait (cycles > 0);
    for (int i = 0; i < CHAINS; i++) begin
      wait (done[i]);
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!known[i]) begin
        $display("chain %2d  length    -  inversions    -  FAIL (no length traced from scan_in[%0d] to scan_out[%0d])", i, i, i);
        failed++;
      end else if (errors[i] > 0) begin
        $display("chain %2d  length %4d  inversions %4d  FAIL (%0d of %0d bits wrong, first is bit %0d, scan_out was %b)",
                 i, length[i], inversions[i], errors[i], errors[i] + checked[i], first_error[i], first_seen[i]);
        failed++;
      end else begin
        $display("chain %2d  length %4d  inversions %4d  pass (%0d bits)", i, length[i], inversions[i], checked[i]);
      end
    end

    if (failed > 0) begin
      $display("scan shift: FAIL (%0d of %0d chains)", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS (%0d chains, %0d shift cycles)", CHAINS, cycles);
    $finish;
  end

endmodule
