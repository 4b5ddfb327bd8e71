# THRESHOLD-VOLTAGE RECOVERY
# The stage and every later reader of its database load the RVT cells beside the LVT and SLVT ones. The stages before
# it keep their own libraries, so that their databases do not change.
VT_FLAVOURS = LVT SLVT RVT
VT_FLOW = $(FLOW) ASAP7_USE_VT='$(VT_FLAVOURS)'
flow_vt_recovery = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vt_recovery.tcl RUN_LOG_NAME_STEM=6_vt_recovery \
  VT_INPUT_DB=$(FLOW_RESULTS)/6_final.odb VT_OUTPUT=$(FLOW_RESULTS)/$(1) VT_SETUP_TARGET=$(VT_SETUP_TARGET) \
  VT_HOLD_TARGET=$(VT_HOLD_TARGET) VT_CHUNK=$(VT_CHUNK) VT_SWAP_LIMIT=$(VT_SWAP_LIMIT)

# The GDS of the recovered layout is merged in a flow variant of its own, from the stage's DEF, with the RVT cells'
# layouts beside the others. Arguments: stage and variant.
flow_vt_gds = mkdir -p $(FLOW_WORK)/results/asap7/dtlb/$(2) $(FLOW_WORK)/logs/asap7/dtlb/$(2) && \
  cp $(FLOW_RESULTS)/$(1).def $(FLOW_WORK)/results/asap7/dtlb/$(2)/6_final.def && \
  $(VT_FLOW) FLOW_VARIANT=$(2) do-gds && \
  cp $(FLOW_WORK)/results/asap7/dtlb/$(2)/6_final.gds $(FLOW_RESULTS)/$(1).gds

# LEAKAGE REPORT
# Each corner's Liberty, RVT included. The kit has two fast RVT files of the simple cells, and the flow reads the older.
vt_liberty = $(filter-out %_250407.lib.gz,$(foreach vt,$(VT_FLAVOURS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
VT_SLOW_LIBERTY = $(call vt_liberty,SS)
LEAKAGE_LIBERTY_SS = $(call vt_liberty,SS) $(MACRO_LIBERTY)
LEAKAGE_LIBERTY_TT = $(call vt_liberty,TT) $(MACRO_LIBERTY)
LEAKAGE_LIBERTY_FF = $(call vt_liberty,FF) $(MACRO_LIBERTY)
flow_leakage = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/leakage_report.tcl RUN_LOG_NAME_STEM=leakage_$(1)_$(2) \
  LEAKAGE_DB=$(FLOW_RESULTS)/$(1).odb LEAKAGE_LIBERTY='$(LEAKAGE_LIBERTY_$(2))' LEAKAGE_OUTPUT=$(3)

# The 1 GHz revision's views and checks read the database after the recovery, with the RVT cells' Liberty.
ifeq ($(REVISION),1ghz)
flow_views = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DB=$(FLOW_RESULTS)/6_vt.odb VIEWS_LEAKAGE=1
flow_constraints = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=views_sdc_$(1) \
  CORNERS=slow VIEW_MODE=$(1) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DB=$(FLOW_RESULTS)/6_vt.odb
checks_netlist = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_sim_netlist.tcl RUN_LOG_NAME_STEM=checks_netlist_$(1) \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_NETLIST=$(abspath $(2))
checks_def = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=checks_def_$(1) \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(abspath $(2))
checks_arrivals = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=checks_arrivals_$(1) \
  ARRIVALS_DB=$(FLOW_RESULTS)/$(1).odb ARRIVALS_FILE=$(abspath $(2))
EQUIVALENCE_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(VT_SLOW_LIBERTY) $(MACRO_LIBERTY),'$(lib)')))
endif
