// Self-checking testbench of the data TLB and table walker.
module dtlb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dtlb_ref_pkg::*;

  // REGISTER MAP
  localparam bit [7:0] REG_ID        = 8'h00;
  localparam bit [7:0] REG_MEMCTL    = 8'h02;
  localparam bit [7:0] REG_HCR       = 8'h04;
  localparam bit [7:0] REG_ERRMEM    = 8'h06;
  localparam bit [7:0] REG_ERRINFO   = 8'h08;
  localparam bit [7:0] REG_TTBR0     = 8'h0a;
  localparam bit [7:0] REG_TTBR1     = 8'h0c;
  localparam bit [7:0] REG_TCR       = 8'h0e;
  localparam bit [7:0] REG_MAIR      = 8'h10;
  localparam bit [7:0] REG_VTTBR     = 8'h12;
  localparam bit [7:0] REG_VTCR      = 8'h14;
  localparam bit [7:0] REG_DIAGCTL   = 8'h18;
  localparam bit [7:0] REG_XLATVTAG0 = 8'h1a;
  localparam bit [7:0] REG_XLATDATA0 = 8'h1c;
  localparam bit [7:0] REG_XLATDATA1 = 8'h1e;
  localparam bit [7:0] REG_XLATWIDE  = 8'h20;

  // ERRMEM BITS
  localparam int MTLBPERR      = 12;
  localparam int MTLBPERRDIS   = 13;
  localparam int MTLBPERRNOSW  = 14;
  localparam int MTLBPERRFORCE = 15;
  localparam int UTLBPERR      = 16;
  localparam int UTLBPERRDIS   = 17;
  localparam int UTLBPERRNOSW  = 18;
  localparam int UTLBPERRFORCE = 19;
  localparam int WCUPERR       = 29;
  localparam int WCUPERRDIS    = 30;
  localparam int WCUPERRNOSW   = 31;
  localparam int WCUPERRFORCE  = 32;
  localparam int UTLBMULT      = 36;
  localparam int MTLBMULT      = 41;
  localparam int WCUMULT       = 43;
  localparam bit [63:0] ERRMEM_STATUS = (64'h1 << MTLBPERR) | (64'h1 << UTLBPERR) | (64'h1 << WCUPERR)
                                      | (64'h1 << UTLBMULT) | (64'h1 << MTLBMULT) | (64'h1 << WCUMULT);

  // RUN SETTINGS
  localparam int STREAM_OFFSET = 4;   // cycles between the two ports' bursts of misses
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.111;
  real    reg_period_ns = 10.0;
  real    reg_phase_ns = 3.7;
  longint timeout_cycles = 400000;
  int     max_errors = 5;
  int     utlb_entries = 16;   // read from the ID register at boot
  bit     trace = 1'b0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // LOOKUP AND RESULT PORTS
  logic        lk_valid [2] = '{1'b0, 1'b0};
  logic [47:0] lk_va [2] = '{48'h0, 48'h0};
  logic [15:0] lk_asid [2] = '{16'h0, 16'h0};
  logic [15:0] lk_vmid [2] = '{16'h0, 16'h0};
  logic        lk_ns [2] = '{1'b0, 1'b0};
  logic [1:0]  lk_type [2] = '{2'b00, 2'b00};
  logic [5:0]  lk_tag [2] = '{6'h0, 6'h0};
  wire         rs_valid [2];
  wire  [5:0]  rs_tag [2];
  wire  [47:0] rs_pa [2];
  wire  [9:0]  rs_attr [2];
  wire         rs_fault [2];
  wire  [6:0]  rs_fault_code [2];
  wire         rs_replay [2];
  wire         rs_stall [2];

  // DESCRIPTOR READS
  wire         wk_req_valid;
  logic        wk_req_ready = 1'b0;
  wire  [47:0] wk_req_addr;
  wire  [2:0]  wk_req_id;
  wire         wk_req_ns;
  logic        wk_rsp_valid = 1'b0;
  wire         wk_rsp_ready;
  logic [2:0]  wk_rsp_id = 3'h0;
  logic [63:0] wk_rsp_data = 64'h0;
  logic        wk_rsp_err = 1'b0;

  // MAINTENANCE
  logic        mt_valid = 1'b0;
  wire         mt_ready;
  logic [3:0]  mt_op = 4'h0;
  logic [63:0] mt_operand = 64'h0;
  logic [15:0] mt_vmid = 16'h0;
  logic        mt_ns = 1'b0;
  wire         mt_done;

  // REGISTERS
  logic        rg_req = 1'b0;
  logic        rg_we = 1'b0;
  logic [7:0]  rg_addr = 8'h0;
  logic [31:0] rg_wdata = 32'h0;
  wire         rg_ack;
  wire  [31:0] rg_rdata;

  // SCAN
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

  dtlb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .lk0_valid      (lk_valid[0]),
    .lk0_va         (lk_va[0]),
    .lk0_asid       (lk_asid[0]),
    .lk0_vmid       (lk_vmid[0]),
    .lk0_ns         (lk_ns[0]),
    .lk0_type       (lk_type[0]),
    .lk0_tag        (lk_tag[0]),
    .lk1_valid      (lk_valid[1]),
    .lk1_va         (lk_va[1]),
    .lk1_asid       (lk_asid[1]),
    .lk1_vmid       (lk_vmid[1]),
    .lk1_ns         (lk_ns[1]),
    .lk1_type       (lk_type[1]),
    .lk1_tag        (lk_tag[1]),
    .rs0_valid      (rs_valid[0]),
    .rs0_tag        (rs_tag[0]),
    .rs0_pa         (rs_pa[0]),
    .rs0_attr       (rs_attr[0]),
    .rs0_fault      (rs_fault[0]),
    .rs0_fault_code (rs_fault_code[0]),
    .rs0_replay     (rs_replay[0]),
    .rs0_stall      (rs_stall[0]),
    .rs1_valid      (rs_valid[1]),
    .rs1_tag        (rs_tag[1]),
    .rs1_pa         (rs_pa[1]),
    .rs1_attr       (rs_attr[1]),
    .rs1_fault      (rs_fault[1]),
    .rs1_fault_code (rs_fault_code[1]),
    .rs1_replay     (rs_replay[1]),
    .rs1_stall      (rs_stall[1]),
    .wk_req_valid   (wk_req_valid),
    .wk_req_ready   (wk_req_ready),
    .wk_req_addr    (wk_req_addr),
    .wk_req_id      (wk_req_id),
    .wk_req_ns      (wk_req_ns),
    .wk_rsp_valid   (wk_rsp_valid),
    .wk_rsp_ready   (wk_rsp_ready),
    .wk_rsp_id      (wk_rsp_id),
    .wk_rsp_data    (wk_rsp_data),
    .wk_rsp_err     (wk_rsp_err),
    .mt_valid       (mt_valid),
    .mt_ready       (mt_ready),
    .mt_op          (mt_op),
    .mt_operand     (mt_operand),
    .mt_vmid        (mt_vmid),
    .mt_ns          (mt_ns),
    .mt_done        (mt_done),
    .rg_req         (rg_req),
    .rg_we          (rg_we),
    .rg_addr        (rg_addr),
    .rg_wdata       (rg_wdata),
    .rg_ack         (rg_ack),
    .rg_rdata       (rg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERRORS
  longint cycle = 0;
  int errors = 0;
  bit finishing = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= max_errors && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL");
      $error("%0d errors", errors);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random_word() % limit;
  endfunction

  function automatic bit [47:0] random_pa(bit [1:0] size);
    bit [47:0] pa;
    pa = {random_word(), random_word()};
    pa[47:44] = 4'h8 | pa[47:44];
    return pa & ~size_mask(size);
  endfunction

  // MODEL STATE
  page_memory   mem;
  table_builder builder;
  regs_t        model_regs = '0;
  bit [63:0]    reg_model [bit [7:0]];
  bit [31:0]    reg_staged [bit [7:0]];
  bit           nested = 1'b0;
  bit [47:0]    root0 = 48'h0;
  bit [47:0]    root1 = 48'h0;
  bit [47:0]    next_ipa = 48'h0000_8000_0000;

  // Translations that the TLBs may still hold after a store to the tables.
  class snapshot;
    page_memory mem;
    regs_t      regs;
    maint_t     kills [$];
  endclass
  snapshot snapshots [$];

  // CYCLE STATE
  longint epoch = 0;
  bit     x_armed = 1'b0;
  bit     in_reset = 1'b1;
  bit     reset_at_edge = 1'b1;   // rst_n was low at the last clock edge
  bit     window_open = 1'b0;
  longint release_cycle = 0;
  bit     init_done = 1'b0;
  longint init_done_cycle = 0;
  bit     core_reset_request = 1'b0;
  int     core_reset_hold = 0;
  int     core_resets = 0;
  logic   prev_stall [2] = '{1'b1, 1'b1};

  // LOOKUP TRACKING
  typedef struct {
    bit      busy;
    bit      replaying;
    lookup_t request;
    longint  issue;
    bit      solo;
    longint  epoch;
  } track_t;
  track_t  track [2][64];
  int      outstanding [2] = '{0, 0};
  int      replaying_count [2] = '{0, 0};
  bit      first_pending [2][4];
  bit [5:0] first_tag [2][4];
  lookup_t pending0 [$];
  lookup_t pending1 [$];
  bit      port_enable [2] = '{1'b1, 1'b1};
  longint  requests = 0;
  longint  finals = 0;
  longint  misses = 0;
  longint  stale_answers = 0;
  longint  last_final_of_ns [2] = '{0, 0};
  int      max_utlb_latency = 0;
  int      max_mtlb_latency = 0;
  int      mtlb_samples = 0;
  bit      last_replayed = 1'b0;

  // TRAFFIC GENERATOR
  typedef struct packed {
    bit [15:0] asid;
    bit [15:0] vmid;
    bit        ns;
  } context_t;
  typedef struct packed {
    bit [47:0] va;
    bit [31:0] span;
  } page_t;
  page_t    pool [$];
  context_t contexts [$];
  int       generate_percent [2] = '{0, 0};
  int       write_percent = 30;
  int       user_percent = 50;
  page_t    focus_page = '0;
  context_t focus_context = '0;
  int       focus_percent = 0;
  int       hot_percent = 40;

  // THROUGHPUT WINDOWS
  longint hit_window_start = -1;
  longint hit_window_end = -1;
  longint hit_window_count = 0;
  bit     replay_window_armed = 1'b0;
  longint replay_window_start = 0;
  longint replay_window_cycles = 0;
  longint replay_window_count = 0;
  real    utlb_rate = -1.0;
  real    mtlb_rate = -1.0;

  // L2 MODEL
  typedef struct {
    bit [2:0]  id;
    bit [47:0] addr;
    bit [63:0] data;
    bit        err;
    longint    due;
  } l2_read_t;
  l2_read_t l2_queue [$];
  bit [7:0] l2_busy = 8'h0;
  int       l2_latency_min = 2;
  int       l2_latency_max = 12;
  int       l2_ready_percent = 100;
  int       l2_latency_of [bit [44:0]];
  longint   l2_accept_of [bit [44:0]];
  longint   l2_reads = 0;
  int       max_walks = 0;
  bit       l2_holding = 1'b0;
  bit       l2_hold_responses = 1'b0;   // the L2 keeps every response back
  bit [47:0] l2_held_addr = 48'h0;
  bit [2:0] l2_held_id = 3'h0;
  logic     l2_held_ns = 1'b0;

  // MAINTENANCE DRIVER
  typedef enum int {MT_IDLE, MT_REQUEST, MT_WAIT, MT_AFTER} mt_state_t;
  mt_state_t mt_state = MT_IDLE;
  maint_t    mt_queue [$];
  maint_t    mt_current = '0;
  int        mt_serial = 0;
  int        mt_finished = 0;
  longint    mt_accept_cycle = 0;
  longint    mt_done_cycle = -10;
  int        mt_longest = 0;

  // REGISTER DRIVER
  typedef struct {
    bit        we;
    bit [7:0]  addr;
    bit [31:0] wdata;
    int        reset_after_rise;
    int        reset_after_drop;
    int        serial;
  } reg_cmd_t;
  typedef enum int {RG_IDLE, RG_WAIT_ACK, RG_WAIT_DROP} rg_state_t;
  rg_state_t reg_state = RG_IDLE;
  reg_cmd_t  reg_queue [$];
  reg_cmd_t  reg_current;
  int        reg_serial = 0;
  int        reg_finished = 0;
  bit [31:0] reg_results [int];
  bit        reg_aborted [int];
  longint    reg_cycle = 0;
  longint    reg_phase_start = 0;
  int        reg_reset_left = 0;
  int        reg_reset_hold = 3;
  bit        reg_reset_request = 1'b0;
  bit        reg_x_armed = 1'b0;
  logic      reg_ack_prev = 1'b0;
  logic [31:0] reg_rdata_held = 32'h0;
  int        reg_handshakes = 0;
  bit        reg_rst_prev = 1'b0;
  bit        core_reset_release_request = 1'b0;

  // REGISTER MODEL
  function automatic void model_reset();
    reg_model.delete();
    reg_staged.delete();
    reg_model[REG_MEMCTL] = 64'(utlb_entries - 1) << 2;
    model_regs = '0;
  endfunction

  function automatic void model_write(bit [7:0] addr, bit [31:0] data);
    bit [7:0] base;
    bit [63:0] value;
    base = {addr[7:1], 1'b0};
    if (!addr[0]) begin
      reg_staged[base] = data;
      return;
    end
    value = {data, reg_staged.exists(base) ? reg_staged[base] : 32'h0};
    reg_model[base] = value;
    case (base)
      REG_TTBR0: model_regs.ttbr0 = value;
      REG_TTBR1: model_regs.ttbr1 = value;
      REG_TCR:   model_regs.tcr = value;
      REG_MAIR:  model_regs.mair = value;
      REG_VTTBR: model_regs.vttbr = value;
      REG_HCR:   model_regs.vm = value[0];
      default: ;
    endcase
  endfunction

  function automatic bit tlbiall_set();
    return reg_model.exists(REG_MEMCTL) && reg_model[REG_MEMCTL][46];
  endfunction

  // LOOKUP QUEUES
  function automatic int pending_size(int port);
    return (port == 0) ? pending0.size() : pending1.size();
  endfunction

  function automatic void push(int port, lookup_t request);
    if (port == 0) begin
      pending0.push_back(request);
    end else begin
      pending1.push_back(request);
    end
  endfunction

  // Written as an if, because a conditional operator may evaluate both of its pop calls.
  function automatic lookup_t pop(int port);
    if (port == 0) begin
      return pending0.pop_front();
    end
    return pending1.pop_front();
  endfunction

  function automatic lookup_t make_request(bit [47:0] va, context_t context_value, bit [1:0] kind);
    lookup_t request;
    request.va = va;
    request.asid = context_value.asid;
    request.vmid = context_value.vmid;
    request.ns = context_value.ns;
    request.kind = kind;
    return request;
  endfunction

  function automatic lookup_t random_request();
    page_t page;
    context_t context_value;
    bit [1:0] kind;
    bit [31:0] offset;
    if (focus_percent > 0 && below(100) < focus_percent) begin
      page = focus_page;
      context_value = focus_context;
    end else if (below(100) < hot_percent) begin
      page = pool[below(pool.size() < 6 ? pool.size() : 6)];
      context_value = contexts[0];
    end else begin
      page = pool[below(pool.size())];
      context_value = contexts[below(contexts.size())];
    end
    offset = below(page.span) & 32'hffff_fff8;
    kind[0] = below(100) < write_percent;
    kind[1] = below(100) >= user_percent;
    return make_request(page.va + 48'(offset), context_value, kind);
  endfunction

  // SNAPSHOTS
  function automatic void take_snapshot();
    snapshot shot;
    shot = new();
    shot.mem = mem.copy();
    shot.regs = model_regs;
    snapshots.push_back(shot);
  endfunction

  function automatic bit same_result(xlat_t want, logic [47:0] pa, logic [9:0] attr, logic fault,
                                     logic [6:0] code);
    return (fault === want.fault) && (code === (want.fault ? want.code : 7'h0))
        && (pa === want.pa) && (attr === want.attr);
  endfunction

  // FINAL ANSWER CHECK
  function automatic void final_answer(int port, bit [5:0] tag, bit first);
    track_t entry;
    xlat_t want;
    xlat_t old_entry;
    bit alive;
    bit matched;
    int latency;
    entry = track[port][tag];
    latency = int'(cycle - entry.issue);
    if (rs_fault[port] === 1'b1 && (rs_pa[port] !== 48'h0 || rs_attr[port] !== 10'h0)) begin
      fail($sformatf("port %0d tag %0d: fault with nonzero pa or attr", port, tag));
    end
    if (rs_fault[port] === 1'b0 && rs_fault_code[port] !== 7'h0) begin
      fail($sformatf("port %0d tag %0d: fault code without fault", port, tag));
    end
    want = translate(mem, model_regs, entry.request);
    matched = same_result(want, rs_pa[port], rs_attr[port], rs_fault[port], rs_fault_code[port]);
    if (!matched) begin
      foreach (snapshots[index]) begin
        old_entry = walk(snapshots[index].mem, snapshots[index].regs, entry.request.va);
        alive = 1'b1;
        foreach (snapshots[index].kills[kill]) begin
          if (entry.issue > snapshots[index].kills[kill].done
              && maint_matches(snapshots[index].kills[kill], entry.request, old_entry)) begin
            alive = 1'b0;
          end
        end
        if (alive && same_result(check_access(old_entry, entry.request.kind), rs_pa[port],
                                 rs_attr[port], rs_fault[port], rs_fault_code[port])) begin
          matched = 1'b1;
        end
      end
      if (matched) begin
        stale_answers++;
      end
    end
    if (!matched) begin
      fail($sformatf("port %0d tag %0d va %h asid %h vmid %h ns %0d type %0d issued %0d: got fault %b code %h pa %h attr %h, expected fault %b code %h pa %h attr %h",
                     port, tag, entry.request.va, entry.request.asid, entry.request.vmid,
                     entry.request.ns, entry.request.kind, entry.issue, rs_fault[port],
                     rs_fault_code[port], rs_pa[port], rs_attr[port], want.fault,
                     want.fault ? want.code : 7'h0, want.pa, want.attr));
    end
    if (first) begin
      if (latency > max_utlb_latency) begin
        max_utlb_latency = latency;
      end
    end else begin
      if (entry.solo && entry.epoch == epoch && (!want.fault || want.code[5:2] == FSC_PERMISSION[5:2])) begin
        mtlb_samples++;
        if (latency > max_mtlb_latency) begin
          max_mtlb_latency = latency;
        end
        if (latency > 8) begin
          fail($sformatf("main-TLB hit took %0d cycles", latency));
        end
      end
      replaying_count[port]--;
      if (window_open) begin
        replay_window_count++;
      end
    end
    last_replayed = !first;
    last_final_of_ns[entry.request.ns] = cycle;
    track[port][tag].busy = 1'b0;
    track[port][tag].replaying = 1'b0;
    outstanding[port]--;
    finals++;
  endfunction

  // RESULT PORT MONITOR
  function automatic void monitor_port(int port);
    int slot;
    bit [5:0] tag;
    if (trace && rs_valid[port] !== 1'b0) begin
      $display("%0d: port %0d response tag %0d replay %b fault %b code %h pa %h attr %h stall %b", cycle, port,
               rs_tag[port], rs_replay[port], rs_fault[port], rs_fault_code[port], rs_pa[port], rs_attr[port],
               rs_stall[port]);
    end
    slot = int'((cycle + 1) % 4);
    if (first_pending[port][slot]) begin
      first_pending[port][slot] = 1'b0;
      tag = first_tag[port][slot];
      if (rs_valid[port] !== 1'b1) begin
        fail($sformatf("port %0d tag %0d: no response 3 cycles after the request", port, tag));
        return;
      end
      if (rs_tag[port] !== tag) begin
        fail($sformatf("port %0d: response tag %h, expected %h", port, rs_tag[port], tag));
        return;
      end
      if (rs_replay[port] === 1'b1) begin
        if (rs_pa[port] !== 48'h0 || rs_attr[port] !== 10'h0 || rs_fault[port] !== 1'b0
            || rs_fault_code[port] !== 7'h0) begin
          fail($sformatf("port %0d tag %0d: replay response with nonzero result fields", port, tag));
        end
        track[port][tag].replaying = 1'b1;
        replaying_count[port]++;
        misses++;
      end else if (rs_replay[port] === 1'b0) begin
        if (hit_window_start >= 0 && cycle >= hit_window_start && cycle < hit_window_end) begin
          hit_window_count++;
        end
        final_answer(port, tag, 1'b1);
      end else begin
        fail($sformatf("port %0d: unknown replay flag", port));
      end
      return;
    end
    if (rs_valid[port] === 1'b1) begin
      tag = rs_tag[port];
      if (rs_replay[port] !== 1'b0) begin
        fail($sformatf("port %0d: replay response for tag %h without a request 3 cycles before", port, tag));
      end else if (!track[port][tag].busy || !track[port][tag].replaying) begin
        fail($sformatf("port %0d: final answer for tag %h that waits for none", port, tag));
      end else begin
        final_answer(port, tag, 1'b0);
      end
    end else if (rs_valid[port] !== 1'b0 && x_armed) begin
      fail($sformatf("port %0d: rs_valid unknown", port));
    end
  endfunction

  // STALL RULE FROM THE OUTSIDE
  function automatic void check_stall(int port);
    if (!x_armed) begin
      return;
    end
    if (rs_stall[port] !== 1'b0 && rs_stall[port] !== 1'b1) begin
      fail($sformatf("port %0d: rs_stall unknown", port));
      return;
    end
    if (reset_at_edge) begin
      if (rs_stall[port] !== 1'b1) begin
        fail($sformatf("port %0d: stall low during reset", port));
      end
      return;
    end
    if (in_reset) begin
      return;
    end
    if (!init_done) begin
      if (rs_stall[port] !== 1'b1 && cycle - release_cycle < 256) begin
        fail($sformatf("port %0d: stall low during initialization", port));
      end
      return;
    end
    if (rs_valid[port] === 1'b1 && rs_replay[port] === 1'b1 && rs_stall[port] !== 1'b1) begin
      fail($sformatf("port %0d: miss response without stall", port));
    end
    if (replaying_count[port] == 0 && !(rs_valid[port] === 1'b1 && rs_replay[port] === 1'b1)
        && rs_stall[port] !== 1'b0) begin
      fail($sformatf("port %0d: stall high with an empty replay queue and no miss", port));
    end
  endfunction

  // CONTROL OUTPUTS
  function automatic void check_controls();
    if (!x_armed) begin
      return;
    end
    if ($isunknown({wk_req_valid, wk_rsp_ready, mt_ready, mt_done})) begin
      fail("unknown control output on the north ports");
    end
    if (reset_at_edge) begin
      if (rs_valid[0] !== 1'b0 || rs_valid[1] !== 1'b0) begin
        fail("result valid during reset");
      end
      if (wk_req_valid !== 1'b0 || wk_rsp_ready !== 1'b0 || mt_ready !== 1'b0 || mt_done !== 1'b0) begin
        fail("north port active during reset");
      end
      return;
    end
    if (in_reset) begin
      return;
    end
    if (cycle - release_cycle > 3 && wk_rsp_ready !== 1'b1) begin
      fail("wk_rsp_ready low out of reset");
    end
    if (!init_done && cycle - release_cycle < 256 && (mt_ready !== 1'b0 || wk_req_valid !== 1'b0)) begin
      fail("maintenance ready or descriptor read during initialization");
    end
    if (wk_req_valid === 1'b1 && ($isunknown({wk_req_addr, wk_req_id, wk_req_ns}) || wk_req_addr[2:0] != 3'b000)) begin
      fail($sformatf("bad descriptor read address %h id %h", wk_req_addr, wk_req_id));
    end
    for (int port = 0; port < 2; port++) begin
      if (rs_valid[port] === 1'b1
          && $isunknown({rs_tag[port], rs_pa[port], rs_attr[port], rs_fault[port], rs_fault_code[port], rs_replay[port]})) begin
        fail($sformatf("port %0d: unknown result field", port));
      end
    end
  endfunction

  // L2 MODEL
  function automatic void l2_step();
    int ready_list [$];
    int pick;
    int count;
    bit [2:0] id;
    l2_read_t read;
    bit found_ns;

    // request side
    if (in_reset) begin
      wk_req_ready = 1'b0;
      l2_holding = 1'b0;
    end else begin
      if (l2_holding && (wk_req_valid !== 1'b1 || wk_req_addr !== l2_held_addr || wk_req_id !== l2_held_id
                         || wk_req_ns !== l2_held_ns)) begin
        fail("descriptor read changed or dropped before it was accepted");
      end
      wk_req_ready = below(100) < l2_ready_percent;
      if (wk_req_valid === 1'b1 && wk_req_ready) begin
        id = wk_req_id;
        if (l2_busy[id]) begin
          fail($sformatf("descriptor read id %0d reused while outstanding", id));
        end
        found_ns = 1'b0;
        for (int port = 0; port < 2; port++) begin
          for (int tag = 0; tag < 64; tag++) begin
            if (track[port][tag].busy && track[port][tag].request.ns == wk_req_ns) begin
              found_ns = 1'b1;
            end
          end
        end
        // A walk can outlive the requests that started it, when they are answered by another fill.
        if (!found_ns && cycle - last_final_of_ns[wk_req_ns] > 5000) begin
          fail($sformatf("descriptor read ns %0d matches no recent request", wk_req_ns));
        end
        read.id = id;
        read.addr = wk_req_addr;
        read.data = mem.read(wk_req_addr);
        read.err = mem.is_abort(wk_req_addr);
        if (l2_latency_of.exists(wk_req_addr[47:3])) begin
          read.due = cycle + 1 + l2_latency_of[wk_req_addr[47:3]];
        end else begin
          read.due = cycle + 1 + l2_latency_min + below(l2_latency_max - l2_latency_min + 1);
        end
        l2_accept_of[wk_req_addr[47:3]] = cycle;
        if (trace) begin
          $display("%0d: read id %0d addr %h ns %0d", cycle, id, wk_req_addr, wk_req_ns);
        end
        l2_queue.push_back(read);
        l2_busy[id] = 1'b1;
        l2_reads++;
        epoch++;
        count = $countones(l2_busy);
        if (count > max_walks) begin
          max_walks = count;
        end
        l2_holding = 1'b0;
      end else begin
        l2_holding = wk_req_valid === 1'b1;
        l2_held_addr = wk_req_addr;
        l2_held_id = wk_req_id;
        l2_held_ns = wk_req_ns;
      end
    end

    // response side
    wk_rsp_valid = 1'b0;
    wk_rsp_err = 1'b0;
    if (in_reset || wk_rsp_ready !== 1'b1 || l2_hold_responses) begin
      return;
    end
    foreach (l2_queue[index]) begin
      if (l2_queue[index].due <= cycle) begin
        ready_list.push_back(index);
      end
    end
    if (ready_list.size() == 0) begin
      return;
    end
    pick = ready_list[below(ready_list.size())];
    read = l2_queue[pick];
    l2_queue.delete(pick);
    l2_busy[read.id] = 1'b0;
    wk_rsp_valid = 1'b1;
    wk_rsp_id = read.id;
    wk_rsp_err = read.err;
    wk_rsp_data = read.err ? {random_word(), random_word()} : read.data;
  endfunction

  // MAINTENANCE DRIVER
  function automatic void maint_step();
    if (in_reset || reset_at_edge) begin
      if (mt_state == MT_WAIT || mt_state == MT_AFTER) begin
        mt_state = MT_IDLE;
        mt_finished++;
      end
      mt_valid = (mt_state == MT_REQUEST);
      return;
    end
    if (mt_done === 1'b1 && mt_state != MT_WAIT) begin
      fail("mt_done without an operation");
    end
    case (mt_state)
      MT_IDLE: begin
        if (init_done && cycle > mt_done_cycle + 1 && cycle > init_done_cycle + 2 && mt_ready !== 1'b1) begin
          fail("mt_ready low while idle");
        end
      end
      MT_WAIT: begin
        if (mt_ready !== 1'b0) begin
          fail("mt_ready high while an operation runs");
        end
        if (mt_done === 1'b1) begin
          if (cycle - mt_accept_cycle < 256 || cycle - mt_accept_cycle > 1000) begin
            fail($sformatf("mt_done %0d cycles after acceptance", cycle - mt_accept_cycle));
          end
          mt_current.done = cycle;
          mt_done_cycle = cycle;
          if (int'(cycle - mt_accept_cycle) > mt_longest) begin
            mt_longest = int'(cycle - mt_accept_cycle);
          end
          foreach (snapshots[index]) begin
            snapshots[index].kills.push_back(mt_current);
          end
          mt_state = MT_AFTER;
        end else if (cycle - mt_accept_cycle > 3000) begin
          fail("no mt_done within 3000 cycles");
          mt_state = MT_IDLE;
          mt_finished++;
        end
      end
      MT_AFTER: begin
        if (mt_ready !== 1'b1) begin
          fail("mt_ready not back in the cycle after mt_done");
        end
        mt_state = MT_IDLE;
        mt_finished++;
      end
      default: ;
    endcase
    if (mt_state == MT_IDLE && mt_queue.size() > 0) begin
      mt_current = mt_queue.pop_front();
      mt_state = MT_REQUEST;
    end
    if (mt_state == MT_REQUEST) begin
      mt_valid = 1'b1;
      mt_op = mt_current.op;
      mt_operand = mt_current.operand;
      mt_vmid = mt_current.vmid;
      mt_ns = mt_current.ns;
      if (mt_ready === 1'b1) begin
        mt_current.all = tlbiall_set() || !(mt_current.op inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd8, 4'd9});
        mt_accept_cycle = cycle;
        mt_state = MT_WAIT;
        epoch++;
      end
    end else begin
      mt_valid = 1'b0;
    end
  endfunction

  // LOOKUP DRIVER
  function automatic void drive_port(int port);
    int free_tags [$];
    bit [5:0] tag;
    lookup_t request;
    lk_valid[port] = 1'b0;
    if (in_reset || prev_stall[port] !== 1'b0 || !port_enable[port]) begin
      return;
    end
    if (pending_size(port) == 0 && generate_percent[port] > 0 && pool.size() > 0
        && below(100) < generate_percent[port]) begin
      push(port, random_request());
    end
    if (pending_size(port) == 0) begin
      return;
    end
    for (int index = 0; index < 64; index++) begin
      if (!track[port][index].busy) begin
        free_tags.push_back(index);
      end
    end
    if (free_tags.size() == 0) begin
      return;
    end
    tag = 6'(free_tags[below(free_tags.size())]);
    request = pop(port);
    track[port][tag].busy = 1'b1;
    track[port][tag].replaying = 1'b0;
    track[port][tag].request = request;
    track[port][tag].issue = cycle;
    track[port][tag].solo = (outstanding[0] + outstanding[1] == 0) && l2_queue.size() == 0
                            && mt_state == MT_IDLE && !lk_valid[0];
    epoch++;
    track[port][tag].epoch = epoch;
    outstanding[port]++;
    first_pending[port][cycle % 4] = 1'b1;
    first_tag[port][cycle % 4] = tag;
    lk_valid[port] = 1'b1;
    lk_va[port] = request.va;
    lk_asid[port] = request.asid;
    lk_vmid[port] = request.vmid;
    lk_ns[port] = request.ns;
    lk_type[port] = request.kind;
    lk_tag[port] = tag;
    requests++;
    if (trace) begin
      $display("%0d: port %0d tag %0d va %h asid %h vmid %h ns %0d type %0d", cycle, port, tag, request.va,
               request.asid, request.vmid, request.ns, request.kind);
    end
  endfunction

  // CORE RESET
  function automatic void assert_core_reset();
    rst_n = 1'b0;
    in_reset = 1'b1;
    init_done = 1'b0;
    core_resets++;
    l2_queue.delete();
    l2_busy = 8'h0;
    l2_holding = 1'b0;
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < 64; index++) begin
        track[port][index].busy = 1'b0;
        track[port][index].replaying = 1'b0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        first_pending[port][slot] = 1'b0;
      end
      outstanding[port] = 0;
      replaying_count[port] = 0;
    end
    snapshots.delete();
    model_reset();
  endfunction

  // ONE CORE CYCLE
  always @(negedge clk) begin
    cycle++;
    reset_at_edge = !rst_n;

    // replay window, judged on the queues as they stood during the cycle
    window_open = 1'b0;
    if (replay_window_armed) begin
      if (pending0.size() == 0 || pending1.size() == 0) begin
        replay_window_armed = 1'b0;
      end else if (cycle >= replay_window_start) begin
        window_open = 1'b1;
        replay_window_cycles++;
      end
    end

    // reset pins
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      assert_core_reset();
    end else if (core_reset_release_request) begin
      core_reset_release_request = 1'b0;
      rst_n = 1'b1;
      in_reset = 1'b0;
      release_cycle = cycle;
    end
    if (reset_at_edge) begin
      x_armed = 1'b1;
    end

    // checks
    check_controls();
    for (int port = 0; port < 2; port++) begin
      check_stall(port);
      if (!in_reset) begin
        monitor_port(port);
      end
    end
    if (!in_reset && !init_done && rs_stall[0] === 1'b0 && rs_stall[1] === 1'b0) begin
      init_done = 1'b1;
      init_done_cycle = cycle;
    end
    if (!in_reset && !init_done && cycle - release_cycle > 1000) begin
      fail("initialization did not end within 1000 cycles");
      init_done = 1'b1;
    end

    // drivers
    l2_step();
    maint_step();
    drive_port(0);
    drive_port(1);
    prev_stall[0] = rs_stall[0];
    prev_stall[1] = rs_stall[1];

    // watchdog
    for (int port = 0; port < 2; port++) begin
      for (int tag = 0; tag < 64; tag++) begin
        if (track[port][tag].busy && cycle - track[port][tag].issue > 30000) begin
          fail($sformatf("port %0d tag %0d: no final answer after 30000 cycles", port, tag));
          track[port][tag].busy = 1'b0;
        end
      end
    end
    if (cycle > timeout_cycles && !finishing) begin
      fail("watchdog: run too long");
      finishing = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ONE REGISTER CYCLE
  function automatic void reg_start();
    reg_current = reg_queue.pop_front();
    rg_req = 1'b1;
    rg_we = reg_current.we;
    rg_addr = reg_current.addr;
    rg_wdata = reg_current.wdata;
    reg_phase_start = reg_cycle;
    reg_state = RG_WAIT_ACK;
  endfunction

  function automatic void reg_reset_now();
    reg_rst_n = 1'b0;
    rg_req = 1'b0;
    reg_reset_left = reg_reset_hold;
    if (reg_state != RG_IDLE) begin
      reg_aborted[reg_current.serial] = (reg_state == RG_WAIT_ACK);
      if (reg_state == RG_WAIT_ACK) begin
        reg_results[reg_current.serial] = 32'h0;
      end
      reg_finished++;
      reg_state = RG_IDLE;
    end
  endfunction

  always @(negedge reg_clk) begin
    bit follow;
    reg_cycle++;
    follow = 1'b0;

    // reset pin
    if (reg_reset_left > 0) begin
      reg_reset_left--;
      if (reg_reset_left == 0) begin
        reg_rst_n = 1'b1;
        follow = 1'b1;
      end
    end else if (reg_reset_request) begin
      reg_reset_request = 1'b0;
      reg_reset_now();
    end

    // handshake monitor
    if (!reg_rst_n || !reg_rst_prev) begin
      if (!reg_rst_n) begin
        reg_x_armed = 1'b1;
      end
      if (reg_x_armed && !reg_rst_prev && rg_ack !== 1'b0) begin
        fail("rg_ack high during register-port reset");
      end
      reg_ack_prev = 1'b0;
    end else begin
      if (rg_ack !== 1'b0 && rg_ack !== 1'b1) begin
        fail("rg_ack unknown");
      end else if (rg_ack && !reg_ack_prev && !rg_req) begin
        fail("rg_ack rose without a request");
      end else if (!rg_ack && reg_ack_prev && rg_req) begin
        fail("rg_ack fell while rg_req is high");
      end else if (rg_ack && reg_ack_prev && !rg_we && rg_rdata !== reg_rdata_held) begin
        fail("rg_rdata changed while rg_ack is high");
      end
      reg_ack_prev = rg_ack;
      reg_rdata_held = rg_rdata;
    end
    reg_rst_prev = reg_rst_n;

    // requester
    if (reg_rst_n) begin
      case (reg_state)
        RG_WAIT_ACK: begin
          if (rg_ack === 1'b1) begin
            reg_results[reg_current.serial] = rg_rdata;
            if (reg_current.we) begin
              model_write(reg_current.addr, reg_current.wdata);
            end
            rg_req = 1'b0;
            reg_phase_start = reg_cycle;
            reg_state = RG_WAIT_DROP;
          end else if (reg_current.reset_after_rise >= 0
                       && reg_cycle - reg_phase_start == longint'(reg_current.reset_after_rise)) begin
            reg_reset_now();
          end else if (reg_cycle - reg_phase_start > 400) begin
            fail($sformatf("register access to %h not acknowledged", reg_current.addr));
            rg_req = 1'b0;
            reg_state = RG_WAIT_DROP;
          end
        end
        RG_WAIT_DROP: begin
          if (rg_ack === 1'b0) begin
            reg_finished++;
            reg_handshakes++;
            reg_state = RG_IDLE;
          end else if (reg_current.reset_after_drop >= 0
                       && reg_cycle - reg_phase_start == longint'(reg_current.reset_after_drop)) begin
            reg_reset_now();
          end else if (reg_cycle - reg_phase_start > 400) begin
            fail("rg_ack did not fall after the request");
            reg_finished++;
            reg_state = RG_IDLE;
          end
        end
        default: ;
      endcase
      if (reg_state == RG_IDLE && reg_queue.size() > 0 && (follow || reg_reset_left == 0)) begin
        reg_start();
      end
    end
  end

  // WAITS
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 40000);
    longint start;
    start = cycle;
    while (pending0.size() != 0 || pending1.size() != 0 || outstanding[0] != 0 || outstanding[1] != 0
           || l2_queue.size() != 0 || mt_state != MT_IDLE || mt_queue.size() != 0 || !init_done) begin
      tick();
      if (cycle - start > limit) begin
        fail("bench did not become idle");
        return;
      end
    end
    tick(2);
  endtask

  // REGISTER ACCESS
  task automatic reg_access(bit we, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            input int reset_after_rise = -1, input int reset_after_drop = -1);
    reg_cmd_t command;
    reg_serial++;
    command.we = we;
    command.addr = addr;
    command.wdata = wdata;
    command.reset_after_rise = reset_after_rise;
    command.reset_after_drop = reset_after_drop;
    command.serial = reg_serial;
    reg_queue.push_back(command);
    while (reg_finished < command.serial) begin
      tick();
    end
    rdata = reg_results[command.serial];
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_write64(bit [7:0] addr, bit [63:0] data);
    reg_write(addr, data[31:0]);
    reg_write(addr | 8'h1, data[63:32]);
  endtask

  task automatic reg_read64(bit [7:0] addr, output bit [63:0] data);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(addr, low);
    reg_read(addr | 8'h1, high);
    data = {high, low};
  endtask

  task automatic expect_reg64(bit [7:0] addr, bit [63:0] mask, bit [63:0] value, string what);
    bit [63:0] data;
    reg_read64(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  // MAINTENANCE
  task automatic maint_start(bit [3:0] op, bit [63:0] operand, bit [15:0] vmid, bit ns, output int serial);
    maint_t request;
    request = '0;
    request.op = op;
    request.operand = operand;
    request.vmid = vmid;
    request.ns = ns;
    mt_queue.push_back(request);
    mt_serial++;
    serial = mt_serial;
  endtask

  task automatic maint_wait(int serial);
    longint start;
    start = cycle;
    while (mt_finished < serial) begin
      tick();
      if (cycle - start > 20000) begin
        fail("maintenance operation did not finish");
        return;
      end
    end
  endtask

  task automatic maint(bit [3:0] op, bit [63:0] operand, bit [15:0] vmid, bit ns);
    int serial;
    maint_start(op, operand, vmid, ns, serial);
    maint_wait(serial);
  endtask

  task automatic invalidate_all();
    maint(4'd0, 64'h0, 16'h0, 1'b0);
  endtask

  // RESETS
  task automatic core_reset(int hold = 4);
    core_reset_request = 1'b1;
    tick(hold + 1);
    core_reset_release_request = 1'b1;
    tick(2);
  endtask

  task automatic wait_init();
    longint start;
    start = cycle;
    while (in_reset || !init_done) begin
      tick();
      if (cycle - start > 3000) begin
        fail("initialization did not end");
        return;
      end
    end
  endtask

  // SINGLE LOOKUPS
  task automatic solo(int port, lookup_t request, output longint reads);
    longint reads_before;
    wait_idle();
    reads_before = l2_reads;
    push(port, request);
    tick();
    wait_idle();
    reads = l2_reads - reads_before;
  endtask

  task automatic solo_va(bit [47:0] va, context_t context_value, bit [1:0] kind = 2'b10);
    longint reads;
    solo(0, make_request(va, context_value, kind), reads);
  endtask

  // A page just written into the micro-TLB must hit on the next access.
  task automatic touch(int port, bit [47:0] va, context_t context_value);
    longint reads;
    solo(port, make_request(va, context_value, 2'b10), reads);
    solo(1 - port, make_request(va + 48'h8, context_value, 2'b00), reads);
    if (last_replayed) begin
      fail($sformatf("page %h missed the micro-TLB right after its fill", va));
    end
  endtask

  // PAGE TABLES
  function automatic context_t make_context(bit [15:0] asid, bit [15:0] vmid, bit ns);
    context_t value;
    value.asid = asid;
    value.vmid = vmid;
    value.ns = ns;
    return value;
  endfunction

  function automatic bit [47:0] map_page(bit [47:0] va, bit [1:0] size, bit [1:0] ap = 2'b01, bit ng = 1'b1,
                                         bit [1:0] s2size = 2'd0, bit [1:0] s2ap = 2'b11,
                                         bit [31:0] s2span = 32'h4000);
    bit [47:0] oa;
    bit [47:0] root;
    bit [47:0] align;
    bit [47:0] slot;
    root = va[47] ? root1 : root0;
    if (!nested) begin
      oa = random_pa(size);
      slot = builder.map_stage1(root, va, oa, size, 3'(below(8)), 2'(below(4)), ap, ng, 1'b1, 1'b0);
      return slot;
    end
    align = size_mask(size > s2size ? size : s2size) + 48'h1;
    next_ipa = (next_ipa + align - 48'h1) & ~(align - 48'h1);
    oa = next_ipa;
    next_ipa += align;
    slot = builder.map_stage1(root, va, oa, size, 3'(below(8)), 2'(below(4)), ap, ng, 1'b1, 1'b1);
    for (bit [47:0] offset = 0; offset < 48'(s2span); offset += size_mask(s2size) + 48'h1) begin
      void'(builder.map_stage2(oa + ((va & size_mask(size)) & ~size_mask(s2size)) + offset,
                               random_pa(s2size), s2size, s2ap, 1'b1));
    end
    return slot;
  endfunction

  function automatic void add_pool(bit [47:0] va, bit [31:0] span);
    page_t page;
    page.va = va;
    page.span = span;
    pool.push_back(page);
  endfunction

  function automatic void remap_leaf(bit [47:0] slot, bit [47:0] oa);
    bit [63:0] desc;
    desc = mem.read(slot);
    desc[47:12] = oa[47:12];
    mem.write(slot, desc);
  endfunction

  function automatic void new_world(bit stage2);
    mem = new();
    builder = new(mem);
    nested = stage2;
    void'(builder.new_stage2_root());
    root0 = builder.alloc_stage1_table(stage2);
    root1 = builder.alloc_stage1_table(stage2);
    pool.delete();
    contexts.delete();
    contexts.push_back(make_context(16'h0011, 16'h0021, 1'b1));
  endfunction

  task automatic program_regs(bit [63:0] tcr = 64'h0);
    reg_write64(REG_MAIR, 64'h44ff_040c_bbaa_4fee);
    reg_write64(REG_TTBR0, {16'h0, root0});
    reg_write64(REG_TTBR1, {16'h0, root1});
    reg_write64(REG_TCR, tcr);
    reg_write64(REG_VTTBR, {16'h0, builder.vroot});
    reg_write64(REG_HCR, {63'h0, nested});
  endtask

  function automatic bit [31:0] id_value();
    return {24'h0100_88, 8'(utlb_entries)};
  endfunction

  task automatic boot(bit stage2);
    bit [31:0] id;
    new_world(stage2);
    model_reset();
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_reset_left = 3;
    tick(6);
    core_reset_release_request = 1'b1;
    wait_init();
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h0100_88 || id[7:0] < 8'd12 || id[7:0] > 8'd20) begin
      fail($sformatf("ID reads %h", id));
    end else begin
      utlb_entries = int'(id[7:0]);
    end
    model_reset();
  endtask

  // TRAFFIC
  task automatic traffic(int cycles_count, int percent = 70);
    generate_percent[0] = percent;
    generate_percent[1] = percent;
    tick(cycles_count);
    generate_percent[0] = 0;
    generate_percent[1] = 0;
  endtask

  task automatic set_latency(int low, int high, int ready = 100);
    l2_latency_min = low;
    l2_latency_max = high;
    l2_ready_percent = ready;
  endtask

  // Pages touched one at a time, so that some are answered from the main TLB alone.
  task automatic probe_latency(bit [47:0] base, int count, context_t context_value);
    for (int index = 0; index < count; index++) begin
      touch(index % 2, base + 48'(index) * 48'h1000, context_value);
    end
    for (int index = 0; index < count; index++) begin
      solo_va(base + 48'(index) * 48'h1000, context_value);
    end
  endtask

  // ERROR LOG
  task automatic check_error_log(bit [63:0] allowed, string what);
    bit [63:0] value;
    reg_read64(REG_ERRMEM, value);
    if ((value & ERRMEM_STATUS & ~allowed) != 64'h0) begin
      if (value[WCUMULT] && (value & ERRMEM_STATUS & ~allowed) == (64'h1 << WCUMULT)) begin
        $display("NOTE %s: walk-cache multiple match logged, ERRMEM %h", what, value);
      end else begin
        fail($sformatf("%s: unexpected error log, ERRMEM %h", what, value));
      end
    end
  endtask

  // DIAGNOSTIC READ
  task automatic diag_read(bit [1:0] structure, bit [1:0] way, bit [7:0] index,
                           output bit [63:0] vtag, output bit [63:0] data0, output bit [63:0] data1,
                           output bit [63:0] wide);
    bit [31:0] status;
    int polls;
    reg_write(REG_DIAGCTL, {16'h0, index, 4'h0, way, structure});
    reg_write(REG_DIAGCTL | 8'h1, 32'h0);
    polls = 0;
    do begin
      reg_read(REG_DIAGCTL | 8'h1, status);
      polls++;
    end while (!status[31] && polls < 20);
    if (!status[31]) begin
      fail("diagnostic read never done");
    end
    reg_read64(REG_XLATVTAG0, vtag);
    reg_read64(REG_XLATDATA0, data0);
    reg_read64(REG_XLATDATA1, data1);
    reg_read64(REG_XLATWIDE, wide);
  endtask

  // Compares a micro-TLB or main-TLB read-out with the translation of a request.
  task automatic check_entry(bit [1:0] structure, bit [1:0] way, bit [7:0] index, lookup_t request,
                             bit parity_flipped, string what);
    bit [63:0] vtag;
    bit [63:0] data0;
    bit [63:0] data1;
    bit [63:0] wide;
    bit [63:0] want_tag;
    bit [63:0] want_data0;
    bit [63:0] want_data1;
    bit [63:0] want_wide;
    xlat_t entry;
    entry = walk(mem, model_regs, request.va);
    diag_read(structure, way, index, vtag, data0, data1, wide);
    want_tag = '0;
    want_tag[0] = 1'b1;
    want_tag[47:12] = request.va[47:12] & page_mask(entry.size);
    want_tag[49] = request.ns;
    want_tag[51] = !entry.is_global;
    want_tag[63:62] = 2'(3 - int'(entry.size));
    want_data0 = '0;
    want_data0[7:6] = entry.ap;
    want_data0[9:8] = entry.attr[9:8];
    want_data0[47:12] = entry.ppn;
    want_data0[49] = request.ns;
    want_data0[51] = !entry.is_global;
    want_data0[63:62] = entry_parity(entry, request) ^ {2{parity_flipped}};
    want_data1 = '0;
    want_data1[7:6] = entry.s2ap;
    want_data1[1] = entry.s2;
    want_wide = '0;
    want_wide[15:0] = request.asid;
    want_wide[31:16] = request.vmid;
    want_wide[39:32] = entry.attr[7:0];
    if (vtag !== want_tag || data0 !== want_data0 || data1 !== want_data1 || wide !== want_wide) begin
      fail($sformatf("%s: read-out %h %h %h %h, expected %h %h %h %h", what, vtag, data0, data1, wide,
                     want_tag, want_data0, want_data1, want_wide));
    end
  endtask

  task automatic check_invalid(bit [1:0] structure, bit [1:0] way, bit [7:0] index, string what);
    bit [31:0] status;
    bit [31:0] vtag;
    int polls;
    reg_write(REG_DIAGCTL, {16'h0, index, 4'h0, way, structure});
    reg_write(REG_DIAGCTL | 8'h1, 32'h0);
    polls = 0;
    do begin
      reg_read(REG_DIAGCTL | 8'h1, status);
      polls++;
    end while (!status[31] && polls < 20);
    reg_read(REG_XLATVTAG0, vtag);
    if (!status[31] || vtag[0] !== 1'b0) begin
      fail($sformatf("%s: entry valid or read not done, read-out %h", what, vtag));
    end
  endtask

  // WALK CONTEXTS
  task automatic diag_select(bit [1:0] structure, bit [1:0] way, bit [7:0] index);
    bit [31:0] status;
    int polls;
    reg_write(REG_DIAGCTL, {16'h0, index, 4'h0, way, structure});
    reg_write(REG_DIAGCTL | 8'h1, 32'h0);
    polls = 0;
    do begin
      reg_read(REG_DIAGCTL | 8'h1, status);
      polls++;
    end while (!status[31] && polls < 20);
    if (!status[31]) begin
      fail("diagnostic read never done");
    end
  endtask

  // The context index is the read identifier, so a context is busy exactly while the L2 holds a read with its
  // identifier. Only valid while the L2 holds back every response, or with no read outstanding.
  task automatic check_contexts(bit [47:0] walk_vas [$], string what);
    bit [63:0] vtag;
    bit        seen [$];
    int        found;
    int        busy;
    foreach (walk_vas[walk]) begin
      seen.push_back(1'b0);
    end
    busy = 0;
    for (int index = 0; index < 8; index++) begin
      diag_select(2'd3, 2'd0, 8'(index));
      reg_read64(REG_XLATVTAG0, vtag);
      if (l2_busy[index]) begin
        found = -1;
        foreach (walk_vas[walk]) begin
          if (!seen[walk] && vtag[47:12] == walk_vas[walk][47:12]) begin
            found = walk;
          end
        end
        if (vtag[0] !== 1'b1 || vtag[51:49] !== 3'd3 || found < 0) begin
          fail($sformatf("%s: walk context %0d with a read in flight reads %h", what, index, vtag));
        end else begin
          seen[found] = 1'b1;
          busy++;
        end
      end else if (vtag[0] !== 1'b0 || vtag[51:49] !== 3'd0) begin
        fail($sformatf("%s: free walk context %0d reads %h", what, index, vtag));
      end
    end
    if (busy != walk_vas.size()) begin
      fail($sformatf("%s: %0d walk contexts busy, expected %0d", what, busy, walk_vas.size()));
    end
  endtask

  // FIGURES AND VERDICT
  task automatic finish_run();
    wait_idle();
    check_error_log(64'h0, "end of run");
    if (mtlb_samples == 0) begin
      fail("no main-TLB hit was measured");
    end
    $display("requests %0d, final answers %0d, misses %0d, descriptor reads %0d, stale answers %0d",
             requests, finals, misses, l2_reads, stale_answers);
    $display("cycles %0d, core resets %0d, register handshakes %0d, longest maintenance %0d cycles",
             cycle, core_resets, reg_handshakes, mt_longest);
    $display("FIGURE utlb_hit_latency %0d", max_utlb_latency);
    $display("FIGURE mtlb_hit_latency %0d", max_mtlb_latency);
    if (test_name == "workload") begin
      $display("FIGURE utlb_xlat_per_cycle %0.6f", utlb_rate);
      $display("FIGURE mtlb_lookups_per_cycle %0.6f", mtlb_rate);
      $display("FIGURE walks_in_flight %0d", max_walks);
    end
    finishing = 1'b1;
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // TESTS
  bit [47:0] next_fresh = 48'h0066_0000_0000;
  context_t  c0;
  context_t  c1;
  context_t  c2;
  context_t  c3;

  function automatic bit [47:0] fresh_page();
    bit [47:0] va;
    va = next_fresh;
    next_fresh += 48'h1000;
    return va;
  endfunction

  function automatic bit [47:0] fresh_block();
    bit [47:0] va;
    next_fresh = (next_fresh + 48'h1f_ffff) & ~48'h1f_ffff;
    va = next_fresh;
    next_fresh += 48'h20_0000;
    return va;
  endfunction

  // The second ASID and VMID are the complements of the first, so that every tag bit takes both values.
  function automatic void default_contexts();
    c0 = make_context(16'ha5c3, 16'h3c5a, 1'b1);
    c1 = make_context(16'h5a3c, 16'h3c5a, 1'b1);
    c2 = make_context(16'ha5c3, 16'hc3a5, 1'b1);
    c3 = make_context(16'ha5c3, 16'h3c5a, 1'b0);
    contexts.delete();
    contexts.push_back(c0);
    contexts.push_back(c1);
    contexts.push_back(c2);
    contexts.push_back(c3);
  endfunction

  function automatic bit [1:0] random_ap();
    bit [1:0] choice;
    choice = 2'(below(8));
    return (choice < 2'd2) ? 2'(below(4)) : 2'b01;
  endfunction

  // Common stage-1 pages: 4 KB, 2 MB and 1 GB, and some from TTBR1.
  function automatic void stage1_pages(bit permissive);
    for (int index = 0; index < 48; index++) begin
      void'(map_page(48'h0012_3400_0000 + 48'(index) * 48'h1000, 2'd0,
                     permissive ? 2'b01 : random_ap(), 1'(below(2))));
      add_pool(48'h0012_3400_0000 + 48'(index) * 48'h1000, 32'h1000);
    end
    for (int index = 0; index < 6; index++) begin
      void'(map_page(48'h0023_0000_0000 + 48'(index) * 48'h20_0000, 2'd1,
                     permissive ? 2'b01 : random_ap(), 1'(below(2))));
      add_pool(48'h0023_0000_0000 + 48'(index) * 48'h20_0000, 32'h20_0000);
    end
    for (int index = 0; index < 3; index++) begin
      void'(map_page(48'h0040_0000_0000 + 48'(index) * 48'h4000_0000, 2'd2,
                     permissive ? 2'b01 : random_ap(), 1'(below(2))));
      add_pool(48'h0040_0000_0000 + 48'(index) * 48'h4000_0000, 32'h4000_0000);
    end
    for (int index = 0; index < 8; index++) begin
      void'(map_page(48'hff80_0000_0000 + 48'(index) * 48'h1000, 2'd0, 2'b01, 1'(below(2))));
      add_pool(48'hff80_0000_0000 + 48'(index) * 48'h1000, 32'h1000);
    end
  endfunction

  function automatic void probe_pages();
    for (int index = 0; index < 32; index++) begin
      void'(map_page(48'h0055_0000_0000 + 48'(index) * 48'h1000, 2'd0));
    end
  endfunction

  task automatic probe();
    probe_latency(48'h0055_0000_0000, 32, c0);
  endtask

  task automatic set_memctl(bit [4:0] entries_m1, bit missforce, bit tlbiall);
    bit [63:0] value;
    value = '0;
    value[6:2] = entries_m1;
    value[41] = missforce;
    value[46] = tlbiall;
    reg_write64(REG_MEMCTL, value);
  endtask

  task automatic expect_reads(bit [47:0] va, context_t context_value, longint want, string what);
    longint reads;
    solo(0, make_request(va, context_value, 2'b10), reads);
    if (reads != want) begin
      fail($sformatf("%s: %0d descriptor reads, expected %0d", what, reads, want));
    end else begin
      $display("%s: %0d descriptor reads", what, reads);
    end
  endtask

  function automatic bit [63:0] va_operand(bit [47:0] va, bit [15:0] asid);
    return {asid, 12'h0, va[47:12]};
  endfunction

  function automatic bit [63:0] range_operand(bit [47:0] va, bit [15:0] asid);
    return {asid, 2'b01, 2'b00, 5'd0, 2'b00, 1'b0, va[47:12]};
  endfunction

  // HITS, PAGE SIZES AND NEW PAGES
  task automatic test_new_pages();
    longint reads;
    bit [47:0] block;
    boot(1'b0);
    default_contexts();
    stage1_pages(1'b0);
    probe_pages();
    program_regs();
    probe();

    // every page once on each port, then again from the TLBs
    for (int pass = 0; pass < 2; pass++) begin
      foreach (pool[index]) begin
        solo(index % 2, make_request(pool[index].va + 48'(below(pool[index].span) & 32'hffff_fff8),
                                     contexts[below(4)], 2'(below(4))), reads);
      end
    end

    // both ports on one page in one cycle
    for (int index = 0; index < 8; index++) begin
      wait_idle();
      push(0, make_request(pool[index].va, c0, 2'b10));
      push(1, make_request(pool[index].va + 48'h8, c0, 2'b00));
    end
    block = fresh_page();
    void'(map_page(block, 2'd0));
    wait_idle();
    push(0, make_request(block, c1, 2'b10));
    push(1, make_request(block + 48'h10, c1, 2'b11));
    wait_idle();

    // both ports streaming into new pages
    stream_new_pages();

    // random traffic with out-of-order responses
    set_latency(1, 40, 70);
    traffic(8000, 60);
    set_latency(20, 200, 100);
    traffic(5000, 50);
    finish_run();
  endtask

  // WALK-CACHE READ COUNTS
  task automatic switch_regime(bit stage2);
    wait_idle();
    nested = stage2;
    root0 = builder.alloc_stage1_table(stage2);
    root1 = builder.alloc_stage1_table(stage2);
    program_regs();
    invalidate_all();
  endtask

  task automatic test_walk_cache();
    bit [47:0] block;
    bit [47:0] va;
    longint reads;
    xlat_t want;
    boot(1'b0);
    default_contexts();
    stage1_pages(1'b1);
    probe_pages();
    program_regs();
    probe();

    // descriptor reads of stage-1 walks
    invalidate_all();
    block = fresh_block();
    for (int index = 0; index < 3; index++) begin
      void'(map_page(block + 48'(index) * 48'h1000, 2'd0));
    end
    expect_reads(block, c0, 4, "cold stage-1 walk");
    expect_reads(block + 48'h1000, c0, 1, "warm stage-1 walk");
    set_memctl(5'(utlb_entries - 1), 1'b1, 1'b0);
    expect_reads(block + 48'h2000, c0, 4, "stage-1 walk with wcumissforce");
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);

    set_latency(1, 30, 80);
    traffic(3000, 60);

    // the same at stage 2
    switch_regime(1'b1);
    pool.delete();
    for (int index = 0; index < 16; index++) begin
      va = 48'h0012_3400_0000 + 48'(index) * 48'h1000;
      void'(map_page(va, 2'd0, 2'b01, 1'b1, 2'(below(2)), 2'b11, 32'h1000));
      add_pool(va, 32'h1000);
    end
    // descriptor reads of nested walks
    va = fresh_block();
    next_ipa = (next_ipa + 48'h1f_ffff) & ~48'h1f_ffff;
    for (int index = 0; index < 3; index++) begin
      void'(map_page(va + 48'(index) * 48'h1000, 2'd0, 2'b01, 1'b1, 2'd0, 2'b11, 32'h1000));
    end
    want = walk(mem, model_regs, va);
    if (want.reads != 8'd24) begin
      fail($sformatf("reference model counts %0d reads for an uncached nested walk", want.reads));
    end
    set_memctl(5'(utlb_entries - 1), 1'b1, 1'b0);
    expect_reads(va, c0, 24, "nested walk with wcumissforce");
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);
    invalidate_all();
    solo(0, make_request(va + 48'h1000, c0, 2'b10), reads);
    $display("cold nested walk: %0d descriptor reads", reads);
    expect_reads(va + 48'h2000, c0, 3, "warm nested walk");

    set_latency(1, 30, 80);
    traffic(3000, 60);
    finish_run();
  endtask

  // SUSTAINED WORKLOAD AND THROUGHPUT FIGURES
  task automatic test_workload();
    bit [47:0] base;
    int serial;
    longint start;
    boot(1'b0);
    default_contexts();
    stage1_pages(1'b1);
    probe_pages();
    for (int index = 0; index < 12; index++) begin
      void'(map_page(48'h0060_0000_0000 + 48'(index) * 48'h1000, 2'd0));
    end
    for (int index = 0; index < 256; index++) begin
      void'(map_page(48'h0070_0000_0000 + 48'(index) * 48'h1000, 2'd0));
    end
    program_regs();
    probe();

    // micro-TLB hits on both ports
    invalidate_all();
    for (int index = 0; index < 12; index++) begin
      solo_va(48'h0060_0000_0000 + 48'(index) * 48'h1000, c0);
    end
    wait_idle();
    for (int index = 0; index < 1000; index++) begin
      push(0, make_request(48'h0060_0000_0000 + 48'(below(6)) * 48'h1000 + 48'(below(512) * 8), c0, 2'(below(4))));
      push(1, make_request(48'h0060_0000_6000 + 48'(below(6)) * 48'h1000 + 48'(below(512) * 8), c0, 2'(below(4))));
    end
    hit_window_start = cycle + 4;
    hit_window_end = hit_window_start + 1000;
    hit_window_count = 0;
    wait_idle();
    utlb_rate = real'(hit_window_count) / 1000.0;
    $display("micro-TLB window: %0d hits in 1000 cycles", hit_window_count);

    // main-TLB lookups with both ports missing the micro-TLB
    invalidate_all();
    for (int index = 0; index < 256; index++) begin
      push(index % 2, make_request(48'h0070_0000_0000 + 48'(index) * 48'h1000, c0, 2'b10));
    end
    wait_idle();
    for (int index = 0; index < 700; index++) begin
      push(0, make_request(48'h0070_0000_0000 + 48'((2 * index) % 256) * 48'h1000 + 48'(below(512) * 8), c0, 2'(below(4))));
      push(1, make_request(48'h0070_0000_0000 + 48'((2 * index + 1) % 256) * 48'h1000 + 48'(below(512) * 8), c0, 2'(below(4))));
    end
    // Port 1 starts four cycles late, so that the ports' bursts of misses alternate.
    port_enable[1] = 1'b0;
    replay_window_start = cycle + 60;
    replay_window_cycles = 0;
    replay_window_count = 0;
    replay_window_armed = 1'b1;
    tick(STREAM_OFFSET);
    port_enable[1] = 1'b1;
    wait_idle();
    replay_window_armed = 1'b0;
    mtlb_rate = (replay_window_cycles > 0) ? real'(replay_window_count) / real'(replay_window_cycles) : 0.0;
    $display("main-TLB window: %0d replayed answers in %0d cycles", replay_window_count, replay_window_cycles);

    // walks in flight
    set_latency(300, 300);
    for (int index = 0; index < 12; index++) begin
      base = fresh_page();
      void'(map_page(base, 2'd0));
      push(index % 2, make_request(base, c0, 2'b10));
    end
    wait_idle();
    base = fresh_block();
    for (int index = 0; index < 16; index++) begin
      void'(map_page(base + 48'(index) * 48'h1000, 2'd0));
      push(index % 2, make_request(base + 48'(index) * 48'h1000, c1, 2'b10));
    end
    wait_idle();

    // mixed activity
    set_latency(2, 60, 80);
    generate_percent[0] = 70;
    generate_percent[1] = 70;
    tick(2500);
    maint_start(4'd3, va_operand(pool[3].va, c0.asid), c0.vmid, c0.ns, serial);
    maint_wait(serial);
    tick(2000);
    maint_start(4'd1, 64'h0, c2.vmid, c2.ns, serial);
    maint_wait(serial);
    tick(2000);
    generate_percent[0] = 0;
    generate_percent[1] = 0;
    finish_run();
  endtask

  // NESTED WALKS
  task automatic test_nested_walk();
    bit [47:0] va;
    bit [47:0] slot;
    bit [47:0] ipa;
    bit [63:0] desc;
    longint reads;
    xlat_t want;
    boot(1'b1);
    default_contexts();
    for (int index = 0; index < 16; index++) begin
      va = 48'h0012_3400_0000 + 48'(index) * 48'h1000;
      void'(map_page(va, 2'd0, random_ap(), 1'(below(2)), 2'd0, 2'b11, 32'h1000));
      add_pool(va, 32'h1000);
    end
    for (int index = 0; index < 4; index++) begin
      va = 48'h0023_0000_0000 + 48'(index) * 48'h20_0000;
      void'(map_page(va, 2'd1, 2'b01, 1'b1, 2'd0, 2'b11, 32'h4000));
      add_pool(va, 32'h4000);
    end
    for (int index = 0; index < 2; index++) begin
      va = 48'h0023_0100_0000 + 48'(index) * 48'h20_0000;
      void'(map_page(va, 2'd1, 2'b01, 1'b0, 2'd1, 2'b11, 32'h20_0000));
      add_pool(va, 32'h20_0000);
      va = 48'h0040_0000_0000 + 48'(index) * 48'h4000_0000;
      void'(map_page(va, 2'd2, 2'b01, 1'b1, 2'd1, 2'b11, 32'h40_0000));
      add_pool(va, 32'h40_0000);
      va = 48'h0012_3500_0000 + 48'(index) * 48'h1000;
      void'(map_page(va, 2'd0, 2'b01, 1'b1, 2'd2, 2'b11, 32'h1000));
      add_pool(va, 32'h1000);
    end
    va = 48'h0042_0000_0000;
    void'(map_page(va, 2'd2, 2'b01, 1'b1, 2'd2, 2'b11, 32'h4000_0000));
    add_pool(va, 32'h4000_0000);

    // stage-2 permissions and faults
    for (int index = 0; index < 3; index++) begin
      va = 48'h0012_3600_0000 + 48'(index) * 48'h1000;
      void'(map_page(va, 2'd0, 2'b01, 1'b1, 2'd0, 2'(index), 32'h1000));
      add_pool(va, 32'h1000);
    end
    va = 48'h0012_3600_8000;
    void'(builder.map_stage1(root0, va, 48'h0000_f000_0000, 2'd0, 3'd1, 2'b10, 2'b01, 1'b1, 1'b1, 1'b1));
    add_pool(va, 32'h1000);
    va = 48'h0012_3600_9000;
    void'(builder.map_stage1(root0, va, 48'h0000_e000_0000, 2'd0, 3'd1, 2'b10, 2'b01, 1'b1, 1'b1, 1'b1));
    void'(builder.map_stage2(48'h0000_e000_0000, random_pa(2'd0), 2'd0, 2'b11, 1'b0));
    add_pool(va, 32'h1000);

    // stage-2 fault on a stage-1 table address
    va = 48'h0033_0000_0000;
    void'(map_page(va, 2'd0));
    desc = mem.read(builder.stage1_slot(root0, va, 2, 1'b1));
    ipa = {desc[47:12], 12'h0};
    mem.write(builder.stage2_slot(ipa, 3), 64'h0);
    add_pool(va, 32'h1000);

    // external aborts at both stages
    va = 48'h0012_3600_a000;
    slot = map_page(va, 2'd0);
    mem.set_abort(slot);
    add_pool(va, 32'h1000);
    va = 48'h0012_3600_b000;
    void'(map_page(va, 2'd0));
    desc = mem.read(builder.stage1_slot(root0, va, 3, 1'b1));
    mem.set_abort(builder.stage2_slot({desc[47:12], 12'h0}, 3));
    add_pool(va, 32'h1000);

    // external aborts at the stage-1 table levels and at every stage-2 level
    va = 48'h0180_0000_0000;
    void'(map_page(va, 2'd0));
    mem.set_abort(builder.stage1_slot(root0, va, 0, 1'b1));
    add_pool(va, 32'h1000);
    va = 48'h0080_8000_0000;
    void'(map_page(va, 2'd0));
    mem.set_abort(builder.stage1_slot(root0, va, 1, 1'b1));
    add_pool(va, 32'h1000);
    va = 48'h0080_0040_0000;
    void'(map_page(va, 2'd0));
    mem.set_abort(builder.stage1_slot(root0, va, 2, 1'b1));
    add_pool(va, 32'h1000);
    for (int level = 0; level < 3; level++) begin
      va = 48'h0012_3700_0000 + 48'(level) * 48'h1000;
      case (level)
        0: ipa = 48'h0080_0000_0000;
        1: ipa = 48'h0040_0000_0000;
        default: ipa = 48'h0040_4000_0000;
      endcase
      void'(builder.map_stage1(root0, va, ipa, 2'd0, 3'd3, 2'b01, 2'b01, 1'b1, 1'b1, 1'b1));
      void'(builder.map_stage2(ipa, random_pa(2'd0), 2'd0, 2'b11, 1'b1));
      mem.set_abort(builder.stage2_slot(ipa, level));
      add_pool(va, 32'h1000);
    end
    va = 48'h0034_0000_0000;
    void'(map_page(va, 2'd0));
    desc = mem.read(builder.stage1_slot(root0, va, 2, 1'b1));
    mem.set_abort(builder.stage2_slot({desc[47:12], 12'h0}, 3));
    add_pool(va, 32'h1000);

    next_ipa = (next_ipa + 48'h1f_ffff) & ~48'h1f_ffff;
    probe_pages();
    program_regs();
    probe();
    foreach (pool[index]) begin
      for (int kind = 0; kind < 4; kind++) begin
        solo(kind % 2, make_request(pool[index].va + 48'(below(pool[index].span) & 32'hffff_fff8),
                                    contexts[below(4)], 2'(kind)), reads);
      end
    end

    // out-of-order responses
    set_latency(1, 80, 70);
    traffic(10000, 60);
    finish_run();
  endtask

  // FAULTS
  task automatic test_faults();
    bit [47:0] va;
    bit [47:0] slot;
    bit [47:0] fault_vas [$];
    longint reads;
    boot(1'b0);
    default_contexts();
    for (int index = 0; index < 8; index++) begin
      va = 48'h0012_3400_0000 + 48'(index) * 48'h1000;
      void'(map_page(va, 2'd0, 2'(index), 1'(index % 2)));
      add_pool(va, 32'h1000);
    end
    void'(map_page(48'h0023_0000_0000, 2'd1, 2'b10, 1'b1));
    add_pool(48'h0023_0000_0000, 32'h20_0000);
    void'(map_page(48'h0040_0000_0000, 2'd2, 2'b11, 1'b0));
    add_pool(48'h0040_0000_0000, 32'h4000_0000);

    // translation faults at every level
    fault_vas.push_back(48'h7f00_0000_0000);
    void'(map_page(48'h0080_0000_0000, 2'd0));
    fault_vas.push_back(48'h0081_0000_0000);
    fault_vas.push_back(48'h0080_0060_0000);
    fault_vas.push_back(48'h0080_0000_5000);
    va = 48'h0100_0000_0000;
    mem.write(builder.stage1_slot(root0, va, 0, 1'b0), leaf_desc(48'h0, 1, 3'd0, 2'b00, 2'b01, 1'b0, 1'b1));
    fault_vas.push_back(va);
    va = 48'h0080_0000_6000;
    mem.write(builder.stage1_slot(root0, va, 3, 1'b0), leaf_desc(48'h0012_0000_0000, 2, 3'd0, 2'b00, 2'b01, 1'b0, 1'b1));
    fault_vas.push_back(va);

    // access flag faults
    va = 48'h0044_0000_0000;
    void'(builder.map_stage1(root0, va, random_pa(2'd2), 2'd2, 3'd2, 2'b11, 2'b01, 1'b1, 1'b0, 1'b0));
    fault_vas.push_back(va);
    va = 48'h0080_0020_0000;
    void'(builder.map_stage1(root0, va, random_pa(2'd1), 2'd1, 3'd2, 2'b11, 2'b01, 1'b1, 1'b0, 1'b0));
    fault_vas.push_back(va);
    va = 48'h0080_0000_7000;
    void'(builder.map_stage1(root0, va, random_pa(2'd0), 2'd0, 3'd2, 2'b11, 2'b01, 1'b1, 1'b0, 1'b0));
    fault_vas.push_back(va);

    // external aborts at every level
    va = 48'h0180_0000_0000;
    void'(map_page(va, 2'd0));
    mem.set_abort(builder.stage1_slot(root0, va, 0, 1'b0));
    fault_vas.push_back(va);
    va = 48'h0080_8000_0000;
    void'(map_page(va, 2'd0));
    mem.set_abort(builder.stage1_slot(root0, va, 1, 1'b0));
    fault_vas.push_back(va);
    va = 48'h0080_0040_0000;
    void'(map_page(va, 2'd0));
    mem.set_abort(builder.stage1_slot(root0, va, 2, 1'b0));
    fault_vas.push_back(va);
    va = 48'h0080_0000_8000;
    slot = map_page(va, 2'd0);
    mem.set_abort(slot);
    fault_vas.push_back(va);

    foreach (fault_vas[index]) begin
      add_pool(fault_vas[index], 32'h1000);
    end
    probe_pages();
    program_regs();
    probe();

    // every access type, twice, so that permission faults also come from hits
    for (int pass = 0; pass < 2; pass++) begin
      foreach (pool[index]) begin
        for (int kind = 0; kind < 4; kind++) begin
          solo((index + kind) % 2, make_request(pool[index].va + 48'(below(pool[index].span) & 32'hfff8),
                                                contexts[below(4)], 2'(kind)), reads);
        end
      end
    end
    set_latency(1, 50, 80);
    traffic(6000, 70);

    // table walks disabled by EPD0 and EPD1
    wait_idle();
    program_regs(64'h80);
    invalidate_all();
    expect_reads(48'h0012_3400_1000, c0, 0, "walk with EPD0");
    solo_va(48'hff80_0000_1000, c0);
    program_regs(64'h80_0000);
    invalidate_all();
    expect_reads(48'hff80_0000_1000, c0, 0, "walk with EPD1");
    solo_va(48'h0012_3400_1000, c0);
    program_regs();
    invalidate_all();
    traffic(1500, 60);
    finish_run();
  endtask

  // ENTRIES THAT AN OPERATION KEEPS
  // Each request must hold its own entry. With one micro-TLB entry for allocation the others are held by the
  // main TLB alone, so a kept entry shows as an answer without a descriptor read instead of a micro-TLB hit.
  task automatic kept_entries(bit [3:0] op, bit [63:0] operand, bit [15:0] vmid, bit ns, lookup_t held [$],
                              bit main_only, string what);
    maint_t operation;
    xlat_t  entry;
    longint reads;
    bit     matched;
    bit     lost;
    bit [63:0] memctl;
    memctl = reg_model[REG_MEMCTL];
    if (main_only) begin
      set_memctl(5'd0, memctl[41], memctl[46]);
    end
    invalidate_all();
    foreach (held[index]) begin
      solo(index % 2, held[index], reads);
    end
    foreach (held[index]) begin
      solo(1 - index % 2, held[index], reads);
      if (reads != 0 || (!main_only && last_replayed)) begin
        fail($sformatf("%s: va %h not held before the operation", what, held[index].va));
      end
    end
    operation = '0;
    operation.op = op;
    operation.operand = operand;
    operation.vmid = vmid;
    operation.ns = ns;
    operation.all = tlbiall_set() || !(op inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd8, 4'd9});
    maint(op, operand, vmid, ns);

    // kept entries first, so that no refill can displace one
    for (int pass = 0; pass < 2; pass++) begin
      foreach (held[index]) begin
        entry = walk(mem, model_regs, held[index].va);
        matched = maint_matches(operation, held[index], entry);
        if (matched != pass[0]) begin
          continue;
        end
        solo(index % 2, held[index], reads);
        lost = (reads != 0) || (!main_only && last_replayed);
        if (matched && (reads == 0 || !last_replayed)) begin
          fail($sformatf("%s: va %h asid %h vmid %h ns %0d still held after op %0d", what, held[index].va,
                         held[index].asid, held[index].vmid, held[index].ns, op));
        end else if (!matched && lost) begin
          fail($sformatf("%s: va %h asid %h vmid %h ns %0d lost by op %0d, %0d reads, replayed %0d", what,
                         held[index].va, held[index].asid, held[index].vmid, held[index].ns, op, reads,
                         last_replayed));
        end
      end
    end
    if (main_only) begin
      set_memctl(memctl[6:2], memctl[41], memctl[46]);
    end
  endtask

  // MAINTENANCE DURING TRAFFIC
  task automatic test_maint_ops();
    bit [3:0]  ops [12] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd3, 4'd3, 4'd4, 4'd4, 4'd8, 4'd9, 4'd5, 4'd15};
    bit [47:0] small_va [$];
    bit [47:0] small_slot [$];
    bit [47:0] global_va [$];
    bit [47:0] global_slot [$];
    bit [47:0] block_va [$];
    bit [47:0] block_slot [$];
    bit [47:0] target;
    bit [47:0] slot;
    bit [47:0] operand_va;
    bit [31:0] span;
    bit [1:0]  size;
    bit [63:0] operand;
    context_t  owner;
    context_t  other;
    lookup_t   held [$];
    int serial;
    longint reads;
    boot(1'b0);
    default_contexts();
    for (int index = 0; index < 32; index++) begin
      target = 48'h0012_3400_0000 + 48'(index) * 48'h1000;
      small_va.push_back(target);
      small_slot.push_back(map_page(target, 2'd0, 2'b01, 1'b1));
      add_pool(target, 32'h1000);
    end
    for (int index = 0; index < 8; index++) begin
      target = 48'h0012_3500_0000 + 48'(index) * 48'h1000;
      global_va.push_back(target);
      global_slot.push_back(map_page(target, 2'd0, 2'b01, 1'b0));
      add_pool(target, 32'h1000);
    end
    for (int index = 0; index < 6; index++) begin
      target = 48'h0023_0000_0000 + 48'(index) * 48'h20_0000;
      block_va.push_back(target);
      block_slot.push_back(map_page(target, 2'd1, 2'b01, 1'(index < 4)));
      add_pool(target, 32'h4000);
    end
    probe_pages();
    program_regs();
    probe();
    set_latency(10, 250, 80);

    foreach (ops[step]) begin
      size = 2'd0;
      span = 32'h1000;
      case (step)
        4: begin
          target = global_va[0];
          slot = global_slot[0];
        end
        5: begin
          target = block_va[1];
          slot = block_slot[1];
          size = 2'd1;
          span = 32'h4000;
        end
        6: begin
          target = global_va[1];
          slot = global_slot[1];
        end
        7: begin
          target = block_va[4];
          slot = block_slot[4];
          size = 2'd1;
          span = 32'h4000;
        end
        default: begin
          target = small_va[step];
          slot = small_slot[step];
        end
      endcase
      operand_va = (size == 2'd1) ? target + 48'h1_3000 : target;
      owner = (step % 2) ? c1 : c0;
      operand = (ops[step] inside {4'd8, 4'd9}) ? range_operand(operand_va, owner.asid)
                                                : va_operand(operand_va, (step == 4) ? 16'h0077 : owner.asid);
      focus_page.va = target;
      focus_page.span = span;
      focus_context = owner;
      focus_percent = 30;
      generate_percent[0] = 60;
      generate_percent[1] = 60;
      tick(400);
      take_snapshot();
      remap_leaf(slot, random_pa(size));
      maint_start(ops[step], operand, owner.vmid, owner.ns, serial);
      maint_wait(serial);
      tick(400);
      generate_percent[0] = 0;
      generate_percent[1] = 0;
      wait_idle();
      for (int kind = 0; kind < 4; kind++) begin
        solo(kind % 2, make_request(target + 48'(kind) * 48'h18, owner, 2'(kind)), reads);
      end
      $display("op %0d done, %0d stale answers so far", ops[step], stale_answers);

      // entries that the operation does not match, on the target page and elsewhere
      other = (step % 2) ? c0 : c1;
      held.delete();
      held.push_back(make_request(target + 48'h200, owner, 2'b10));
      if (!walk(mem, model_regs, target).is_global) begin
        held.push_back(make_request(target + 48'h208, other, 2'b10));
      end
      held.push_back(make_request(target + 48'h210, c2, 2'b10));
      held.push_back(make_request(target + 48'h218, c3, 2'b10));
      held.push_back(make_request(small_va[31] + 48'h220, owner, 2'b10));
      held.push_back(make_request(global_va[7] + 48'h228, other, 2'b10));
      held.push_back(make_request(block_va[2] + 48'h2_5230, owner, 2'b10));
      set_latency(2, 12);
      for (int main_only = 0; main_only < 2; main_only++) begin
        kept_entries(ops[step], operand, owner.vmid, owner.ns, held, main_only[0],
                     $sformatf("op %0d step %0d, %s", ops[step], step, main_only ? "main TLB" : "micro-TLB"));
      end
      set_latency(10, 250, 80);
    end

    // A refill of an entry that the operation does not match, timed against the operation's start, is kept in
    // either order. The page is held by the main TLB alone, and its refill is the only micro-TLB write.
    set_latency(2, 12);
    set_memctl(5'd0, 1'b0, 1'b0);
    for (int lead = 0; lead < 16; lead++) begin
      target = small_va[24 + lead % 8];
      invalidate_all();
      solo(lead % 2, make_request(target, c1, 2'b10), reads);
      solo_va(small_va[12], c0);
      push(lead % 2, make_request(target + 48'h30, c1, 2'b10));
      tick(lead % 8);
      maint_start((lead < 8) ? 4'd2 : 4'd3, va_operand(target, c0.asid), c0.vmid, c0.ns, serial);
      maint_wait(serial);
      wait_idle();
      solo(1 - lead % 2, make_request(target + 48'h38, c1, 2'b10), reads);
      if (last_replayed || reads != 0) begin
        fail($sformatf("refill %0d cycles before op %0d lost: %0d reads, replayed %0d", lead % 8,
                       (lead < 8) ? 2 : 3, reads, last_replayed));
      end
    end
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);
    set_latency(10, 250, 80);

    // misses to different pages of one context queued behind a sweep
    for (int round = 0; round < 4; round++) begin
      maint_start(4'd1, 64'h0, c2.vmid, c2.ns, serial);
      while (mt_state != MT_WAIT) begin
        tick();
      end
      for (int index = 0; index < 6; index++) begin
        target = fresh_page();
        void'(map_page(target, 2'd0));
        push(round % 2, make_request(target, (round < 2) ? c0 : c1, 2'b10));
        push(1 - round % 2, make_request(small_va[6 * round + index], (round < 2) ? c0 : c1, 2'b10));
      end
      maint_wait(serial);
      wait_idle();
    end

    // tlbiall turns a by-VA operation into invalidate all
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b1);
    focus_page.va = small_va[20];
    focus_page.span = 32'h1000;
    focus_context = c2;
    generate_percent[0] = 60;
    generate_percent[1] = 60;
    tick(400);
    take_snapshot();
    remap_leaf(small_slot[20], random_pa(2'd0));
    maint(4'd3, va_operand(small_va[21], c0.asid), c0.vmid, c0.ns);
    tick(300);
    generate_percent[0] = 0;
    generate_percent[1] = 0;
    focus_percent = 0;
    wait_idle();
    solo_va(small_va[20], c2);
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);
    finish_run();
  endtask

  // COMPLETION RULE AGAINST WALKS IN FLIGHT
  task automatic test_maint_race();
    bit [3:0]  ops_a [4] = '{4'd3, 4'd4, 4'd1, 4'd0};
    bit [3:0]  ops_b [2] = '{4'd1, 4'd0};
    bit [47:0] target;
    bit [47:0] slot;
    bit [47:0] neighbour;
    bit [47:0] table_slot;
    bit [47:0] old_table;
    bit [47:0] new_table;
    bit [47:0] new_slot;
    bit [63:0] desc;
    bit [47:0] spare;
    bit [47:0] walked [$];
    longint    start;
    longint    reads;
    int serial;
    boot(1'b0);
    default_contexts();
    for (int index = 0; index < 16; index++) begin
      target = 48'h0012_3400_0000 + 48'(index) * 48'h1000;
      void'(map_page(target, 2'd0));
      add_pool(target, 32'h1000);
    end
    probe_pages();
    program_regs();
    probe();
    set_latency(4, 20);

    // a walk from before the operation must not answer a request after mt_done
    foreach (ops_a[step]) begin
      target = fresh_page();
      slot = map_page(target, 2'd0);
      l2_latency_of[slot[47:3]] = 1500;
      for (int index = 0; index < 4; index++) begin
        push(index % 2, make_request(pool[below(16)].va, contexts[below(4)], 2'b10));
      end
      start = cycle;
      push(0, make_request(target, c0, 2'b10));
      while (!(l2_accept_of.exists(slot[47:3]) && l2_accept_of[slot[47:3]] >= start)) begin
        tick();
        if (cycle - start > 1000) begin
          fail("old walk: leaf read never issued");
          break;
        end
      end
      take_snapshot();
      remap_leaf(slot, random_pa(2'd0));
      maint(ops_a[step], va_operand(target, c0.asid), c0.vmid, c0.ns);
      push(1, make_request(target, c0, 2'b10));
      push(0, make_request(target + 48'h40, c0, 2'b00));
      tick(60);
      push(1, make_request(target + 48'h80, c0, 2'b11));
      wait_idle();
      solo_va(target, c0);
      l2_latency_of.delete(slot[47:3]);
      $display("walk before op %0d done, %0d stale answers so far", ops_a[step], stale_answers);
    end

    // a walk started around the sweep must not fill from a stale table pointer
    foreach (ops_b[step]) begin
      neighbour = fresh_block();
      target = neighbour + 48'h5000;
      void'(map_page(neighbour + 48'h1000, 2'd0));
      slot = map_page(target, 2'd0);
      solo_va(neighbour + 48'h1000, c0);
      l2_latency_of[slot[47:3]] = 1200;
      start = cycle;
      push(0, make_request(target, c0, 2'b10));
      while (!(l2_accept_of.exists(slot[47:3]) && l2_accept_of[slot[47:3]] >= start)) begin
        tick();
        if (cycle - start > 1000) begin
          fail("stale table pointer: leaf read never issued");
          break;
        end
      end
      take_snapshot();
      table_slot = builder.stage1_slot(root0, target, 2, 1'b0);
      desc = mem.read(table_slot);
      old_table = {desc[47:12], 12'h0};
      new_table = builder.alloc_stage1_table(1'b0);
      for (int index = 0; index < 512; index++) begin
        mem.write(new_table + 48'(index) * 48'h8, mem.read(old_table + 48'(index) * 48'h8));
      end
      new_slot = new_table + {36'h0, table_index(target, 3), 3'b000};
      mem.write(new_slot, leaf_desc(random_pa(2'd0), 3, 3'd5, 2'b10, 2'b01, 1'b1, 1'b1));
      mem.write(table_slot, table_desc(new_table));
      l2_latency_of[new_slot[47:3]] = 600;
      maint_start(ops_b[step], 64'h0, c0.vmid, c0.ns, serial);
      while (mt_state != MT_WAIT) begin
        tick();
      end
      tick(5);
      push(1, make_request(target + 48'h8, c0, 2'b10));
      maint_wait(serial);
      push(0, make_request(target + 48'h10, c0, 2'b10));
      push(1, make_request(target + 48'h18, c0, 2'b00));
      wait_idle();
      solo_va(target, c0);
      solo_va(target, c1);
      l2_latency_of.delete(slot[47:3]);
      l2_latency_of.delete(new_slot[47:3]);
      $display("table pointer before op %0d done, %0d stale answers so far", ops_b[step], stale_answers);
    end
    // the same with the request presented from 0 to 7 cycles before the operation
    for (int lead = 0; lead < 8; lead++) begin
      neighbour = fresh_block();
      target = neighbour + 48'h5000;
      void'(map_page(neighbour + 48'h1000, 2'd0));
      slot = map_page(target, 2'd0);
      solo_va(neighbour + 48'h1000, c0);
      l2_latency_of[slot[47:3]] = 600;
      take_snapshot();
      table_slot = builder.stage1_slot(root0, target, 2, 1'b0);
      desc = mem.read(table_slot);
      old_table = {desc[47:12], 12'h0};
      new_table = builder.alloc_stage1_table(1'b0);
      for (int index = 0; index < 512; index++) begin
        mem.write(new_table + 48'(index) * 48'h8, mem.read(old_table + 48'(index) * 48'h8));
      end
      new_slot = new_table + {36'h0, table_index(target, 3), 3'b000};
      mem.write(new_slot, leaf_desc(random_pa(2'd0), 3, 3'd6, 2'b01, 2'b01, 1'b1, 1'b1));
      mem.write(table_slot, table_desc(new_table));
      l2_latency_of[new_slot[47:3]] = 900;
      push(0, make_request(target, c0, 2'b10));
      tick(lead);
      maint_start(4'd1, 64'h0, c0.vmid, c0.ns, serial);
      maint_wait(serial);
      push(1, make_request(target + 48'h8, c0, 2'b10));
      tick(300);
      push(0, make_request(target + 48'h10, c0, 2'b10));
      tick(200);
      push(1, make_request(target + 48'h18, c0, 2'b00));
      wait_idle();
      solo_va(target, c0);
      l2_latency_of.delete(slot[47:3]);
      l2_latency_of.delete(new_slot[47:3]);
    end
    $display("request swept across the acceptance done, %0d stale answers so far", stale_answers);

    // Walks in flight at the acceptance, or looked up before it, fill nothing even where the operation does
    // not match them. With one micro-TLB entry for allocation, such a page must be walked again afterwards.
    wait_idle();
    set_memctl(5'd0, 1'b0, 1'b0);
    invalidate_all();
    set_latency(30, 60);
    spare = fresh_page();
    void'(map_page(spare, 2'd0));
    walked.delete();
    for (int index = 0; index < 8; index++) begin
      walked.push_back(fresh_page());
      void'(map_page(walked[index], 2'd0));
    end
    l2_hold_responses = 1'b1;
    for (int index = 0; index < 8; index++) begin
      push(index % 2, make_request(walked[index], c0, 2'b10));
    end
    start = cycle;
    while ($countones(l2_busy) < 8) begin
      tick();
      if (cycle - start > 2000) begin
        fail("eight walks never waited on the L2");
        break;
      end
    end
    maint(4'd1, 64'h0, c2.vmid, c2.ns);
    l2_hold_responses = 1'b0;
    wait_idle();
    for (int lead = 2; lead < 10; lead++) begin
      target = fresh_page();
      void'(map_page(target, 2'd0));
      walked.push_back(target);
      wait_idle();
      push(lead % 2, make_request(target, c0, 2'b10));
      tick(lead);
      maint_start(4'd1, 64'h0, c2.vmid, c2.ns, serial);
      maint_wait(serial);
      wait_idle();
    end
    solo_va(spare, c0);
    foreach (walked[index]) begin
      solo(index % 2, make_request(walked[index] + 48'h18, c0, 2'b10), reads);
      if (reads == 0) begin
        fail($sformatf("va %h filled by a walk that was in flight at an operation", walked[index]));
      end
    end
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);

    set_latency(2, 30, 80);
    traffic(1500, 60);
    finish_run();
  endtask

  // PARITY AND MULTIPLE MATCH
  task automatic expect_error(int status_bit, bit [1:0] structure, int index, int ways, string what);
    bit [63:0] value;
    bit [63:0] info;
    reg_read64(REG_ERRMEM, value);
    reg_read64(REG_ERRINFO, info);
    if (!value[status_bit]) begin
      fail($sformatf("%s: ERRMEM %h without its status bit %0d", what, value, status_bit));
    end
    if (info[31] !== 1'b1 || info[1:0] !== structure || info[2] !== 1'b0
        || (index >= 0 && info[15:8] !== 8'(index)) || (ways >= 0 && info[19:16] !== 4'(ways))) begin
      fail($sformatf("%s: ERRINFO %h", what, info));
    end
    reg_write64(REG_ERRMEM, 64'h1 << status_bit);
    expect_reg64(REG_ERRMEM, ERRMEM_STATUS, 64'h0, {what, " cleared"});
    expect_reg64(REG_ERRINFO, 64'h8000_0000, 64'h0, {what, " ERRINFO cleared"});
  endtask

  // Four pages in each of nine sets, the first two differing only in VA[20].
  task automatic main_tlb_ways();
    bit [47:0] regions [4] = '{48'h0077_0000_0000, 48'h0077_0010_0000, 48'h0077_4000_0000, 48'h0078_0000_0000};
    bit [7:0]  sets [9] = '{8'h5a, 8'h5b, 8'h58, 8'h5e, 8'h52, 8'h4a, 8'h7a, 8'h1a, 8'hda};
    longint    reads;
    invalidate_all();
    set_memctl(5'd0, 1'b0, 1'b0);
    foreach (sets[set]) begin
      for (int way = 0; way < 4; way++) begin
        void'(map_page(regions[way] + {28'h0, sets[set], 12'h0}, 2'd0));
        solo_va(regions[way] + {28'h0, sets[set], 12'h0}, c0);
      end
    end
    foreach (sets[set]) begin
      for (int way = 0; way < 4; way++) begin
        solo(way % 2, make_request(regions[way] + {28'h0, sets[set], 12'h0} + 48'h30, c0, 2'b00), reads);
        if (reads != 0) begin
          fail($sformatf("main-TLB set %h way %0d lost its entry", sets[set], way));
        end
      end
    end
    for (int way = 0; way < 4; way++) begin
      check_entry(2'd1, 2'(way), 8'h5a, make_request(regions[way] + 48'h5_a000, c0, 2'b10), 1'b0,
                  $sformatf("main-TLB set 5a way %0d", way));
      check_entry(2'd1, 2'(way), 8'h7a, make_request(regions[way] + 48'h7_a000, c0, 2'b10), 1'b0,
                  $sformatf("main-TLB set 7a way %0d", way));
    end
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);
  endtask

  task automatic test_registers();
    bit [47:0] pages [$];
    bit [47:0] va;
    bit [47:0] other;
    bit [31:0] word;
    longint reads;
    boot(1'b0);
    default_contexts();
    for (int index = 0; index < 16; index++) begin
      va = 48'h0012_3400_0000 + 48'(index) * 48'h1000;
      pages.push_back(va);
      void'(map_page(va, 2'd0));
      add_pool(va, 32'h1000);
    end
    probe_pages();
    program_regs();

    // registers
    reg_read(REG_ID, word);
    if (word !== id_value()) begin
      fail($sformatf("ID reads %h", word));
    end
    expect_reg64(REG_MEMCTL, 64'hffff_ffff_ffff_ffff, 64'(utlb_entries - 1) << 2, "MEMCTL reset");
    reg_write64(REG_MEMCTL, 64'hffff_ffff_ffff_ff83 | (64'(utlb_entries - 1) << 2));
    expect_reg64(REG_MEMCTL, 64'hffff_ffff_ffff_ffff, 64'h0000_4200_0000_0000 | (64'(utlb_entries - 1) << 2),
                 "MEMCTL fields");
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);
    reg_write64(REG_VTCR, 64'h0123_4567_89ab_cdef);
    expect_reg64(REG_VTCR, 64'hffff_ffff_ffff_ffff, 64'h0123_4567_89ab_cdef, "VTCR");
    reg_write(REG_VTCR, 32'h5555_aaaa);
    expect_reg64(REG_VTCR, 64'hffff_ffff_ffff_ffff, 64'h0123_4567_89ab_cdef, "VTCR staged low half");
    expect_reg64(REG_HCR, 64'hffff_ffff_ffff_ffff, 64'h0, "HCR");
    expect_reg64(REG_TTBR0, 64'hffff_ffff_ffff_ffff, {16'h0, root0}, "TTBR0");
    expect_reg64(REG_TTBR1, 64'hffff_ffff_ffff_ffff, {16'h0, root1}, "TTBR1");
    expect_reg64(REG_MAIR, 64'hffff_ffff_ffff_ffff, 64'h44ff_040c_bbaa_4fee, "MAIR");
    expect_reg64(REG_VTTBR, 64'hffff_ffff_ffff_ffff, {16'h0, builder.vroot}, "VTTBR");
    expect_reg64(REG_TCR, 64'hffff_ffff_ffff_ffff, 64'h0, "TCR");
    reg_write64(REG_TCR, 64'hfedc_ba98_7654_3f7f);
    expect_reg64(REG_TCR, 64'hffff_ffff_ffff_ffff, 64'hfedc_ba98_7654_3f7f, "TCR all bits");
    reg_write64(REG_HCR, 64'hffff_ffff_ffff_fffe);
    expect_reg64(REG_HCR, 64'hffff_ffff_ffff_ffff, 64'h0, "HCR other bits");
    reg_write64(REG_TTBR1, 64'hffff_0000_0000_0fff | {16'h0, root1});
    expect_reg64(REG_TTBR1, 64'hffff_ffff_ffff_ffff, 64'hffff_0000_0000_0fff | {16'h0, root1}, "TTBR1 all bits");
    reg_write64(REG_VTTBR, 64'h00ff_0000_0000_0001 | {16'h0, builder.vroot});
    expect_reg64(REG_VTTBR, 64'hffff_ffff_ffff_ffff, 64'h00ff_0000_0000_0001 | {16'h0, builder.vroot}, "VTTBR all bits");
    for (int index = 0; index < 4; index++) begin
      reg_write64(8'h16 + 8'(index) * 8'h16, 64'hffff_ffff_ffff_ffff);
      expect_reg64(8'h16 + 8'(index) * 8'h16, 64'hffff_ffff_ffff_ffff, 64'h0, "unlisted address");
    end
    expect_reg64(REG_XLATDATA1, 64'hffff_ffff_ffff_ffff, 64'h0, "read-out before any diagnostic read");
    program_regs();
    reg_write64(REG_ERRMEM, 64'hffff_ffff_ffff_ffff & ~(64'h1 << 15 | 64'h1 << 19 | 64'h1 << 32));
    expect_reg64(REG_ERRMEM, 64'hffff_ffff_ffff_ffff,
                 (64'h1 << 13) | (64'h1 << 14) | (64'h1 << 17) | (64'h1 << 18) | (64'h1 << 30) | (64'h1 << 31)
                 | (64'h1 << 40) | (64'h1 << 42) | (64'h1 << 44), "ERRMEM controls");
    reg_write64(REG_ERRMEM, 64'h0);
    reg_write64(REG_ERRINFO, 64'hffff_ffff_ffff_ffff);
    expect_reg64(REG_ERRINFO, 64'hffff_ffff_ffff_ffff, 64'h0, "ERRINFO read only");
    probe();

    // micro-TLB parity, logged
    invalidate_all();
    reg_write64(REG_ERRMEM, 64'h1 << UTLBPERRFORCE);
    solo_va(pages[0], c0);
    expect_reg64(REG_ERRMEM, 64'h1 << UTLBPERRFORCE, 64'h0, "utlbperrforce used");
    check_entry(2'd0, 2'd0, 8'd0, make_request(pages[0], c0, 2'b10), 1'b1, "micro-TLB entry with forced parity");
    solo(0, make_request(pages[0], c0, 2'b10), reads);
    if (!last_replayed || reads != 0) begin
      fail($sformatf("micro-TLB parity error: replayed %0d, %0d reads", last_replayed, reads));
    end
    expect_error(UTLBPERR, 2'd0, 0, 0, "micro-TLB parity");
    solo(0, make_request(pages[0] + 48'h10, c0, 2'b11), reads);
    if (last_replayed) begin
      fail("micro-TLB entry not refilled after the parity error");
    end

    // micro-TLB parity met on port 1
    invalidate_all();
    reg_write64(REG_ERRMEM, 64'h1 << UTLBPERRFORCE);
    solo_va(pages[9], c1);
    solo(1, make_request(pages[9] + 48'h20, c1, 2'b00), reads);
    if (!last_replayed || reads != 0) begin
      fail($sformatf("micro-TLB parity error on port 1: replayed %0d, %0d reads", last_replayed, reads));
    end
    expect_error(UTLBPERR, 2'd0, 0, 0, "micro-TLB parity on port 1");

    // micro-TLB parity, not logged
    invalidate_all();
    reg_write64(REG_ERRMEM, (64'h1 << UTLBPERRFORCE) | (64'h1 << UTLBPERRNOSW));
    solo_va(pages[1], c0);
    solo_va(pages[1], c0);
    if (!last_replayed) begin
      fail("micro-TLB parity error with nosw was not corrected");
    end
    expect_reg64(REG_ERRMEM, ERRMEM_STATUS, 64'h0, "micro-TLB parity with nosw");

    // micro-TLB parity, not checked
    invalidate_all();
    reg_write64(REG_ERRMEM, (64'h1 << UTLBPERRFORCE) | (64'h1 << UTLBPERRDIS));
    solo_va(pages[2], c0);
    solo_va(pages[2], c0);
    if (last_replayed) begin
      fail("micro-TLB parity checked with utlbperrdis");
    end
    reg_write64(REG_ERRMEM, 64'h0);
    solo_va(pages[2], c0);
    if (!last_replayed) begin
      fail("micro-TLB parity error missed once checking is enabled");
    end
    expect_error(UTLBPERR, 2'd0, 0, 0, "micro-TLB parity after utlbperrdis");

    // main-TLB parity
    invalidate_all();
    set_memctl(5'd0, 1'b0, 1'b0);
    reg_write64(REG_ERRMEM, 64'h1 << MTLBPERRFORCE);
    solo_va(pages[3], c0);
    expect_reg64(REG_ERRMEM, 64'h1 << MTLBPERRFORCE, 64'h0, "mtlbperrforce used");
    solo_va(pages[4], c0);
    solo(0, make_request(pages[3], c0, 2'b10), reads);
    if (reads == 0) begin
      fail("main-TLB parity error answered without a new walk");
    end
    expect_error(MTLBPERR, 2'd1, int'(pages[3][19:12]), 1, "main-TLB parity");
    solo_va(pages[4], c0);
    solo(0, make_request(pages[3], c0, 2'b10), reads);
    if (reads != 0) begin
      fail("main TLB not refilled after the parity error");
    end
    reg_write64(REG_ERRMEM, (64'h1 << MTLBPERRFORCE) | (64'h1 << MTLBPERRNOSW));
    solo_va(pages[5], c0);
    solo_va(pages[6], c0);
    solo(0, make_request(pages[5], c0, 2'b10), reads);
    if (reads == 0) begin
      fail("main-TLB parity error with nosw not corrected");
    end
    expect_reg64(REG_ERRMEM, ERRMEM_STATUS, 64'h0, "main-TLB parity with nosw");
    reg_write64(REG_ERRMEM, (64'h1 << MTLBPERRFORCE) | (64'h1 << MTLBPERRDIS));
    solo_va(pages[7], c0);
    solo_va(pages[8], c0);
    solo(0, make_request(pages[7], c0, 2'b10), reads);
    if (reads != 0) begin
      fail("main-TLB parity checked with mtlbperrdis");
    end
    expect_reg64(REG_ERRMEM, ERRMEM_STATUS, 64'h0, "main-TLB parity with mtlbperrdis");
    reg_write64(REG_ERRMEM, 64'h0);
    solo_va(pages[8], c0);
    solo(0, make_request(pages[7], c0, 2'b10), reads);
    if (reads == 0) begin
      fail("main-TLB parity error missed once checking is enabled");
    end
    expect_error(MTLBPERR, 2'd1, int'(pages[7][19:12]), 1, "main-TLB parity after mtlbperrdis");
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);

    // walk-cache parity
    invalidate_all();
    va = 48'h0090_0000_0000;
    other = 48'h0090_4000_0000;
    void'(map_page(va, 2'd0));
    void'(map_page(other, 2'd0));
    for (int index = 1; index < 4; index++) begin
      void'(map_page(va + 48'(index) * 48'h1000, 2'd0));
      void'(map_page(other + 48'(index) * 48'h1000, 2'd0));
    end
    reg_write64(REG_ERRMEM, 64'h1 << WCUPERRFORCE);
    expect_reads(va, c0, 4, "walk that fills a bad walk-cache entry");
    expect_reads(other, c0, 4, "walk that meets the bad walk-cache entry");
    expect_error(WCUPERR, 2'd2, int'(va[45:39]), 1, "walk-cache parity");
    expect_reads(other + 48'h1000, c0, 1, "walk after the walk-cache repair");
    invalidate_all();
    reg_write64(REG_ERRMEM, (64'h1 << WCUPERRFORCE) | (64'h1 << WCUPERRNOSW));
    expect_reads(va + 48'h2000, c0, 4, "walk that fills a bad walk-cache entry, nosw");
    expect_reads(other + 48'h2000, c0, 4, "walk that meets the bad walk-cache entry, nosw");
    expect_reg64(REG_ERRMEM, ERRMEM_STATUS, 64'h0, "walk-cache parity with nosw");
    invalidate_all();
    reg_write64(REG_ERRMEM, (64'h1 << WCUPERRFORCE) | (64'h1 << WCUPERRDIS));
    expect_reads(va + 48'h3000, c0, 4, "walk that fills a bad walk-cache entry, dis");
    expect_reads(other + 48'h3000, c0, 3, "walk that uses the unchecked walk-cache entry");
    expect_reg64(REG_ERRMEM, ERRMEM_STATUS, 64'h0, "walk-cache parity with wcuperrdis");
    reg_write64(REG_ERRMEM, 64'h0);

    // traffic with every check on
    set_latency(2, 40, 80);
    traffic(2000, 60);
    $display("NOTE no register or port can force a multiple match, so the multiple-match paths are checked only for never being logged");
    main_tlb_ways();
    diagnostic_reads();
    finish_run();
  endtask

  // DIAGNOSTIC READ
  task automatic diagnostic_reads();
    lookup_t requests_made [4];
    lookup_t filled [32];
    bit [47:0] va;
    bit [47:0] walks [3];
    bit [47:0] held [$];
    bit [47:0] none [$];
    longint start;
    bit [63:0] vtag;
    bit [63:0] data0;
    bit [63:0] data1;
    bit [63:0] wide;
    bit [63:0] want_tag;
    bit [63:0] desc;
    bit [47:0] base;
    int busy;
    longint reads;
    wait_idle();
    requests_made[0] = make_request(48'h0012_3400_3000, c0, 2'b10);
    requests_made[1] = make_request(48'h0023_0004_5000, c1, 2'b10);
    requests_made[2] = make_request(48'h0040_1234_7000, c2, 2'b10);
    requests_made[3] = make_request(48'hff80_0000_9000, c3, 2'b10);
    void'(map_page(48'h0012_3400_3000, 2'd0, 2'b01, 1'b1));
    void'(map_page(48'h0023_0000_0000, 2'd1, 2'b00, 1'b0));
    void'(map_page(48'h0040_0000_0000, 2'd2, 2'b11, 1'b1));
    void'(map_page(48'hff80_0000_9000, 2'd0, 2'b10, 1'b0));
    invalidate_all();
    solo(0, requests_made[0], reads);

    // walk cache after the first walk, either way of each set
    base = root0;
    va = requests_made[0].va;
    for (int level = 0; level < 3; level++) begin
      desc = mem.read(base + {36'h0, table_index(va, level), 3'b000});
      want_tag = '0;
      want_tag[0] = 1'b1;
      want_tag[2:1] = 2'(level);
      want_tag[4] = requests_made[0].ns;
      want_tag[20:5] = requests_made[0].vmid;
      want_tag[63:48] = requests_made[0].asid;
      want_tag[47:21] = va[47:21] & ((level == 0) ? 27'h7fc_0000 : (level == 1) ? 27'h7ff_fe00 : 27'h7ff_ffff);
      busy = 0;
      for (int way = 0; way < 2; way++) begin
        case (level)
          0: diag_read(2'd2, 2'(way), {1'b0, va[45:39]}, vtag, data0, data1, wide);
          1: diag_read(2'd2, 2'(way), {1'b0, va[36:30]}, vtag, data0, data1, wide);
          default: diag_read(2'd2, 2'(way), {1'b0, va[27:21]}, vtag, data0, data1, wide);
        endcase
        if (vtag[0]) begin
          busy++;
          if (vtag !== want_tag || data0[47:12] !== desc[47:12] || data0[61:48] !== 14'h0 || data0[11:0] !== 12'h0
              || data0[62] !== ^vtag || data0[63] !== ^data0[61:0] || data1 !== 64'h0 || wide !== 64'h0) begin
            fail($sformatf("walk-cache level %0d way %0d read-out %h %h, expected tag %h and table %h", level, way,
                           vtag, data0, want_tag, {desc[47:12], 12'h0}));
          end
        end
      end
      if (busy != 1) begin
        fail($sformatf("walk-cache level %0d: %0d valid ways after one walk, expected 1", level, busy));
      end
      base = {desc[47:12], 12'h0};
    end
    for (int index = 1; index < 4; index++) begin
      solo(0, requests_made[index], reads);
    end
    for (int index = 4; index < utlb_entries; index++) begin
      va = 48'h0079_0008_0000 + 48'(index) * 48'h1000;
      void'(map_page(va, 2'd0, 2'(index), 1'(index % 2)));
      filled[index] = make_request(va, (index % 2) ? c1 : c2, 2'b10);
      solo(index % 2, filled[index], reads);
    end

    // micro-TLB, and one index past the last entry
    for (int index = 0; index < utlb_entries; index++) begin
      check_entry(2'd0, 2'd0, 8'(index), (index < 4) ? requests_made[index] : filled[index], 1'b0,
                  $sformatf("micro-TLB entry %0d", index));
    end
    check_invalid(2'd0, 2'd0, 8'(utlb_entries), "micro-TLB index past the last entry");
    for (int index = 4; index < utlb_entries; index++) begin
      solo(index % 2, filled[index], reads);
      if (last_replayed) begin
        fail($sformatf("micro-TLB entry %0d missed with every entry valid", index));
      end
    end

    // main TLB
    for (int index = 0; index < 4; index++) begin
      check_entry(2'd1, 2'd0, requests_made[index].va[19:12], requests_made[index], 1'b0,
                  $sformatf("main-TLB entry of request %0d", index));
      check_invalid(2'd1, 2'd1, requests_made[index].va[19:12], "main-TLB way 1");
    end

    // walk contexts, free and waiting on descriptor reads that the L2 holds back
    set_latency(2, 4);
    for (int index = 0; index < 3; index++) begin
      walks[index] = fresh_page();
      void'(map_page(walks[index], 2'd0));
      held.push_back(walks[index]);
    end
    wait_idle();
    check_contexts(none, "idle walk contexts");
    l2_hold_responses = 1'b1;
    for (int index = 0; index < 3; index++) begin
      push(0, make_request(walks[index], c0, 2'b10));
    end
    start = cycle;
    while ($countones(l2_busy) < 3) begin
      tick();
      if (cycle - start > 2000) begin
        fail("three walks never waited on the L2");
        break;
      end
    end
    tick(20);
    check_contexts(held, "walk contexts waiting on the L2");
    for (int index = 0; index < 8; index += 7) begin
      diag_read(2'd3, 2'd0, 8'(index), vtag, data0, data1, wide);
      if (data0 !== 64'h0 || data1 !== 64'h0 || wide !== 64'h0) begin
        fail($sformatf("walk context %0d: read-out %h %h %h, expected 0", index, data0, data1, wide));
      end
    end
    l2_hold_responses = 1'b0;
    set_latency(2, 30, 80);
    wait_idle();

    // read-out under traffic
    generate_percent[0] = 50;
    generate_percent[1] = 50;
    for (int index = 0; index < 4; index++) begin
      diag_read(2'(index), 2'd0, 8'(index), vtag, data0, data1, wide);
    end
    generate_percent[0] = 0;
    generate_percent[1] = 0;
  endtask

  // CORE RESET
  // Eight walks at once, so that every walk context fills after the reset.
  task automatic refills_after_reset(int first);
    for (int index = 0; index < 8; index++) begin
      push(index % 2, make_request(pool[first + index].va, c0, 2'b10));
    end
    wait_idle();
    for (int index = 0; index < 8; index++) begin
      touch(index % 2, pool[first + index].va + 48'h100, c0);
    end
  endtask

  task automatic first_accesses_after_core_reset();
    bit [31:0] word;
    int serial;
    push(0, make_request(pool[0].va, c0, 2'b10));
    push(1, make_request(pool[1].va, c0, 2'b10));
    maint_start(4'd0, 64'h0, 16'h0, 1'b0, serial);
    reg_read(REG_ID, word);
    if (word !== id_value()) begin
      fail($sformatf("ID read across a core reset gives %h", word));
    end
    maint_wait(serial);
    wait_idle();
    program_regs();
  endtask

  task automatic test_core_reset_walks();
    int serial;
    bit [31:0] word;
    bit [63:0] value;
    longint start;
    boot(1'b0);
    default_contexts();
    for (int index = 0; index < 64; index++) begin
      void'(map_page(48'h0012_3400_0000 + 48'(index) * 48'h1000, 2'd0));
      add_pool(48'h0012_3400_0000 + 48'(index) * 48'h1000, 32'h1000);
    end
    probe_pages();
    program_regs();
    probe();

    // eight walks in flight
    for (int round = 0; round < 3; round++) begin
      invalidate_all();
      set_latency(500, 700);
      for (int index = 0; index < 12; index++) begin
        push(index % 2, make_request(pool[16 * round + index].va, contexts[below(4)], 2'b10));
      end
      start = cycle;
      while ($countones(l2_busy) < 8) begin
        tick();
        if (cycle - start > 3000) begin
          fail("eight walks never in flight");
          break;
        end
      end
      generate_percent[0] = 50;
      generate_percent[1] = 50;
      if (round == 1) begin
        maint_start(4'd1, 64'h0, c0.vmid, c0.ns, serial);
      end
      tick(20 + 7 * round);
      generate_percent[0] = 0;
      generate_percent[1] = 0;
      pending0.delete();
      pending1.delete();
      core_reset(3 + round);
      set_latency(2, 40, 80);
      first_accesses_after_core_reset();
      refills_after_reset(48 + 4 * round);
      traffic(1500, 60);
      wait_idle();
    end

    // at every phase of a register read and write
    for (int delay = 0; delay < 96; delay += 6) begin
      serial = reg_serial + 1;
      fork
        reg_read(REG_ID, word);
      join_none
      tick(delay);
      core_reset(3);
      while (reg_finished < serial) begin
        tick();
      end
      if (reg_results[serial] !== id_value()) begin
        fail($sformatf("ID read with a core reset %0d cycles in gives %h", delay, reg_results[serial]));
      end
      wait_init();
    end
    for (int delay = 0; delay < 96; delay += 6) begin
      reg_write(REG_VTCR, 32'h1357_9bdf);
      serial = reg_serial + 1;
      fork
        reg_write(REG_VTCR | 8'h1, 32'ha500_0000 | delay);
      join_none
      tick(delay);
      core_reset(3);
      while (reg_finished < serial) begin
        tick();
      end
      wait_init();
      reg_read64(REG_VTCR, value);
      if (!((value == 64'h0) || (value[63:32] == (32'ha500_0000 | delay)
                                 && (value[31:0] == 32'h0 || value[31:0] == 32'h1357_9bdf)))) begin
        fail($sformatf("VTCR write with a core reset %0d cycles in reads %h", delay, value));
      end
    end
    wait_idle();
    program_regs();
    first_accesses_after_core_reset();
    traffic(1500, 60);
    finish_run();
  endtask

  // REGISTER-PORT RESET
  task automatic test_reg_resets();
    bit [31:0] word;
    bit [63:0] value;
    bit [31:0] old_high;
    bit [31:0] scratch;
    int serial;
    boot(1'b0);
    default_contexts();
    for (int index = 0; index < 32; index++) begin
      void'(map_page(48'h0012_3400_0000 + 48'(index) * 48'h1000, 2'd0));
      add_pool(48'h0012_3400_0000 + 48'(index) * 48'h1000, 32'h1000);
    end
    probe_pages();
    program_regs();
    probe();
    set_latency(2, 40, 80);
    generate_percent[0] = 40;
    generate_percent[1] = 40;
    reg_write64(REG_VTCR, 64'h1111_2222_3333_4444);
    old_high = 32'h1111_2222;
    for (int phase = 0; phase < 14; phase++) begin
      for (int write = 0; write < 2; write++) begin
        serial = reg_serial + 1;
        fork
          reg_access(write[0], write ? (REG_VTCR | 8'h1) : REG_ID, 32'h5a00_0000 | (phase << 4) | write, scratch,
                     (phase < 11) ? phase + 1 : -1, (phase < 11) ? -1 : phase - 10);
        join_none
        while (reg_queue.size() == 0 && reg_serial < serial) begin
          tick();
        end
        tick();
        reg_read(REG_ID, word);
        if (word !== id_value()) begin
          fail($sformatf("first read after a register-port reset gives %h", word));
        end
        if (!reg_aborted[serial] && !write && reg_results[serial] !== id_value()) begin
          fail($sformatf("read completed across a register-port reset gives %h", reg_results[serial]));
        end
        reg_read64(REG_VTCR, value);
        if (value[31:0] !== 32'h3333_4444
            || (value[63:32] !== old_high && value[63:32] !== (32'h5a00_0000 | (phase << 4) | 1))) begin
          fail($sformatf("VTCR reads %h after a register-port reset in phase %0d", value, phase));
        end
        old_high = value[63:32];
      end
    end
    generate_percent[0] = 0;
    generate_percent[1] = 0;
    traffic(1000, 60);
    finish_run();
  endtask

  // DUPLICATES, FILL RACES AND FULL QUEUES
  task automatic check_utlb_unique();
    bit [63:0] tags [32];
    bit [63:0] wides [32];
    bit [63:0] data0;
    bit [63:0] data1;
    bit [35:0] mask;
    for (int index = 0; index < utlb_entries; index++) begin
      diag_read(2'd0, 2'd0, 8'(index), tags[index], data0, data1, wides[index]);
    end
    for (int first = 0; first < utlb_entries; first++) begin
      for (int second = first + 1; second < utlb_entries; second++) begin
        mask = page_mask(2'(3 - int'(tags[first][63:62]))) & page_mask(2'(3 - int'(tags[second][63:62])));
        if (tags[first][0] && tags[second][0] && wides[first][31:16] == wides[second][31:16]
            && tags[first][49] == tags[second][49]
            && (!tags[first][51] || !tags[second][51] || wides[first][15:0] == wides[second][15:0])
            && ((tags[first][47:12] ^ tags[second][47:12]) & mask) == 36'h0) begin
          fail($sformatf("micro-TLB entries %0d and %0d overlap", first, second));
        end
      end
    end
  endtask

  task automatic check_mtlb_set_unique(bit [7:0] set);
    bit [63:0] tags [4];
    bit [63:0] wides [4];
    bit [63:0] data0;
    bit [63:0] data1;
    bit [35:0] mask;
    for (int way = 0; way < 4; way++) begin
      diag_read(2'd1, 2'(way), set, tags[way], data0, data1, wides[way]);
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        mask = page_mask(2'(3 - int'(tags[first][63:62]))) & page_mask(2'(3 - int'(tags[second][63:62])));
        if (tags[first][0] && tags[second][0] && wides[first][31:16] == wides[second][31:16]
            && tags[first][49] == tags[second][49]
            && (!tags[first][51] || !tags[second][51] || wides[first][15:0] == wides[second][15:0])
            && ((tags[first][47:12] ^ tags[second][47:12]) & mask) == 36'h0) begin
          fail($sformatf("main-TLB set %h ways %0d and %0d overlap", set, first, second));
        end
      end
    end
  endtask

  task automatic stream_new_pages();
    bit [47:0] base;
    bit [47:0] blocks [$];
    invalidate_all();
    base = fresh_block();
    for (int index = 0; index < 24; index++) begin
      void'(map_page(base + 48'(index) * 48'h1000, 2'd0));
    end
    for (int index = 0; index < 24 * 16; index++) begin
      push(0, make_request(base + 48'(index) * 48'h100, c0, 2'b10));
      push(1, make_request(base + 48'(index) * 48'h100 + 48'h80, c0, 2'b00));
    end
    wait_idle();
    for (int index = 0; index < 4; index++) begin
      blocks.push_back(fresh_block());
      void'(map_page(blocks[index], 2'd1));
    end
    for (int index = 0; index < 4; index++) begin
      for (int step = 0; step < 48; step++) begin
        push(0, make_request(blocks[index] + 48'(step) * 48'h100, c0, 2'b10));
        push(1, make_request(blocks[index] + 48'h1000 + 48'(step) * 48'h100, c0, 2'b10));
      end
    end
    wait_idle();
    check_error_log(64'h0, "streams into new pages");
    check_utlb_unique();

  endtask

  task automatic test_fill_race();
    bit [47:0] base;
    bit [47:0] blocks [$];
    bit [47:0] timed [$];
    bit [47:0] slot;
    longint start;
    int peak;
    boot(1'b0);
    default_contexts();
    for (int index = 0; index < 16; index++) begin
      void'(map_page(48'h0012_3400_0000 + 48'(index) * 48'h1000, 2'd0));
      add_pool(48'h0012_3400_0000 + 48'(index) * 48'h1000, 32'h1000);
    end
    probe_pages();
    program_regs();
    probe();
    set_latency(2, 20, 90);

    // misses in one 2 MB page with equal VA[19:12], and misses timed against a fill
    invalidate_all();
    set_memctl(5'd0, 1'b0, 1'b0);
    blocks.delete();
    for (int index = 0; index < 6; index++) begin
      blocks.push_back(fresh_block());
      void'(map_page(blocks[index], 2'd1));
      push(0, make_request(blocks[index] + 48'h3000, c0, 2'b10));
      push(1, make_request(blocks[index] + 48'h10_3000, c0, 2'b10));
      push(0, make_request(blocks[index] + 48'h7000, c1, 2'b10));
      push(0, make_request(blocks[index] + 48'h10_7000, c1, 2'b10));
      wait_idle();
    end
    for (int delay = 0; delay < 16; delay++) begin
      if (delay % 2) begin
        base = fresh_block();
      end else begin
        base = fresh_page();
      end
      slot = map_page(base, (delay % 2) ? 2'd1 : 2'd0);
      timed.push_back(base);
      l2_latency_of[slot[47:3]] = 40;
      start = cycle;
      push(0, make_request(base + 48'h2000 * (delay % 2), c0, 2'b10));
      while (!(l2_accept_of.exists(slot[47:3]) && l2_accept_of[slot[47:3]] >= start)) begin
        tick();
        if (cycle - start > 2000) begin
          fail("leaf read never issued");
          break;
        end
      end
      tick(34 + delay);
      push(1, make_request(base + 48'h10_2000 * (delay % 2) + 48'h40, c0, 2'b10));
      wait_idle();
      l2_latency_of.delete(slot[47:3]);
    end
    foreach (blocks[index]) begin
      solo_va(blocks[index] + 48'h3000, c0);
      solo_va(blocks[index] + 48'h10_3000, c0);
      solo_va(blocks[index] + 48'h7000, c1);
    end
    foreach (timed[index]) begin
      solo_va(timed[index], c0);
      solo_va(timed[index] + 48'h10_2000 * (index % 2) + 48'h80, c0);
    end
    check_error_log(64'h0, "fills against lookups");
    check_mtlb_set_unique(8'h03);
    check_mtlb_set_unique(8'h07);
    check_mtlb_set_unique(8'h02);
    check_mtlb_set_unique(timed[0][19:12]);
    set_memctl(5'(utlb_entries - 1), 1'b0, 1'b0);

    // full replay queues and a full miss-address file
    invalidate_all();
    set_latency(300, 400);
    base = fresh_block();
    for (int index = 0; index < 24; index++) begin
      void'(map_page(base + 48'(index) * 48'h1000, 2'd0));
    end
    peak = max_walks;
    max_walks = 0;
    for (int index = 0; index < 12; index++) begin
      push(0, make_request(base + 48'(index) * 48'h1000, c0, 2'b10));
      push(1, make_request(base + 48'(12 + index) * 48'h1000, c0, 2'b10));
    end
    wait_idle();
    if (max_walks != 8) begin
      fail($sformatf("%0d walks in flight with a full miss-address file, expected 8", max_walks));
    end
    if (peak > max_walks) begin
      max_walks = peak;
    end
    for (int index = 0; index < 20; index++) begin
      push(0, make_request(base + 48'(index) * 48'h1000 + 48'h800, c1, 2'b10));
    end
    wait_idle();
    set_latency(2, 40, 80);
    traffic(1500, 60);
    finish_run();
  endtask

  // RANDOM MIX
  task automatic test_random();
    bit [47:0] slots [$];
    bit [47:0] vas [$];
    bit [3:0]  op;
    bit [63:0] operand;
    lookup_t   held [$];
    int        pick;
    int        serial;
    bit [31:0] word;
    boot(seed[0]);
    default_contexts();
    for (int index = 0; index < 40; index++) begin
      vas.push_back(48'h0012_3400_0000 + 48'(index) * 48'h1000);
      slots.push_back(map_page(vas[index], 2'd0, random_ap(), 1'(below(2)), 2'(below(2)), 2'b11, 32'h1000));
      add_pool(vas[index], 32'h1000);
    end
    for (int index = 0; index < 4; index++) begin
      vas.push_back(48'h0023_0000_0000 + 48'(index) * 48'h20_0000);
      slots.push_back(map_page(vas[40 + index], 2'd1, 2'b01, 1'(below(2)), 2'(below(3)), 2'b11, 32'h8000));
      add_pool(vas[40 + index], 32'h8000);
    end
    probe_pages();
    program_regs();
    probe();
    for (int round = 0; round < 24; round++) begin
      set_latency(1 + below(10), 20 + below(200), 60 + below(41));
      generate_percent[0] = 30 + below(70);
      generate_percent[1] = 30 + below(70);
      hot_percent = below(80);
      tick(300 + below(600));
      pick = below(vas.size());
      case (below(6))
        0, 1, 2: begin
          if (!nested) begin
            take_snapshot();
            remap_leaf(slots[pick], random_pa((pick < 40) ? 2'd0 : 2'd1));
          end
          op = 4'(below(16));
          operand = (op inside {4'd8, 4'd9}) ? range_operand(vas[pick], contexts[round % 4].asid)
                                             : va_operand(vas[pick], contexts[round % 4].asid);
          maint_start(op, operand, contexts[round % 4].vmid, contexts[round % 4].ns, serial);
          maint_wait(serial);

          // the same operation against five held pages, the operation's own among them
          if (round % 4 == 3) begin
            generate_percent[0] = 0;
            generate_percent[1] = 0;
            held.delete();
            held.push_back(make_request(vas[pick] + 48'h100, contexts[below(4)], 2'b10));
            for (int index = 1; index < 5; index++) begin
              held.push_back(make_request(vas[(pick + 9 * index) % vas.size()] + 48'h100, contexts[below(4)], 2'b10));
            end
            set_latency(1, 8);
            kept_entries(op, operand, contexts[round % 4].vmid, contexts[round % 4].ns, held, 1'(below(2)),
                         $sformatf("random round %0d", round));
          end
        end
        3: begin
          generate_percent[0] = 0;
          generate_percent[1] = 0;
          wait_idle();
          take_snapshot();
          reg_write64(REG_MAIR, {random_word(), random_word()});
          invalidate_all();
        end
        4: begin
          reg_access(1'b0, REG_ID, 32'h0, word, 1 + below(8), -1);
          reg_read(REG_ID, word);
          if (word !== id_value()) begin
            fail($sformatf("ID reads %h after a register-port reset", word));
          end
        end
        default: begin
          tick(below(50));
          generate_percent[0] = 0;
          generate_percent[1] = 0;
          pending0.delete();
          pending1.delete();
          core_reset(2 + below(4));
          wait_init();
          program_regs();
        end
      endcase
    end
    generate_percent[0] = 0;
    generate_percent[1] = 0;
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":         test_workload();
      "new_pages":        test_new_pages();
      "fill_race":        test_fill_race();
      "walk_cache":       test_walk_cache();
      "nested_walk":      test_nested_walk();
      "maint_race":       test_maint_race();
      "maint_ops":        test_maint_ops();
      "core_reset_walks": test_core_reset_walks();
      "reg_resets":       test_reg_resets();
      "faults":           test_faults();
      "registers":        test_registers();
      "random":           test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // START
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random_word());
    reg_phase_ns = 1.3 + 0.61 * (seed % 13);
    for (int port = 0; port < 2; port++) begin
      for (int tag = 0; tag < 64; tag++) begin
        track[port][tag] = '{busy: 1'b0, replaying: 1'b0, request: '0, issue: 0, solo: 1'b0, epoch: 0};
      end
      for (int slot = 0; slot < 4; slot++) begin
        first_pending[port][slot] = 1'b0;
        first_tag[port][slot] = 6'h0;
      end
    end
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns from %0.2f ns", test_name, seed, period_ns,
             reg_period_ns, reg_phase_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      run_test();
    join_none
  end

endmodule
