// One lookup port with its replay queue, under the proof of the free-entry bound.
module replay_queue_top
  import dtlb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        init_busy,
  input logic        lk_valid,
  input logic [47:0] lk_va,
  input logic [15:0] lk_asid,
  input logic [15:0] lk_vmid,
  input logic        lk_ns,
  input logic [1:0]  lk_type,
  input logic [5:0]  lk_tag,
  input logic        cmp_hit,
  input entry_t      cmp_entry,
  input logic        lookup_grant,
  input broadcast_t  broadcast,
  input logic        answer_mark,
  input logic        regime_drain
);

  // RESET IN THE FIRST CYCLE
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

  // PORT
  dtlb_port u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .init_busy     (init_busy),
    .lk_valid      (lk_valid),
    .lk_va         (lk_va),
    .lk_asid       (lk_asid),
    .lk_vmid       (lk_vmid),
    .lk_ns         (lk_ns),
    .lk_type       (lk_type),
    .lk_tag        (lk_tag),
    .rs_valid      (),
    .rs_tag        (),
    .rs_pa         (),
    .rs_attr       (),
    .rs_fault      (),
    .rs_fault_code (),
    .rs_replay     (),
    .rs_stall      (),
    .cmp_valid     (),
    .cmp_key       (),
    .cmp_hit       (cmp_hit),
    .cmp_entry     (cmp_entry),
    .lookup_valid  (),
    .lookup_key    (),
    .lookup_grant  (lookup_grant),
    .broadcast     (broadcast),
    .answer_mark   (answer_mark),
    .answers_owed  (),
    .regime_drain  (regime_drain),
    .drained       ()
  );

  // CHECKS
  bind dtlb_replay_queue replay_queue_checks u_checks (
    .clk         (clk),
    .alloc_valid (alloc_valid),
    .free_count  (free_count),
    .is_free     (is_free)
  );

endmodule
