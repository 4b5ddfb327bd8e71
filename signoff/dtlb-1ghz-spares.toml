include = "signoff/dtlb-1ghz.limits.toml"
design = "eco/design_1ghz.json"

# After the leakage recovery most paths lie within 40 ps of the clock, and the single-threaded timing audit of the
# functional mode ran past the default hour.
patience = 2

[files]
synth = "build/1ghz/synth/dtlb.v"
def = "build/1ghz/flow/spares/dtlb.def"
gds = "build/1ghz/flow/spares/dtlb.gds"

# FROZEN PLACEMENT
[frozen]
start = "build/1ghz/flow/final/dtlb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spare cells are added to the released 1 GHz layout in free sites, where fill gives way to them, and no other cell moves"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dtlb_func.sdc"]
vars = { CORE_PERIOD = "1000" }          # ps, the 1 GHz speed grade

[[mode]]
name = "shift"
sdc = ["constraints/dtlb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/1ghz/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/1ghz/src/tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["mt_operand[37]", "mt_operand[38]"]
reason = "TTL field of the range TLBI operand, a level hint that the range match does not need because it covers every level"

[[allow]]
what = "unread_input"
names = ["wk_rsp_data[5]", "wk_rsp_data[48]", "wk_rsp_data[49]", "wk_rsp_data[50]", "wk_rsp_data[51]", "wk_rsp_data[52]",
         "wk_rsp_data[53]", "wk_rsp_data[54]", "wk_rsp_data[55]", "wk_rsp_data[56]", "wk_rsp_data[57]", "wk_rsp_data[58]",
         "wk_rsp_data[59]", "wk_rsp_data[60]", "wk_rsp_data[63]"]
reason = "descriptor bits that the block does not use: NS (bit 5), and bits 48 to 60 and 63 (contiguous, PXN, XN, software and reserved bits)"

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
