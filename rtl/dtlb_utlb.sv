// Micro-TLB: fully associative entries with two compare ports and one refill port.
module dtlb_utlb
  import dtlb_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMPARE PORTS, ONE PER LOOKUP PORT
  input  logic        cmp0_valid,
  input  key_t        cmp0_key,
  output logic        cmp0_hit,
  output entry_t      cmp0_entry,
  input  logic        cmp1_valid,
  input  key_t        cmp1_key,
  output logic        cmp1_hit,
  output entry_t      cmp1_entry,

  // REFILL FROM THE MAIN-TLB M2 STAGE
  input  logic        refill_valid,
  input  entry_t      refill_entry,       // parity bits computed here

  // MAINTENANCE
  input  logic        inval_valid,
  input  inval_t      inval,

  // CONTROLS AND ERRORS
  input  logic [4:0]  entries_minus_one,  // MEMCTL.utlbentriesm1
  input  logic        parity_disable,
  input  logic        multiple_disable,
  input  logic        parity_force,
  output logic        parity_force_used,
  output error_t      error,

  // DIAGNOSTIC READ
  input  logic [7:0]  diag_index,
  output entry_t      diag_entry
);

  // STORAGE
  typedef struct packed {
    logic [1:0]  parity;
    logic        s2;
    logic [1:0]  s2ap;
    logic [1:0]  ap;
    logic [1:0]  sh;
    logic [7:0]  attr;
    logic [35:0] ppn;
    logic        ns;
    logic        global_page;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] vpn;
    logic [1:0]  size;
  } held_t;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0] written;            // refilled at the last edge
  entry_t             stored [ENTRIES];

  // PARITY CHECK
  // The check reads only the stored bits, so it settles while the keys are still on their way.
  logic [ENTRIES-1:0] parity_bad;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      parity_bad[i] = !parity_disable && (entry_parity(stored[i]) != stored[i].parity);
    end
  end

  // COMPARE
  logic [ENTRIES-1:0] hits0;
  logic [ENTRIES-1:0] hits1;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hits0[i] = cmp0_valid && entry_matches(stored[i], cmp0_key);
      hits1[i] = cmp1_valid && entry_matches(stored[i], cmp1_key);
    end
  end

  // MULTIPLE MATCH AND PARITY ON A HIT
  // Pairwise tree, so the depth grows with the log of the entry count.
  function automatic logic more_than_one(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] two;
    any = bits;
    two = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2*i] || two[2*i+1] || (any[2*i] && any[2*i+1]);
        any[i] = any[2*i] || any[2*i+1];
      end
    end
    return two[0];
  endfunction

  logic multiple0;
  logic multiple1;
  logic parity_hit0;
  logic parity_hit1;
  logic error0;
  logic error1;

  assign multiple0 = more_than_one(32'(hits0)) && !multiple_disable;
  assign multiple1 = more_than_one(32'(hits1)) && !multiple_disable;
  assign parity_hit0 = |(hits0 & parity_bad);
  assign parity_hit1 = |(hits1 & parity_bad);
  assign error0 = multiple0 || parity_hit0;
  assign error1 = multiple1 || parity_hit1;
  assign cmp0_hit = (|hits0) && !error0;
  assign cmp1_hit = (|hits1) && !error1;

  // SELECT
  // AND-OR over the hit vector, no priority. With multiple match disabled two hits OR their fields together.
  always_comb begin
    cmp0_entry = '0;
    cmp1_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      cmp0_entry.ppn = cmp0_entry.ppn | ({36{hits0[i]}} & stored[i].ppn);
      cmp0_entry.size = cmp0_entry.size | ({2{hits0[i]}} & stored[i].size);
      cmp0_entry.attr = cmp0_entry.attr | ({8{hits0[i]}} & stored[i].attr);
      cmp0_entry.sh = cmp0_entry.sh | ({2{hits0[i]}} & stored[i].sh);
      cmp0_entry.ap = cmp0_entry.ap | ({2{hits0[i]}} & stored[i].ap);
      cmp0_entry.s2ap = cmp0_entry.s2ap | ({2{hits0[i]}} & stored[i].s2ap);
      cmp0_entry.s2 = cmp0_entry.s2 | (hits0[i] & stored[i].s2);
      cmp1_entry.ppn = cmp1_entry.ppn | ({36{hits1[i]}} & stored[i].ppn);
      cmp1_entry.size = cmp1_entry.size | ({2{hits1[i]}} & stored[i].size);
      cmp1_entry.attr = cmp1_entry.attr | ({8{hits1[i]}} & stored[i].attr);
      cmp1_entry.sh = cmp1_entry.sh | ({2{hits1[i]}} & stored[i].sh);
      cmp1_entry.ap = cmp1_entry.ap | ({2{hits1[i]}} & stored[i].ap);
      cmp1_entry.s2ap = cmp1_entry.s2ap | ({2{hits1[i]}} & stored[i].s2ap);
      cmp1_entry.s2 = cmp1_entry.s2 | (hits1[i] & stored[i].s2);
    end
    cmp0_entry.valid = cmp0_hit;
    cmp1_entry.valid = cmp1_hit;
  end

  // ALLOCATABLE ENTRIES
  logic [ENTRIES-1:0] allocatable;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocatable[i] = (5'(i) <= entries_minus_one);
    end
  end

  // VICTIM
  logic [ENTRIES-1:0] victim;
  logic               victim_found;

  always_comb begin
    victim = '0;
    victim_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!victim_found && allocatable[i] && !valid[i]) begin
        victim[i] = 1'b1;
        victim_found = 1'b1;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (!victim_found && allocatable[i] && !used[i] && !written[i]) begin
        victim[i] = 1'b1;
        victim_found = 1'b1;
      end
    end
    if (!victim_found) begin
      victim[0] = 1'b1;
    end
  end

  // REFILL
  entry_t             incoming;
  logic [ENTRIES-1:0] overlap;
  logic [ENTRIES-1:0] overlap_first;
  logic [ENTRIES-1:0] target;
  logic               refill_write;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] overlap_drop;

  always_comb begin
    incoming = refill_entry;
    incoming.valid = 1'b1;
    incoming.spare = '0;
    incoming.parity = entry_parity(incoming) ^ {2{parity_force}};
  end

  always_comb begin
    overlap_first = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      overlap[i] = entries_overlap(stored[i], incoming);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      overlap_first[i] = overlap[i] && !(|(overlap & ENTRIES'((1 << i) - 1)));
    end
  end

  // An invalidation in the same cycle wins, so an entry that it matches is never written.
  assign refill_write = refill_valid && !(inval_valid && entry_invalidated(incoming, inval));
  assign target = (|overlap) ? overlap_first : victim;
  assign write = {ENTRIES{refill_write}} & target;
  assign parity_force_used = refill_write && parity_force;

  // Further overlapping entries are dropped so that no page is held twice.
  assign overlap_drop = {ENTRIES{refill_write}} & overlap & ~target;

  // INVALIDATION
  logic [ENTRIES-1:0] inval_hit;
  logic [ENTRIES-1:0] error_drop;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      inval_hit[i] = inval_valid && entry_invalidated(stored[i], inval);
    end
  end

  assign error_drop = ({ENTRIES{error0}} & hits0) | ({ENTRIES{error1}} & hits1);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= write | (valid & ~inval_hit & ~error_drop & ~overlap_drop);
    end
  end

  // NOT-RECENTLY-USED BITS
  // A refilled entry is marked used one cycle late to keep the refill compare off this path. It is kept
  // out of the victim choice in that cycle instead.
  logic [ENTRIES-1:0] used_set;
  logic [ENTRIES-1:0] used_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= write;
    end
  end

  assign used_set = ({ENTRIES{cmp0_hit}} & hits0) | ({ENTRIES{cmp1_hit}} & hits1) | written;

  always_comb begin
    used_next = used | used_set;
    if (&(used_next | ~allocatable)) begin
      used_next = used_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    dtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    held_t held;

    always_ff @(posedge entry_clk) begin
      held.parity <= incoming.parity;
      held.s2 <= incoming.s2;
      held.s2ap <= incoming.s2ap;
      held.ap <= incoming.ap;
      held.sh <= incoming.sh;
      held.attr <= incoming.attr;
      held.ppn <= incoming.ppn;
      held.ns <= incoming.ns;
      held.global_page <= incoming.global_page;
      held.vmid <= incoming.vmid;
      held.asid <= incoming.asid;
      held.vpn <= incoming.vpn;
      held.size <= incoming.size;
    end

    // Field order of held_t follows entry_t between the spare bits and valid.
    assign stored[i] = entry_t'({3'b000, held, valid[i]});
  end

  // ERROR LOG
  // Port 0 is logged when both ports fail in one cycle, and the entries of both are dropped.
  logic [ENTRIES-1:0] error_entries;
  logic [7:0]         error_index;
  logic               error_valid;
  logic               error_multiple;
  logic [7:0]         error_logged;

  assign error_entries = error0 ? (multiple0 ? hits0 : hits0 & parity_bad) : (multiple1 ? hits1 : hits1 & parity_bad);

  always_comb begin
    error_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (error_entries[i]) begin
        error_index = 8'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error0 || error1;
    end
  end

  always_ff @(posedge clk) begin
    if (error0 || error1) begin
      error_multiple <= error0 ? multiple0 : multiple1;
      error_logged <= error_index;
    end
  end

  assign error.valid = error_valid;
  assign error.multiple = error_multiple;
  assign error.index = error_logged;
  assign error.ways = '0;

  // DIAGNOSTIC READ
  always_comb begin
    diag_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (diag_index == 8'(i)) begin
        diag_entry = stored[i];
      end
    end
  end

endmodule
