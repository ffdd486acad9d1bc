diff -ru a/rtl/dmap.sv b/rtl/dmap.sv
--- a/rtl/dmap.sv
+++ b/rtl/dmap.sv
@@ -143,8 +143,10 @@
   logic                   group_chain;
   logic [3:0]             group_step;
   logic                   group_page;
+  logic                   group_sign;
   logic [4:0]             group_shift;
   logic                   ctrl_page;
+  logic                   ctrl_sign;
   logic [4:0]             ctrl_shift;
   logic [1:0]             table_busy;
   logic                   short_seen;
@@ -170,8 +172,10 @@
     .group_chain  (group_chain),
     .group_step   (group_step),
     .group_page   (group_page),
+    .group_sign   (group_sign),
     .group_shift  (group_shift),
     .ctrl_page    (ctrl_page),
+    .ctrl_sign    (ctrl_sign),
     .ctrl_shift   (ctrl_shift),
     .table_busy   (table_busy),
     .page_in_use  (page_in_use),
@@ -198,6 +202,7 @@
     .table_write_data   (table_write_data),
     .bit_loading        (bit_loading),
     .ctrl_page          (ctrl_page),
+    .ctrl_sign          (ctrl_sign),
     .ctrl_shift         (ctrl_shift),
     .error_short        (error_short),
     .error_stray        (error_stray),
@@ -260,6 +265,7 @@
       .group_chain        (group_chain),
       .group_step         (group_step),
       .group_page         (group_page),
+      .group_sign         (group_sign),
       .group_shift        (group_shift),
       .sample_y           (sample_y[lane]),
       .sample_u           (sample_u[lane]),
diff -ru a/rtl/dmap_ahb.sv b/rtl/dmap_ahb.sv
--- a/rtl/dmap_ahb.sv
+++ b/rtl/dmap_ahb.sv
@@ -35,7 +35,7 @@
   localparam logic [1:0] KIND_TABLE = 2'd0;
   localparam logic [1:0] KIND_CTRL = 2'd2;
   localparam logic [1:0] KIND_CLEAR = 2'd3;
-  localparam logic [31:0] ID_VALUE = {24'h444D01, 8'(LLR_CANDIDATES)};
+  localparam logic [31:0] ID_VALUE = {24'h444D02, 8'(LLR_CANDIDATES)};
   localparam logic [4:0] SHIFT_RESET = 5'd12;
 
   // ADDRESS DECODE
@@ -156,8 +156,10 @@
 
   logic       ctrl_write;
   logic       ctrl_page;
+  logic       ctrl_sign;
   logic [4:0] ctrl_shift;
   logic       ctrl_page_next;
+  logic       ctrl_sign_next;
   logic [4:0] ctrl_shift_next;
 
   assign ctrl_write = queue_push & (data_kind == KIND_CTRL);
@@ -166,18 +168,22 @@
   always_comb begin
     if (~hresetn | core_reset_fabric) begin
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
 
@@ -219,7 +225,7 @@
     if (hwrite)
       read_data = 32'd0;
     else if (select_ctrl)
-      read_data = {19'd0, ctrl_shift_next, 7'd0, ctrl_page_next};
+      read_data = {19'd0, ctrl_shift_next, 6'd0, ctrl_sign_next, ctrl_page_next};
     else if (select_status)
       read_data = {25'd0, status_sync[3:1], lost_next, core_reset_fabric, queue_empty, status_sync[0]};
     else if (select_id)
diff -ru a/rtl/dmap_lane.sv b/rtl/dmap_lane.sv
--- a/rtl/dmap_lane.sv
+++ b/rtl/dmap_lane.sv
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
--- a/rtl/dmap_llr.sv
+++ b/rtl/dmap_llr.sv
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
--- a/rtl/dmap_schedule.sv
+++ b/rtl/dmap_schedule.sv
@@ -19,10 +19,12 @@
   output logic       group_chain,
   output logic [3:0] group_step,
   output logic       group_page,
+  output logic       group_sign,
   output logic [4:0] group_shift,
 
   // TABLE WRITER
   input  logic       ctrl_page,
+  input  logic       ctrl_sign,
   input  logic [4:0] ctrl_shift,
   output logic [1:0] table_busy,
   output logic       page_in_use,
@@ -171,9 +173,11 @@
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
diff -ru a/rtl/dmap_table_writer.sv b/rtl/dmap_table_writer.sv
--- a/rtl/dmap_table_writer.sv
+++ b/rtl/dmap_table_writer.sv
@@ -25,6 +25,7 @@
   // CORE STATE
   output logic [1:0][127:0][2:0] bit_loading,       // [page][tone]
   output logic                   ctrl_page,
+  output logic                   ctrl_sign,
   output logic [4:0]             ctrl_shift,
   output logic                   error_short,
   output logic                   error_stray,
@@ -151,9 +152,11 @@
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
