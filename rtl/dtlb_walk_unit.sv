// Table-walk unit: miss-address file, walker and walk cache.
module dtlb_walk_unit
  import dtlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // MAIN TLB: ALLOCATE OR MERGE, COMBINATIONAL
  input  logic        alloc_valid,
  input  key_t        alloc_key,
  output logic        alloc_ok,
  output logic [2:0]  alloc_index,
  output logic        alloc_done,
  output result_t     alloc_result,

  // MAIN TLB: FINISHED WALKS
  output logic        fill_valid,
  output logic [2:0]  fill_index,
  output entry_t      fill_entry,
  output result_t     fill_result,
  output logic        fill_no_fill,
  input  logic        fill_grant,
  input  logic        free_valid,
  input  logic [2:0]  free_index,

  // DESCRIPTOR READS
  output logic        wk_req_valid,
  input  logic        wk_req_ready,
  output logic [47:0] wk_req_addr,
  output logic [2:0]  wk_req_id,
  output logic        wk_req_ns,
  input  logic        wk_rsp_valid,
  output logic        wk_rsp_ready,
  input  logic [2:0]  wk_rsp_id,
  input  logic [63:0] wk_rsp_data,
  input  logic        wk_rsp_err,

  // TRANSLATION REGIME
  input  logic [35:0] ttbr0_base,         // TTBR0[47:12]
  input  logic [35:0] ttbr1_base,
  input  logic        epd0,
  input  logic        epd1,
  input  logic [63:0] mair,
  input  logic [35:0] vttbr_base,
  input  logic        stage2_enable,      // HCR.VM
  input  logic        wc_miss_force,      // MEMCTL.wcumissforce

  // MAINTENANCE
  input  logic        mark_no_fill,
  input  logic        no_fill_window,
  input  logic        walker_hold,
  output logic        walker_idle,
  input  logic        wc_sweep_start,
  input  logic        wc_sweep_init,
  input  inval_t      wc_sweep_inval,
  output logic        wc_sweep_done,

  // CONTROLS AND ERRORS
  input  logic        parity_disable,
  input  logic        multiple_disable,
  input  logic        parity_force,
  output logic        parity_force_used,
  output error_t      error,

  // DIAGNOSTIC READ
  input  logic        diag_wc_req,
  input  logic [6:0]  diag_wc_set,
  input  logic        diag_wc_way,
  output logic        diag_wc_done,
  output logic [63:0] diag_wc_tag,
  output logic [63:0] diag_wc_data,
  input  logic [2:0]  diag_maf_index,
  output logic        diag_maf_busy,
  output logic [2:0]  diag_maf_state,
  output logic [35:0] diag_maf_vpn
);

  // CONTEXTS BETWEEN THE MISS-ADDRESS FILE AND THE WALKER
  key_t                   entry_key [MAF_ENTRIES];
  walk_t                  entry_walk [MAF_ENTRIES];
  walk_buffer_t           entry_buffer [MAF_ENTRIES];
  logic [MAF_ENTRIES-1:0] entry_buffered;
  logic [MAF_ENTRIES-1:0] entry_no_fill;
  logic                   step_valid;
  logic [2:0]             step_index;
  walk_t                  step_walk;
  logic                   step_consume;

  // WALK-CACHE ACCESS
  logic        probe_valid;
  wc_key_t     probe_key;
  logic [2:0]  probe_index;
  logic        probe_ready;
  logic        result_valid;
  logic [2:0]  result_index;
  logic        result_hit;
  logic [35:0] result_next;
  logic        wc_fill_valid;
  wc_key_t     wc_fill_key;
  logic [35:0] wc_fill_next;
  logic        wc_busy;

  // MISS-ADDRESS FILE
  dtlb_maf u_maf (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_key      (alloc_key),
    .alloc_ok       (alloc_ok),
    .alloc_index    (alloc_index),
    .alloc_done     (alloc_done),
    .alloc_result   (alloc_result),
    .fill_valid     (fill_valid),
    .fill_index     (fill_index),
    .fill_entry     (fill_entry),
    .fill_result    (fill_result),
    .fill_no_fill   (fill_no_fill),
    .fill_grant     (fill_grant),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .wk_rsp_valid   (wk_rsp_valid),
    .wk_rsp_ready   (wk_rsp_ready),
    .wk_rsp_id      (wk_rsp_id),
    .wk_rsp_data    (wk_rsp_data),
    .wk_rsp_err     (wk_rsp_err),
    .epd0           (epd0),
    .epd1           (epd1),
    .mark_no_fill   (mark_no_fill),
    .no_fill_window (no_fill_window),
    .result_valid   (result_valid),
    .result_index   (result_index),
    .result_hit     (result_hit),
    .result_next    (result_next),
    .entry_key      (entry_key),
    .entry_walk     (entry_walk),
    .entry_buffer   (entry_buffer),
    .entry_buffered (entry_buffered),
    .entry_no_fill  (entry_no_fill),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .step_walk      (step_walk),
    .step_consume   (step_consume),
    .diag_maf_index (diag_maf_index),
    .diag_maf_busy  (diag_maf_busy),
    .diag_maf_state (diag_maf_state),
    .diag_maf_vpn   (diag_maf_vpn)
  );

  // WALKER
  dtlb_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .entry_key      (entry_key),
    .entry_walk     (entry_walk),
    .entry_buffer   (entry_buffer),
    .entry_buffered (entry_buffered),
    .entry_no_fill  (entry_no_fill),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .step_walk      (step_walk),
    .step_consume   (step_consume),
    .probe_valid    (probe_valid),
    .probe_key      (probe_key),
    .probe_index    (probe_index),
    .probe_ready    (probe_ready),
    .wc_fill_valid  (wc_fill_valid),
    .wc_fill_key    (wc_fill_key),
    .wc_fill_next   (wc_fill_next),
    .wc_busy        (wc_busy),
    .wk_req_valid   (wk_req_valid),
    .wk_req_ready   (wk_req_ready),
    .wk_req_addr    (wk_req_addr),
    .wk_req_id      (wk_req_id),
    .wk_req_ns      (wk_req_ns),
    .ttbr0_base     (ttbr0_base),
    .ttbr1_base     (ttbr1_base),
    .mair           (mair),
    .vttbr_base     (vttbr_base),
    .stage2_enable  (stage2_enable),
    .walker_hold    (walker_hold),
    .walker_idle    (walker_idle)
  );

  // WALK CACHE
  // Pending fills are dropped on a hold or a no-fill mark, so none lands after a sweep has passed its set.
  dtlb_walk_cache u_walk_cache (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .probe_valid       (probe_valid),
    .probe_key         (probe_key),
    .probe_index       (probe_index),
    .probe_ready       (probe_ready),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_hit        (result_hit),
    .result_next       (result_next),
    .fill_valid        (wc_fill_valid),
    .fill_key          (wc_fill_key),
    .fill_next         (wc_fill_next),
    .fill_cancel       (walker_hold || mark_no_fill),
    .busy              (wc_busy),
    .sweep_start       (wc_sweep_start),
    .sweep_init        (wc_sweep_init),
    .sweep_inval       (wc_sweep_inval),
    .sweep_done        (wc_sweep_done),
    .miss_force        (wc_miss_force),
    .parity_disable    (parity_disable),
    .multiple_disable  (multiple_disable),
    .parity_force      (parity_force),
    .parity_force_used (parity_force_used),
    .error             (error),
    .diag_req          (diag_wc_req),
    .diag_set          (diag_wc_set),
    .diag_way          (diag_wc_way),
    .diag_done         (diag_wc_done),
    .diag_tag          (diag_wc_tag),
    .diag_data         (diag_wc_data)
  );

endmodule
