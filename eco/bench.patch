diff -ruN -x rtl -x __pycache__ a/model/dmap_model.py b/model/dmap_model.py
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
diff -ruN -x rtl -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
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
 
 
diff -ruN -x rtl -x __pycache__ a/model/test_model.py b/model/test_model.py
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
 
diff -ruN -x rtl -x __pycache__ a/tb/dmap_tb.sv b/tb/dmap_tb.sv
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
diff -ruN -x rtl -x __pycache__ a/tb/dmap_tb_cases.svh b/tb/dmap_tb_cases.svh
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
diff -ruN -x rtl -x __pycache__ a/tb/dmap_tb_runs.svh b/tb/dmap_tb_runs.svh
--- a/tb/dmap_tb_runs.svh
+++ b/tb/dmap_tb_runs.svh
@@ -1,6 +1,6 @@
   // HELPERS
   function automatic logic [31:0] ctrl_with_page(input bit page);
-    return (case_ctrl & 32'h0000_1f00) | page;
+    return (case_ctrl & 32'h0000_1f02) | page;
   endfunction
 
   function automatic int case_shift();
@@ -154,11 +154,11 @@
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
 
