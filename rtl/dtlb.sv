// Data TLB and table walker of one core, with two lookup ports.
module dtlb
  import dtlb_pkg::*;
#(
  parameter int UTLB_ENTRIES = 20
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // LOOKUP PORT 0
  input  logic        lk0_valid,
  input  logic [47:0] lk0_va,
  input  logic [15:0] lk0_asid,
  input  logic [15:0] lk0_vmid,
  input  logic        lk0_ns,
  input  logic [1:0]  lk0_type,         // [0] write, [1] privileged
  input  logic [5:0]  lk0_tag,

  // LOOKUP PORT 1
  input  logic        lk1_valid,
  input  logic [47:0] lk1_va,
  input  logic [15:0] lk1_asid,
  input  logic [15:0] lk1_vmid,
  input  logic        lk1_ns,
  input  logic [1:0]  lk1_type,
  input  logic [5:0]  lk1_tag,

  // RESULT PORT 0
  output logic        rs0_valid,
  output logic [5:0]  rs0_tag,
  output logic [47:0] rs0_pa,
  output logic [9:0]  rs0_attr,         // [7:0] MAIR attribute, [9:8] shareability
  output logic        rs0_fault,
  output logic [6:0]  rs0_fault_code,   // [6] stage 2, [5:0] fault status code
  output logic        rs0_replay,
  output logic        rs0_stall,

  // RESULT PORT 1
  output logic        rs1_valid,
  output logic [5:0]  rs1_tag,
  output logic [47:0] rs1_pa,
  output logic [9:0]  rs1_attr,
  output logic        rs1_fault,
  output logic [6:0]  rs1_fault_code,
  output logic        rs1_replay,
  output logic        rs1_stall,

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

  // MAINTENANCE
  input  logic        mt_valid,
  output logic        mt_ready,
  input  logic [3:0]  mt_op,
  input  logic [63:0] mt_operand,
  input  logic [15:0] mt_vmid,
  input  logic        mt_ns,
  output logic        mt_done,

  // REGISTER PORT
  input  logic        rg_req,
  input  logic        rg_we,
  input  logic [7:0]  rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,          // chains 0 to 6 on clk, chain 7 on reg_clk
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_port_rst_n;

  dtlb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  dtlb_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_port_rst_n)
  );

  // Chains are stitched after placement, so the ports stay unconnected here.
  assign scan_out = '0;

  // INTERNAL WIRES
  logic        init_busy;

  logic        cmp_valid [2];
  key_t        cmp_key [2];
  logic        cmp_hit [2];
  entry_t      cmp_entry [2];

  logic [1:0]  lookup_valid;
  key_t        lookup_key [2];
  logic [1:0]  lookup_grant;
  broadcast_t  broadcast;
  logic        refill_valid;
  entry_t      refill_entry;

  logic        alloc_valid;
  key_t        alloc_key;
  logic        alloc_ok;
  logic [2:0]  alloc_index;
  logic        alloc_done;
  result_t     alloc_result;
  logic        fill_valid;
  logic [2:0]  fill_index;
  entry_t      fill_entry;
  result_t     fill_result;
  logic        fill_no_fill;
  logic        fill_grant;
  logic        free_valid;
  logic [2:0]  free_index;

  logic        utlb_inval_valid;
  inval_t      utlb_inval;
  logic        mtlb_hold;
  logic        mtlb_idle;
  logic        mtlb_sweep_start;
  logic        mtlb_sweep_init;
  inval_t      mtlb_sweep_inval;
  logic        mtlb_sweep_done;
  logic        maf_mark_no_fill;
  logic        maf_no_fill_window;
  logic        walker_hold;
  logic        walker_idle;
  logic        wc_sweep_start;
  logic        wc_sweep_init;
  inval_t      wc_sweep_inval;
  logic        wc_sweep_done;

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic [4:0]  utlb_entries_minus_one;
  logic        wc_miss_force;
  logic        tlbi_all;
  logic        stage2_enable;
  logic [35:0] ttbr0_base;
  logic [35:0] ttbr1_base;
  logic        epd0;
  logic        epd1;
  logic [63:0] mair;
  logic [35:0] vttbr_base;

  logic        utlb_parity_disable;
  logic        utlb_multiple_disable;
  logic        utlb_parity_force;
  logic        utlb_parity_force_used;
  error_t      utlb_error;
  logic        mtlb_parity_disable;
  logic        mtlb_multiple_disable;
  logic        mtlb_parity_force;
  logic        mtlb_parity_force_used;
  error_t      mtlb_error;
  logic        wc_parity_disable;
  logic        wc_multiple_disable;
  logic        wc_parity_force;
  logic        wc_parity_force_used;
  error_t      wc_error;

  logic [7:0]  diag_utlb_index;
  entry_t      diag_utlb_entry;
  logic        diag_mtlb_req;
  logic [7:0]  diag_mtlb_set;
  logic [1:0]  diag_mtlb_way;
  logic        diag_mtlb_done;
  entry_t      diag_mtlb_entry;
  logic        diag_wc_req;
  logic [6:0]  diag_wc_set;
  logic        diag_wc_way;
  logic        diag_wc_done;
  logic [63:0] diag_wc_tag;
  logic [63:0] diag_wc_data;
  logic [2:0]  diag_maf_index;
  logic        diag_maf_busy;
  logic [2:0]  diag_maf_state;
  logic [35:0] diag_maf_vpn;

  // LOOKUP PORTS
  dtlb_port u_port0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_busy     (init_busy),
    .lk_valid      (lk0_valid),
    .lk_va         (lk0_va),
    .lk_asid       (lk0_asid),
    .lk_vmid       (lk0_vmid),
    .lk_ns         (lk0_ns),
    .lk_type       (lk0_type),
    .lk_tag        (lk0_tag),
    .rs_valid      (rs0_valid),
    .rs_tag        (rs0_tag),
    .rs_pa         (rs0_pa),
    .rs_attr       (rs0_attr),
    .rs_fault      (rs0_fault),
    .rs_fault_code (rs0_fault_code),
    .rs_replay     (rs0_replay),
    .rs_stall      (rs0_stall),
    .cmp_valid     (cmp_valid[0]),
    .cmp_key       (cmp_key[0]),
    .cmp_hit       (cmp_hit[0]),
    .cmp_entry     (cmp_entry[0]),
    .lookup_valid  (lookup_valid[0]),
    .lookup_key    (lookup_key[0]),
    .lookup_grant  (lookup_grant[0]),
    .broadcast     (broadcast)
  );

  dtlb_port u_port1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_busy     (init_busy),
    .lk_valid      (lk1_valid),
    .lk_va         (lk1_va),
    .lk_asid       (lk1_asid),
    .lk_vmid       (lk1_vmid),
    .lk_ns         (lk1_ns),
    .lk_type       (lk1_type),
    .lk_tag        (lk1_tag),
    .rs_valid      (rs1_valid),
    .rs_tag        (rs1_tag),
    .rs_pa         (rs1_pa),
    .rs_attr       (rs1_attr),
    .rs_fault      (rs1_fault),
    .rs_fault_code (rs1_fault_code),
    .rs_replay     (rs1_replay),
    .rs_stall      (rs1_stall),
    .cmp_valid     (cmp_valid[1]),
    .cmp_key       (cmp_key[1]),
    .cmp_hit       (cmp_hit[1]),
    .cmp_entry     (cmp_entry[1]),
    .lookup_valid  (lookup_valid[1]),
    .lookup_key    (lookup_key[1]),
    .lookup_grant  (lookup_grant[1]),
    .broadcast     (broadcast)
  );

  // MICRO-TLB
  dtlb_utlb #(
    .ENTRIES (UTLB_ENTRIES)
  ) u_utlb (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cmp0_valid        (cmp_valid[0]),
    .cmp0_key          (cmp_key[0]),
    .cmp0_hit          (cmp_hit[0]),
    .cmp0_entry        (cmp_entry[0]),
    .cmp1_valid        (cmp_valid[1]),
    .cmp1_key          (cmp_key[1]),
    .cmp1_hit          (cmp_hit[1]),
    .cmp1_entry        (cmp_entry[1]),
    .refill_valid      (refill_valid),
    .refill_entry      (refill_entry),
    .inval_valid       (utlb_inval_valid),
    .inval             (utlb_inval),
    .entries_minus_one (utlb_entries_minus_one),
    .parity_disable    (utlb_parity_disable),
    .multiple_disable  (utlb_multiple_disable),
    .parity_force      (utlb_parity_force),
    .parity_force_used (utlb_parity_force_used),
    .error             (utlb_error),
    .diag_index        (diag_utlb_index),
    .diag_entry        (diag_utlb_entry)
  );

  // MAIN TLB
  dtlb_mtlb u_mtlb (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_key        (lookup_key),
    .lookup_grant      (lookup_grant),
    .broadcast         (broadcast),
    .refill_valid      (refill_valid),
    .refill_entry      (refill_entry),
    .alloc_valid       (alloc_valid),
    .alloc_key         (alloc_key),
    .alloc_ok          (alloc_ok),
    .alloc_index       (alloc_index),
    .alloc_done        (alloc_done),
    .alloc_result      (alloc_result),
    .fill_valid        (fill_valid),
    .fill_index        (fill_index),
    .fill_entry        (fill_entry),
    .fill_result       (fill_result),
    .fill_no_fill      (fill_no_fill),
    .fill_grant        (fill_grant),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .hold              (mtlb_hold),
    .idle              (mtlb_idle),
    .sweep_start       (mtlb_sweep_start),
    .sweep_init        (mtlb_sweep_init),
    .sweep_inval       (mtlb_sweep_inval),
    .sweep_done        (mtlb_sweep_done),
    .parity_disable    (mtlb_parity_disable),
    .multiple_disable  (mtlb_multiple_disable),
    .parity_force      (mtlb_parity_force),
    .parity_force_used (mtlb_parity_force_used),
    .error             (mtlb_error),
    .diag_req          (diag_mtlb_req),
    .diag_set          (diag_mtlb_set),
    .diag_way          (diag_mtlb_way),
    .diag_done         (diag_mtlb_done),
    .diag_entry        (diag_mtlb_entry)
  );

  // TABLE WALK
  dtlb_walk_unit u_walk_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_key         (alloc_key),
    .alloc_ok          (alloc_ok),
    .alloc_index       (alloc_index),
    .alloc_done        (alloc_done),
    .alloc_result      (alloc_result),
    .fill_valid        (fill_valid),
    .fill_index        (fill_index),
    .fill_entry        (fill_entry),
    .fill_result       (fill_result),
    .fill_no_fill      (fill_no_fill),
    .fill_grant        (fill_grant),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .wk_req_valid      (wk_req_valid),
    .wk_req_ready      (wk_req_ready),
    .wk_req_addr       (wk_req_addr),
    .wk_req_id         (wk_req_id),
    .wk_req_ns         (wk_req_ns),
    .wk_rsp_valid      (wk_rsp_valid),
    .wk_rsp_ready      (wk_rsp_ready),
    .wk_rsp_id         (wk_rsp_id),
    .wk_rsp_data       (wk_rsp_data),
    .wk_rsp_err        (wk_rsp_err),
    .ttbr0_base        (ttbr0_base),
    .ttbr1_base        (ttbr1_base),
    .epd0              (epd0),
    .epd1              (epd1),
    .mair              (mair),
    .vttbr_base        (vttbr_base),
    .stage2_enable     (stage2_enable),
    .wc_miss_force     (wc_miss_force),
    .mark_no_fill      (maf_mark_no_fill),
    .no_fill_window    (maf_no_fill_window),
    .walker_hold       (walker_hold),
    .walker_idle       (walker_idle),
    .wc_sweep_start    (wc_sweep_start),
    .wc_sweep_init     (wc_sweep_init),
    .wc_sweep_inval    (wc_sweep_inval),
    .wc_sweep_done     (wc_sweep_done),
    .parity_disable    (wc_parity_disable),
    .multiple_disable  (wc_multiple_disable),
    .parity_force      (wc_parity_force),
    .parity_force_used (wc_parity_force_used),
    .error             (wc_error),
    .diag_wc_req       (diag_wc_req),
    .diag_wc_set       (diag_wc_set),
    .diag_wc_way       (diag_wc_way),
    .diag_wc_done      (diag_wc_done),
    .diag_wc_tag       (diag_wc_tag),
    .diag_wc_data      (diag_wc_data),
    .diag_maf_index    (diag_maf_index),
    .diag_maf_busy     (diag_maf_busy),
    .diag_maf_state    (diag_maf_state),
    .diag_maf_vpn      (diag_maf_vpn)
  );

  // MAINTENANCE
  dtlb_maint u_maint (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .mt_valid           (mt_valid),
    .mt_ready           (mt_ready),
    .mt_op              (mt_op),
    .mt_operand         (mt_operand),
    .mt_vmid            (mt_vmid),
    .mt_ns              (mt_ns),
    .mt_done            (mt_done),
    .tlbi_all           (tlbi_all),
    .init_busy          (init_busy),
    .utlb_inval_valid   (utlb_inval_valid),
    .utlb_inval         (utlb_inval),
    .mtlb_hold          (mtlb_hold),
    .mtlb_idle          (mtlb_idle),
    .mtlb_sweep_start   (mtlb_sweep_start),
    .mtlb_sweep_init    (mtlb_sweep_init),
    .mtlb_sweep_inval   (mtlb_sweep_inval),
    .mtlb_sweep_done    (mtlb_sweep_done),
    .maf_mark_no_fill   (maf_mark_no_fill),
    .maf_no_fill_window (maf_no_fill_window),
    .walker_hold        (walker_hold),
    .walker_idle        (walker_idle),
    .wc_sweep_start     (wc_sweep_start),
    .wc_sweep_init      (wc_sweep_init),
    .wc_sweep_inval     (wc_sweep_inval),
    .wc_sweep_done      (wc_sweep_done)
  );

  // REGISTER PORT
  dtlb_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_port_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_busy    (init_busy),
    .rg_req       (rg_req),
    .rg_we        (rg_we),
    .rg_addr      (rg_addr),
    .rg_wdata     (rg_wdata),
    .rg_ack       (rg_ack),
    .rg_rdata     (rg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // REGISTERS
  dtlb_regs #(
    .UTLB_ENTRIES (UTLB_ENTRIES)
  ) u_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_addr            (access_addr),
    .access_wdata           (access_wdata),
    .access_rdata           (access_rdata),
    .utlb_entries_minus_one (utlb_entries_minus_one),
    .wc_miss_force          (wc_miss_force),
    .tlbi_all               (tlbi_all),
    .stage2_enable          (stage2_enable),
    .ttbr0_base             (ttbr0_base),
    .ttbr1_base             (ttbr1_base),
    .epd0                   (epd0),
    .epd1                   (epd1),
    .mair                   (mair),
    .vttbr_base             (vttbr_base),
    .utlb_parity_disable    (utlb_parity_disable),
    .utlb_multiple_disable  (utlb_multiple_disable),
    .utlb_parity_force      (utlb_parity_force),
    .utlb_parity_force_used (utlb_parity_force_used),
    .utlb_error             (utlb_error),
    .mtlb_parity_disable    (mtlb_parity_disable),
    .mtlb_multiple_disable  (mtlb_multiple_disable),
    .mtlb_parity_force      (mtlb_parity_force),
    .mtlb_parity_force_used (mtlb_parity_force_used),
    .mtlb_error             (mtlb_error),
    .wc_parity_disable      (wc_parity_disable),
    .wc_multiple_disable    (wc_multiple_disable),
    .wc_parity_force        (wc_parity_force),
    .wc_parity_force_used   (wc_parity_force_used),
    .wc_error               (wc_error),
    .diag_utlb_index        (diag_utlb_index),
    .diag_utlb_entry        (diag_utlb_entry),
    .diag_mtlb_req          (diag_mtlb_req),
    .diag_mtlb_set          (diag_mtlb_set),
    .diag_mtlb_way          (diag_mtlb_way),
    .diag_mtlb_done         (diag_mtlb_done),
    .diag_mtlb_entry        (diag_mtlb_entry),
    .diag_wc_req            (diag_wc_req),
    .diag_wc_set            (diag_wc_set),
    .diag_wc_way            (diag_wc_way),
    .diag_wc_done           (diag_wc_done),
    .diag_wc_tag            (diag_wc_tag),
    .diag_wc_data           (diag_wc_data),
    .diag_maf_index         (diag_maf_index),
    .diag_maf_busy          (diag_maf_busy),
    .diag_maf_state         (diag_maf_state),
    .diag_maf_vpn           (diag_maf_vpn)
  );

endmodule
