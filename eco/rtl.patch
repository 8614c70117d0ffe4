Tag parity ECO, RTL change

--- a/rtl/ws_reconv.sv
+++ b/rtl/ws_reconv.sv
@@ -36,6 +36,7 @@
   output logic              link_eq_pdom,
   output logic [31:0]       row_pending,
   output logic [31:0]       row_recon,
+  output logic [7:0]        tag_parity_error,
 
   // R3 arrival at the linked slot
   output logic [7:0]        arr_close,
@@ -515,6 +516,21 @@
   endfunction
 
   // ------------------------------------------------------------------
+  // R3: tag parity
+  // ------------------------------------------------------------------
+
+  // Check only open slots whose row no forward replaces. A replaced row is
+  // stale or reads X, and the row of a slot not opened since the reset holds
+  // whatever the macro held before.
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      logic [32:0] checked;
+      checked             = 33'(tag_rd_data[k]);
+      tag_parity_error[k] = r2_slot_valid[k] & ~tag_fwd_r4[k] & ~tag_fwd_r5[k] & (^checked);
+    end
+  end
+
+  // ------------------------------------------------------------------
   // R3: compares, one per tag and new PC, in parallel
   // ------------------------------------------------------------------
 
--- a/rtl/ws_sched.sv
+++ b/rtl/ws_sched.sv
@@ -393,6 +393,7 @@
   logic         link_eq_pdom;
   logic [31:0]  row_pending;
   logic [31:0]  row_recon;
+  logic [7:0]   tag_parity_error;
   logic [7:0]   arr_close;
   logic [2:0]   arr_slot;
   logic         arr_release;
@@ -450,6 +451,11 @@
     end
   end
 
+  // Even parity of the tag word, one tree for the eight tag RAMs
+  logic tag_parity;
+
+  assign tag_parity = ^r3_tag_data;
+
   ws_reconv #(
     .WARPS (WARPS)
   ) u_reconv (
@@ -480,6 +486,7 @@
     .link_eq_pdom           (link_eq_pdom),
     .row_pending            (row_pending),
     .row_recon              (row_recon),
+    .tag_parity_error       (tag_parity_error),
     .arr_close              (arr_close),
     .arr_slot               (arr_slot),
     .arr_release            (arr_release),
@@ -514,7 +521,7 @@
     .cmd_drain_clear_slot   (r3_drain_slot),
     .cmd_tag_we             (r3_apply & r3_tag_we),
     .cmd_tag_slot           (r3_tag_slot),
-    .cmd_tag_data           ({14'h0, r3_tag_data}),
+    .cmd_tag_data           ({13'h0, tag_parity, r3_tag_data}),
     .cmd_mask_we            (r3_apply & r3_mask_we),
     .cmd_mask_slot          (r3_mask_slot),
     .cmd_mask_data          (r3_mask_data),
@@ -847,24 +854,71 @@
     r4_n_split <= r3_n_split;
   end
 
-  // Errors, one a cycle
+  // Tag parity of the pass in R3, lowest flagged slot. Whether the pass
+  // applies is taken from r3_apply in R4: apply settles late in R3, and the
+  // check needs no part of it.
+  logic       parity_error;
+  logic [2:0] parity_slot;
+
+  always_comb begin
+    parity_error = tag_parity_error != 8'h00;
+    parity_slot  = 3'd0;
+    for (int k = 7; k >= 0; k--) begin
+      if (tag_parity_error[k]) begin
+        parity_slot = 3'(k);
+      end
+    end
+  end
+
+  // The check starts at the tag RAM read and does not fit in R3 beside the
+  // compares, so its result is registered and reported with the pass's
+  // other errors.
+  logic       r3_parity_error;
+  logic [2:0] r3_parity_slot;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      r3_parity_error <= 1'b0;
+    end else begin
+      r3_parity_error <= parity_error;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    r3_parity_slot <= parity_slot;
+  end
+
+  // Errors, one a cycle. A parity error of an applied pass takes
+  // precedence over the other errors of its pass, because its flag is
+  // registered and selects early.
+  logic pass_error;
+  logic applied_parity_error;
+
+  assign pass_error           = (r3_valid && r3_cause != 4'd0) || cause5 || (r3_apply && r3_orphan);
+  assign applied_parity_error = r3_apply & r3_parity_error;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_valid <= 1'b0;
     end else begin
-      error_valid <= (r3_valid && r3_cause != 4'd0) || cause5 || (r3_apply && r3_orphan);
+      error_valid <= pass_error || applied_parity_error;
     end
   end
 
   always_ff @(posedge clk) begin
-    error_warp  <= r3_warp;
-    error_split <= cause5 ? cause5_split : r3_split;
-    if (r3_valid && r3_cause != 4'd0) begin
-      error_cause <= r3_cause;
-    end else if (cause5) begin
-      error_cause <= 4'd5;
-    end else if (r3_apply && r3_orphan) begin
-      error_cause <= 4'd6;
+    error_warp <= r3_warp;
+    if (applied_parity_error) begin
+      error_split <= r3_parity_slot;
+      error_cause <= 4'd7;
+    end else begin
+      error_split <= cause5 ? cause5_split : r3_split;
+      if (r3_valid && r3_cause != 4'd0) begin
+        error_cause <= r3_cause;
+      end else if (cause5) begin
+        error_cause <= 4'd5;
+      end else if (r3_apply && r3_orphan) begin
+        error_cause <= 4'd6;
+      end
     end
   end
 
