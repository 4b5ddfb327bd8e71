diff -ru a/rtl/dtlb.sv b/rtl/dtlb.sv
--- a/rtl/dtlb.sv
+++ b/rtl/dtlb.sv
@@ -169,6 +169,7 @@
 
   logic [4:0]  utlb_entries_minus_one;
   logic        wc_miss_force;
+  logic        utlb_flush;
   logic        tlbi_all;
   logic        stage2_enable;
   logic [35:0] ttbr0_base;
@@ -299,6 +300,7 @@
     .refill_valid      (refill_valid),
     .refill_entry      (refill_entry),
     .inval_valid       (utlb_inval_valid),
+    .flush             (utlb_flush),
     .inval             (utlb_inval),
     .entries_minus_one (utlb_entries_minus_one),
     .parity_disable    (utlb_parity_disable),
@@ -501,6 +503,7 @@
     .regime_idle            (regime_idle),
     .utlb_entries_minus_one (utlb_entries_minus_one),
     .wc_miss_force          (wc_miss_force),
+    .utlb_flush             (utlb_flush),
     .tlbi_all               (tlbi_all),
     .stage2_enable          (stage2_enable),
     .ttbr0_base             (ttbr0_base),
diff -ru a/rtl/dtlb_regs.sv b/rtl/dtlb_regs.sv
--- a/rtl/dtlb_regs.sv
+++ b/rtl/dtlb_regs.sv
@@ -23,6 +23,7 @@
   // CONTROLS
   output logic [4:0]  utlb_entries_minus_one,
   output logic        wc_miss_force,
+  output logic        utlb_flush,         // wcumissforce changes at the next edge
   output logic        tlbi_all,
   output logic        stage2_enable,
   output logic [35:0] ttbr0_base,
@@ -577,7 +578,7 @@
   // READ
   always_comb begin
     case (pair)
-      PAIR_ID: pair_view = {32'd0, 16'h0100, 4'(REPLAY_ENTRIES), 4'(MAF_ENTRIES), 8'(UTLB_ENTRIES)};
+      PAIR_ID: pair_view = {32'd0, 16'h0101, 4'(REPLAY_ENTRIES), 4'(MAF_ENTRIES), 8'(UTLB_ENTRIES)};
       PAIR_MEMCTL: pair_view = memctl_view;
       PAIR_HCR: pair_view = hcr_view;
       PAIR_ERRMEM: pair_view = errmem;
@@ -622,4 +623,20 @@
   assign wc_multiple_disable = errmem[WCUMULTDIS];
   assign wc_parity_force = errmem[WCUPERRFORCE];
 
+  // MICRO-TLB FLUSH
+  // The flush request compares wcumissforce with its next state, reset included, so that it follows from the
+  // register's own input.
+  logic wc_miss_force_next;
+
+  always_comb begin
+    wc_miss_force_next = memctl_wc_miss_force;
+    if (!rst_n) begin
+      wc_miss_force_next = 1'b0;
+    end else if (write_high && (pair == PAIR_MEMCTL)) begin
+      wc_miss_force_next = access_wdata[41 - 32];
+    end
+  end
+
+  assign utlb_flush = wc_miss_force_next != memctl_wc_miss_force;
+
 endmodule
diff -ru a/rtl/dtlb_utlb.sv b/rtl/dtlb_utlb.sv
--- a/rtl/dtlb_utlb.sv
+++ b/rtl/dtlb_utlb.sv
@@ -25,6 +25,7 @@
   // MAINTENANCE
   input  logic        inval_valid,
   input  inval_t      inval,
+  input  logic        flush,              // invalidate every entry at the edge after the next
 
   // CONTROLS AND ERRORS
   input  logic [4:0]  entries_minus_one,  // MEMCTL.utlbentriesm1
@@ -224,11 +225,18 @@
   assign error_drop = ({ENTRIES{error0}} & hits0) | ({ENTRIES{error1}} & hits1);
 
   // VALID BITS
+  // A flush is registered first, and then clears every entry, one written at that edge included.
+  logic flush_pending;
+
+  always_ff @(posedge clk) begin
+    flush_pending <= flush;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid <= '0;
     end else begin
-      valid <= write | (valid & ~inval_hit & ~error_drop & ~overlap_drop);
+      valid <= (write | (valid & ~inval_hit & ~error_drop & ~overlap_drop)) & ~{ENTRIES{flush_pending}};
     end
   end
 
