# Data TLB and table walker, final revision at the 1 GHz speed grade, in the base outline
kind = "block"
kit = "asap7"
cells = 104000                    # ceiling: twice the planned 52,000

[limits]
ir_drop_pct = 3.0                 # per rail

[routing]
top_layer = "M7"                  # M8 and M9 carry only the power grid
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0    # main TLB way
macro_mw.fakeram7_128x64 = 2.0    # walk cache tag and data

[timing]
max_delay_ns = 1.0                # register-port crossings and raw resets

# CLOCKS
[[timing.clock]]
name = "clk"                      # core clock, 1 GHz at SS 0.63 V 100 C
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"                  # register port, asynchronous to clk
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"                        # scan shift on every clock port
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "lk*"                      # west lookup requests, after the AGU adders
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rs*"                      # east lookup results and stalls
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "wk*"                      # north descriptor-read port to the L2
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "mt*"                      # north maintenance port
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rg*"                      # south register port, on reg_clk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"                        # clocks, resets and scan pins in functional mode
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"                        # tester timing at 100 MHz, as for the register port
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN OF THE TESTBENCH
[[goal]]
figure = "bench_utlb_xlat_per_cycle"        # both ports hitting the micro-TLB, fill and drain left out
min = 2.0

[[goal]]
figure = "bench_mtlb_lookups_per_cycle"     # main-TLB lookups while requests are always waiting
min = 1.0

[[goal]]
figure = "bench_walks_in_flight"            # most descriptor walks outstanding at once
min = 8

[[goal]]
figure = "bench_max_utlb_hit_latency"       # cycles from VA at the west pins to PA at the east pins
max = 4

[[goal]]
figure = "bench_max_mtlb_hit_latency"       # the same for a main-TLB hit without contention
max = 8

# OUTLINE, FROZEN AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                     # 209.736 x 131.76 um, from 50% utilization of the base netlist
max = 27640
