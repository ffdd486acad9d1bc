diff -ruN a/model/dmap_model.py b/model/dmap_model.py
--- a/model/dmap_model.py
+++ b/model/dmap_model.py
@@ -275,7 +275,7 @@
     return (distance_i * distance_i + distance_q * distance_q) >> exponent
 
 
-def tone_llrs(code, corrected, decision, centroids, candidates, llr_shift):
+def tone_llrs(code, corrected, decision, centroids, candidates, llr_shift, llr_sign=0):
     fields = [0, 0, 0, 0]
     carried = CARRIED_FIELDS[loading_format(code)]
     if not carried:
@@ -296,9 +296,11 @@
             if key not in nearest or distance < nearest[key]:
                 nearest[key] = distance
 
+    # LLR_SIGN negates after the clamp, which is not the same as swapping D1 and D0
     for f in carried:
         difference = nearest[(f, 1)] - nearest[(f, 0)]
-        fields[f] = clamp(difference >> llr_shift, -LLR_LIMIT, LLR_LIMIT)
+        llr = clamp(difference >> llr_shift, -LLR_LIMIT, LLR_LIMIT)
+        fields[f] = -llr if llr_sign else llr
     return fields
 
 
@@ -327,7 +329,7 @@
     return tentative[tone + 1]
 
 
-def demap_symbol(samples, codes, kernels, centroids, candidates, llr_shift):
+def demap_symbol(samples, codes, kernels, centroids, candidates, llr_shift, llr_sign=0):
     tentative = [tentative_decision(samples[t], codes[t]) for t in range(TONES)]
     final = [None] * TONES
     estimates = [None] * TONES
@@ -339,7 +341,7 @@
         upper = upper_neighbour(t, tentative)
         estimates[t] = estimate(samples[t], kernels[t], lower, upper)
         final[t] = final_decision(estimates[t].corrected, codes[t])
-        llrs[t] = tone_llrs(codes[t], estimates[t].corrected, final[t], centroids[t], candidates, llr_shift)
+        llrs[t] = tone_llrs(codes[t], estimates[t].corrected, final[t], centroids[t], candidates, llr_shift, llr_sign)
 
     return SymbolResult(list(codes), llrs, tentative, final, estimates)
 
@@ -504,8 +506,8 @@
     return writes
 
 
-def ctrl_value(page, llr_shift):
-    return (page & 1) | (llr_shift & 31) << 8
+def ctrl_value(page, llr_shift, llr_sign=0):
+    return (page & 1) | (llr_sign & 1) << 1 | (llr_shift & 31) << 8
 
 
 def error_clear_value(short=False, stray=False, overrun=False):
@@ -513,7 +515,7 @@
 
 
 def identity(candidates):
-    return 0x444D0100 | candidates
+    return 0x444D0200 | candidates
 
 
 # CORE STATE
@@ -530,6 +532,10 @@
         return self.ctrl & 1
 
     @property
+    def llr_sign(self):
+        return (self.ctrl >> 1) & 1
+
+    @property
     def llr_shift(self):
         return (self.ctrl >> 8) & 31
 
@@ -548,7 +554,7 @@
             for i in range(8):
                 self.loading[access.page][8 * access.group + i] = (hwdata >> (4 * i)) & 7
         elif access.region == "ctrl":
-            self.ctrl = hwdata & 0x1F01
+            self.ctrl = hwdata & 0x1F03
         else:
             cleared = (hwdata >> 4) & 7
         return access, cleared
@@ -692,6 +698,7 @@
     faults: list
     pages: list
     shifts: list
+    signs: list
     latencies: list
     symbols: list
     windows: list
@@ -713,6 +720,7 @@
     status = 0
     pages = [None] * len(accepted)
     shifts = [None] * len(accepted)
+    signs = [None] * len(accepted)
     results = [None] * len(accepted)
     beats = []
     for cycle, kind, index in timeline:
@@ -734,9 +742,11 @@
                 [centroids for _, centroids in tables],
                 candidates,
                 state.llr_shift,
+                state.llr_sign,
             )
             pages[index] = page
             shifts[index] = state.llr_shift
+            signs[index] = state.llr_sign
             results[index] = result
             for n, data in enumerate(output_beats(result.llrs)):
                 beats.append((symbol.start + OUTPUT_DELAY + n, int(n == 0), data))
@@ -744,4 +754,4 @@
     windows = check_event_timing(events, accepted, faults, pages)
     latencies = [symbol.start + OUTPUT_DELAY - symbol.opened for symbol in accepted]
     beats.sort()
-    return CaseResult(beats, status, accepted, dropped, faults, pages, shifts, latencies, results, windows)
+    return CaseResult(beats, status, accepted, dropped, faults, pages, shifts, signs, latencies, results, windows)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -331,8 +331,8 @@
         self.idle_until(cycle)
         self.writes([(haddr, hwdata)], cycle)
 
-    def set_ctrl(self, page, llr_shift, spare=0):
-        value = model.ctrl_value(page, llr_shift) | spare
+    def set_ctrl(self, page, llr_shift, spare=0, llr_sign=0):
+        value = model.ctrl_value(page, llr_shift, llr_sign) | spare
         self.register_event(model.CTRL_ADDRESS, value, max(self.starts(), default=-100))
         self.open_after(self.settled() + 1)
 
@@ -516,7 +516,7 @@
     for phase, llr_shift in enumerate(shifts):
         page = phase % 2
         if phase:
-            # prepare the page not in use, then flip with junk in the unused CTRL bits
+            # prepare the page not in use, then flip with junk in CTRL's other bits, LLR_SIGN among them
             cycle = builder.cycle
             if phase >= 2:
                 spare = [rng.getrandbits(32) for _ in range(16)]
@@ -541,6 +541,30 @@
     return builder
 
 
+def llr_sign():
+    builder = CaseBuilder(707)
+    builder.program_realistic_page(0)
+    builder.program_realistic_page(1)
+    builder.writes([(model.CTRL_ADDRESS, model.ctrl_value(0, 12))])
+
+    # LLR_SIGN alone both ways, then with the page and LLR_SHIFT, the pages' loadings differing
+    plan = (
+        (0, 12, 0, 2),
+        (0, 12, 1, 2),
+        (0, 12, 0, 2),
+        (1, 10, 1, 2),
+        (1, 10, 0, 2),
+        (1, 10, 1, 2),
+        (0, 12, 1, 2),
+    )
+    for phase, (page, llr_shift, sign, count) in enumerate(plan):
+        if phase:
+            builder.set_ctrl(page, llr_shift, llr_sign=sign)
+        for _ in range(count):
+            builder.realistic_symbol(page)
+    return builder
+
+
 BUILDERS = {
     "workload": workload,
     "idle_positions": idle_positions,
@@ -548,6 +572,7 @@
     "stream_errors": stream_errors,
     "pages": pages,
     "corners": corners,
+    "llr_sign": llr_sign,
 }
 
 EXPECTED_STATUS = {
@@ -557,6 +582,7 @@
     "stream_errors": model.SHORT | model.STRAY,
     "pages": 0,
     "corners": 0,
+    "llr_sign": 0,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -58,6 +58,18 @@
 check("shift 31 gives 0 or -1", model.tone_llrs(4, point.corrected, decision, nominal, 9, 31), [0, -1, -1, 0])
 check("off tone", model.tone_llrs(0, point.corrected, (0, 0), nominal, 9, 0), [0, 0, 0, 0])
 
+# LLR SIGN
+
+check("negated, shift 16", model.tone_llrs(4, point.corrected, decision, nominal, 9, 16, 1), [-4, 1, 1, -1])
+check("negated at the clamp", model.tone_llrs(4, point.corrected, decision, nominal, 6, 12, 1), [-15, 15, 15, -15])
+check("negated off tone", model.tone_llrs(0, point.corrected, (0, 0), nominal, 9, 0, 1), [0, 0, 0, 0])
+
+# The floor shift makes -1 of any small negative difference, so negation gives 1 where a
+# swap of D1 and D0 would give 0.
+check("negated, not swapped", model.tone_llrs(4, point.corrected, decision, nominal, 9, 31, 1), [0, 1, 1, 0])
+bpsk = model.estimate((-model.AMPLITUDE, 0), zero_kernel, (0, 0), (0, 0)).corrected
+check("BPSK carries one field", model.tone_llrs(1, bpsk, (-1, 0), nominal, 9, 14, 1), [4, 0, 0, 0])
+
 # CENTROIDS
 
 check("centroid index (3, -1)", model.centroid_index(3, -1), 7)
@@ -173,7 +185,8 @@
 check("unmapped gap", model.decode_address(0x2080).region, "unmapped")
 check("misaligned", model.decode_address(0x3002).region, "misaligned")
 check("byte size", model.decode_address(0x3000, hsize=0).region, "misaligned")
-check("ID for 9", model.identity(9), 0x444D0109)
+check("ID for 9", model.identity(9), 0x444D0209)
+check("CTRL value", model.ctrl_value(1, 12, 1), 0x0C03)
 
 state = model.CoreState()
 state.write(0x2064, 0xFFFFFFFF)
@@ -182,8 +195,9 @@
 state.write(0x18AC, 0x22222222)
 check("odd word commits the last even word", state.rows[(1, 69, 1)], 0x2222222211111111)
 state.write(0x3000, 0xFFFFFFFF)
-check("CTRL fields", (state.page, state.llr_shift), (1, 31))
-check("CTRL reset", model.CoreState().llr_shift, 12)
+check("CTRL fields", (state.page, state.llr_sign, state.llr_shift), (1, 1, 31))
+check("CTRL read-back", state.ctrl, 0x1F03)
+check("CTRL reset", (model.CoreState().llr_shift, model.CoreState().llr_sign), (12, 0))
 
 # STREAM SCHEDULE
 
diff -ruN a/tb/dmap_sign_capture_tb.sv b/tb/dmap_sign_capture_tb.sv
--- a/tb/dmap_sign_capture_tb.sv
+++ b/tb/dmap_sign_capture_tb.sv
@@ -0,0 +1,399 @@
+// Capture of LLR_SIGN at a symbol's start, with the core's CTRL apply placed around it.
+`timescale 1ns/1ps
+
+module dmap_sign_capture_tb;
+
+  localparam int BEATS = 32;
+  localparam int TONES = 128;
+  localparam logic [15:0] CTRL_ADDRESS = 16'h3000;
+  localparam logic [15:0] STATUS_ADDRESS = 16'h3004;
+  localparam logic [15:0] BIT_LOADING_ADDRESS = 16'h2000;
+  localparam logic [31:0] CTRL_PLAIN = 32'h0000_0a00;   // page 0, LLR_SHIFT 10
+  localparam logic [31:0] CTRL_SIGN = 32'h0000_0002;
+  localparam int OFFSET_LIMIT = 5;                      // applies aimed at T_k-5 to T_k+5
+
+  // PORTS
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic bin_valid = 1'b0;
+  logic bin_sos = 1'b0;
+  logic [87:0] bin_data = '0;
+  wire llr_valid;
+  wire llr_sos;
+  wire [79:0] llr_data;
+  logic hclk = 1'b0;
+  logic hresetn = 1'b0;
+  logic hsel = 1'b0;
+  logic hwrite = 1'b0;
+  logic hready = 1'b1;
+  logic [15:0] haddr = '0;
+  logic [1:0] htrans = 2'b00;
+  logic [2:0] hsize = 3'b010;
+  logic [31:0] hwdata = '0;
+  wire hreadyout;
+  wire hresp;
+  wire [31:0] hrdata;
+  logic scan_en = 1'b0;
+  logic test_mode = 1'b0;
+  logic [15:0] scan_in = '0;
+  wire [15:0] scan_out;
+
+  dmap dut (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .bin_valid (bin_valid),
+    .bin_sos   (bin_sos),
+    .bin_data  (bin_data),
+    .llr_valid (llr_valid),
+    .llr_sos   (llr_sos),
+    .llr_data  (llr_data),
+    .hclk      (hclk),
+    .hresetn   (hresetn),
+    .hsel      (hsel),
+    .hwrite    (hwrite),
+    .hready    (hready),
+    .haddr     (haddr),
+    .htrans    (htrans),
+    .hsize     (hsize),
+    .hwdata    (hwdata),
+    .hreadyout (hreadyout),
+    .hresp     (hresp),
+    .hrdata    (hrdata),
+    .scan_en   (scan_en),
+    .test_mode (test_mode),
+    .scan_in   (scan_in),
+    .scan_out  (scan_out)
+  );
+
+  // CLOCKS
+  always #0.488 clk = ~clk;
+
+  initial begin
+    #0.377;
+    forever #1.25 hclk = ~hclk;
+  end
+
+  // A cycle is counted at the rising edge that starts it, and every probe and port is read
+  // or driven at the falling edge inside it.
+  int cycle = 0;
+
+  always @(posedge clk) cycle <= cycle + 1;
+
+  int failures = 0;
+
+  function automatic void fail(input string text);
+    failures++;
+    $display("sign_capture: FAIL, %s", text);
+  endfunction
+
+  // RANDOM NUMBERS
+  int unsigned random_state = 32'h6b8b_4567;
+
+  function automatic int unsigned random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  // CORE PROBES
+  // Read only. A CTRL entry applied in cycle A is in the core's copy from cycle A + 1, and the
+  // schedule takes that copy at the end of the start cycle T_k.
+  int apply_cycle = -1;
+  int start_cycles [$];
+
+  always @(negedge clk) begin
+    if (dut.u_table_writer.apply_ctrl)
+      apply_cycle = cycle;
+    if (dut.u_schedule.symbol_start)
+      start_cycles.push_back(cycle);
+  end
+
+  // STREAM
+  // Every symbol carries the same bins, so its LLRs differ only by LLR_SIGN.
+  logic [87:0] symbol_beats [0:BEATS-1];
+  int first_beats [$];
+
+  always @(negedge clk) begin
+    bin_valid = 1'b0;
+    bin_sos = 1'b0;
+    bin_data = '0;
+    if (first_beats.size() > 0 && cycle >= first_beats[0] && cycle < first_beats[0] + BEATS) begin
+      bin_valid = 1'b1;
+      bin_sos = cycle == first_beats[0];
+      bin_data = symbol_beats[cycle - first_beats[0]];
+      if (cycle == first_beats[0] + BEATS - 1)
+        void'(first_beats.pop_front());
+    end
+  end
+
+  // OUTPUT
+  logic [79:0] received [0:63][0:BEATS-1];
+  int received_count = 0;
+  int received_beat = 0;
+
+  always @(negedge clk) begin
+    if (llr_valid) begin
+      if (llr_sos) begin
+        received_count++;
+        received_beat = 0;
+      end
+      if (received_count > 0 && received_count <= 64 && received_beat < BEATS)
+        received[received_count - 1][received_beat] = llr_data;
+      received_beat++;
+    end
+  end
+
+  // AHB-LITE
+  // One transfer at a time, the address phase from a falling edge of hclk.
+  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
+                              output logic [31:0] read_data);
+    @(negedge hclk);
+    hsel = 1'b1;
+    htrans = 2'b10;
+    hwrite = write;
+    haddr = address;
+    @(negedge hclk);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    hwdata = data;
+    while (!hreadyout)
+      @(negedge hclk);
+    if (hresp)
+      fail($sformatf("ERROR response at 0x%04h", address));
+    read_data = hrdata;
+    @(posedge hclk);
+  endtask
+
+  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] ignored;
+    ahb_transfer(1'b1, address, data, ignored);
+  endtask
+
+  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
+    ahb_transfer(1'b0, address, 32'h0, data);
+  endtask
+
+  task automatic wait_queue_empty();
+    logic [31:0] status;
+    status = 32'h0;
+    for (int poll = 0; poll < 200 && !status[1]; poll++)
+      ahb_read(STATUS_ADDRESS, status);
+    if (!status[1])
+      fail("the write queue never emptied");
+  endtask
+
+  // TABLES AND BINS
+  // Page 0 only. Codes 0 to 4 in turn, so every lane has tones that carry each field and
+  // tones that carry none. Zero kernels, and centroid exponents from 2 to 6 to spread the LLRs.
+  task automatic program_page();
+    logic [31:0] word;
+    logic [191:0] centroids;
+    logic [11:0] centroid;
+    for (int group = 0; group < 16; group++) begin
+      word = 32'h0;
+      for (int index = 0; index < 8; index++)
+        word[4 * index +: 3] = 3'((8 * group + index) % 5);
+      ahb_write(BIT_LOADING_ADDRESS + 16'(4 * group), word);
+    end
+    for (int tone = 0; tone < TONES; tone++) begin
+      for (int c = 0; c < 16; c++) begin
+        centroid[3:0] = 4'(random_word() % 5 - 2);
+        centroid[7:4] = 4'(random_word() % 5 - 2);
+        centroid[11:8] = 4'(2 + random_word() % 5);
+        centroids[12 * c +: 12] = centroid;
+      end
+      ahb_write({4'h0, tone[6:0], 3'd0, 2'b00}, 32'h0);
+      ahb_write({4'h0, tone[6:0], 3'd1, 2'b00}, 32'h0);
+      for (int row = 0; row < 3; row++) begin
+        ahb_write({4'h0, tone[6:0], 3'(2 * row + 2), 2'b00}, centroids[64 * row +: 32]);
+        ahb_write({4'h0, tone[6:0], 3'(2 * row + 3), 2'b00}, centroids[64 * row + 32 +: 32]);
+      end
+    end
+    for (int beat = 0; beat < BEATS; beat++)
+      symbol_beats[beat] = {random_word(), random_word(), random_word()};
+  endtask
+
+  // SYMBOLS
+  // Sends symbols whose first beats are in the given cycles and waits for their outputs.
+  task automatic send_symbols(input int first_a, input int first_b = -1);
+    int expected;
+    expected = received_count + (first_b < 0 ? 1 : 2);
+    first_beats.push_back(first_a);
+    if (first_b >= 0)
+      first_beats.push_back(first_b);
+    wait (received_count == expected && received_beat >= BEATS);
+    @(negedge clk);
+  endtask
+
+  // 1 for the reference LLRs, -1 for all of them negated, 0 for anything else.
+  function automatic int sign_of(input int index, input int reference);
+    bit same;
+    bit negated;
+    logic [4:0] seen;
+    logic [4:0] plain;
+    same = 1'b1;
+    negated = 1'b1;
+    for (int beat = 0; beat < BEATS; beat++)
+      for (int field = 0; field < 16; field++) begin
+        seen = received[index][beat][5 * field +: 5];
+        plain = received[reference][beat][5 * field +: 5];
+        same &= seen == plain;
+        negated &= seen == 5'(-plain);
+      end
+    return same ? 1 : negated ? -1 : 0;
+  endfunction
+
+  function automatic string at_start(input int offset);
+    return offset < 0 ? $sformatf("T_k%0d", offset) : $sformatf("T_k+%0d", offset);
+  endfunction
+
+  function automatic string describe(input int sign);
+    return sign == 1 ? "plain" : sign == -1 ? "negated" : "neither plain nor negated";
+  endfunction
+
+  // REFERENCE
+  // Every lane and every field must hold a nonzero LLR, so that a lane or a field left out
+  // of the negation shows.
+  int reference = -1;
+  int first_to_start = 0;
+
+  task automatic check_reference();
+    bit nonzero [4][4];
+    logic [4:0] value;
+    int tone;
+    foreach (nonzero[lane, field])
+      nonzero[lane][field] = 1'b0;
+    for (int beat = 0; beat < BEATS; beat++)
+      for (int slot = 0; slot < 4; slot++)
+        for (int field = 0; field < 4; field++) begin
+          tone = 4 * beat + slot;
+          value = received[reference][beat][20 * slot + 5 * field +: 5];
+          if (value == 5'b10000)
+            fail($sformatf("tone %0d, field %0d reads -16", tone, field));
+          if (value != 0)
+            nonzero[(tone >> 4) & 3][field] = 1'b1;
+        end
+    foreach (nonzero[lane, field])
+      if (!nonzero[lane][field])
+        fail($sformatf("the reference symbol has no nonzero LLR in lane %0d, field %0d", lane, field));
+  endtask
+
+  // TRIALS
+  // The write that flips LLR_SIGN is issued so that its apply lands near the start of symbol
+  // A. A takes the new sign exactly when the apply came before T_k, and B, which starts well
+  // after, always takes it. The clocks' phases spread the applies over neighbouring cycles.
+  int write_latency = 0;
+  int start_latency = 0;
+  int seen [2][3];
+
+  task automatic trial(input bit sign_before, input int aim);
+    int first_a;
+    int first_b;
+    int start_a;
+    int start_b;
+    int offset;
+    int expected;
+    int sign_a;
+    int sign_b;
+    int issued;
+    first_a = cycle + 8;
+    first_b = first_a + BEATS + 60;
+    start_cycles.delete();
+    fork
+      send_symbols(first_a, first_b);
+      begin
+        while (cycle < first_a + start_latency + aim - write_latency)
+          @(negedge clk);
+        issued = cycle;
+        ahb_write(CTRL_ADDRESS, CTRL_PLAIN | (sign_before ? 32'h0 : CTRL_SIGN));
+      end
+    join
+    if (start_cycles.size() != 2) begin
+      fail($sformatf("%0d starts seen for two symbols", start_cycles.size()));
+      return;
+    end
+    start_a = start_cycles[0];
+    start_b = start_cycles[1];
+    offset = apply_cycle - start_a;
+    if (apply_cycle < issued || offset >= start_b - start_a) begin
+      fail($sformatf("CTRL applied in cycle %0d, outside the trial", apply_cycle));
+      return;
+    end
+    expected = (offset < 0) != sign_before ? -1 : 1;
+    sign_a = sign_of(received_count - 2, reference);
+    sign_b = sign_of(received_count - 1, reference);
+    $display("sign_capture: LLR_SIGN %0d to %0d applied at %s: symbol A %s, B %s", sign_before, !sign_before,
+             at_start(offset), describe(sign_a), describe(sign_b));
+    if (sign_a != expected)
+      fail($sformatf("symbol A is %s with the apply at %s, %s expected", describe(sign_a), at_start(offset),
+                     describe(expected)));
+    if (sign_b != (sign_before ? 1 : -1))
+      fail($sformatf("symbol B is %s, %s expected", describe(sign_b), describe(sign_before ? 1 : -1)));
+    if (offset >= -1 && offset <= 1)
+      seen[sign_before][offset + 1]++;
+  endtask
+
+  // RUN
+  initial begin
+    logic [31:0] data;
+    int issued;
+    int first;
+    #0.01;
+    repeat (20) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(posedge hclk);
+    hresetn <= 1'b1;
+    repeat (10) @(posedge clk);
+    program_page();
+    ahb_write(CTRL_ADDRESS, CTRL_PLAIN);
+    wait_queue_empty();
+
+    // reference, and the write and symbol latencies
+    issued = cycle;
+    ahb_write(CTRL_ADDRESS, CTRL_PLAIN);
+    wait (apply_cycle >= issued);
+    write_latency = apply_cycle - issued;
+    start_cycles.delete();
+    first = cycle + 8;
+    send_symbols(first);
+    start_latency = start_cycles[0] - first;
+    reference = received_count - 1;
+    check_reference();
+
+    // LLR_SIGN alone, read back, then the same bins negated
+    ahb_write(CTRL_ADDRESS, CTRL_PLAIN | CTRL_SIGN);
+    ahb_read(CTRL_ADDRESS, data);
+    if (data != (CTRL_PLAIN | CTRL_SIGN))
+      fail($sformatf("CTRL reads 0x%08h after writing 0x%08h", data, CTRL_PLAIN | CTRL_SIGN));
+    wait_queue_empty();
+    send_symbols(cycle + 8);
+    if (sign_of(received_count - 1, reference) != -1)
+      fail($sformatf("with LLR_SIGN set the symbol is %s", describe(sign_of(received_count - 1, reference))));
+
+    for (int aim = -OFFSET_LIMIT; aim <= OFFSET_LIMIT; aim++) begin
+      trial(1'b1, aim);
+      trial(1'b0, aim);
+    end
+
+    for (int old_sign = 0; old_sign < 2; old_sign++)
+      for (int offset = -1; offset <= 1; offset++)
+        if (seen[old_sign][offset + 1] == 0)
+          fail($sformatf("no trial applied LLR_SIGN %0d to %0d at %s", old_sign, !old_sign, at_start(offset)));
+    if (failures == 0) begin
+      $display("sign_capture: PASS, %0d applies at T_k-1, %0d at T_k and %0d at T_k+1", seen[0][0] + seen[1][0],
+               seen[0][1] + seen[1][1], seen[0][2] + seen[1][2]);
+      $finish;
+    end else begin
+      $fatal(1, "sign_capture: %0d failures", failures);
+    end
+  end
+
+  initial begin
+    #100000;
+    $fatal(2, "sign_capture: watchdog, the run did not end");
+  end
+
+endmodule
diff -ruN a/tb/dmap_tb.sv b/tb/dmap_tb.sv
--- a/tb/dmap_tb.sv
+++ b/tb/dmap_tb.sv
@@ -18,8 +18,8 @@
   localparam logic [15:0] ID_ADDRESS = 16'h300c;
   localparam logic [15:0] BIT_LOADING_ADDRESS = 16'h2000;
   localparam logic [31:0] CTRL_RESET_VALUE = 32'h0000_0c00;
-  localparam logic [31:0] CTRL_FIELDS = 32'h0000_1f01;
-  localparam logic [23:0] ID_PREFIX = 24'h444d01;
+  localparam logic [31:0] CTRL_FIELDS = 32'h0000_1f03;
+  localparam logic [23:0] ID_PREFIX = 24'h444d02;
 
   // STATUS BITS
   localparam int STATUS_PAGE = 0;
@@ -183,21 +183,11 @@
   end
 
   // RUN SELECTION
-  initial begin
-    string test;
-    int seed;
-    test = "workload";
-    seed = 1;
-    void'($value$plusargs("test=%s", test));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", clk_period_ns));
-    random_state = random_state ^ (32'h9e37_79b9 * seed);
-    $display("run %s, seed %0d", test, seed);
-    start_clocks();
-    initial_reset();
-
+  // A run holds one test or several separated by commas, with both resets between them.
+  task automatic run_test(input string test);
+    $display("test %s", test);
     case (test)
-      "workload", "idle_positions", "overrun", "stream_errors", "pages", "corners":
+      "workload", "idle_positions", "overrun", "stream_errors", "pages", "corners", "llr_sign":
         run_case(test);
       "ahb":
         run_ahb();
@@ -207,9 +197,38 @@
         run_reset_fabric();
       "reset_both":
         run_reset_both();
+      "reset_sign":
+        run_reset_sign();
       default:
-        fail($sformatf("unknown run %s", test));
+        fail($sformatf("unknown test %s", test));
     endcase
+  endtask
+
+  initial begin
+    string tests;
+    int seed;
+    int first;
+    int last;
+    tests = "workload";
+    seed = 1;
+    void'($value$plusargs("test=%s", tests));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", clk_period_ns));
+    random_state = random_state ^ (32'h9e37_79b9 * seed);
+    $display("run %s, seed %0d", tests, seed);
+    start_clocks();
+    initial_reset();
+
+    first = 0;
+    while (first <= tests.len()) begin
+      last = first;
+      while (last < tests.len() && tests[last] != ",")
+        last++;
+      if (first > 0)
+        restart_run();
+      run_test(tests.substr(first, last - 1));
+      first = last + 1;
+    end
 
     end_run();
   end
diff -ruN a/tb/dmap_tb_cases.svh b/tb/dmap_tb_cases.svh
--- a/tb/dmap_tb_cases.svh
+++ b/tb/dmap_tb_cases.svh
@@ -55,7 +55,7 @@
     int lines;
 
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/eco/src/tests/cases/", name, "/"};
     foreach (case_meta[line])
       case_meta[line] = {1'b1, 32'h0};
     foreach (case_setup[line])
@@ -250,6 +250,7 @@
       expected.first_beat = base + symbol_first[line / BEATS];
       expected.start = base + symbol_start[line / BEATS];
       expected.shift_up = 0;
+      expected.negate = 1'b0;
       scoreboard.push_back(expected);
     end
   endtask
diff -ruN a/tb/dmap_tb_resets.svh b/tb/dmap_tb_resets.svh
--- a/tb/dmap_tb_resets.svh
+++ b/tb/dmap_tb_resets.svh
@@ -118,6 +118,21 @@
     wait_core_ready();
   endtask
 
+  // NEXT TEST
+  // A further test in the same run starts as after power-up: both resets, and the output
+  // counts cleared.
+  task automatic restart_run();
+    wait_stream_done(8);
+    ahb_drain();
+    fabric_reset_schedule(hclk_cycle + 1, FABRIC_RESET_MINIMUM + 2);
+    core_reset_pulse(CORE_RESET_MINIMUM + 8);
+    wait_fabric_reset_rise();
+    wait_core_ready();
+    output_beats = 0;
+    first_output_cycle = -1;
+    last_output_cycle = -1;
+  endtask
+
   // RANDOM BUS ACTIVITY
   // Reads, failed transfers and table rows rewritten with the values they already hold, so
   // that any outcome of a reset leaves the tables as they were.
diff -ruN a/tb/dmap_tb_runs.svh b/tb/dmap_tb_runs.svh
--- a/tb/dmap_tb_runs.svh
+++ b/tb/dmap_tb_runs.svh
@@ -1,6 +1,6 @@
   // HELPERS
   function automatic logic [31:0] ctrl_with_page(input bit page);
-    return (case_ctrl & 32'h0000_1f00) | page;
+    return (case_ctrl & 32'h0000_1f02) | page;
   endfunction
 
   function automatic int case_shift();
@@ -41,13 +41,15 @@
   endtask
 
   // Replays count symbols from a random case symbol at the case's own spacing.
-  task automatic replay_and_check(input int count, input int at, input int shift_up = 0);
+  task automatic replay_and_check(input int count, input int at, input int shift_up = 0, input bit negate = 1'b0);
     int first_symbol;
     first_symbol = random_range(0, case_symbols - count);
     replay_shift_up = shift_up;
+    replay_negate = negate;
     replay(first_symbol, count, at);
     wait_stream_done(4);
     replay_shift_up = 0;
+    replay_negate = 1'b0;
   endtask
 
   // CASE RUNS
@@ -154,11 +156,11 @@
     ahb_drain();
 
     // IDLE and BUSY, and a transfer for another slave
-    void'(ahb_push(1'b1, IDLE, 1'b1, 3'b010, CTRL_ADDRESS, 32'h0000_1f01, OKAY));
-    void'(ahb_push(1'b1, BUSY, 1'b1, 3'b010, CTRL_ADDRESS, 32'h0000_1f01, OKAY));
+    void'(ahb_push(1'b1, IDLE, 1'b1, 3'b010, CTRL_ADDRESS, 32'h0000_1f03, OKAY));
+    void'(ahb_push(1'b1, BUSY, 1'b1, 3'b010, CTRL_ADDRESS, 32'h0000_1f03, OKAY));
     void'(ahb_push(1'b1, IDLE, 1'b0, 3'b000, 16'h4001, 32'h0, OKAY));
     void'(ahb_push(1'b1, BUSY, 1'b1, 3'b001, 16'h3003, 32'h0, OKAY));
-    void'(ahb_push(1'b0, NONSEQ, 1'b1, 3'b010, CTRL_ADDRESS, 32'h0000_1f01, OKAY));
+    void'(ahb_push(1'b0, NONSEQ, 1'b1, 3'b010, CTRL_ADDRESS, 32'h0000_1f03, OKAY));
     void'(push_read_check(CTRL_ADDRESS, ctrl));
     ahb_drain();
 
@@ -463,6 +465,85 @@
     report_latency();
   endtask
 
+  // LLR SIGN ACROSS RESETS
+  // LLR_SIGN is set while the workload is replayed, and each reset alone comes in mid-traffic.
+  // CTRL must then read with the bit clear, and the symbols that start later must leave with
+  // CTRL's reset values. A CTRL write in the first transfer after each reset sets it again.
+  localparam logic [31:0] CTRL_SIGN = 32'h0000_0002;
+
+  task automatic run_reset_sign();
+    logic [31:0] signed_ctrl;
+    int closed;
+    int id;
+    load_case("workload");
+    if (failures != 0)
+      return;
+    if (case_shift() > 12)
+      fail("the case's LLR_SHIFT is above the reset value, so the symbols after a reset cannot be checked");
+    signed_ctrl = case_ctrl | CTRL_SIGN;
+    prepare_copied_pages();
+    write_register(ERROR_CLEAR_ADDRESS, 32'h0000_0008);
+    void'(push_write(CTRL_ADDRESS, signed_ctrl));
+    void'(push_read_check(CTRL_ADDRESS, signed_ctrl));
+    wait_queue_empty();
+    replay_and_check(2, cycle + 4, 0, 1'b1);
+
+    // rst_n alone while negated symbols are in flight
+    replay_negate = 1'b1;
+    replay(random_range(0, case_symbols - 8), 8, cycle + 4);
+    wait_cycles(random_range(60, 250));
+    random_activity(4, 1'b0);
+    core_reset_pulse(CORE_RESET_MINIMUM);
+    replay_negate = 1'b0;
+    ahb_drain();
+    wait_core_ready();
+    read_check(CTRL_ADDRESS, CTRL_RESET_VALUE);
+    program_bit_loading();
+    wait_queue_empty();
+    replay_and_check(2, cycle + 4, 12 - case_shift());
+
+    // rst_n again, and LLR_SIGN set by the write in the first transfer after it
+    core_reset_pulse(CORE_RESET_MINIMUM);
+    first_access_after_core_reset(signed_ctrl);
+    program_bit_loading();
+    wait_queue_empty();
+    replay_and_check(2, cycle + 4, 0, 1'b1);
+    read_check(STATUS_ADDRESS, 32'h0000_0008 | case_ctrl[0], 32'h0000_007d);
+
+    // hresetn alone just after a negated symbol's start, CTRL read in the first transfer after
+    // it. That symbol keeps its sign, and the next ones take CTRL's reset values.
+    replay_negate = 1'b1;
+    replay(random_range(0, case_symbols - 8), 8, cycle + 4);
+    wait_cycles(random_range(60, 150));
+    closed = online_closed;
+    wait (online_closed > closed);
+    wait_until_cycle(online_last_start + random_range(2, 5));
+    replay_negate = 1'b0;
+    replay_shift_up = 12 - case_shift();
+    random_activity(2, 1'b0);
+    fabric_reset_schedule(hclk_cycle + 1, FABRIC_RESET_MINIMUM);
+    wait_fabric_reset_fall();
+    ahb_flush_queue();
+    id = push_read_check(CTRL_ADDRESS, CTRL_RESET_VALUE);
+    ahb_wait(id);
+    if (ahb_results[id].address_cycle != fabric_reset_rise_cycle)
+      fail("bench: the CTRL read after hresetn did not go out in the first cycle");
+    wait_stream_done(4);
+    replay_shift_up = 0;
+
+    // hresetn again, and LLR_SIGN set by the write in the first transfer after it
+    fabric_reset_schedule(hclk_cycle + 1, FABRIC_RESET_MINIMUM);
+    wait_fabric_reset_fall();
+    id = push_write(CTRL_ADDRESS, signed_ctrl);
+    void'(push_read_check(CTRL_ADDRESS, signed_ctrl));
+    ahb_drain();
+    if (ahb_results[id].address_cycle != fabric_reset_rise_cycle)
+      fail("bench: the CTRL write after hresetn did not go out in the first cycle");
+    wait_queue_empty();
+    replay_and_check(2, cycle + 4, 0, 1'b1);
+    report_latency();
+  endtask
+
   // END OF RUN
   task automatic end_run();
     wait_cycles(8);
diff -ruN a/tb/dmap_tb_stream.svh b/tb/dmap_tb_stream.svh
--- a/tb/dmap_tb_stream.svh
+++ b/tb/dmap_tb_stream.svh
@@ -90,6 +90,7 @@
     int first_beat;    // cycle of the symbol's first input beat
     int start;         // the symbol's start cycle
     int shift_up;      // LLR_SHIFT in force exceeds the case's by this much
+    bit negate;        // LLR_SIGN set where the case has it clear
   } expected_beat;
 
   expected_beat scoreboard [$];
@@ -122,11 +123,13 @@
     return $signed(seen) >= low && $signed(seen) <= high;
   endfunction
 
-  function automatic string shift_note(input int shift_up);
+  function automatic string shift_note(input int shift_up, input bit negate);
     string note;
     note = "";
     if (shift_up != 0)
       note = $sformatf(" at the case's LLR_SHIFT, %0d below the one in force", shift_up);
+    if (negate)
+      note = {note, ", the case's LLR negated"};
     return note;
   endfunction
 
@@ -149,12 +152,14 @@
       for (int field = 0; field < 4; field++) begin
         seen_field = llr_data[20 * tone + 5 * field +: 5];
         expected_field = expected.data[20 * tone + 5 * field +: 5];
-        if (!field_matches(seen_field, expected_field, expected.shift_up)) begin
+        if (!field_matches(expected.negate ? -seen_field : seen_field, expected_field, expected.shift_up)) begin
+          if (expected.negate)
+            expected_field = -expected_field;
           if (differences == 0)
             first_difference = $sformatf("cycle %0d, symbol %0d, beat %0d, tone %0d, field %0d: LLR %0d, expected %0d%s",
                                          cycle, expected.symbol, expected.beat, 4 * expected.beat + tone, field,
                                          $signed(seen_field), $signed(expected_field),
-                                         shift_note(expected.shift_up));
+                                         shift_note(expected.shift_up, expected.negate));
           else
             $display("  also tone %0d, field %0d: LLR %0d, expected %0d", 4 * expected.beat + tone, field,
                      $signed(seen_field), $signed(expected_field));
@@ -217,7 +222,7 @@
   endfunction
 
   function automatic void expect_symbol(input int symbol, input int start, input int first_beat, input bit capture,
-                                        input int case_line, input int shift_up);
+                                        input int case_line, input int shift_up, input bit negate = 1'b0);
     expected_beat expected;
     for (int beat = 0; beat < BEATS; beat++) begin
       expected.cycle = start + OUTPUT_DELAY + beat;
@@ -229,6 +234,7 @@
       expected.first_beat = first_beat;
       expected.start = start;
       expected.shift_up = shift_up;
+      expected.negate = negate;
       scoreboard.push_back(expected);
     end
   endfunction
@@ -260,6 +266,9 @@
   bit online_on = 1'b0;
   bit replay_capture = 1'b0;
   int replay_shift_up = 0;
+  bit replay_negate = 1'b0;
+  int online_closed = 0;
+  int online_last_start = -1;
 
   function automatic void push_beat(input int at, input logic [95:0] word, input int tag);
     stream_entry entry;
@@ -297,9 +306,12 @@
 
     if (online_on && word[89]) begin
       schedule_beat(online_schedule, word[88], cycle, tag, closed, first, start, closed_tag);
-      if (closed && closed_tag != NO_TAG)
+      if (closed && closed_tag != NO_TAG) begin
         expect_symbol(closed_tag, start, first, replay_capture, closed_tag >= 0 ? BEATS * closed_tag : 0,
-                      replay_shift_up);
+                      replay_shift_up, replay_negate);
+        online_closed++;
+        online_last_start = start;
+      end
     end
 
     while (event_queue.size() > 0 && event_queue[0].cycle <= cycle) begin
diff -ruN a/tb/sign_capture_clock_gate.sv b/tb/sign_capture_clock_gate.sv
--- a/tb/sign_capture_clock_gate.sv
+++ b/tb/sign_capture_clock_gate.sv
@@ -0,0 +1,18 @@
+// Model of the kit's clock gate cell for the LLR_SIGN capture check.
+module ICGx1_ASAP7_75t_L (
+  output logic GCLK,
+  input  logic ENA,
+  input  logic SE,
+  input  logic CLK
+);
+
+  logic latched;
+
+  always_latch begin
+    if (!CLK)
+      latched = ENA | SE;
+  end
+
+  assign GCLK = CLK & latched;
+
+endmodule
