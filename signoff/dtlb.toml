include = "signoff/dtlb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dtlb.v"
def = "build/flow/final/dtlb.def"
gds = "build/flow/final/dtlb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dtlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtlb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["mt_operand[36]", "mt_operand[37]", "mt_operand[38]", "mt_operand[39]", "mt_operand[40]", "mt_operand[41]",
         "mt_operand[42]", "mt_operand[43]", "mt_operand[44]", "mt_operand[45]", "mt_operand[46]", "mt_operand[47]"]
reason = "range fields of the TLBI operand (BaseADDR bit 48, TTL, NUM, SCALE, TG); the base revision invalidates the whole VMID for a range code"

[[allow]]
what = "unread_input"
names = ["wk_rsp_data[5]", "wk_rsp_data[48]", "wk_rsp_data[49]", "wk_rsp_data[50]", "wk_rsp_data[51]", "wk_rsp_data[52]",
         "wk_rsp_data[53]", "wk_rsp_data[54]", "wk_rsp_data[55]", "wk_rsp_data[56]", "wk_rsp_data[57]", "wk_rsp_data[58]",
         "wk_rsp_data[59]", "wk_rsp_data[60]", "wk_rsp_data[61]", "wk_rsp_data[62]", "wk_rsp_data[63]"]
reason = "descriptor bits that the block does not use: NS (bit 5), and bits 48 to 63 (contiguous, PXN, XN, software and reserved bits)"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset pin, asserted asynchronously into its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "register-port reset pin, asserted asynchronously into its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack", "u_reg_port.request_forward"]
reason = "register-port request into clk and acknowledge into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "access held stable in reg_clk from the request's rise, loaded into clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.rg_rdata"]
reason = "read data held stable in clk while the acknowledge is high, loaded into reg_clk on the synchronized acknowledge"
