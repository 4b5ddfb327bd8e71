// Lookup port: input register, micro-TLB compare stage, permission check and output register.
module dtlb_port
  import dtlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // synchronous, core domain
  input  logic        scan_en,
  input  logic        init_busy,          // initialization sweep running: stall, accept nothing

  // PINS
  input  logic        lk_valid,
  input  logic [47:0] lk_va,
  input  logic [15:0] lk_asid,
  input  logic [15:0] lk_vmid,
  input  logic        lk_ns,
  input  logic [1:0]  lk_type,
  input  logic [5:0]  lk_tag,
  output logic        rs_valid,
  output logic [5:0]  rs_tag,
  output logic [47:0] rs_pa,
  output logic [9:0]  rs_attr,
  output logic        rs_fault,
  output logic [6:0]  rs_fault_code,
  output logic        rs_replay,
  output logic        rs_stall,

  // MICRO-TLB COMPARE, COMBINATIONAL IN THE P0 STAGE
  output logic        cmp_valid,          // a pin request is in P0
  output key_t        cmp_key,
  input  logic        cmp_hit,            // one clean hit
  input  entry_t      cmp_entry,          // selected entry, valid with cmp_hit

  // MAIN-TLB LOOKUP REQUEST
  output logic        lookup_valid,       // queued NEED_LOOKUP entry, else the P1 miss
  output key_t        lookup_key,         // 4 KB page
  input  logic        lookup_grant,

  // MAIN-TLB RESULTS
  input  broadcast_t  broadcast
);

  // P0 INPUT REGISTER
  // The pins go straight into flops. Acceptance is decided a cycle ahead and applied after the flops,
  // because the pins arrive late in the cycle.
  logic        p0_request;
  logic [47:0] p0_va;
  logic [15:0] p0_asid;
  logic [15:0] p0_vmid;
  logic        p0_ns;
  logic [1:0]  p0_type;
  logic [5:0]  p0_tag;
  logic        p0_open;
  logic        stall_seen;                // rs_stall of the previous cycle
  logic        p0_valid;

  always_ff @(posedge clk) begin
    p0_request <= lk_valid;
    p0_va <= lk_va;
    p0_asid <= lk_asid;
    p0_vmid <= lk_vmid;
    p0_ns <= lk_ns;
    p0_type <= lk_type;
    p0_tag <= lk_tag;
  end

  // A request presented in the cycle after a stall is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_open <= 1'b0;
      stall_seen <= 1'b1;
    end else begin
      p0_open <= !init_busy && !stall_seen;
      stall_seen <= rs_stall;
    end
  end

  assign p0_valid = p0_request && p0_open;

  // MICRO-TLB COMPARE
  assign cmp_valid = p0_valid;
  assign cmp_key.vpn = p0_va[47:12];
  assign cmp_key.asid = p0_asid;
  assign cmp_key.vmid = p0_vmid;
  assign cmp_key.ns = p0_ns;

  // REPLAY QUEUE
  logic        alloc_granted;
  logic        need_valid;
  key_t        need_key;
  logic        issue_valid;
  logic [29:0] issue_va;
  logic [1:0]  issue_type;
  logic [5:0]  issue_tag;
  result_t     issue_result;
  logic        ready_waiting;
  logic        few_free;
  logic        p1_valid;
  logic        p1_miss;
  key_t        p1_key;
  logic [47:0] p1_va;
  logic [1:0]  p1_type;
  logic [5:0]  p1_tag;
  result_t     p1_result;

  dtlb_replay_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc_valid   (p1_miss),
    .alloc_granted (alloc_granted),
    .alloc_key     (p1_key),
    .alloc_offset  (p1_va[11:0]),
    .alloc_type    (p1_type),
    .alloc_tag     (p1_tag),
    .need_valid    (need_valid),
    .need_key      (need_key),
    .need_grant    (lookup_grant),
    .broadcast     (broadcast),
    .slot_free     (!p0_valid),
    .issue_valid   (issue_valid),
    .issue_va      (issue_va),
    .issue_type    (issue_type),
    .issue_tag     (issue_tag),
    .issue_result  (issue_result),
    .ready_waiting (ready_waiting),
    .few_free      (few_free)
  );

  // P1 REGISTER
  logic p1_load;
  logic p1_clk;

  assign p1_load = p0_valid || issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_miss <= 1'b0;
    end else begin
      p1_valid <= p1_load;
      p1_miss <= p0_valid && !cmp_hit;
    end
  end

  dtlb_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_load),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  // The key fields matter only for a miss, which is never a replay, so they take no replay mux.
  always_ff @(posedge p1_clk) begin
    p1_key <= cmp_key;
    p1_va[47:30] <= p0_va[47:30];
    p1_va[29:0] <= p0_valid ? p0_va[29:0] : issue_va;
    p1_type <= p0_valid ? p0_type : issue_type;
    p1_tag <= p0_valid ? p0_tag : issue_tag;
    p1_result <= p0_valid ? entry_result(cmp_entry) : issue_result;
  end

  // MAIN-TLB LOOKUP REQUEST
  // A queued entry goes first. The P1 miss asks in its own cycle and otherwise waits in the queue.
  assign lookup_valid = need_valid || p1_miss;
  assign lookup_key = need_valid ? need_key : p1_key;
  assign alloc_granted = lookup_grant && !need_valid;

  // P1 PERMISSION CHECK
  logic       is_write;
  logic       is_privileged;
  logic [1:0] level;
  logic       stage1_fault;
  logic       stage2_fault;
  logic       fault;
  logic [6:0] fault_code;

  assign is_write = p1_type[0];
  assign is_privileged = p1_type[1];

  // Levels 3, 2 and 1 for 4 KB, 2 MB and 1 GB are the complement of the size code.
  assign level = ~p1_result.size;
  assign stage1_fault = (!is_privileged && !p1_result.ap[0]) || (is_write && p1_result.ap[1]);
  assign stage2_fault = is_write ? !p1_result.s2ap[1] : !p1_result.s2ap[0];

  always_comb begin
    fault = 1'b1;
    if (p1_result.fault) begin
      fault_code = p1_result.fault_code;
    end else if (stage1_fault) begin
      fault_code = {1'b0, FSC_PERMISSION | {4'b0000, level}};
    end else if (stage2_fault) begin
      fault_code = {1'b1, FSC_PERMISSION | {4'b0000, level}};
    end else begin
      fault = 1'b0;
      fault_code = '0;
    end
  end

  // PA MERGE
  logic [35:0] page_mask;
  logic [47:0] pa;

  assign page_mask = size_mask(p1_result.size);
  assign pa = {(p1_result.ppn & page_mask) | (p1_va[47:12] & ~page_mask), p1_va[11:0]};

  // OUTPUT REGISTERS
  logic answer;
  logic translated;
  logic faulted;
  logic rs_load;
  logic rs_clk;

  assign answer = p1_valid && !p1_miss;
  assign translated = answer && !fault;
  assign faulted = answer && fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_replay <= 1'b0;
      rs_fault <= 1'b0;
    end else begin
      rs_valid <= p1_valid;
      rs_replay <= p1_miss;
      rs_fault <= faulted;
    end
  end

  // The data flops load zeros after the last answer and in reset, so they read 0 when idle.
  assign rs_load = p1_valid || rs_valid || !rst_n;

  dtlb_clock_gate u_rs_gate (
    .clk         (clk),
    .enable      (rs_load),
    .test_enable (scan_en),
    .gated_clk   (rs_clk)
  );

  always_ff @(posedge rs_clk) begin
    if (!rst_n) begin
      rs_tag <= '0;
      rs_pa <= '0;
      rs_attr <= '0;
      rs_fault_code <= '0;
    end else begin
      rs_tag <= p1_valid ? p1_tag : '0;
      rs_pa <= translated ? pa : '0;
      rs_attr <= translated ? {p1_result.sh, p1_result.attr} : '0;
      rs_fault_code <= faulted ? fault_code : '0;
    end
  end

  // STALL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_stall <= 1'b1;
    end else begin
      rs_stall <= init_busy || p1_miss || ready_waiting || few_free;
    end
  end

endmodule
