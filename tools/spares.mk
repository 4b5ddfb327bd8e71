# SPARE CELLS
# Spare clusters are placed into the recovered database and their tie-offs routed, with the recovery's libraries.
flow_spares = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=7_spares \
  SPARES_INPUT_DB=$(FLOW_RESULTS)/6_vt.odb SPARES_OUTPUT=$(FLOW_RESULTS)/$(1) SPARES_CLUSTERS=$(SPARES_CLUSTERS) \
  SPARES_HALO=$(SPARES_HALO) SPARES_SETUP_TARGET=$(SPARES_SETUP_TARGET)

# METAL-ONLY CHANGE
# The change is made on the spare-cell database with the same libraries. Argument: stage.
flow_eco_change = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_flush.tcl RUN_LOG_NAME_STEM=$(1) \
  ECO_INPUT_DB=$(SPARES_DB).odb ECO_INPUT_SPEF=$(SPARES_DB).spef ECO_OUTPUT=$(FLOW_RESULTS)/$(1) ECO_DECODES=$(FLOW_RESULTS)/$(1).decodes.tsv \
  UTLB_ENTRIES=$(UTLB_ENTRIES) ECO_SI_MARGIN=$(ECO_SI_MARGIN)

# The second change is made on the database of the first. Argument: stage.
flow_eco_fixes = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_fixes.tcl RUN_LOG_NAME_STEM=$(1) \
  ECO_INPUT_DB=$(FLOW_RESULTS)/8_eco.odb ECO_INPUT_SPEF=$(FLOW_RESULTS)/8_eco.spef ECO_OUTPUT=$(FLOW_RESULTS)/$(1) \
  ECO_POINTS=$(FLOW_RESULTS)/$(1).points.tsv

# The changed revision's views and checks read the database after the last change.
ifeq ($(REVISION),eco)
flow_views = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DB=$(FLOW_RESULTS)/$(LAYOUT_END).odb VIEWS_LEAKAGE=1
flow_constraints = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=views_sdc_$(1) \
  CORNERS=slow VIEW_MODE=$(1) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DB=$(FLOW_RESULTS)/$(LAYOUT_END).odb
checks_netlist = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_sim_netlist.tcl RUN_LOG_NAME_STEM=checks_netlist_$(1) \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_NETLIST=$(abspath $(2))
checks_def = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=checks_def_$(1) \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(abspath $(2))
checks_arrivals = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=checks_arrivals_$(1) \
  ARRIVALS_DB=$(FLOW_RESULTS)/$(1).odb ARRIVALS_FILE=$(abspath $(2))
flow_netlist = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_$(1) \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_NETLIST=$(FLOW_RESULTS)/$(1).v
EQUIVALENCE_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(VT_SLOW_LIBERTY) $(MACRO_LIBERTY),'$(lib)')))
endif

# Slack of the nets that the change touched, one corner a session. Arguments: corner and output file.
flow_eco_paths = $(VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths_$(1) \
  PATHS_DB=$(FLOW_RESULTS)/$(LAYOUT_END).odb PATHS_SPEF=$(FLOW_RESULTS)/$(LAYOUT_END).spef PATHS_NETS=$(abspath $(ECO_PATHS_DIR))/nets.tsv \
  PATHS_LIBERTY='$(LEAKAGE_LIBERTY_$(1))' PATHS_OUTPUT=$(2)
