diff -ru a/rtl/dtlb.sv b/rtl/dtlb.sv
--- a/rtl/dtlb.sv
+++ b/rtl/dtlb.sv
@@ -470,7 +470,6 @@
     .reg_clk      (reg_clk),
     .reg_rst_n    (reg_port_rst_n),
     .clk          (clk),
-    .rst_n        (core_rst_n),
     .core_busy    (init_busy),
     .rg_req       (rg_req),
     .rg_we        (rg_we),
diff -ru a/rtl/dtlb_reg_port.sv b/rtl/dtlb_reg_port.sv
--- a/rtl/dtlb_reg_port.sv
+++ b/rtl/dtlb_reg_port.sv
@@ -3,7 +3,6 @@
   input  logic        reg_clk,
   input  logic        reg_rst_n,          // synchronous, register domain
   input  logic        clk,
-  input  logic        rst_n,              // synchronous, core domain
   input  logic        core_busy,          // core reset or initialization: perform nothing
 
   // PINS
@@ -104,7 +103,7 @@
   );
 
   assign access_capture = request_synced && !access_pending && !core_ack;
-  assign access_valid = access_pending && request_synced && rst_n && !core_busy;
+  assign access_valid = access_pending && request_synced && !core_busy;
 
   // The core reset leaves this state alone, so a started handshake is finished and a pending
   // access is performed once the core is ready. It returns to idle whenever the request is low.
diff -ru a/rtl/dtlb_utlb.sv b/rtl/dtlb_utlb.sv
--- a/rtl/dtlb_utlb.sv
+++ b/rtl/dtlb_utlb.sv
@@ -228,8 +228,14 @@
   // A flush is registered first, and then clears every entry, one written at that edge included.
   logic flush_pending;
 
+  // The flush request depends on the core reset through wcumissforce's next state, so the reset clears this
+  // register too.
   always_ff @(posedge clk) begin
-    flush_pending <= flush;
+    if (!rst_n) begin
+      flush_pending <= 1'b0;
+    end else begin
+      flush_pending <= flush;
+    end
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/dtlb_walk_cache.sv b/rtl/dtlb_walk_cache.sv
--- a/rtl/dtlb_walk_cache.sv
+++ b/rtl/dtlb_walk_cache.sv
@@ -293,8 +293,7 @@
       fill_free[way] = !way_valid[way] || parity_error[way];
       sweep_match[way] = way_valid[way]
                       && ((sweep_operation.op == OP_ALL)
-                       || ((tag_rdata[way][20:5] == sweep_operation.vmid) && (tag_rdata[way][4] == sweep_operation.ns))
-                       || parity_error[way]);
+                       || ((tag_rdata[way][20:5] == sweep_operation.vmid) && (tag_rdata[way][4] == sweep_operation.ns)));
     end
   end
 
diff -ru a/tb/dtlb_properties.sv b/tb/dtlb_properties.sv
--- a/tb/dtlb_properties.sv
+++ b/tb/dtlb_properties.sv
@@ -76,16 +76,37 @@
   input logic       rst_n,
   input logic       m1_lookup,
   input logic [3:0] hits,
+  input logic       multiple_disable,
+  input logic       tables_changed,     // the bench rewrote tables without an invalidation
+  input logic       m2_hit,
+  input logic       error_valid,
+  input logic       error_multiple,
+  input logic [3:0] m2_write_ways,
   input logic       m1_fill,
   input logic       m2_fill_write,
   input logic       fill_fault
 );
 
-  // Every fill overwrites a way that overlaps it, so no lookup finds two ways.
+  // Every fill overwrites a way that overlaps it, so two ways can hit only after the bench has changed tables
+  // without an invalidation. The multiple match must then remove them.
   single_way_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    m1_lookup |-> $onehot0(hits))
+    m1_lookup && !tables_changed |-> $onehot0(hits))
     else $error("main-TLB lookup hit ways %b", $sampled(hits));
 
+  // multiple hit, checked at M2
+  logic       multiple_seen = 1'b0;
+  logic [3:0] multiple_ways = 4'h0;
+
+  always @(posedge clk) begin
+    multiple_seen <= (m1_lookup === 1'b1) && ($countones(hits) > 1) && (multiple_disable === 1'b0);
+    multiple_ways <= hits;
+  end
+
+  multiple_hit_removed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    multiple_seen |-> error_valid && error_multiple && !m2_hit && ((m2_write_ways & multiple_ways) == multiple_ways))
+    else $error("main-TLB multiple hit on ways %b: logged %b, hit %b, ways written invalid %b", $sampled(multiple_ways),
+                $sampled(error_valid && error_multiple), $sampled(m2_hit), $sampled(m2_write_ways));
+
   // Faulted walks write nothing, so their table field never reaches an entry.
   no_faulted_fill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     m2_fill_write |-> !fill_fault)
@@ -93,16 +114,19 @@
 
   // exercise count
   int lookups = 0;
+  int multiple_hits = 0;
   int faulted_fills = 0;
 
   always @(posedge clk) begin
     if (rst_n === 1'b1) begin
       lookups += int'(m1_lookup === 1'b1);
+      multiple_hits += int'(multiple_seen === 1'b1);
       faulted_fills += int'(m1_fill === 1'b1 && fill_fault === 1'b1);
     end
   end
 
-  final $display("properties %m: %0d lookups, %0d faulted walks through the fill slot", lookups, faulted_fills);
+  final $display("properties %m: %0d lookups, %0d multiple hits, %0d faulted walks through the fill slot", lookups,
+                 multiple_hits, faulted_fills);
 
 endmodule
 
@@ -192,13 +216,19 @@
 );
 
 bind dtlb_mtlb dtlb_mtlb_properties u_mtlb_properties (
-  .clk           (clk),
-  .rst_n         (rst_n),
-  .m1_lookup     (m1_lookup),
-  .m1_fill       (m1_fill),
-  .hits          (hits),
-  .m2_fill_write (m2_fill_write),
-  .fill_fault    (fill_result_held.fault)
+  .clk              (clk),
+  .rst_n            (rst_n),
+  .m1_lookup        (m1_lookup),
+  .m1_fill          (m1_fill),
+  .hits             (hits),
+  .multiple_disable (multiple_disable),
+  .tables_changed   (dtlb_tb.tables_changed),
+  .m2_hit           (m2_hit),
+  .error_valid      (error.valid),
+  .error_multiple   (error.multiple),
+  .m2_write_ways    (m2_write_ways),
+  .m2_fill_write    (m2_fill_write),
+  .fill_fault       (fill_result_held.fault)
 );
 
 bind dtlb_walk_cache dtlb_walk_cache_properties u_walk_cache_properties (
diff -ru a/tb/dtlb_tb.sv b/tb/dtlb_tb.sv
--- a/tb/dtlb_tb.sv
+++ b/tb/dtlb_tb.sv
@@ -228,6 +228,7 @@
   bit [47:0]    root0 = 48'h0;
   bit [47:0]    root1 = 48'h0;
   bit [47:0]    next_ipa = 48'h0000_8000_0000;
+  bit           tables_changed = 1'b0;   // tables rewritten without an invalidation, so main-TLB ways may overlap
 
   // Translations that the TLBs may still hold after a store to the tables.
   class snapshot;
@@ -1588,6 +1589,7 @@
   task automatic boot(bit stage2);
     bit [31:0] id;
     utlb_check = 1'b0;
+    tables_changed = 1'b0;
     new_world(stage2);
     model_reset();
     if (booted) begin
@@ -1677,6 +1679,12 @@
   // Compares a micro-TLB or main-TLB read-out with the translation of a request.
   task automatic check_entry(bit [1:0] structure, bit [1:0] way, bit [7:0] index, lookup_t request,
                              bit parity_flipped, string what);
+    check_read_out(structure, way, index, request, walk(mem, model_regs, request.va), parity_flipped, what);
+  endtask
+
+  // The translation is given, so that an entry made from tables that have since changed can be checked too.
+  task automatic check_read_out(bit [1:0] structure, bit [1:0] way, bit [7:0] index, lookup_t request,
+                                xlat_t entry, bit parity_flipped, string what);
     bit [63:0] vtag;
     bit [63:0] data0;
     bit [63:0] data1;
@@ -1685,8 +1693,6 @@
     bit [63:0] want_data0;
     bit [63:0] want_data1;
     bit [63:0] want_wide;
-    xlat_t entry;
-    entry = walk(mem, model_regs, request.va);
     diag_read(structure, way, index, vtag, data0, data1, wide);
     want_tag = '0;
     want_tag[0] = 1'b1;
@@ -2761,7 +2767,8 @@
   endtask
 
   // PARITY AND MULTIPLE MATCH
-  task automatic expect_error(int status_bit, bit [1:0] structure, int index, int ways, string what);
+  task automatic expect_error(int status_bit, bit [1:0] structure, int index, int ways, string what,
+                              bit multiple = 1'b0);
     bit [63:0] value;
     bit [63:0] info;
     reg_read64(REG_ERRMEM, value);
@@ -2769,7 +2776,7 @@
     if (!value[status_bit]) begin
       fail($sformatf("%s: ERRMEM %h without its status bit %0d", what, value, status_bit));
     end
-    if (info[31] !== 1'b1 || info[1:0] !== structure || info[2] !== 1'b0
+    if (info[31] !== 1'b1 || info[1:0] !== structure || info[2] !== multiple
         || (index >= 0 && info[15:8] !== 8'(index)) || (ways >= 0 && info[19:16] !== 4'(ways))) begin
       fail($sformatf("%s: ERRINFO %h", what, info));
     end
@@ -3133,6 +3140,217 @@
     generate_percent[1] = 0;
   endtask
 
+  // WALK-CACHE PARITY THROUGH A SWEEP
+  // A sweep does not check parity, so a bad way outside the operation's VMID stays until a probe meets it.
+  task automatic test_wc_parity_sweep();
+    context_t  owner;
+    bit [47:0] va;
+    bit [47:0] other;
+    bit [7:0]  set;
+    bit [3:0]  ops [3] = '{4'd1, 4'd2, 4'd4};
+    bit [63:0] desc;
+    bit [63:0] want_tag;
+    bit [63:0] vtag;
+    bit [63:0] data0;
+    bit [63:0] data1;
+    bit [63:0] wide;
+    bit [63:0] bad_tag;
+    bit [63:0] bad_data;
+    int        bad_way;
+    int        valid_ways;
+    boot(1'b0);
+    default_contexts();
+    probe_pages();
+    program_regs();
+    probe();
+
+    // the two walks share only their level-0 descriptor
+    owner = make_context(16'h0001, 16'h0001, 1'b1);
+    va = 48'h1a82_8060_5000;
+    other = 48'h1a86_c060_5000;
+    set = {1'b0, va[45:39]};
+    for (int index = 0; index < 2; index++) begin
+      void'(map_page(va + 48'(index) * 48'h1000, 2'd0));
+      void'(map_page(other + 48'(index) * 48'h1000, 2'd0));
+    end
+    invalidate_all();
+
+    // fill with both parity bits inverted
+    reg_write64(REG_ERRMEM, 64'h1 << WCUPERRFORCE);
+    expect_reads(va, owner, 4, "walk that fills the bad level-0 entry");
+    expect_reg64(REG_ERRMEM, 64'h1 << WCUPERRFORCE, 64'h0, "wcuperrforce used");
+    desc = mem.read(root0 + {36'h0, stage1_index(va, 0), 3'b000});
+    want_tag = {owner.asid, va[47:39], 18'h0, owner.vmid, owner.ns, 1'b0, 2'd0, 1'b1};
+    valid_ways = 0;
+    bad_way = 0;
+    for (int way = 0; way < 2; way++) begin
+      diag_read(2'd2, 2'(way), set, vtag, data0, data1, wide);
+      if (vtag[0]) begin
+        valid_ways++;
+        bad_way = way;
+        bad_tag = vtag;
+        bad_data = data0;
+        if (vtag !== want_tag || data0[47:12] !== desc[47:12] || data0[62] === ^vtag
+            || data0[63] === ^data0[61:0]) begin
+          fail($sformatf("walk-cache set %h way %0d read-out %h %h, expected tag %h, table %h and both parity bits inverted",
+                         set, way, vtag, data0, want_tag, {desc[47:12], 12'h0}));
+        end
+      end
+    end
+    if (valid_ways != 1) begin
+      fail($sformatf("walk-cache set %h: %0d valid ways after the forced fill, expected 1", set, valid_ways));
+    end
+    reg_write64(REG_ERRMEM, 64'h0);
+
+    // operations on another VMID keep the way
+    foreach (ops[index]) begin
+      maint(ops[index], va_operand(va, owner.asid), 16'd77, 1'b0);
+      diag_read(2'd2, 2'(bad_way), set, vtag, data0, data1, wide);
+      if (vtag !== bad_tag || data0 !== bad_data) begin
+        fail($sformatf("walk-cache set %h way %0d after op %0d of VMID 77: read-out %h %h, expected the bad way kept as %h %h",
+                       set, bad_way, ops[index], vtag, data0, bad_tag, bad_data));
+      end
+    end
+    expect_reg64(REG_ERRMEM, ERRMEM_STATUS, 64'h0, "error log after the sweeps");
+
+    // the probe finds the error, and the walk repairs the entry
+    expect_reads(other, owner, 4, "walk that meets the bad level-0 entry");
+    expect_error(WCUPERR, 2'd2, int'(set), 1 << bad_way, "walk-cache parity kept through the sweeps");
+    expect_reads(va + 48'h1000, owner, 1, "walk after the repair");
+    expect_reads(other + 48'h1000, owner, 1, "second walk after the repair");
+    finish_run();
+  endtask
+
+  // MAIN-TLB MULTIPLE MATCH
+  // Two 4 KB pages of one region are cached, then the region's level-2 table becomes a global 2 MB block with no
+  // invalidation. The block's fill replaces the lower of the two ways, so the other page and the block both hit.
+  task automatic test_mtlb_stale_multiple();
+    context_t  first;
+    context_t  second;
+    bit [47:0] region;
+    bit [47:0] pages [2];
+    xlat_t     old_pages [2];
+    xlat_t     block;
+    int        way_of [2];
+    int        kept;
+    bit [7:0]  set;
+    bit [47:0] slot;
+    bit [63:0] vtag;
+    bit [63:0] data0;
+    bit [63:0] data1;
+    bit [63:0] wide;
+    bit [3:0]  valid_ways;
+    lookup_t   request;
+    longint    reads;
+    longint    start;
+    boot(1'b0);
+    default_contexts();
+    probe_pages();
+    program_regs();
+    probe();
+    first = make_context(16'h00a1, 16'h3c5a, 1'b1);
+    second = make_context(16'h00b2, 16'h3c5a, 1'b1);
+    region = 48'h0097_0040_0000;
+    pages[0] = region + 48'h3_5000;
+    pages[1] = region + 48'h13_5000;
+    set = pages[0][19:12];
+    foreach (pages[index]) begin
+      void'(map_page(pages[index], 2'd0, 2'b01, 1'b1));
+    end
+    invalidate_all();
+
+    // both pages in one set
+    expect_reads(pages[0], first, 4, "first page of the region");
+    expect_reads(pages[1], first, 1, "second page of the region");
+    way_of = '{-1, -1};
+    for (int way = 0; way < 4; way++) begin
+      diag_read(2'd1, 2'(way), set, vtag, data0, data1, wide);
+      foreach (pages[index]) begin
+        if (vtag[0] && vtag[47:12] == pages[index][47:12]) begin
+          way_of[index] = way;
+        end
+      end
+    end
+    if (way_of[0] < 0 || way_of[1] < 0) begin
+      fail($sformatf("main-TLB set %h holds the pages in ways %0d and %0d", set, way_of[0], way_of[1]));
+      finish_run();
+      return;
+    end
+    kept = (way_of[0] < way_of[1]) ? 1 : 0;
+    foreach (pages[index]) begin
+      old_pages[index] = walk(mem, model_regs, pages[index]);
+    end
+
+    // level-2 table replaced by a block, without an invalidation
+    slot = builder.stage1_slot(root0, region, 2, 1'b0);
+    mem.write(slot, leaf_desc(random_pa(2'd1), 2, 3'd5, 2'b10, 2'b01, 1'b0, 1'b1));
+    tables_changed = 1'b1;
+
+    // another ASID walks the block, which replaces the lower overlapping way only
+    block = walk(mem, model_regs, region);
+    expect_reads(pages[0] + 48'h10, second, longint'(block.reads), "block walk of another ASID");
+    for (int way = 0; way < 4; way++) begin
+      if (way == way_of[1 - kept]) begin
+        check_entry(2'd1, 2'(way), set, make_request(pages[0] + 48'h10, second, 2'b10), 1'b0,
+                    "block over the lower overlapping way");
+      end else if (way == way_of[kept]) begin
+        check_read_out(2'd1, 2'(way), set, make_request(pages[kept], first, 2'b10), old_pages[kept], 1'b0,
+                       "page left beside the block");
+      end else begin
+        check_invalid(2'd1, 2'(way), set, "main-TLB way beside the two");
+      end
+    end
+
+    // Setting wcumissforce flushes the micro-TLB and keeps the walk out of the walk cache, which still holds the
+    // first ASID's old level-2 table and would take it to the old page.
+    set_memctl(5'(utlb_entries - 1), 1'b1, 1'b0);
+
+    // both ways hit, are written invalid while the walk waits on the L2, and the walk reads the block
+    request = make_request(pages[kept] + 48'h20, first, 2'b10);
+    wait_idle();
+    reads = l2_reads;
+    l2_hold_responses = 1'b1;
+    push(0, request);
+    start = cycle;
+    while (l2_busy == 8'h0 && cycle - start < 2000) begin
+      tick();
+    end
+    if (l2_busy == 8'h0) begin
+      fail("the lookup that meets both ways never walked");
+    end
+    for (int way = 0; way < 4; way++) begin
+      check_invalid(2'd1, 2'(way), set, "main-TLB way after the multiple match");
+    end
+    l2_hold_responses = 1'b0;
+    wait_idle();
+    reads = l2_reads - reads;
+    if (reads != longint'(block.reads)) begin
+      fail($sformatf("walk after the multiple match: %0d descriptor reads, expected %0d", reads, block.reads));
+    end
+    expect_error(MTLBMULT, 2'd1, int'(set), (1 << way_of[0]) | (1 << way_of[1]), "main-TLB multiple match", 1'b1);
+    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);
+
+    // the block is held once and answers from the main TLB
+    valid_ways = 4'h0;
+    for (int way = 0; way < 4; way++) begin
+      diag_read(2'd1, 2'(way), set, vtag, data0, data1, wide);
+      valid_ways[way] = vtag[0];
+    end
+    if ($countones(valid_ways) != 1) begin
+      fail($sformatf("main-TLB set %h has valid ways %b after the refill, expected one", set, valid_ways));
+    end
+    for (int way = 0; way < 4; way++) begin
+      if (valid_ways[way]) begin
+        check_entry(2'd1, 2'(way), set, request, 1'b0, "block refilled after the multiple match");
+      end
+    end
+    expect_reads(pages[kept] + 48'h30, first, 0, "block from the main TLB");
+    if (!last_replayed) begin
+      fail("block answered from the micro-TLB after the flush");
+    end
+    finish_run();
+  endtask
+
   // CORE RESET
   // Eight walks at once, so that every walk context fills after the reset.
   task automatic refills_after_reset(int first);
@@ -5861,6 +6079,8 @@
       "flush_sweep":        test_flush_sweep();
       "flush_resets":       test_flush_resets();
       "revision":           test_revision();
+      "wc_parity_sweep":    test_wc_parity_sweep();
+      "mtlb_stale_multiple": test_mtlb_stale_multiple();
       default: begin
         fail($sformatf("unknown test %s", current_test));
         $display("BENCH FAIL");
