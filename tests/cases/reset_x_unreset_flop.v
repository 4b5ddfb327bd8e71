// Gate-level dtlb in which the mt_done flop has lost its reset, so it stays unknown after every reset.
module dtlb (clk, rst_n, reg_clk, reg_rst_n,
    lk0_valid, lk0_va, lk0_asid, lk0_vmid, lk0_ns, lk0_type, lk0_tag,
    lk1_valid, lk1_va, lk1_asid, lk1_vmid, lk1_ns, lk1_type, lk1_tag,
    rs0_valid, rs0_tag, rs0_pa, rs0_attr, rs0_fault, rs0_fault_code, rs0_replay, rs0_stall,
    rs1_valid, rs1_tag, rs1_pa, rs1_attr, rs1_fault, rs1_fault_code, rs1_replay, rs1_stall,
    wk_req_valid, wk_req_ready, wk_req_addr, wk_req_id, wk_req_ns,
    wk_rsp_valid, wk_rsp_ready, wk_rsp_id, wk_rsp_data, wk_rsp_err,
    mt_valid, mt_ready, mt_op, mt_operand, mt_vmid, mt_ns, mt_done,
    rg_req, rg_we, rg_addr, rg_wdata, rg_ack, rg_rdata,
    scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input lk0_valid;
  input [47:0] lk0_va;
  input [15:0] lk0_asid;
  input [15:0] lk0_vmid;
  input lk0_ns;
  input [1:0] lk0_type;
  input [5:0] lk0_tag;
  input lk1_valid;
  input [47:0] lk1_va;
  input [15:0] lk1_asid;
  input [15:0] lk1_vmid;
  input lk1_ns;
  input [1:0] lk1_type;
  input [5:0] lk1_tag;
  output rs0_valid;
  output [5:0] rs0_tag;
  output [47:0] rs0_pa;
  output [9:0] rs0_attr;
  output rs0_fault;
  output [6:0] rs0_fault_code;
  output rs0_replay;
  output rs0_stall;
  output rs1_valid;
  output [5:0] rs1_tag;
  output [47:0] rs1_pa;
  output [9:0] rs1_attr;
  output rs1_fault;
  output [6:0] rs1_fault_code;
  output rs1_replay;
  output rs1_stall;
  output wk_req_valid;
  input wk_req_ready;
  output [47:0] wk_req_addr;
  output [2:0] wk_req_id;
  output wk_req_ns;
  input wk_rsp_valid;
  output wk_rsp_ready;
  input [2:0] wk_rsp_id;
  input [63:0] wk_rsp_data;
  input wk_rsp_err;
  input mt_valid;
  output mt_ready;
  input [3:0] mt_op;
  input [63:0] mt_operand;
  input [15:0] mt_vmid;
  input mt_ns;
  output mt_done;
  input rg_req;
  input rg_we;
  input [7:0] rg_addr;
  input [31:0] rg_wdata;
  output rg_ack;
  output [31:0] rg_rdata;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire zero;
  wire ready_next;
  wire ready_qn;
  wire done_qn;

  TIELOx1_ASAP7_75t_L tie (.L(zero));

  // mt_ready comes from a flop with a synchronous reset
  AND2x2_ASAP7_75t_L ready_reset (.A(rst_n), .B(ready_qn), .Y(ready_next));
  SDFHx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(ready_next), .SE(scan_en), .SI(scan_in[0]), .QN(ready_qn));
  INVx1_ASAP7_75t_L ready_out (.A(ready_qn), .Y(mt_ready));

  // mt_done toggles from a flop whose reset gate is missing
  SDFHx1_ASAP7_75t_L done_reg (.CLK(clk), .D(done_qn), .SE(scan_en), .SI(scan_in[1]), .QN(done_qn));
  INVx1_ASAP7_75t_L done_out (.A(done_qn), .Y(mt_done));

  assign rs0_valid = zero;
  assign rs0_tag = {6{zero}};
  assign rs0_pa = {48{zero}};
  assign rs0_attr = {10{zero}};
  assign rs0_fault = zero;
  assign rs0_fault_code = {7{zero}};
  assign rs0_replay = zero;
  assign rs0_stall = zero;
  assign rs1_valid = zero;
  assign rs1_tag = {6{zero}};
  assign rs1_pa = {48{zero}};
  assign rs1_attr = {10{zero}};
  assign rs1_fault = zero;
  assign rs1_fault_code = {7{zero}};
  assign rs1_replay = zero;
  assign rs1_stall = zero;
  assign wk_req_valid = zero;
  assign wk_req_addr = {48{zero}};
  assign wk_req_id = {3{zero}};
  assign wk_req_ns = zero;
  assign wk_rsp_ready = zero;
  assign rg_ack = zero;
  assign rg_rdata = {32{zero}};
  assign scan_out = {8{zero}};
endmodule
