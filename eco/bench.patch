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
@@ -250,6 +250,7 @@
       expected.first_beat = base + symbol_first[line / BEATS];
       expected.start = base + symbol_start[line / BEATS];
       expected.shift_up = 0;
+      expected.negate = 1'b0;
       scoreboard.push_back(expected);
     end
   endtask
diff -ruN -x rtl -x __pycache__ a/tb/dmap_tb_resets.svh b/tb/dmap_tb_resets.svh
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
diff -ruN -x rtl -x __pycache__ a/tb/dmap_tb_stream.svh b/tb/dmap_tb_stream.svh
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
+      note = {note, ", before LLR_SIGN negates it"};
     return note;
   endfunction
 
@@ -149,12 +152,12 @@
       for (int field = 0; field < 4; field++) begin
         seen_field = llr_data[20 * tone + 5 * field +: 5];
         expected_field = expected.data[20 * tone + 5 * field +: 5];
-        if (!field_matches(seen_field, expected_field, expected.shift_up)) begin
+        if (!field_matches(expected.negate ? -seen_field : seen_field, expected_field, expected.shift_up)) begin
           if (differences == 0)
             first_difference = $sformatf("cycle %0d, symbol %0d, beat %0d, tone %0d, field %0d: LLR %0d, expected %0d%s",
                                          cycle, expected.symbol, expected.beat, 4 * expected.beat + tone, field,
                                          $signed(seen_field), $signed(expected_field),
-                                         shift_note(expected.shift_up));
+                                         shift_note(expected.shift_up, expected.negate));
           else
             $display("  also tone %0d, field %0d: LLR %0d, expected %0d", 4 * expected.beat + tone, field,
                      $signed(seen_field), $signed(expected_field));
@@ -217,7 +220,7 @@
   endfunction
 
   function automatic void expect_symbol(input int symbol, input int start, input int first_beat, input bit capture,
-                                        input int case_line, input int shift_up);
+                                        input int case_line, input int shift_up, input bit negate = 1'b0);
     expected_beat expected;
     for (int beat = 0; beat < BEATS; beat++) begin
       expected.cycle = start + OUTPUT_DELAY + beat;
@@ -229,6 +232,7 @@
       expected.first_beat = first_beat;
       expected.start = start;
       expected.shift_up = shift_up;
+      expected.negate = negate;
       scoreboard.push_back(expected);
     end
   endfunction
@@ -260,6 +264,9 @@
   bit online_on = 1'b0;
   bit replay_capture = 1'b0;
   int replay_shift_up = 0;
+  bit replay_negate = 1'b0;
+  int online_closed = 0;
+  int online_last_start = -1;
 
   function automatic void push_beat(input int at, input logic [95:0] word, input int tag);
     stream_entry entry;
@@ -297,9 +304,12 @@
 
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
