// Four-state reset testbench that looks for unknown control outputs after each reset.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.111;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 3.7;
  localparam int SETTLE_EDGES = 3;      // edges of the reset's own clock before checking starts
  localparam int SWEEP_CYCLES = 300;    // the initialization sweep takes 256
  localparam int CONTROLS = 13;
  localparam int REGISTER_ACK = CONTROLS - 1;   // the one control output on reg_clk

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // IDLE INPUTS
  logic        lk0_valid = 1'b0;
  logic        lk1_valid = 1'b0;
  logic [47:0] lk_va = '0;
  logic [15:0] lk_asid = '0;
  logic [15:0] lk_vmid = '0;
  logic        lk_ns = 1'b0;
  logic [1:0]  lk_type = '0;
  logic [5:0]  lk_tag = '0;
  logic        wk_req_ready = 1'b1;
  logic        wk_rsp_valid = 1'b0;
  logic [2:0]  wk_rsp_id = '0;
  logic [63:0] wk_rsp_data = '0;
  logic        wk_rsp_err = 1'b0;
  logic        mt_valid = 1'b0;
  logic [3:0]  mt_op = '0;
  logic [63:0] mt_operand = '0;
  logic [15:0] mt_vmid = '0;
  logic        mt_ns = 1'b0;
  logic        rg_req = 1'b0;
  logic        rg_we = 1'b0;
  logic [7:0]  rg_addr = '0;
  logic [31:0] rg_wdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // CONTROL OUTPUTS
  wire rs0_valid, rs0_fault, rs0_replay, rs0_stall;
  wire rs1_valid, rs1_fault, rs1_replay, rs1_stall;
  wire wk_req_valid, wk_rsp_ready, mt_ready, mt_done, rg_ack;

  // DATA OUTPUTS
  wire [5:0]  rs0_tag, rs1_tag;
  wire [47:0] rs0_pa, rs1_pa;
  wire [9:0]  rs0_attr, rs1_attr;
  wire [6:0]  rs0_fault_code, rs1_fault_code;
  wire [47:0] wk_req_addr;
  wire [2:0]  wk_req_id;
  wire        wk_req_ns;
  wire [31:0] rg_rdata;
  wire [7:0]  scan_out;

  dtlb u_dtlb (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .lk0_valid      (lk0_valid),
    .lk0_va         (lk_va),
    .lk0_asid       (lk_asid),
    .lk0_vmid       (lk_vmid),
    .lk0_ns         (lk_ns),
    .lk0_type       (lk_type),
    .lk0_tag        (lk_tag),
    .lk1_valid      (lk1_valid),
    .lk1_va         (lk_va),
    .lk1_asid       (lk_asid),
    .lk1_vmid       (lk_vmid),
    .lk1_ns         (lk_ns),
    .lk1_type       (lk_type),
    .lk1_tag        (lk_tag),
    .rs0_valid      (rs0_valid),
    .rs0_tag        (rs0_tag),
    .rs0_pa         (rs0_pa),
    .rs0_attr       (rs0_attr),
    .rs0_fault      (rs0_fault),
    .rs0_fault_code (rs0_fault_code),
    .rs0_replay     (rs0_replay),
    .rs0_stall      (rs0_stall),
    .rs1_valid      (rs1_valid),
    .rs1_tag        (rs1_tag),
    .rs1_pa         (rs1_pa),
    .rs1_attr       (rs1_attr),
    .rs1_fault      (rs1_fault),
    .rs1_fault_code (rs1_fault_code),
    .rs1_replay     (rs1_replay),
    .rs1_stall      (rs1_stall),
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

  wire [CONTROLS-1:0] control = {rg_ack, mt_done, mt_ready, wk_rsp_ready, wk_req_valid, rs1_fault, rs1_stall, rs1_replay,
                                 rs1_valid, rs0_fault, rs0_stall, rs0_replay, rs0_valid};
  string names [CONTROLS] = '{"rs0_valid", "rs0_replay", "rs0_stall", "rs0_fault", "rs1_valid", "rs1_replay", "rs1_stall",
                              "rs1_fault", "wk_req_valid", "wk_rsp_ready", "mt_ready", "mt_done", "rg_ack"};

  // CHECKING
  // Core outputs are checked from SETTLE_EDGES clk edges after the first reset, and rg_ack from as many reg_clk edges.
  // From then on every output must stay known, through the later resets too.
  string     phase = "power-up reset";
  bit        core_checked = 1'b0;
  bit        register_checked = 1'b0;
  longint    cycle = 0;
  longint    samples = 0;
  int        unknown [CONTROLS];
  string     first_unknown [CONTROLS];

  always @(negedge clk) begin
    cycle++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ((i == REGISTER_ACK) ? register_checked : core_checked) begin
        if ($isunknown(control[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $sformatf("%s, clk cycle %0d, value %b", phase, cycle, control[i]);
          end
          unknown[i]++;
        end
      end
    end
    samples += core_checked;
  end

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic register_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic report_phase();
    $display("reset_x: %s done at clk cycle %0d, %0d unknown samples so far", phase, cycle, total_unknown());
  endtask

  function automatic int total_unknown();
    int total = 0;
    foreach (unknown[i]) total += unknown[i];
    return total;
  endfunction

  initial begin
    // Power-up: both resets from time zero, every register unknown
    fork
      begin
        core_cycles(SETTLE_EDGES);
        core_checked = 1'b1;
      end
      begin
        register_cycles(SETTLE_EDGES);
        register_checked = 1'b1;
      end
    join
    register_cycles(1);
    @(negedge clk) rst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    core_cycles(SWEEP_CYCLES);
    report_phase();

    // Core reset alone
    phase = "core reset";
    @(negedge clk) rst_n = 1'b0;
    core_cycles(4);
    @(negedge clk) rst_n = 1'b1;
    core_cycles(SWEEP_CYCLES);
    report_phase();

    // Register-port reset alone
    phase = "register-port reset";
    @(negedge reg_clk) reg_rst_n = 1'b0;
    register_cycles(3);
    @(negedge reg_clk) reg_rst_n = 1'b1;
    register_cycles(4);
    report_phase();

    // VERDICT
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] > 0) begin
        $display("UNKNOWN %s in %0d samples, first in the %s", names[i], unknown[i], first_unknown[i]);
      end
    end
    if (total_unknown() > 0) begin
      $error("reset_x: FAIL, control outputs unknown after reset");
    end else begin
      $display("reset_x: PASS, %0d control outputs known in all %0d clk cycles checked", CONTROLS, samples);
    end
    $finish;
  end

endmodule
