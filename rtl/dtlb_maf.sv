// Miss-address file: eight walk entries with their keys, descriptor buffers and results.
module dtlb_maf
  import dtlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // MAIN TLB: ALLOCATE OR MERGE, COMBINATIONAL
  input  logic                   alloc_valid,
  input  key_t                   alloc_key,
  output logic                   alloc_ok,
  output logic [2:0]             alloc_index,
  output logic                   alloc_done,
  output result_t                alloc_result,

  // MAIN TLB: FINISHED WALKS
  output logic                   fill_valid,
  output logic [2:0]             fill_index,
  output entry_t                 fill_entry,
  output result_t                fill_result,
  output logic                   fill_no_fill,
  input  logic                   fill_grant,
  input  logic                   free_valid,
  input  logic [2:0]             free_index,

  // DESCRIPTOR RESPONSES
  input  logic                   wk_rsp_valid,
  output logic                   wk_rsp_ready,
  input  logic [2:0]             wk_rsp_id,
  input  logic [63:0]            wk_rsp_data,
  input  logic                   wk_rsp_err,

  // TRANSLATION REGIME
  input  logic                   epd0,
  input  logic                   epd1,

  // MAINTENANCE
  input  logic                   mark_no_fill,
  input  logic                   no_fill_window,

  // WALK-CACHE PROBE RESULTS
  input  logic                   result_valid,
  input  logic [2:0]             result_index,
  input  logic                   result_hit,
  input  logic [35:0]            result_next,

  // CONTEXTS FOR THE WALKER
  output key_t                   entry_key [MAF_ENTRIES],
  output walk_t                  entry_walk [MAF_ENTRIES],
  output walk_buffer_t           entry_buffer [MAF_ENTRIES],
  output logic [MAF_ENTRIES-1:0] entry_buffered,
  output logic [MAF_ENTRIES-1:0] entry_no_fill,
  input  logic                   step_valid,
  input  logic [2:0]             step_index,
  input  walk_t                  step_walk,
  input  logic                   step_consume,

  // DIAGNOSTIC READ
  input  logic [2:0]             diag_maf_index,
  output logic                   diag_maf_busy,
  output logic [2:0]             diag_maf_state,
  output logic [35:0]            diag_maf_vpn
);

  // RESULT OF A FINISHED WALK
  function automatic result_t walk_result(input walk_t walk);
    result_t result;
    result = '0;
    result.fault = walk.fault;
    result.fault_code = walk.fault_code;
    if (!walk.fault) begin
      result.ppn = walk.s1_table;
      result.size = walk.size;
      result.attr = walk.attr;
      result.sh = walk.sh;
      result.ap = walk.ap;
      result.s2ap = walk.s2ap;
      result.s2 = walk.s2;
    end
    return result;
  endfunction

  // MAIN-TLB ENTRY OF A FINISHED WALK
  function automatic entry_t walk_entry(input walk_t walk, input key_t key);
    entry_t entry;
    entry = '0;
    entry.valid = !walk.fault;
    entry.size = walk.size;
    entry.vpn = key.vpn & size_mask(walk.size);
    entry.asid = key.asid;
    entry.vmid = key.vmid;
    entry.global_page = walk.global_page;
    entry.ns = key.ns;
    entry.ppn = walk.s1_table;
    entry.attr = walk.attr;
    entry.sh = walk.sh;
    entry.ap = walk.ap;
    entry.s2ap = walk.s2ap;
    entry.s2 = walk.s2;
    return entry;
  endfunction

  // ENTRY STATE
  logic [2:0]             phase [MAF_ENTRIES];
  logic [MAF_ENTRIES-1:0] live;
  logic [MAF_ENTRIES-1:0] finished;

  always_comb begin
    for (int entry = 0; entry < MAF_ENTRIES; entry++) begin
      live[entry] = (phase[entry] != WALK_FREE);
      finished[entry] = (phase[entry] == WALK_DONE) || (phase[entry] == WALK_FILL);
    end
  end

  // ALLOCATE OR MERGE
  logic [MAF_ENTRIES-1:0] same_page;
  logic                   merge;
  logic [2:0]             merge_index;
  logic                   free_found;
  logic [2:0]             free_slot;
  logic                   allocate;
  walk_t                  start_walk;

  always_comb begin
    merge = 1'b0;
    merge_index = '0;
    free_found = 1'b0;
    free_slot = '0;
    for (int entry = 0; entry < MAF_ENTRIES; entry++) begin
      same_page[entry] = live[entry] && !entry_no_fill[entry] && (entry_key[entry] == alloc_key);
    end
    for (int entry = MAF_ENTRIES - 1; entry >= 0; entry--) begin
      if (same_page[entry]) begin
        merge = !mark_no_fill;
        merge_index = 3'(entry);
      end
      if (!live[entry]) begin
        free_found = 1'b1;
        free_slot = 3'(entry);
      end
    end
  end

  assign allocate = alloc_valid && !merge && free_found;
  assign alloc_ok = alloc_valid && (merge || free_found);
  assign alloc_index = merge ? merge_index : free_slot;
  assign alloc_done = alloc_valid && merge && finished[merge_index];
  assign alloc_result = walk_result(entry_walk[merge_index]);

  // A walk whose translation table is disabled faults without a read
  always_comb begin
    start_walk = '0;
    start_walk.phase = WALK_PROBE;
    start_walk.s1_level = 2'd2;
    if (alloc_key.vpn[35] ? epd1 : epd0) begin
      start_walk.phase = WALK_DONE;
      start_walk.fault = 1'b1;
      start_walk.fault_code = {1'b0, FSC_TRANSLATION};
    end
  end

  // RESPONSE REGISTER
  // Upper descriptor bits carry attributes that the walk does not use, so only [47:0] is kept.
  logic        response_valid;
  logic [2:0]  response_id;
  logic [47:0] response_data;
  logic        response_error;
  logic        response_clk;

  logic        response_ready;

  // Ready is a register, so the port's output budget sees no path from the reset.
  always_ff @(posedge clk) begin
    response_ready <= rst_n;
  end

  assign wk_rsp_ready = response_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= wk_rsp_valid && response_ready;
    end
  end

  dtlb_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (wk_rsp_valid && response_ready),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_id <= wk_rsp_id;
    response_data <= wk_rsp_data[47:0];
    response_error <= wk_rsp_err;
  end

  // FILL REQUEST
  logic       fill_found;
  logic [2:0] fill_next;

  always_comb begin
    fill_found = 1'b0;
    fill_next = '0;
    for (int entry = MAF_ENTRIES - 1; entry >= 0; entry--) begin
      if (phase[entry] == WALK_DONE) begin
        fill_found = 1'b1;
        fill_next = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_index <= '0;
    end else if (!fill_valid) begin
      fill_valid <= fill_found;
      fill_index <= fill_next;
    end else if (fill_grant) begin
      fill_valid <= 1'b0;
    end
  end

  assign fill_entry = walk_entry(entry_walk[fill_index], entry_key[fill_index]);
  assign fill_result = walk_result(entry_walk[fill_index]);
  assign fill_no_fill = entry_no_fill[fill_index];

  // ENTRIES
  for (genvar entry = 0; entry < MAF_ENTRIES; entry++) begin : g_entry
    logic         allocate_here;
    logic         response_here;
    logic         result_here;
    logic         step_here;
    logic         grant_here;
    logic         free_here;
    logic         write_enable;
    logic         key_clk;
    logic         entry_clk;
    logic [2:0]   phase_q;
    logic         no_fill_q;
    logic         buffered_q;
    key_t         key_q;
    walk_t        walk_q;
    walk_buffer_t buffer_q;

    assign allocate_here = allocate && (free_slot == 3'(entry));
    assign response_here = response_valid && (response_id == 3'(entry));
    assign result_here = result_valid && (result_index == 3'(entry));
    assign step_here = step_valid && (step_index == 3'(entry));
    assign grant_here = fill_valid && fill_grant && (fill_index == 3'(entry));
    assign free_here = free_valid && (free_index == 3'(entry));
    assign write_enable = allocate_here || response_here || result_here || step_here;

    // Control on the free-running clock
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_q <= WALK_FREE;
        no_fill_q <= 1'b0;
        buffered_q <= 1'b0;
      end else if (allocate_here) begin
        phase_q <= start_walk.phase;
        no_fill_q <= no_fill_window || mark_no_fill;
        buffered_q <= 1'b0;
      end else begin
        if (mark_no_fill && (phase_q != WALK_FREE)) begin
          no_fill_q <= 1'b1;
        end
        if (step_here) begin
          phase_q <= step_walk.phase;
        end
        if (grant_here) begin
          phase_q <= WALK_FILL;
        end
        if (free_here) begin
          phase_q <= WALK_FREE;
        end
        if (response_here || result_here) begin
          buffered_q <= 1'b1;
        end else if (step_here && step_consume) begin
          buffered_q <= 1'b0;
        end
      end
    end

    // Data behind the entry clock gates
    // The key has a gate of its own, so the late allocate decision reaches only clock-gate enables.
    dtlb_clock_gate u_gate_key (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= alloc_key;
    end

    dtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (step_here) begin
        walk_q <= step_walk;
      end else if (allocate_here) begin
        walk_q <= start_walk;
      end
      if (response_here) begin
        buffer_q.probe <= 1'b0;
        buffer_q.hit <= 1'b0;
        buffer_q.error <= response_error;
        buffer_q.data <= response_data;
      end else if (result_here) begin
        buffer_q.probe <= 1'b1;
        buffer_q.hit <= result_hit;
        buffer_q.error <= 1'b0;
        buffer_q.data <= {result_next, 12'h000};
      end
    end

    always_comb begin
      entry_walk[entry] = walk_q;
      entry_walk[entry].phase = phase_q;
    end

    assign phase[entry] = phase_q;
    assign entry_key[entry] = key_q;
    assign entry_buffer[entry] = buffer_q;
    assign entry_buffered[entry] = buffered_q;
    assign entry_no_fill[entry] = no_fill_q;
  end

  // DIAGNOSTIC READ
  assign diag_maf_busy = live[diag_maf_index];
  assign diag_maf_state = phase[diag_maf_index];
  assign diag_maf_vpn = entry_key[diag_maf_index].vpn;

endmodule
