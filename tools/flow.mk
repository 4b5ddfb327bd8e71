THREADS = 4
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SLOW_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR)/files.f constraints/dtlb_func.sdc $(SYNTH_DIR) $(UTLB_ENTRIES)

# LAYOUT
# The stock flow scripts run on laypnr. The netlist and its constraints are handed to the flow's first step by copy.
FLOW_WORK = $(abspath $(BUILD_DIR))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dtlb/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/dtlb/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/dtlb/base
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
# The tree builder balances gated branches by itself, and spends skew on data paths unless -max_skew bounds it.
FLOW_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -no_inverters -max_skew 20
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  SYNTH_NETLIST=$(abspath $(SYNTH_DIR))/dtlb.v DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  CTS_ARGS='$(FLOW_CTS_ARGS)'
FLOW_IMPORT = mkdir -p $(FLOW_RESULTS) && cp $(SYNTH_DIR)/dtlb.v $(FLOW_RESULTS)/1_2_yosys.v && cp constraints/dtlb_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
flow_step = $(FLOW) do-$(1)
flow_def = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=def_$(1) STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_RESULTS)/$(1).def
flow_netlist = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_$(1) STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_NETLIST=$(FLOW_RESULTS)/$(1).v
flow_clock_report = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(1)_slow REPORT_STAGE=$(1) CORNERS=slow && \
  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(1)_fast REPORT_STAGE=$(1) CORNERS=fast
flow_eco = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
flow_final = $(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(FLOW) do-gds
flow_views = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR))
flow_route_map = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/global_route_map.tcl RUN_LOG_NAME_STEM=route_map \
  MAP_DIR=$(abspath $(MAP_DIR))
flow_constraints = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=views_sdc_$(1) CORNERS=slow \
  VIEW_MODE=$(1) VIEWS_DIR=$(abspath $(VIEWS_DIR))
flow_checks = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/placement_checks.tcl RUN_LOG_NAME_STEM=checks_$(1)_$(2) CHECK_STAGE=$(1) CHECK_MODE=$(2)

# Messages in the flow's logs that the placement checks must not miss.
FLOW_LOG_FAULTS = tools/flow_log_faults.txt
flow_log_check = python3 tools/check_logs.py $(FLOW_LOG_FAULTS) $(1)

# EQUIVALENCE
# The reference is the RTL without the scan outputs, and the candidate is a copy of the stage's netlist without them.
# scan_en is held low, and with two clocks the glitch and crossing rule is off.
EQUIVALENCE_DIR = $(realpath $(BUILD_DIR))/equivalence
EQUIVALENCE_REFERENCE = gatesyn ref --top dtlb -G UTLB_ENTRIES=$(UTLB_ENTRIES) $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) \
  --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/reference.v -f $(SYNTH_DIR)/files.f
EQUIVALENCE_CANDIDATE = python3 tools/remove_ports.py scan_out $(FLOW_RESULTS)/$(1).v $(EQUIVALENCE_DIR)/in/candidate.v
comma = ,
empty =
space = $(empty) $(empty)
EQUIVALENCE_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),'$(lib)')))
EQUIVALENCE_JOB = sed -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|" tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
EQUIVALENCE_CHECK = cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml

# Tool versions join the content hashes of the stages, so a new tool reruns them.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1) $(shell laypnr -version 2>&1 | head -n 1)

# Failing endpoints of a stage's database, for the timing classes.
flow_endpoints = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/endpoints_stage.tcl RUN_LOG_NAME_STEM=endpoints_$(1) ENDPOINTS_STAGE=$(1) \
  ENDPOINTS_SLACK=$(2)
