// Main TLB: four SRAM ways, the shared lookup, fill and sweep pipeline, way select and parity.
module dtlb_mtlb
  import dtlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUP REQUESTS FROM THE TWO PORTS
  input  logic [1:0]  lookup_valid,
  input  key_t        lookup_key [2],
  output logic [1:0]  lookup_grant,

  // RESULTS AT M2
  output broadcast_t  broadcast,
  output logic        refill_valid,       // to the micro-TLB
  output entry_t      refill_entry,

  // MISS-ADDRESS FILE: ALLOCATE OR MERGE AT M2, COMBINATIONAL ANSWER
  output logic        alloc_valid,
  output key_t        alloc_key,
  input  logic        alloc_ok,           // allocated or merged
  input  logic [2:0]  alloc_index,
  input  logic        alloc_done,         // merged into a walk that holds its result
  input  result_t     alloc_result,

  // MISS-ADDRESS FILE: FINISHED WALKS
  input  logic        fill_valid,
  input  logic [2:0]  fill_index,
  input  entry_t      fill_entry,         // translation, parity computed here
  input  result_t     fill_result,        // translation or fault, for the waiting replays
  input  logic        fill_no_fill,       // answer only, write nothing
  output logic        fill_grant,
  output logic        free_valid,         // end of the cycle after the write slot
  output logic [2:0]  free_index,

  // MAINTENANCE
  input  logic        hold,               // issue no lookup or fill
  output logic        idle,               // pipeline empty
  input  logic        sweep_start,
  input  logic        sweep_init,         // write every way invalid without reading
  input  inval_t      sweep_inval,
  output logic        sweep_done,

  // CONTROLS AND ERRORS
  input  logic        parity_disable,
  input  logic        multiple_disable,
  input  logic        parity_force,
  output logic        parity_force_used,
  output error_t      error,

  // DIAGNOSTIC READ
  input  logic        diag_req,
  input  logic [7:0]  diag_set,
  input  logic [1:0]  diag_way,
  output logic        diag_done,
  output entry_t      diag_entry
);

  // OPERATION KINDS
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_SWEEP = 2'd2;
  localparam logic [1:0] KIND_DIAG = 2'd3;

  // SLOT SOURCES
  logic        lookup_turn;            // port 1 goes first when both ask
  logic        sweep_active;
  logic        sweep_clear;            // write every way invalid without reading
  logic        sweep_issued;           // last set issued
  logic [7:0]  sweep_set;
  logic        diag_pending;
  logic [7:0]  diag_set_held;
  logic [1:0]  diag_way_held;
  logic        fill_busy;              // granted and not past M2
  logic        fill_waiting;           // granted and not issued
  logic [1:0]  victim_count;

  // HELD FILL OPERATION
  entry_t      fill_entry_held;        // valid set, parity computed
  result_t     fill_result_held;
  logic [2:0]  fill_index_held;
  logic        fill_no_fill_held;
  logic [7:0]  fill_set_held;
  logic [7:0]  maf_set [MAF_ENTRIES];  // set of the 4 KB page of each miss-address-file entry

  // M1 STAGE
  logic        m1_valid;
  logic [1:0]  m1_kind;
  logic [7:0]  m1_set;
  logic [1:0]  m1_way;
  key_t        m1_key;

  // M2 STAGE
  logic        m2_valid;
  logic [1:0]  m2_kind;
  logic [7:0]  m2_set;
  key_t        m2_key;
  entry_t      m2_entry;
  logic        m2_hit;
  logic        m2_multiple;
  logic        m2_error;
  logic [3:0]  m2_write_ways;
  logic        m2_fill_write;

  // WAY SIGNALS
  logic [127:0] read_data [MTLB_WAYS];
  logic [3:0]  way_enable;
  logic [3:0]  way_write;
  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [3:0]  way_parity_error;
  logic [3:0]  way_overlap;
  logic [3:0]  way_swept;

  function automatic logic [3:0] lowest_way(input logic [3:0] ways);
    return ways & {~|ways[2:0], ~|ways[1:0], ~ways[0], 1'b1};
  endfunction

  // SELECT SLOT
  logic        slot_write;
  logic        sweep_requested;
  logic        slot_clear;
  logic        slot_sweep;
  logic        slot_diag;
  logic        slot_fill;
  logic        lookup_open;
  logic        slot_lookup;
  logic        slot_read;

  // The write of the op in M2 always takes the slot, so the pipeline never stalls.
  assign slot_write = |m2_write_ways;
  assign sweep_requested = sweep_start | sweep_active;
  assign slot_clear = sweep_active & sweep_clear & !sweep_issued & !slot_write;
  assign slot_sweep = sweep_active & !sweep_clear & !sweep_issued & !slot_write;
  assign slot_diag = diag_pending & !sweep_requested & !slot_write;
  assign slot_fill = fill_waiting & !sweep_requested & !diag_pending & !slot_write;
  assign lookup_open = !hold & !sweep_requested & !diag_pending & !fill_waiting & !slot_write;
  assign lookup_grant[0] = lookup_open & lookup_valid[0] & (!lookup_valid[1] | !lookup_turn);
  assign lookup_grant[1] = lookup_open & lookup_valid[1] & (!lookup_valid[0] | lookup_turn);
  assign slot_lookup = |lookup_grant;
  assign slot_read = slot_sweep | slot_diag | slot_fill | slot_lookup;

  // MACRO INPUTS
  // The selects are one-hot, so the address is one AND-OR level over its sources.
  logic [7:0]   slot_set;
  logic [127:0] write_data;
  entry_t       fill_stored;

  assign slot_set = ({8{slot_write}} & m2_set)
                  | ({8{slot_clear | slot_sweep}} & sweep_set)
                  | ({8{slot_diag}} & diag_set_held)
                  | ({8{slot_fill}} & fill_set_held)
                  | ({8{lookup_grant[0]}} & lookup_key[0].vpn[7:0])
                  | ({8{lookup_grant[1]}} & lookup_key[1].vpn[7:0]);
  assign way_enable = {4{slot_read | slot_clear}} | m2_write_ways;
  assign way_write = {4{slot_clear}} | m2_write_ways;

  always_comb begin
    fill_stored = fill_entry_held;
    fill_stored.parity = fill_entry_held.parity ^ {2{parity_force}};
  end

  assign write_data = {128{m2_fill_write}} & entry_word(fill_stored);
  assign parity_force_used = m2_fill_write & parity_force;

  // WAYS
  for (genvar way = 0; way < MTLB_WAYS; way++) begin : g_way
    entry_t stored;

    dtlb_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (way_enable[way]),
      .we    (way_write[way]),
      .addr  (slot_set),
      .wdata (write_data),
      .rdata (read_data[way])
    );

    assign stored = word_entry(read_data[way]);
    assign way_valid[way] = stored.valid;
    assign way_match[way] = entry_matches(stored, m1_key);
    assign way_parity_error[way] = stored.valid & (entry_parity(stored) != stored.parity);
    assign way_overlap[way] = entries_overlap(stored, fill_entry_held);
    assign way_swept[way] = entry_invalidated(stored, sweep_inval);
  end

  // LOOKUP ARBITER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_turn <= 1'b0;
    end else if (slot_lookup) begin
      lookup_turn <= lookup_grant[0];
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_clear <= 1'b0;
      sweep_issued <= 1'b0;
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_clear <= sweep_init;
        sweep_issued <= 1'b0;
        sweep_set <= '0;
      end else if (slot_clear || slot_sweep) begin
        sweep_set <= sweep_set + 8'd1;
        sweep_issued <= (sweep_set == 8'hff);
      end else if (sweep_active && sweep_issued && !m1_valid && !m2_valid) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // DIAGNOSTIC READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_pending <= 1'b0;
    end else if (diag_req) begin
      diag_pending <= 1'b1;
    end else if (slot_diag) begin
      diag_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (diag_req) begin
      diag_set_held <= diag_set;
      diag_way_held <= diag_way;
    end
  end

  // FILL GRANT
  // A new fill is taken while the previous one is in M2, so it reads its set after that write.
  logic   fill_in_m2;
  logic   fill_clk;
  entry_t fill_capture;

  assign fill_in_m2 = m2_valid & (m2_kind == KIND_FILL);
  assign fill_grant = fill_valid & !hold & !sweep_requested & (!fill_busy | fill_in_m2);

  always_comb begin
    fill_capture = fill_entry;
    fill_capture.valid = 1'b1;
    fill_capture.spare = '0;
    fill_capture.parity = entry_parity(fill_capture);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_waiting <= 1'b0;
    end else if (fill_grant) begin
      fill_busy <= 1'b1;
      fill_waiting <= 1'b1;
    end else begin
      if (fill_in_m2) begin
        fill_busy <= 1'b0;
      end
      if (slot_fill) begin
        fill_waiting <= 1'b0;
      end
    end
  end

  dtlb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_grant),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry_held <= fill_capture;
    fill_result_held <= fill_result;
    fill_index_held <= fill_index;
    fill_no_fill_held <= fill_no_fill;
    fill_set_held <= maf_set[fill_index];
  end

  // SET OF EACH WALK
  // The fill entry holds the page masked to its size, so the set of the 4 KB page that
  // missed is kept here from the allocation. A merge has the same 4 KB page and set.
  logic maf_write;
  logic maf_clk;

  assign maf_write = alloc_valid & alloc_ok;

  dtlb_clock_gate u_maf_gate (
    .clk         (clk),
    .enable      (maf_write),
    .test_enable (scan_en),
    .gated_clk   (maf_clk)
  );

  always_ff @(posedge maf_clk) begin
    for (int index = 0; index < MAF_ENTRIES; index++) begin
      if (maf_write && (alloc_index == 3'(index))) begin
        maf_set[index] <= m2_key.vpn[7:0];
      end
    end
  end

  // VICTIM COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_count <= '0;
    end else begin
      victim_count <= victim_count + 2'd1;
    end
  end

  // M1 REGISTER
  logic [1:0] slot_kind;
  logic       m1_key_clk;

  always_comb begin
    slot_kind = KIND_LOOKUP;
    if (slot_sweep) begin
      slot_kind = KIND_SWEEP;
    end else if (slot_diag) begin
      slot_kind = KIND_DIAG;
    end else if (slot_fill) begin
      slot_kind = KIND_FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= slot_read;
    end
  end

  always_ff @(posedge clk) begin
    m1_kind <= slot_kind;
    m1_set <= slot_set;
    m1_way <= diag_way_held;
  end

  dtlb_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (slot_lookup),
    .test_enable (scan_en),
    .gated_clk   (m1_key_clk)
  );

  always_ff @(posedge m1_key_clk) begin
    m1_key <= lookup_grant[1] ? lookup_key[1] : lookup_key[0];
  end

  // M1 WAY RESULTS
  // A way that the op in M2 writes this cycle was read before that write. A lookup or fill
  // treats it as invalid, so an entry just filled is never invalidated by stale data.
  logic         m1_lookup;
  logic         m1_fill;
  logic [3:0]   overwritten;
  logic [3:0]   raw_hits;
  logic [3:0]   first_raw_hit;
  logic [3:0]   parity_errors;
  logic [3:0]   hits;
  logic [3:0]   first_hit;
  logic         multiple;
  logic         lookup_hit;
  logic [3:0]   error_ways;
  logic [3:0]   way_select;
  logic [127:0] selected;
  logic [3:0]   fill_overlap;
  logic [3:0]   fill_free;
  logic [3:0]   fill_way;
  logic         fill_writes;
  logic [3:0]   write_ways_next;

  assign m1_lookup = m1_valid & (m1_kind == KIND_LOOKUP);
  assign m1_fill = m1_valid & (m1_kind == KIND_FILL);
  assign overwritten = (m2_set == m1_set) ? m2_write_ways : '0;

  assign raw_hits = way_match & ~overwritten;
  assign first_raw_hit = lowest_way(raw_hits);
  assign parity_errors = parity_disable ? '0 : (way_parity_error & ~overwritten);
  assign hits = raw_hits & ~parity_errors;
  assign first_hit = lowest_way(hits);
  assign multiple = !multiple_disable & (hits != first_hit);
  assign lookup_hit = (hits != '0) & !multiple & ((raw_hits & parity_errors) == '0);
  assign error_ways = parity_errors | (multiple ? hits : '0);

  // WAY SELECT
  // The select follows the compare alone, so the parity trees stay off the 128-bit data path.
  // A matching way with bad parity turns the lookup into a miss, which makes the selected word unused.
  assign way_select = (m1_kind == KIND_DIAG) ? (4'b0001 << m1_way) : first_raw_hit;

  always_comb begin
    selected = '0;
    for (int way = 0; way < MTLB_WAYS; way++) begin
      selected = selected | ({128{way_select[way]}} & read_data[way]);
    end
  end

  // FILL WAY
  // Overwrite a way that holds the same page, else take the lowest invalid way, else the counter.
  assign fill_overlap = way_overlap & ~overwritten;
  assign fill_free = ~way_valid | overwritten;
  assign fill_writes = !fill_result_held.fault & !fill_no_fill_held;

  always_comb begin
    if (fill_overlap != '0) begin
      fill_way = lowest_way(fill_overlap);
    end else if (fill_free != '0) begin
      fill_way = lowest_way(fill_free);
    end else begin
      fill_way = 4'b0001 << victim_count;
    end
  end

  always_comb begin
    write_ways_next = '0;
    if (m1_valid) begin
      case (m1_kind)
        KIND_LOOKUP: write_ways_next = error_ways;
        KIND_FILL: write_ways_next = fill_writes ? fill_way : '0;
        KIND_SWEEP: write_ways_next = way_swept;
        default: write_ways_next = '0;
      endcase
    end
  end

  // M2 REGISTER
  logic m2_clk;
  logic m2_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_hit <= 1'b0;
      m2_multiple <= 1'b0;
      m2_error <= 1'b0;
      m2_write_ways <= '0;
      m2_fill_write <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      m2_hit <= m1_lookup & lookup_hit;
      m2_multiple <= m1_lookup & multiple;
      m2_error <= m1_lookup & (error_ways != '0);
      m2_write_ways <= write_ways_next;
      m2_fill_write <= m1_fill & fill_writes;
    end
  end

  always_ff @(posedge clk) begin
    m2_kind <= m1_kind;
    m2_set <= m1_set;
  end

  assign m2_load = m1_valid & ((m1_kind == KIND_LOOKUP) | (m1_kind == KIND_DIAG));

  dtlb_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m2_load),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_key <= m1_key;
    m2_entry <= word_entry(selected);
  end

  // M2 RESULTS
  logic m2_lookup;

  assign m2_lookup = m2_valid & (m2_kind == KIND_LOOKUP);
  assign alloc_valid = m2_lookup & !m2_hit;
  assign alloc_key = m2_key;
  assign refill_valid = (m2_lookup & m2_hit) | m2_fill_write;
  assign refill_entry = fill_in_m2 ? fill_entry_held : m2_entry;

  always_comb begin
    broadcast.valid = m2_lookup | fill_in_m2;
    broadcast.key = m2_key;
    broadcast.entry = refill_entry;
    broadcast.maf = fill_in_m2 ? fill_index_held : alloc_index;
    broadcast.result = fill_in_m2 ? fill_result_held : alloc_result;
    if (fill_in_m2) begin
      broadcast.kind = BC_WALK_DONE;
    end else if (m2_hit) begin
      broadcast.kind = BC_HIT;
    end else if (!alloc_ok) begin
      broadcast.kind = BC_MISS_FULL;
    end else if (alloc_done) begin
      broadcast.kind = BC_MISS_READY;
    end else begin
      broadcast.kind = BC_MISS_WAIT;
    end
  end

  // ERROR LOG
  assign error.valid = m2_error;
  assign error.multiple = m2_multiple;
  assign error.index = m2_set;
  assign error.ways = m2_write_ways;

  // DIAGNOSTIC RESULT
  assign diag_done = m2_valid & (m2_kind == KIND_DIAG);
  assign diag_entry = m2_entry;

  // FREE THE WALK
  // The entry is freed a cycle after the write, so a lookup that read the set before the
  // write still merges into it at its M2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= fill_in_m2;
    end
  end

  always_ff @(posedge clk) begin
    free_index <= fill_index_held;
  end

  // IDLE
  assign idle = !slot_lookup & !m1_valid & !m2_valid & !fill_busy & !diag_pending & !sweep_requested;

endmodule
