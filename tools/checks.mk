# GATE-LEVEL SIMULATION
# Netlists run in four states from unknown, with the cells' specify blocks off. Arguments: testbench top, source
# files, plusargs and log.
simulate_netlist = poppy sim -nospecify --threads $(THREADS) --top $(1) $(2) $(3) > $(4) 2>&1

# LAYOUT DATA
# Netlist, DEF and clock arrivals of a stage's database, written into the checks' own folder. Arguments: stage and
# output file.
checks_netlist = $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_sim_netlist.tcl RUN_LOG_NAME_STEM=checks_netlist_$(1) \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_NETLIST=$(abspath $(2))
checks_def = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=checks_def_$(1) \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(abspath $(2))
checks_arrivals = $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=checks_arrivals_$(1) \
  ARRIVALS_DB=$(FLOW_RESULTS)/$(1).odb ARRIVALS_FILE=$(abspath $(2))

# RTL SIMULATION
# The bench in four states on RTL, run from its source folder because the file list holds relative paths. Arguments:
# source folder, more files, plusargs and log.
simulate_rtl = cd $(1) && poppy sim --threads $(THREADS) -f tb/files.f $(2) --top dtlb_tb $(3) > $(4) 2>&1
