// Replay queue of one lookup port: misses wait here for their translation.
module dtlb_replay_queue
  import dtlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ALLOCATION BY A P1 MISS
  input  logic        alloc_valid,
  input  logic        alloc_granted,      // the miss took the main-TLB lookup in this cycle
  input  key_t        alloc_key,
  input  logic [11:0] alloc_offset,       // VA[11:0]
  input  logic [1:0]  alloc_type,
  input  logic [5:0]  alloc_tag,

  // MAIN-TLB LOOKUP OF A QUEUED ENTRY
  output logic        need_valid,
  output key_t        need_key,
  input  logic        need_grant,

  // MAIN-TLB RESULTS
  input  broadcast_t  broadcast,

  // ISSUE INTO THE P0 SLOT
  input  logic        slot_free,
  output logic        issue_valid,
  output logic [29:0] issue_va,           // VA[29:0], enough for the PA merge
  output logic [1:0]  issue_type,
  output logic [5:0]  issue_tag,
  output result_t     issue_result,

  // STALL TERMS
  output logic        ready_waiting,      // a READY entry was not issued in this cycle
  output logic        few_free            // 4 or fewer free entries
);

  localparam int ENTRIES = REPLAY_ENTRIES;

  typedef enum logic [2:0] {
    FREE        = 3'd0,
    NEED_LOOKUP = 3'd1,
    IN_LOOKUP   = 3'd2,
    WAIT_WALK   = 3'd3,
    READY       = 3'd4
  } state_t;

  // STATE
  state_t      state [ENTRIES];
  key_t        key [ENTRIES];
  logic [11:0] offset [ENTRIES];
  logic [1:0]  access_type [ENTRIES];
  logic [5:0]  tag [ENTRIES];
  result_t     result [ENTRIES];
  logic [2:0]  maf [ENTRIES];

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_need;
  logic [ENTRIES-1:0] is_ready;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      is_free[j] = (state[j] == FREE);
      is_need[j] = (state[j] == NEED_LOOKUP);
      is_ready[j] = (state[j] == READY);
    end
  end

  // BROADCAST DECODE
  // Hits compare against the entry with its size and global_page bit, misses against the exact 4 KB key,
  // so both share one comparator per queue entry.
  logic        page_kind;
  logic        walk_kind;
  logic [35:0] page_vpn;
  logic [35:0] page_mask;
  logic [15:0] page_asid;
  logic        page_any_asid;
  logic [15:0] page_vmid;
  logic        page_ns;
  result_t     broadcast_result;

  always_comb begin
    page_kind = broadcast.valid && (broadcast.kind inside {BC_HIT, BC_MISS_WAIT, BC_MISS_READY, BC_MISS_FULL});
    walk_kind = broadcast.valid && (broadcast.kind == BC_WALK_DONE);
    if (broadcast.kind == BC_HIT) begin
      page_vpn = broadcast.entry.vpn;
      page_mask = size_mask(broadcast.entry.size);
      page_asid = broadcast.entry.asid;
      page_any_asid = broadcast.entry.global_page;
      page_vmid = broadcast.entry.vmid;
      page_ns = broadcast.entry.ns;
      broadcast_result = entry_result(broadcast.entry);
    end else begin
      page_vpn = broadcast.key.vpn;
      page_mask = '1;
      page_asid = broadcast.key.asid;
      page_any_asid = 1'b0;
      page_vmid = broadcast.key.vmid;
      page_ns = broadcast.key.ns;
      broadcast_result = broadcast.result;
    end
  end

  // Target state of a matching entry, decoded before the compare settles. A full main TLB sends it back
  // to NEED_LOOKUP unless it is granted a lookup in the same cycle.
  logic   page_moves;
  state_t page_state;

  always_comb begin
    page_moves = 1'b1;
    page_state = READY;
    case (broadcast.kind)
      BC_MISS_WAIT: page_state = WAIT_WALK;
      BC_HIT, BC_MISS_READY: page_state = READY;
      default: page_moves = 1'b0;
    endcase
  end

  function automatic logic page_matches(input key_t candidate, input logic [35:0] vpn, input logic [35:0] mask,
                                        input logic [15:0] asid, input logic any_asid, input logic [15:0] vmid,
                                        input logic ns);
    return (candidate.vmid == vmid)
        && (candidate.ns == ns)
        && (any_asid || (candidate.asid == asid))
        && (((candidate.vpn ^ vpn) & mask) == '0);
  endfunction

  logic [ENTRIES-1:0] page_hit;
  logic [ENTRIES-1:0] walk_hit;
  logic               alloc_page_hit;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      page_hit[j] = page_kind && page_matches(key[j], page_vpn, page_mask, page_asid, page_any_asid, page_vmid, page_ns);
      walk_hit[j] = walk_kind && (maf[j] == broadcast.maf);
    end
    alloc_page_hit = page_kind && page_matches(alloc_key, page_vpn, page_mask, page_asid, page_any_asid, page_vmid, page_ns);
  end

  // LOOKUP REQUEST, ROUND ROBIN
  logic [2:0]         pointer;
  logic [ENTRIES-1:0] need_pick;
  logic [2:0]         need_index;

  always_comb begin
    need_pick = '0;
    need_index = '0;
    need_valid = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (!need_valid && is_need[3'(pointer + 3'(k))]) begin
        need_valid = 1'b1;
        need_index = 3'(pointer + 3'(k));
      end
    end
    need_pick[need_index] = need_valid;
  end

  always_comb begin
    need_key = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      need_key = need_key | ({$bits(key_t){need_pick[j]}} & key[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (need_valid && need_grant) begin
      pointer <= need_index + 3'd1;
    end
  end

  // ALLOCATION, LOWEST FREE ENTRY
  logic [ENTRIES-1:0] alloc_pick;
  logic               alloc_found;
  state_t             alloc_state;

  always_comb begin
    alloc_pick = '0;
    alloc_found = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (!alloc_found && is_free[j]) begin
        alloc_pick[j] = alloc_valid;
        alloc_found = 1'b1;
      end
    end
  end

  // A broadcast in the allocation cycle applies to the new entry too, as it would a cycle later.
  always_comb begin
    alloc_state = alloc_granted ? IN_LOOKUP : NEED_LOOKUP;
    if (alloc_page_hit && page_moves) begin
      alloc_state = page_state;
    end
  end

  // ISSUE, LOWEST READY ENTRY
  logic [ENTRIES-1:0] issue_pick;
  logic               ready_found;

  always_comb begin
    issue_pick = '0;
    ready_found = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (!ready_found && is_ready[j]) begin
        issue_pick[j] = 1'b1;
        ready_found = 1'b1;
      end
    end
    issue_valid = ready_found && slot_free;
  end

  always_comb begin
    issue_va = '0;
    issue_type = '0;
    issue_tag = '0;
    issue_result = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      issue_va = issue_va | ({30{issue_pick[j]}} & {key[j].vpn[17:0], offset[j]});
      issue_type = issue_type | ({2{issue_pick[j]}} & access_type[j]);
      issue_tag = issue_tag | ({6{issue_pick[j]}} & tag[j]);
      issue_result = issue_result | ({$bits(result_t){issue_pick[j]}} & result[j]);
    end
  end

  // STALL TERMS
  logic [3:0] free_count;

  always_comb begin
    free_count = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      free_count = free_count + 4'(is_free[j]);
    end
  end

  assign few_free = (free_count <= 4'd4);
  assign ready_waiting = |(is_ready & ~({ENTRIES{issue_valid}} & issue_pick));

  // ENTRY STATE
  state_t             state_next [ENTRIES];
  logic [ENTRIES-1:0] load_key;
  logic [ENTRIES-1:0] load_result;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      state_next[j] = state[j];
      load_key[j] = 1'b0;
      load_result[j] = 1'b0;
      case (state[j])
        FREE: begin
          if (alloc_pick[j]) begin
            state_next[j] = alloc_state;
            load_key[j] = 1'b1;
            load_result[j] = 1'b1;
          end
        end
        NEED_LOOKUP, IN_LOOKUP: begin
          if (need_pick[j] && need_grant) begin
            state_next[j] = IN_LOOKUP;
          end
          if (page_hit[j]) begin
            load_result[j] = page_moves;
            if (page_moves) begin
              state_next[j] = page_state;
            end else if (!(need_pick[j] && need_grant)) begin
              state_next[j] = NEED_LOOKUP;
            end
          end
        end
        WAIT_WALK: begin
          if (walk_hit[j]) begin
            state_next[j] = READY;
            load_result[j] = 1'b1;
          end
        end
        READY: begin
          if (issue_valid && issue_pick[j]) begin
            state_next[j] = FREE;
          end
        end
        default: begin
          state_next[j] = FREE;
        end
      endcase
    end
  end

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic key_clk;
    logic result_clk;

    state_t state_held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_held <= FREE;
      end else begin
        state_held <= state_next[j];
      end
    end

    assign state[j] = state_held;

    // KEY GROUP
    dtlb_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (load_key[j]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    key_t        key_held;
    logic [11:0] offset_held;
    logic [1:0]  type_held;
    logic [5:0]  tag_held;

    always_ff @(posedge key_clk) begin
      key_held <= alloc_key;
      offset_held <= alloc_offset;
      type_held <= alloc_type;
      tag_held <= alloc_tag;
    end

    assign key[j] = key_held;
    assign offset[j] = offset_held;
    assign access_type[j] = type_held;
    assign tag[j] = tag_held;

    // RESULT GROUP
    // Result and walk index share one gate, so each may load a value that its state never reads.
    dtlb_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (load_result[j]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    result_t    result_held;
    logic [2:0] maf_held;

    always_ff @(posedge result_clk) begin
      result_held <= broadcast_result;
      maf_held <= broadcast.maf;
    end

    assign result[j] = result_held;
    assign maf[j] = maf_held;
  end

endmodule
