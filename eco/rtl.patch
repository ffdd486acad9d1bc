diff -ru a/rtl/dmap.sv b/rtl/dmap.sv
--- a/rtl/dmap.sv	2026-12-27 09:40:03.253182766 +0000
+++ b/rtl/dmap.sv	2026-12-27 09:40:03.267927034 +0000
@@ -53,14 +53,18 @@
     .reset     (core_reset)
   );
 
-  // The hresetn port carries the AHB input delay, which leaves no room in a one-period
-  // crossing bound, so its copy into clk starts from an hclk register.
+  // The hresetn pin reaches one hclk register and nothing else. Every hclk flip-flop that it
+  // clears and the copy into clk take that register, so all of them see an assertion at any
+  // time on the same hclk edge. The release comes in step with hclk and is timed to it.
   logic hresetn_registered;
+  logic fabric_reset;
 
   always_ff @(posedge hclk) begin
     hresetn_registered <= hresetn;
   end
 
+  assign fabric_reset = ~hresetn_registered;
+
   dmap_reset_sync u_reset_sync_fabric_core (
     .clk       (clk),
     .test_mode (test_mode),
@@ -77,6 +81,17 @@
 
   // FABRIC SIDE
 
+  // The slave's response flip-flops clear at the second hclk edge of hresetn, with the rest of
+  // the hclk side. From the pin's fall until then, the pin itself holds hreadyout high and hresp
+  // and hrdata low, as AHB-Lite asks of a slave in reset, through gates and no flip-flop.
+  logic        response_ready;
+  logic        response_error;
+  logic [31:0] response_data;
+
+  assign hreadyout = response_ready | ~hresetn;
+  assign hresp = response_error & hresetn;
+  assign hrdata = response_data & {32{hresetn}};
+
   logic        queue_push;
   logic [75:0] queue_push_entry;
   logic        queue_full;
@@ -93,7 +108,7 @@
     .LLR_CANDIDATES (LLR_CANDIDATES)
   ) u_ahb (
     .hclk              (hclk),
-    .hresetn           (hresetn),
+    .fabric_reset      (fabric_reset),
     .hsel              (hsel),
     .haddr             (haddr),
     .htrans            (htrans),
@@ -101,9 +116,9 @@
     .hsize             (hsize),
     .hwdata            (hwdata),
     .hready            (hready),
-    .hreadyout         (hreadyout),
-    .hresp             (hresp),
-    .hrdata            (hrdata),
+    .hreadyout         (response_ready),
+    .hresp             (response_error),
+    .hrdata            (response_data),
     .queue_push        (queue_push),
     .queue_push_entry  (queue_push_entry),
     .queue_full        (queue_full),
@@ -117,7 +132,7 @@
 
   dmap_write_queue u_write_queue (
     .hclk              (hclk),
-    .hresetn           (hresetn),
+    .fabric_reset      (fabric_reset),
     .core_reset_fabric (core_reset_fabric),
     .queue_push        (queue_push),
     .queue_push_entry  (queue_push_entry),
@@ -143,10 +158,13 @@
   logic                   group_chain;
   logic [3:0]             group_step;
   logic                   group_page;
+  logic                   group_sign;
   logic [4:0]             group_shift;
   logic                   ctrl_page;
+  logic                   ctrl_sign;
   logic [4:0]             ctrl_shift;
-  logic [1:0]             table_busy;
+  logic [1:0]             table_busy_next;
+  logic [1:0]             table_busy_after;
   logic                   short_seen;
   logic                   stray_seen;
   logic                   overrun_seen;
@@ -170,10 +188,13 @@
     .group_chain  (group_chain),
     .group_step   (group_step),
     .group_page   (group_page),
+    .group_sign   (group_sign),
     .group_shift  (group_shift),
     .ctrl_page    (ctrl_page),
+    .ctrl_sign    (ctrl_sign),
     .ctrl_shift   (ctrl_shift),
-    .table_busy   (table_busy),
+    .table_busy_next  (table_busy_next),
+    .table_busy_after (table_busy_after),
     .page_in_use  (page_in_use),
     .short_seen   (short_seen),
     .stray_seen   (stray_seen),
@@ -188,7 +209,8 @@
     .queue_valid        (queue_valid),
     .queue_entry        (queue_entry),
     .queue_pop          (queue_pop),
-    .table_busy         (table_busy),
+    .table_busy_next    (table_busy_next),
+    .table_busy_after   (table_busy_after),
     .short_seen         (short_seen),
     .stray_seen         (stray_seen),
     .overrun_seen       (overrun_seen),
@@ -198,6 +220,7 @@
     .table_write_data   (table_write_data),
     .bit_loading        (bit_loading),
     .ctrl_page          (ctrl_page),
+    .ctrl_sign          (ctrl_sign),
     .ctrl_shift         (ctrl_shift),
     .error_short        (error_short),
     .error_stray        (error_stray),
@@ -260,6 +283,7 @@
       .group_chain        (group_chain),
       .group_step         (group_step),
       .group_page         (group_page),
+      .group_sign         (group_sign),
       .group_shift        (group_shift),
       .sample_y           (sample_y[lane]),
       .sample_u           (sample_u[lane]),
diff -ru a/rtl/dmap_ahb.sv b/rtl/dmap_ahb.sv
--- a/rtl/dmap_ahb.sv	2026-12-27 09:40:03.254465141 +0000
+++ b/rtl/dmap_ahb.sv	2026-12-27 09:40:12.050843764 +0000
@@ -4,7 +4,7 @@
 ) (
   // AHB-LITE
   input  logic        hclk,
-  input  logic        hresetn,
+  input  logic        fabric_reset,         // hresetn registered on hclk
   input  logic        hsel,
   input  logic [15:0] haddr,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -35,7 +35,7 @@
   localparam logic [1:0] KIND_TABLE = 2'd0;
   localparam logic [1:0] KIND_CTRL = 2'd2;
   localparam logic [1:0] KIND_CLEAR = 2'd3;
-  localparam logic [31:0] ID_VALUE = {24'h444D01, 8'(LLR_CANDIDATES)};
+  localparam logic [31:0] ID_VALUE = {24'h444D02, 8'(LLR_CANDIDATES)};
   localparam logic [4:0] SHIFT_RESET = 5'd12;
 
   // ADDRESS DECODE
@@ -51,6 +51,7 @@
   logic        mapped;
   logic        size_error;
   logic        write_error;
+  logic        row_error;
   logic        access_error;
   logic        queued;
   logic        staged;
@@ -71,7 +72,7 @@
 
   assign size_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
   assign write_error = hwrite & (~core_side | core_reset_fabric);
-  assign access_error = size_error | ~mapped | write_error;
+  assign access_error = size_error | ~mapped | write_error | row_error;
 
   // Even table words stop in the staging register, every other write is queued.
   assign staged = hwrite & select_table & ~haddr[2];
@@ -95,7 +96,15 @@
   logic        data_stage;     // even table word
   logic [1:0]  data_kind;
   logic [9:0]  data_address;
-  logic [31:0] staging;
+  logic [31:0] staging_taken;  // even word sampled at the end of its data phase
+  logic [9:0]  taken_row;      // its row
+  logic        taken_valid;    // staging_taken was sampled at the last edge
+  logic [31:0] staging_held;   // one edge later
+  logic [9:0]  held_row;
+  logic        held_valid;
+  logic [31:0] staging;        // even word kept for the next odd word
+  logic [9:0]  staging_row;
+  logic [9:0]  staged_row;     // row of the even word that an odd word would take now
   logic [31:0] read_data;
 
   assign queue_push = data_write & hreadyout;
@@ -103,7 +112,9 @@
   assign queue_push_entry[75:74] = data_kind;
   assign queue_push_entry[73:64] = data_address;
   assign queue_push_entry[63:32] = (data_kind == KIND_TABLE) ? hwdata : 32'd0;
-  assign queue_push_entry[31:0] = (data_kind == KIND_TABLE) ? staging : hwdata;
+  assign queue_push_entry[31:0] = (data_kind != KIND_TABLE) ? hwdata :
+                                  taken_valid ? staging_taken :
+                                  held_valid ? staging_held : staging;
 
   always_ff @(posedge hclk) begin
     if (accept & hreadyout) begin
@@ -112,18 +123,53 @@
     end
   end
 
+  // An even word is kept two edges after it is sampled, and only if the registered reset is
+  // low at both, as the queue shows its slots. A cut even word is lost and the kept word stays
+  // the one before it. An odd word soon after its even word takes it from the stage it is in.
+  // Each stage keeps the row of its word with it.
   always_ff @(posedge hclk) begin
+    if (data_stage) begin
+      staging_taken <= hwdata;
+      taken_row <= data_address;
+    end
+    taken_valid <= data_stage;
+    if (taken_valid & ~fabric_reset) begin
+      staging_held <= staging_taken;
+      held_row <= taken_row;
+    end
+    held_valid <= taken_valid & ~fabric_reset;
+    if (held_valid & ~fabric_reset) begin
+      staging <= staging_held;
+      staging_row <= held_row;
+    end
+  end
+
+  // An odd word takes the even word written last, and only for its own row: an odd word for
+  // another row gets ERROR and changes nothing. An even word in its data phase now is the last
+  // one; an odd word accepted now is in its data phase at the next edge, when that even word
+  // has moved one stage on and is still the newest.
+  always_comb begin
     if (data_stage)
-      staging <= hwdata;
+      staged_row = data_address;
+    else if (taken_valid)
+      staged_row = taken_row;
+    else if (held_valid)
+      staged_row = held_row;
+    else
+      staged_row = staging_row;
   end
 
+  assign row_error = hwrite & select_table & haddr[2] & (haddr[12:3] != staged_row);
+
   // RESPONSE
 
   // The response flip-flops take the decode of the address phase directly, so a wait state
   // or an ERROR starts in the first data-phase cycle. A low hreadyout is either a wait for
-  // queue room (hresp low) or the first ERROR cycle (hresp high).
+  // queue room (hresp low) or the first ERROR cycle (hresp high). The registered reset still
+  // holds at the first edge after hresetn rises, and masters drive IDLE while it is low, so a
+  // transfer at that edge is the first one after the release and is accepted.
   always_ff @(posedge hclk) begin
-    if (~hresetn) begin
+    if (fabric_reset & ~accept) begin
       hreadyout <= 1'b1;
       hresp <= 1'b0;
       hrdata <= 32'd0;
@@ -156,28 +202,34 @@
 
   logic       ctrl_write;
   logic       ctrl_page;
+  logic       ctrl_sign;
   logic [4:0] ctrl_shift;
   logic       ctrl_page_next;
+  logic       ctrl_sign_next;
   logic [4:0] ctrl_shift_next;
 
   assign ctrl_write = queue_push & (data_kind == KIND_CTRL);
 
   // Reads see the value after this edge, so a read straight after a write returns it.
   always_comb begin
-    if (~hresetn | core_reset_fabric) begin
+    if (fabric_reset | core_reset_fabric) begin
       ctrl_page_next = 1'b0;
+      ctrl_sign_next = 1'b0;
       ctrl_shift_next = SHIFT_RESET;
     end else if (ctrl_write) begin
       ctrl_page_next = hwdata[0];
+      ctrl_sign_next = hwdata[1];
       ctrl_shift_next = hwdata[12:8];
     end else begin
       ctrl_page_next = ctrl_page;
+      ctrl_sign_next = ctrl_sign;
       ctrl_shift_next = ctrl_shift;
     end
   end
 
   always_ff @(posedge hclk) begin
     ctrl_page <= ctrl_page_next;
+    ctrl_sign <= ctrl_sign_next;
     ctrl_shift <= ctrl_shift_next;
   end
 
@@ -199,7 +251,7 @@
   assign clear_write = queue_push & (data_kind == KIND_CLEAR);
 
   always_comb begin
-    if (~hresetn)
+    if (fabric_reset)
       lost_next = 1'b0;
     else if (core_reset_fabric)
       lost_next = 1'b1;
@@ -219,7 +271,7 @@
     if (hwrite)
       read_data = 32'd0;
     else if (select_ctrl)
-      read_data = {19'd0, ctrl_shift_next, 7'd0, ctrl_page_next};
+      read_data = {19'd0, ctrl_shift_next, 6'd0, ctrl_sign_next, ctrl_page_next};
     else if (select_status)
       read_data = {25'd0, status_sync[3:1], lost_next, core_reset_fabric, queue_empty, status_sync[0]};
     else if (select_id)
diff -ru a/rtl/dmap_lane.sv b/rtl/dmap_lane.sv
--- a/rtl/dmap_lane.sv	2026-12-27 09:40:03.255684377 +0000
+++ b/rtl/dmap_lane.sv	2026-12-27 09:40:03.268772018 +0000
@@ -14,6 +14,7 @@
   input  logic          group_chain,
   input  logic [3:0]    group_step,
   input  logic          group_page,
+  input  logic          group_sign,
   input  logic [4:0]    group_shift,
 
   // SAMPLES, CYCLE S1
@@ -71,20 +72,26 @@
     page <= {page[1:0], group_page};
   end
 
-  // LLR SHIFT
-  // The shift is taken with a symbol's first group and handed on when that group reaches S9.
+  // LLR SHIFT AND SIGN
+  // Both are taken with a symbol's first group and handed on when that group reaches S9.
   // Starts 34 or more cycles apart keep each copy in place while its symbol needs it.
   logic [4:0] shift_taken;
   logic [4:0] shift;
+  logic       sign_taken;
+  logic       sign;
 
   always_ff @(posedge pipeline_clk) begin
-    if (group_valid && !group_chain && group_step == 4'd0)
+    if (group_valid && !group_chain && group_step == 4'd0) begin
       shift_taken <= group_shift;
+      sign_taken <= group_sign;
+    end
   end
 
   always_ff @(posedge pipeline_clk) begin
-    if (valid[8] && !chain[8] && step[8] == 4'd0)
+    if (valid[8] && !chain[8] && step[8] == 4'd0) begin
       shift <= shift_taken;
+      sign <= sign_taken;
+    end
   end
 
   // ESTIMATOR
@@ -178,7 +185,8 @@
     .corrected_q  (corrected_q),
     .centroids    (centroids),
     .shift        (shift),
-    .llr_tone     (llr_tone)
+    .sign         (sign),
+    .llr_out      (llr_tone)
   );
 
   assign llr_valid = valid[10];
diff -ru a/rtl/dmap_llr.sv b/rtl/dmap_llr.sv
--- a/rtl/dmap_llr.sv	2026-12-27 09:40:03.256381084 +0000
+++ b/rtl/dmap_llr.sv	2026-12-27 09:40:03.269019482 +0000
@@ -16,7 +16,8 @@
 
   // S10
   input  logic [4:0]    shift,                // LLR_SHIFT of the symbol in S10
-  output logic [19:0]   llr_tone              // S10 register
+  input  logic          sign,                 // LLR_SIGN of the symbol in S10
+  output logic [19:0]   llr_out               // S10 register, negated where LLR_SIGN is set
 );
 
   // WINDOW SIZE
@@ -300,6 +301,8 @@
   endfunction
 
   logic [3:0][4:0] field;
+  logic [19:0]     llr_tone;
+  logic            sign_tone;       // LLR_SIGN of the tone in llr_tone
 
   for (genvar f = 0; f < 4; f++) begin : gen_field
     assign field[f] = carried_stage[4][f] ? llr_field(distance_one[f], distance_zero[f], shift) : 5'd0;
@@ -307,6 +310,14 @@
 
   always_ff @(posedge pipeline_clk) begin
     llr_tone <= field;
+    sign_tone <= sign;
+  end
+
+  // OUTPUT SIGN
+  // The negation follows the register, because the S10 path into it has little slack and the
+  // output path has plenty. A field is never -16, and a field of 0 stays 0.
+  for (genvar f = 0; f < 4; f++) begin : gen_sign
+    assign llr_out[5 * f +: 5] = sign_tone ? 5'(-signed'(llr_tone[5 * f +: 5])) : llr_tone[5 * f +: 5];
   end
 
 endmodule
diff -ru a/rtl/dmap_schedule.sv b/rtl/dmap_schedule.sv
--- a/rtl/dmap_schedule.sv	2026-12-27 09:40:03.257418729 +0000
+++ b/rtl/dmap_schedule.sv	2026-12-27 09:40:03.269311951 +0000
@@ -19,12 +19,15 @@
   output logic       group_chain,
   output logic [3:0] group_step,
   output logic       group_page,
+  output logic       group_sign,
   output logic [4:0] group_shift,
 
   // TABLE WRITER
   input  logic       ctrl_page,
+  input  logic       ctrl_sign,
   input  logic [4:0] ctrl_shift,
-  output logic [1:0] table_busy,
+  output logic [1:0] table_busy_next,   // [table group] read in the next cycle
+  output logic [1:0] table_busy_after,  // [table group] read in the cycle after the next
   output logic       page_in_use,
   output logic       short_seen,
   output logic       stray_seen,
@@ -171,9 +174,11 @@
   always_ff @(posedge clk) begin
     if (core_reset) begin
       group_page <= 1'b0;
+      group_sign <= 1'b0;
       group_shift <= SHIFT_RESET;
     end else if (symbol_start) begin
       group_page <= ctrl_page;
+      group_sign <= ctrl_sign;
       group_shift <= ctrl_shift;
     end
   end
@@ -186,9 +191,13 @@
   assign group_step = slot[4:1];
   assign page_in_use = group_page;
 
-  // Table 0 is read in slots 0 to 31 and tables 1 to 3 three cycles later. A bit is set while
-  // a read falls in either of the next two cycles.
-  assign table_busy[0] = running & (slot != SLOT_LAST);
-  assign table_busy[1] = (group_valid & (slot != 6'd0)) | (drain != 2'b00);
+  // Table 0 is read in slots 0 to 31 and tables 1 to 3 three cycles later. While running, the
+  // slot is 62, 63 or 0 to 31, and slot[5] marks 62 and 63. A word for lanes 0 and 1 is written
+  // in the cycle after its issue and one for lanes 2 and 3 a cycle later, so each lane pair
+  // waits only on a read in the cycle in which it writes.
+  assign table_busy_next[0] = running & (slot[5] ? slot[0] : (slot != SLOT_LAST));
+  assign table_busy_after[0] = running & (slot[5] | (slot[4:0] < 5'd30));
+  assign table_busy_next[1] = (group_valid & (slot[4:1] != 4'd0)) | (drain != 2'b00);
+  assign table_busy_after[1] = (group_valid & (slot != 6'd0)) | drain[0];
 
 endmodule
diff -ru a/rtl/dmap_table_writer.sv b/rtl/dmap_table_writer.sv
--- a/rtl/dmap_table_writer.sv	2026-12-27 09:40:03.257943293 +0000
+++ b/rtl/dmap_table_writer.sv	2026-12-27 09:40:03.269695109 +0000
@@ -11,7 +11,8 @@
   output logic                   queue_pop,
 
   // SCHEDULE
-  input  logic [1:0]             table_busy,
+  input  logic [1:0]             table_busy_next,   // [table group]
+  input  logic [1:0]             table_busy_after,
   input  logic                   short_seen,
   input  logic                   stray_seen,
   input  logic                   overrun_seen,
@@ -25,6 +26,7 @@
   // CORE STATE
   output logic [1:0][127:0][2:0] bit_loading,       // [page][tone]
   output logic                   ctrl_page,
+  output logic                   ctrl_sign,
   output logic [4:0]             ctrl_shift,
   output logic                   error_short,
   output logic                   error_stray,
@@ -53,7 +55,12 @@
   assign entry_data = queue_entry[63:0];
 
   // The queue holds its valid low in either reset, so nothing is applied then.
-  // Table 0 and tables 1 to 3 are read at different times, so each waits on its own bit.
+  // Table 0 and tables 1 to 3 are read at different times, so each waits on its own bits. A
+  // word for lanes 0 and 1 (address bit 7 low) is written in the next cycle, one for lanes 2
+  // and 3 in the cycle after, so it waits only on a read in that cycle.
+  logic [1:0] table_busy;
+
+  assign table_busy = entry_address[7] ? table_busy_after : table_busy_next;
   assign table_ready = (entry_address[1:0] == 2'd0) ? ~table_busy[0] : ~table_busy[1];
   assign issue_table = queue_valid & (entry_kind == KIND_TABLE) & table_ready;
   assign apply_loading = queue_valid & (entry_kind == KIND_LOADING);
@@ -151,9 +158,11 @@
   always_ff @(posedge clk) begin
     if (core_reset | fabric_reset_core) begin
       ctrl_page <= 1'b0;
+      ctrl_sign <= 1'b0;
       ctrl_shift <= SHIFT_RESET;
     end else if (apply_ctrl) begin
       ctrl_page <= entry_data[0];
+      ctrl_sign <= entry_data[1];
       ctrl_shift <= entry_data[12:8];
     end
   end
diff -ru a/rtl/dmap_write_queue.sv b/rtl/dmap_write_queue.sv
--- a/rtl/dmap_write_queue.sv	2026-12-27 09:40:03.258105147 +0000
+++ b/rtl/dmap_write_queue.sv	2026-12-27 09:40:03.269984372 +0000
@@ -2,7 +2,7 @@
 module dmap_write_queue (
   // FABRIC SIDE
   input  logic        hclk,
-  input  logic        hresetn,
+  input  logic        fabric_reset,         // hresetn registered on hclk
   input  logic        core_reset_fabric,    // rst_n as seen on hclk
   input  logic        queue_push,
   input  logic [75:0] queue_push_entry,
@@ -35,41 +35,59 @@
 
   // FABRIC SIDE
 
-  logic [2:0]  write_gray;
-  logic [2:0]  write_binary;
-  logic [2:0]  write_next;     // Gray
+  logic [2:0]  push_gray;      // slots filled
+  logic [2:0]  push_binary;
+  logic [2:0]  push_next;      // Gray
+  logic [2:0]  held_gray;      // one hclk edge behind push_gray
+  logic [2:0]  write_gray;     // slots shown to the core, two hclk edges behind push_gray
   logic [2:0]  read_sync;      // Gray
-  logic [1:0]  reset_age;      // hresetn seen low at the last one and two edges
+  logic        reset_age;      // fabric_reset held at the last edge
   logic        write_clear;
   logic        push_accept;
   logic [75:0] entries [4];
   logic [2:0]  read_gray;      // core side
 
-  // Pushes stop as soon as hresetn falls.
-  assign push_accept = queue_push & hresetn;
+  // Pushes stop with the registered reset, which the slot's clock gate and the pointer share.
+  assign push_accept = queue_push & ~fabric_reset;
 
   always_ff @(posedge hclk) begin
-    reset_age[0] <= ~hresetn;
-    reset_age[1] <= ~hresetn & reset_age[0];
+    reset_age <= fabric_reset;
   end
 
-  // The write pointer clears at the third hclk edge of hresetn, once the core's copy of the
-  // reset has stopped reads, so the core never sees the pointer jump.
-  assign write_clear = (~hresetn & reset_age[1]) | core_reset_fabric;
+  // The write pointer clears at the third hclk edge of hresetn, two edges after the core's copy
+  // of the reset leaves the same register, so the core stops reads before it sees the pointer
+  // jump.
+  assign write_clear = (fabric_reset & reset_age) | core_reset_fabric;
 
-  assign write_binary = gray_to_binary(write_gray);
+  assign push_binary = gray_to_binary(push_gray);
 
   always_comb begin
     if (write_clear)
-      write_next = 3'b000;
+      push_next = 3'b000;
     else if (push_accept)
-      write_next = binary_to_gray(write_binary + 3'd1);
+      push_next = binary_to_gray(push_binary + 3'd1);
     else
-      write_next = write_gray;
+      push_next = push_gray;
   end
 
   always_ff @(posedge hclk) begin
-    write_gray <= write_next;
+    push_gray <= push_next;
+  end
+
+  // A slot is shown to the core two hclk edges after it is filled, and only if the registered
+  // reset is low at both. A push at an edge after hresetn falls took hwdata sampled after the
+  // fall. hresetn_registered takes the fall at that edge, or at the next one where the fall
+  // came inside its setup window or reached it later than hwdata reached the queue words, so
+  // the slot is never shown and the write is lost. The pointers step through the same Gray
+  // codes as push_gray, one code an edge at most, and clear with it.
+  always_ff @(posedge hclk) begin
+    if (write_clear) begin
+      held_gray <= 3'b000;
+      write_gray <= 3'b000;
+    end else if (~fabric_reset) begin
+      held_gray <= push_gray;
+      write_gray <= held_gray;
+    end
   end
 
   dmap_sync #(
@@ -80,8 +98,8 @@
     .data_out (read_sync)
   );
 
-  assign queue_full = write_next == {~read_sync[2:1], read_sync[0]};
-  assign queue_empty = write_next == read_sync;
+  assign queue_full = push_next == {~read_sync[2:1], read_sync[0]};
+  assign queue_empty = push_next == read_sync;
 
   // ENTRY WORDS
 
@@ -90,7 +108,7 @@
     logic        entry_clk;
     logic [75:0] word;
 
-    assign write_enable = push_accept & (write_binary[1:0] == index);
+    assign write_enable = push_accept & (push_binary[1:0] == index);
 
     dmap_clock_gate u_gate_entry (
       .clk       (hclk),
