# REVISION
# REVISION=final builds the final revision in its own folder, from the copy of rtl/ and tb/ that eco/final.patch has
# changed, in the base revision's floorplan. REVISION=1ghz builds the same RTL and bench at the 1 GHz speed grade, in
# the same floorplan. REVISION=eco is the 1 GHz revision with eco/memctl_flush.patch and eco/reset_sweep.patch on
# top, made in metal only on the 1 GHz revision's spare-cell database.
REVISION ?= base
BASE_BUILD_DIR ?= build
ECO_REVISIONS = final 1ghz eco
ifneq ($(filter $(REVISION),$(ECO_REVISIONS)),)
BUILD_DIR = $(BASE_BUILD_DIR)/$(REVISION)
FINAL_SOURCES = $(BUILD_DIR)/src
RTL_FILES = $(sort $(wildcard $(FINAL_SOURCES)/rtl/*.sv))
endif
ifneq ($(filter 1ghz eco,$(REVISION)),)
export CORE_PERIOD = 1000
endif

BUILD_DIR ?= build
UTLB_ENTRIES ?= 20
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR = $(BUILD_DIR)/synth
STAMPS = $(BUILD_DIR)/stamps

# The 1 GHz revision's layout ends with its leakage recovery, the changed revision's with the metal-only change,
# and the others with the final stage.
LAYOUT_AFTER_FINAL = $(if $(filter 1ghz,$(REVISION)),6_vt)$(if $(filter eco,$(REVISION)),9_fix)
LAYOUT_END = $(or $(LAYOUT_AFTER_FINAL),6_final)

include tools/flow.mk

.PHONY: ci base-ci ci-signoff ci-early all synth floorplan global-place place cts global-route route eco final views ci-flow flow-checks check check-bad-input equivalence floorplan-settings FORCE
all: place

# STAGE RUNNER
# A stage runs again only when the content of its inputs, or its settings, differ from those of its last run.
define run_stage
@mkdir -p $(STAMPS)
@hash=$$({ echo '$(4)'; cat $(2); } | sha256sum | cut -c1-64); \
if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(STAMPS)/$(1) && echo "$(1): running" && $(3) && echo "$$hash" > $(STAMPS)/$(1); \
fi
endef

FLOW_SETTINGS = flow/config.mk flow/layer_rc.tcl tools/flow.mk constraints/dtlb_func.sdc
PLAN_SETTINGS = $(FLOW_SETTINGS) flow/floorplan_settings.mk flow/fastroute.tcl
stage_db = $(FLOW_RESULTS)/$(1).odb

# SYNTHESIS
$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p "$$(readlink -f $(BUILD_DIR))" $(SYNTH_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new.$$$$ && { cmp -s $@.new.$$$$ $@ || mv $@.new.$$$$ $@; }; \
	  rm -f $@.new.$$$$

$(STAMPS)/synth: $(SYNTH_DIR)/files.f FORCE
	$(call run_stage,synth,$(RTL_FILES) $(SYNTH_DIR)/files.f constraints/dtlb_func.sdc tools/synth.tcl tools/flow.mk,$(SYNTHESIZE),UTLB_ENTRIES=$(UTLB_ENTRIES) $(TOOL_VERSIONS))

synth: $(STAMPS)/synth

# FLOORPLAN
$(STAMPS)/1_synth: $(STAMPS)/synth FORCE
	$(call run_stage,1_synth,$(SYNTH_DIR)/dtlb.v $(FLOW_SETTINGS),$(FLOW_IMPORT) && $(call flow_step,1_synth),$(TOOL_VERSIONS))

FLOORPLAN_INPUTS = flow/floorplan.tcl

$(STAMPS)/2_1_floorplan: $(STAMPS)/1_synth FORCE
	$(call run_stage,2_1_floorplan,$(call stage_db,1_synth) $(FLOORPLAN_INPUTS) flow/scan_insert.tcl $(PLAN_SETTINGS),$(call flow_step,2_1_floorplan) && $(call flow_def,2_1_floorplan),$(TOOL_VERSIONS))

$(STAMPS)/2_2_floorplan_macro: $(STAMPS)/2_1_floorplan FORCE
	$(call run_stage,2_2_floorplan_macro,$(call stage_db,2_1_floorplan) $(PLAN_SETTINGS),$(call flow_step,2_2_floorplan_macro) && $(call flow_def,2_2_floorplan_macro),$(TOOL_VERSIONS))

$(STAMPS)/2_3_floorplan_tapcell: $(STAMPS)/2_2_floorplan_macro FORCE
	$(call run_stage,2_3_floorplan_tapcell,$(call stage_db,2_2_floorplan_macro) flow/tapcell.tcl $(PLAN_SETTINGS),$(call flow_step,2_3_floorplan_tapcell) && $(call flow_def,2_3_floorplan_tapcell),$(TOOL_VERSIONS))

$(STAMPS)/2_4_floorplan_pdn: $(STAMPS)/2_3_floorplan_tapcell FORCE
	$(call run_stage,2_4_floorplan_pdn,$(call stage_db,2_3_floorplan_tapcell) flow/pdn.tcl $(PLAN_SETTINGS),$(call flow_step,2_4_floorplan_pdn) && $(call flow_step,2_floorplan) && $(call flow_step,2_floorplan.sdc) && $(call flow_def,2_4_floorplan_pdn),$(TOOL_VERSIONS))

floorplan: $(STAMPS)/2_4_floorplan_pdn

# PLACEMENT
$(STAMPS)/3_1_place_gp_skip_io: $(STAMPS)/2_4_floorplan_pdn FORCE
	$(call run_stage,3_1_place_gp_skip_io,$(call stage_db,2_floorplan) $(PLAN_SETTINGS),$(call flow_step,3_1_place_gp_skip_io) && $(call flow_def,3_1_place_gp_skip_io),$(TOOL_VERSIONS))

$(STAMPS)/3_2_place_iop: $(STAMPS)/3_1_place_gp_skip_io FORCE
	$(call run_stage,3_2_place_iop,$(call stage_db,3_1_place_gp_skip_io) $(PLAN_SETTINGS),$(call flow_step,3_2_place_iop) && $(call flow_def,3_2_place_iop),$(TOOL_VERSIONS))

$(STAMPS)/3_3_place_gp: $(STAMPS)/3_2_place_iop FORCE
	$(call run_stage,3_3_place_gp,$(call stage_db,3_2_place_iop) flow/scan_stitch.tcl $(PLAN_SETTINGS),$(call flow_step,3_3_place_gp) && $(call flow_def,3_3_place_gp),$(TOOL_VERSIONS))

$(STAMPS)/3_4_place_resized: $(STAMPS)/3_3_place_gp FORCE
	$(call run_stage,3_4_place_resized,$(call stage_db,3_3_place_gp) $(PLAN_SETTINGS),$(call flow_step,3_4_place_resized) && $(call flow_def,3_4_place_resized),$(TOOL_VERSIONS))

$(STAMPS)/3_5_place_dp: $(STAMPS)/3_4_place_resized FORCE
	$(call run_stage,3_5_place_dp,$(call stage_db,3_4_place_resized) $(PLAN_SETTINGS),$(call flow_step,3_5_place_dp) && $(call flow_step,3_place) && $(call flow_step,3_place.sdc) && $(call flow_def,3_5_place_dp),$(TOOL_VERSIONS))

global-place: $(STAMPS)/3_3_place_gp
place: $(STAMPS)/3_5_place_dp

# CLOCK TREE
CTS_SCRIPTS = flow/cts_detach_macros.tcl flow/cts_repair.tcl flow/clock_report.tcl

$(STAMPS)/4_1_cts: $(STAMPS)/3_5_place_dp FORCE
	$(call run_stage,4_1_cts,$(call stage_db,3_place) $(CTS_SCRIPTS) $(PLAN_SETTINGS),$(call flow_step,4_1_cts) && $(call flow_step,4_cts) && $(call flow_def,4_cts) && $(call flow_clock_report,4_cts),$(TOOL_VERSIONS))

cts: $(STAMPS)/4_1_cts

# ROUTING
# Global routing is judged before detailed routing starts, by the overflow and the slack in reports/global_route.rpt.
$(STAMPS)/5_1_grt: $(STAMPS)/4_1_cts FORCE
	$(call run_stage,5_1_grt,$(call stage_db,4_cts) flow/global_route_report.tcl $(PLAN_SETTINGS),$(call flow_step,5_1_grt),$(TOOL_VERSIONS))

$(STAMPS)/5_2_route: $(STAMPS)/5_1_grt FORCE
	$(call run_stage,5_2_route,$(call stage_db,5_1_grt) $(PLAN_SETTINGS),$(call flow_step,5_2_route),$(TOOL_VERSIONS))

$(STAMPS)/5_3_fillcell: $(STAMPS)/5_2_route FORCE
	$(call run_stage,5_3_fillcell,$(call stage_db,5_2_route) $(PLAN_SETTINGS),$(call flow_step,5_3_fillcell) && $(call flow_step,5_route) && $(call flow_step,5_route.sdc),$(TOOL_VERSIONS))

global-route: $(STAMPS)/5_1_grt
route: $(STAMPS)/5_3_fillcell

# ECO
# Repairs the last setup and hold misses on the routed database, routes the change and fills again. It writes
# 5_route.odb in place of the router's copy, and the final stage starts from it.
$(STAMPS)/5_4_eco: $(STAMPS)/5_3_fillcell FORCE
	$(call run_stage,5_4_eco,$(call stage_db,5_3_fillcell) flow/eco.tcl $(PLAN_SETTINGS),$(call flow_eco),$(TOOL_VERSIONS))

eco: $(STAMPS)/5_4_eco

# FINAL
# The sign-off configuration reads the layout from FINAL_DIR.
FINAL_DIR = $(BUILD_DIR)/flow/final

$(STAMPS)/6_final: $(STAMPS)/5_4_eco FORCE
	$(call run_stage,6_final,$(call stage_db,5_route) flow/gds_pins.py flow/clock_report.tcl $(PLAN_SETTINGS),$(call flow_final) && klayout -b -r flow/gds_pins.py -rd gds=$(FLOW_RESULTS)/6_final.gds && $(call flow_clock_report,6_final) && mkdir -p $(FINAL_DIR) && cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/dtlb.def && cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/dtlb.gds,$(TOOL_VERSIONS))

final: $(STAMPS)/$(LAYOUT_END)

# HAND-OFF VIEWS
# Each corner's timing model and parasitics come from a session that has only that corner loaded. Each mode's
# constraints come from a session of their own too, because constraints once read cannot be cleared.
VIEWS_DIR = $(BUILD_DIR)/views
write_pin_order = python3 scripts/pin_order.py $(FINAL_DIR)/dtlb.def -o $(VIEWS_DIR)/dtlb_pins.tsv

views: $(STAMPS)/$(LAYOUT_END)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	$(call flow_views,slow)
	$(call flow_views,fast)
	$(call flow_constraints,func)
	$(call flow_constraints,shift)
	cp $(FINAL_DIR)/dtlb.gds $(VIEWS_DIR)/dtlb.gds
	$(write_pin_order)
	ls -l $(VIEWS_DIR)

# VIEW CHECKS
# Each view is read back once: the abstract and the pin-order file against the routed DEF, each corner's timing model
# against the netlist timed with that corner's parasitics, and the netlist with each mode's constraints. A timer
# session fails on any warning, such as an object that a constraint does not find.
VIEW_CHECKS_DIR = $(CHECKS_DIR)/views
VIEW_LIBERTY_slow = $(SLOW_LIBERTY) $(MACRO_LIBERTY)
VIEW_LIBERTY_fast = $(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(MACRO_LIBERTY)

# Ports of every interface: west lookup, east result, north walk and maintenance, and south register. Only the final
# revision reads mt_operand[40].
VIEW_PORTS = lk0_valid lk0_va[47] lk1_asid[0] lk1_va[12] rs0_valid rs0_pa[20] rs1_fault rs1_pa[47] \
  wk_rsp_valid wk_rsp_data[0] wk_req_valid wk_req_addr[47] mt_valid mt_operand[0] mt_operand[40] mt_done mt_ready \
  rg_req rg_wdata[31] rg_ack rg_rdata[0]

# The model rounds to 0.01 ps, and the outputs' 5 fF load falls between two points of its tables. An optimistic arc
# may differ by a quarter of the hold uncertainty (ps). A pessimistic one costs the top margin only and may differ by
# up to 10 ps, still far below the 180 ps of a view from the other corner.
VIEW_TOLERANCE = 2
VIEW_PESSIMISM = 10

# Runs a timer session, and fails on an error or on any warning. Arguments: script, log and settings.
define timer_session
( $(3) sta -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
  grep "^Warning\|^Error\|^FAIL" $(2) | head -n 20; \
  if [ $$status -ne 0 ] || grep -q "^Warning\|^Error\|^FAIL" $(2); then echo "FAIL $(1), see $(2)"; exit 1; fi; \
  tail -n 1 $(2) )
endef

view_timing = $(call timer_session,scripts/view_timing.tcl,$(VIEW_CHECKS_DIR)/timing_$(1).log,VIEWS_DIR=$(VIEWS_DIR) \
  VIEW_CORNER=$(1) VIEW_LIBERTY='$(VIEW_LIBERTY_$(1))' VIEW_SDC=constraints/dtlb_func.sdc VIEW_PORTS='$(VIEW_PORTS)' \
  VIEW_ARCS=$(VIEW_CHECKS_DIR)/arcs_$(1).tsv $(if $(VIEW_LEAKAGE),VIEW_LEAKAGE=$(VIEW_CHECKS_DIR)/leakage_$(1).txt)) && \
  python3 scripts/check_view_timing.py --liberty $(VIEWS_DIR)/dtlb_$(1).lib --arcs $(VIEW_CHECKS_DIR)/arcs_$(1).tsv \
  --tolerance $(VIEW_TOLERANCE) --pessimism $(VIEW_PESSIMISM) --results $(VIEW_CHECKS_DIR)/arcs_$(1)_compared.tsv \
  $(if $(VIEW_LEAKAGE),--leakage $(VIEW_CHECKS_DIR)/leakage_$(1).txt)
view_constraints = $(call timer_session,scripts/view_constraints.tcl,$(2),VIEW_LIBERTY='$(VIEW_LIBERTY_slow)' \
  VIEW_NETLIST=$(1) VIEW_SDC=$(3))

.PHONY: views-check views-check-pins views-check-timing views-check-constraints views-check-bad-input
views-check:
	@status=0; for check in pins timing constraints; do $(MAKE) --no-print-directory views-check-$$check || status=1; done; \
	exit $$status

views-check-pins:
	python3 scripts/check_view_pins.py --def $(FINAL_DIR)/dtlb.def --lef $(VIEWS_DIR)/dtlb.lef --pins $(VIEWS_DIR)/dtlb_pins.tsv

views-check-timing:
	@mkdir -p $(VIEW_CHECKS_DIR)
	@status=0; \
	$(call view_timing,slow) || status=1; \
	$(call view_timing,fast) || status=1; \
	exit $$status

views-check-constraints:
	@mkdir -p $(VIEW_CHECKS_DIR)
	@status=0; \
	$(call view_constraints,$(VIEWS_DIR)/dtlb.v,$(VIEW_CHECKS_DIR)/constraints_func.log,$(VIEWS_DIR)/dtlb_func.sdc) || status=1; \
	$(call view_constraints,$(VIEWS_DIR)/dtlb.v,$(VIEW_CHECKS_DIR)/constraints_shift.log,$(VIEWS_DIR)/dtlb_shift.sdc) || status=1; \
	exit $$status

# The checks must reject an abstract with one output on the wrong layer and edge, a pin-order file with a stale
# position, a fast timing model that carries the slow corner's early clock-to-output times (cut from the base
# revision's views, beside the arcs measured on its netlist), constraints that name a port the netlist lacks, and a
# model whose leakage is 14% above the netlist's.
bad_view_constraints = $(call view_constraints,tests/cases/views_bad.v,$(CHECKS_DIR)/bad/views.log,tests/cases/views_bad.sdc)

views-check-bad-input:
	@$(call expect_failure,view_pins,python3 scripts/check_view_pins.py --def tests/cases/compare_base.def \
	  --lef tests/cases/views_bad.lef --pins tests/cases/views_bad_pins.tsv,^FAIL pin rs0_pa\[3\]: on the north edge) && \
	grep -q "^FAIL pin-order file: west 0 lk0_va\[3\]" $(CHECKS_DIR)/bad/view_pins.log || \
	{ echo "view_pins missed the stale pin-order row"; exit 1; }
	@$(call expect_failure,view_timing,python3 scripts/check_view_timing.py --liberty tests/cases/views_bad_fast.lib \
	  --arcs tests/cases/views_bad_fast.tsv --tolerance $(VIEW_TOLERANCE) --pessimism $(VIEW_PESSIMISM),^FAIL rs0_pa\[20\] min rise at 0 ps)
	@$(call expect_failure,view_constraints,$(bad_view_constraints),port 'rst_n' not found)
	@$(call expect_failure,view_leakage,python3 scripts/check_view_timing.py --liberty tests/cases/views_bad_leakage.lib \
	  --arcs tests/cases/views_bad_fast.tsv --tolerance $(VIEW_TOLERANCE) --pessimism $(VIEW_PESSIMISM) \
	  --leakage tests/cases/views_leakage.txt,^FAIL leakage: model 1.2500 mW)

STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco 6_final
.PHONY: $(STAGES)
$(STAGES): %: $(STAMPS)/%

# CHECKS
# CI lays the design out through global placement, holds it to its constraints, floorplan and scan targets, and proves
# the placed netlist equal to the RTL.
CHECK_STAGE ?= 3_3_place_gp

flow-checks: $(STAMPS)/$(CHECK_STAGE)
	$(call flow_checks,$(CHECK_STAGE),func)
	$(call flow_checks,$(CHECK_STAGE),shift)
	$(call flow_log_check,$(wildcard $(FLOW_LOGS)/[123]_*.log))

check: $(STAMPS)/$(CHECK_STAGE)
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/$(CHECK_STAGE).def --settings flow/floorplan_settings.mk \
	  --config flow/config.mk --chains $(FLOW_RESULTS)/scan_chains.txt $(if $(filter 3_5% 3_place,$(CHECK_STAGE)),--legal)

# The floorplan check must reject a layout with a macro turned the wrong way, and one whose register chain ends on
# the first stage of the acknowledge synchronizer.
check-bad-input:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_orientation.def --settings flow/floorplan_settings.mk \
	  --config flow/config.mk --chains tests/cases/floorplan_bad_orientation.chains > $(BUILD_DIR)/check_bad_input.log 2>&1; then \
	  cat $(BUILD_DIR)/check_bad_input.log; echo "check_floorplan.py accepted a bad floorplan"; exit 1; \
	else \
	  cat $(BUILD_DIR)/check_bad_input.log; echo "check_floorplan.py rejected the bad floorplan as it should"; \
	fi
	@if python3 scripts/check_floorplan.py --def tests/cases/scan_ends_on_synchronizer.def --settings flow/floorplan_settings.mk \
	  --config flow/config.mk --chains tests/cases/scan_ends_on_synchronizer.chains > $(BUILD_DIR)/check_bad_chain.log 2>&1; then \
	  cat $(BUILD_DIR)/check_bad_chain.log; echo "check_floorplan.py accepted a chain that ends on a synchronizer stage"; exit 1; \
	elif grep -q "^FAIL chain 7 ends on the synchronizer flop u_reg_port.u_ack_sync.stage1" $(BUILD_DIR)/check_bad_chain.log; then \
	  cat $(BUILD_DIR)/check_bad_chain.log; echo "check_floorplan.py rejected the chain end as it should"; \
	else \
	  cat $(BUILD_DIR)/check_bad_chain.log; echo "check_floorplan.py failed, but not on the chain end"; exit 1; \
	fi

equivalence: $(STAMPS)/$(CHECK_STAGE)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call flow_netlist,$(CHECK_STAGE))
	$(EQUIVALENCE_REFERENCE)
	$(call EQUIVALENCE_CANDIDATE,$(CHECK_STAGE))
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(EQUIVALENCE_JOB)
	$(EQUIVALENCE_CHECK)

ci-flow: flow-checks check check-bad-input equivalence

# OUTLINE
# The outline is derived again at RTL freeze from the base netlist's cell area.
CELL_AREA ?= 6000
floorplan-settings:
	python3 flow/floorplan.py --cell-area $(CELL_AREA) -o flow/floorplan_settings.mk

# CONTINUOUS INTEGRATION
# Sign-off of the sources, the bench, its coverage and mutants, the flow through global placement with its checks, and the early sign-off
# of the placed layout's constraints and taps. The final revision gets all of it. The base revision's RTL and bench are frozen,
# so CI repeats only its lock, design, bench and coverage, and places it for the final revision's floorplan with the placement
# and floorplan checks. Its mutants, equivalence and early sign-off ran at its own sign-off and run again in make signoff.
#
# The parts of CI run side by side as jobs of one make, and each part prints its output when it ends. The final and
# 1 GHz revisions are placed once the base placement exists. Every part pins its threads (SIGNOFF_THREADS,
# EARLY_THREADS and the flow's THREADS) so that runs repeat, and together they keep to about eight busy threads.
SIGNOFF_CONFIG = signoff/dtlb.toml
SIGNOFF_THREADS ?= 4
EARLY_THREADS ?= 2
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_DIR ?= ci
BASE_CI_CHECKS ?= lock,design,bench,coverage
CI_JOBS ?= 7

# The makes inside a part run one step at a time, as they do alone, because the stages of one revision share a folder.
# The job slots are therefore taken out of their flags.
CI_MAKE = MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))' $(MAKE) --no-print-directory

# The patched sources are written before the parts start, because the replay-queue proofs would write them too.
ci: ci-sources
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=recurse final-ci base-ci 1ghz-ci eco-ci queue-proof \
	  queue-proof-bad-input

base-ci: ci-base-place
	$(CI_MAKE) ci-signoff CI_CHECKS=$(BASE_CI_CHECKS)
	$(CI_MAKE) flow-checks check check-bad-input views-check-bad-input vt-swap-check-bad-input spare-check-bad-input \
	  reset-reach-bad-input

.PHONY: ci-base-place
ci-base-place:
	$(CI_MAKE) $(CHECK_STAGE)

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/$(CI_SIGNOFF_DIR)

ci-early: $(STAMPS)/$(CHECK_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/$(CHECK_STAGE).def -j $(EARLY_THREADS) --out $(BUILD_DIR)/signoff/early

# FINAL REVISION
# The final revision runs the same stages in $(BUILD_DIR)/final. Its floorplan (die, rows, macros, pins and channel
# blockages) is read from the base revision's routed DEF, and nothing of it is computed again.
MACRO_MASTERS = fakeram_256x128 fakeram7_128x64
FINAL_MAKE = $(MAKE) --no-print-directory REVISION=final BASE_BUILD_DIR=$(BUILD_DIR)
FINAL_GOALS = synth floorplan global-place place cts global-route route eco views pin-order views-check flow-checks check \
  equivalence ci-flow ci-signoff ci-early signoff-checks scan-sim xsim check-targets compare compare-placed signoff-run picture \
  properties properties-bad-input properties-planted congestion-map timing-classes leakage-report vt-recovery vt-swap-check \
  spares spare-check spare-check-bad-input spares-signoff-run eco-path-report reset-reach reset-reach-layout
.PHONY: sources frozen-floorplan pin-order compare compare-placed compare-bad-input signoff-run final-gds final-ci \
  $(addprefix final-,$(FINAL_GOALS))

ifneq ($(filter $(REVISION),$(ECO_REVISIONS)),)
SOURCE_FILES = $(sort $(shell find rtl tb -type f))
ECO_PATCHES_final = eco/final.patch
ECO_PATCHES_1ghz = eco/final.patch
ECO_PATCHES_eco = eco/final.patch eco/memctl_flush.patch eco/reset_sweep.patch
ECO_PATCHES = $(ECO_PATCHES_$(REVISION))
apply_patches = $(foreach patch,$(ECO_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(FINAL_SOURCES) < $(patch) &&) true

sources: $(STAMPS)/sources

$(STAMPS)/sources: FORCE
	$(call run_stage,sources,$(ECO_PATCHES) $(SOURCE_FILES),rm -rf $(FINAL_SOURCES) && mkdir -p $(FINAL_SOURCES) && \
	  cp -r rtl tb $(FINAL_SOURCES)/ && $(apply_patches),$(SOURCE_FILES))

$(SYNTH_DIR)/files.f: $(STAMPS)/sources

# The floorplan DEF is written again at every run and replaced only when its content differs, so that a change of
# FROZEN_DEF reaches the floorplan stage's hash.
FROZEN_DEF ?= $(BASE_BUILD_DIR)/flow/final/dtlb.def
FROZEN_FLOORPLAN = $(BUILD_DIR)/frozen/floorplan.def

$(FROZEN_FLOORPLAN): FORCE
	@test -f $(FROZEN_DEF) || { echo "no base layout at $(FROZEN_DEF): lay the base revision out first (make final)"; exit 1; }
	@mkdir -p $(@D)
	python3 scripts/def_floorplan.py --def $(FROZEN_DEF) --macros $(MACRO_MASTERS) -o $@.new.$$$$ && \
	  { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@; }

frozen-floorplan: $(FROZEN_FLOORPLAN)

FLOORPLAN_INPUTS = flow/floorplan_frozen.tcl $(FROZEN_FLOORPLAN)
FOOTPRINT_final = flow/floorplan_frozen.tcl
FOOTPRINT_1ghz = flow/floorplan_1ghz.tcl
FOOTPRINT_eco = flow/floorplan_1ghz.tcl
GLOBAL_ROUTE_HOOK_final = flow/global_route_final.tcl
GLOBAL_ROUTE_HOOK_1ghz = flow/global_route_1ghz.tcl
GLOBAL_ROUTE_HOOK_eco = flow/global_route_1ghz.tcl
FLOW += FLOORPLAN_DEF=$(abspath $(FROZEN_FLOORPLAN)) DIE_AREA= CORE_AREA= FOOTPRINT_TCL=$(CURDIR)/$(FOOTPRINT_$(REVISION)) \
  FASTROUTE_TCL=$(CURDIR)/flow/fastroute_final.tcl POST_GLOBAL_ROUTE_TCL=$(CURDIR)/$(GLOBAL_ROUTE_HOOK_$(REVISION))
PLAN_SETTINGS += flow/fastroute_final.tcl flow/global_route_final.tcl $(REVISION_SETTINGS_$(REVISION))

# The 1 GHz revision's own settings.
REVISION_SETTINGS_1ghz = flow/global_route_1ghz.tcl flow/endpoints.tcl flow/floorplan_1ghz.tcl
REVISION_SETTINGS_eco = $(REVISION_SETTINGS_1ghz)
$(STAMPS)/2_1_floorplan: $(FROZEN_FLOORPLAN)

# Sign-off and the own checks read the patched testbench, and the outline's utilization is still that of the base netlist.
SIGNOFF_NAME_final = dtlb-final
SIGNOFF_NAME_1ghz = dtlb-1ghz
SIGNOFF_NAME_eco = dtlb-1ghz-eco
DESIGN_FILE_final = eco/design.json
DESIGN_FILE_1ghz = eco/design_1ghz.json
DESIGN_FILE_eco = eco/design_eco.json
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME_$(REVISION)).toml
SIGNOFF_OUT = --out $(BUILD_DIR)/signoff/$(SIGNOFF_NAME_$(REVISION))
DESIGN_FILE = $(DESIGN_FILE_$(REVISION))
TB_DIR = $(FINAL_SOURCES)/tb
BASE_NETLIST = $(BASE_BUILD_DIR)/synth/dtlb.v

# The DEF comparison joins the own checks.
compare: $(STAMPS)/$(LAYOUT_END)
	python3 scripts/compare_def.py $(FROZEN_DEF) $(FINAL_DIR)/dtlb.def --macros $(MACRO_MASTERS)

compare-placed: $(STAMPS)/$(CHECK_STAGE)
	python3 scripts/compare_def.py $(FROZEN_DEF) $(FLOW_RESULTS)/$(CHECK_STAGE).def --macros $(MACRO_MASTERS)

signoff-checks: compare views-check properties properties-planted
signoff-run: pin-order
else
$(addprefix final-,$(FINAL_GOALS)): final-%:
	$(FINAL_MAKE) sources
	$(FINAL_MAKE) $*

final-gds:
	$(FINAL_MAKE) sources
	$(FINAL_MAKE) final

# The 1 GHz revision has the same goals as the final revision.
GRADE_MAKE = $(MAKE) --no-print-directory REVISION=1ghz BASE_BUILD_DIR=$(BUILD_DIR)
.PHONY: $(addprefix 1ghz-,$(FINAL_GOALS))
$(addprefix 1ghz-,$(FINAL_GOALS)): 1ghz-%:
	$(GRADE_MAKE) sources
	$(GRADE_MAKE) $*

# The changed revision has the same goals. Those that read its layout first bring the 1 GHz revision's spare-cell
# database up to date.
ECO_MAKE = $(MAKE) --no-print-directory REVISION=eco BASE_BUILD_DIR=$(BUILD_DIR)
ECO_LAYOUT_GOALS = final views pin-order views-check signoff-checks scan-sim xsim check-targets compare signoff-run \
  picture leakage-report spare-check equivalence eco-path-report reset-reach-layout
.PHONY: $(addprefix eco-,$(FINAL_GOALS) gds)
$(addprefix eco-,$(FINAL_GOALS) gds): eco-%:
	$(if $(filter $*,$(ECO_LAYOUT_GOALS) gds),$(GRADE_MAKE) sources && $(GRADE_MAKE) spares)
	$(ECO_MAKE) sources
	$(ECO_MAKE) $(patsubst gds,final,$*)

.PHONY: 1ghz-gds
1ghz-gds:
	$(GRADE_MAKE) sources
	$(GRADE_MAKE) final

# CI has placed the base revision but not routed it, so the final revision takes its floorplan from the base's placed
# DEF, and its own placed DEF is compared with that. Routing moves no pin or macro and leaves the outline.
FINAL_CI_MAKE = $(CI_MAKE) REVISION=final BASE_BUILD_DIR=$(BUILD_DIR) FROZEN_DEF=$(FLOW_RESULTS)/$(CHECK_STAGE).def
FINAL_CI_CHECKS ?= lock,design,bench,coverage
.PHONY: ci-sources ci-final-bench ci-final-mutants ci-final-layout

ci-sources:
	$(CI_MAKE) REVISION=final BASE_BUILD_DIR=$(BUILD_DIR) sources
	$(CI_MAKE) REVISION=1ghz BASE_BUILD_DIR=$(BUILD_DIR) sources
	$(CI_MAKE) REVISION=eco BASE_BUILD_DIR=$(BUILD_DIR) sources

# The final revision's RTL and bench are frozen since release 1.0, so its mutants run at its sign-off and in make
# signoff, and CI runs those of the changed revision instead.
final-ci: ci-final-bench ci-final-layout

ci-final-bench: ci-sources
	$(FINAL_CI_MAKE) ci-signoff CI_CHECKS=$(FINAL_CI_CHECKS)
	$(FINAL_CI_MAKE) properties properties-bad-input

# The mutants have a sign-off run of their own beside the bench and coverage. Each of the three checks builds its own
# bench, for about three minutes, and one run with four threads would build them one after the other.
ci-final-mutants: ci-sources
	$(FINAL_CI_MAKE) ci-signoff CI_CHECKS=mutants CI_SIGNOFF_DIR=ci-mutants

ci-final-layout: ci-base-place ci-sources compare-bad-input
	$(FINAL_CI_MAKE) ci-flow
	$(FINAL_CI_MAKE) compare-placed
	$(FINAL_CI_MAKE) ci-early

# The changed revision's bench, coverage and mutants run as the final revision's did, and its synthesized netlist is
# held to the core reset's reach. Its layout is made in metal only on a routed database, which CI does not build.
ECO_CI_MAKE = $(CI_MAKE) REVISION=eco BASE_BUILD_DIR=$(BUILD_DIR)
.PHONY: eco-ci ci-eco-bench ci-eco-mutants
eco-ci: ci-eco-bench ci-eco-mutants

ci-eco-bench: ci-sources
	$(ECO_CI_MAKE) ci-signoff CI_CHECKS=lock,design,bench,coverage
	$(ECO_CI_MAKE) reset-reach

ci-eco-mutants: ci-sources
	$(ECO_CI_MAKE) ci-signoff CI_CHECKS=mutants CI_SIGNOFF_DIR=ci-mutants

# The 1 GHz revision has the final revision's RTL and bench, which final-ci runs. CI holds its own design
# file and lock, places it at 1,000 ps with its floorplan, and runs the early sign-off on that placement.
GRADE_CI_MAKE = $(CI_MAKE) REVISION=1ghz BASE_BUILD_DIR=$(BUILD_DIR) FROZEN_DEF=$(FLOW_RESULTS)/$(CHECK_STAGE).def

.PHONY: 1ghz-ci
1ghz-ci: ci-base-place ci-sources
	$(GRADE_CI_MAKE) ci-signoff CI_CHECKS=lock,design
	$(GRADE_CI_MAKE) ci-flow
	$(GRADE_CI_MAKE) compare-placed
	$(GRADE_CI_MAKE) ci-early
endif

# The pin-order file lists the signal pins of the final layout edge by edge. The views write it too.
pin-order: $(STAMPS)/$(LAYOUT_END)
	@mkdir -p $(VIEWS_DIR)
	$(write_pin_order)

# The comparison must reject a DEF pair in which one pin has moved.
compare-bad-input:
	@mkdir -p $(BUILD_DIR)
	@if python3 scripts/compare_def.py tests/cases/compare_base.def tests/cases/compare_pin_moved.def --macros $(MACRO_MASTERS) \
	  > $(BUILD_DIR)/compare_bad_input.log 2>&1; then \
	  cat $(BUILD_DIR)/compare_bad_input.log; echo "compare_def.py accepted a moved pin"; exit 1; \
	elif grep -q "^DIFFERENT pin lk0_va\[3\]" $(BUILD_DIR)/compare_bad_input.log; then \
	  cat $(BUILD_DIR)/compare_bad_input.log; echo "compare_def.py rejected the moved pin as it should"; \
	else \
	  cat $(BUILD_DIR)/compare_bad_input.log; echo "compare_def.py failed, but not on the moved pin"; exit 1; \
	fi

-include model/model.mk
include formal/formal.mk
include scripts/checks.mk
include scripts/vt_swap.mk
include tools/leakage.mk
include tools/spares.mk

# LEAKAGE RECOVERY
# The 1 GHz revision's routed database goes through one more stage, which swaps cells to slower flavours of the same
# footprint where the slack allows it, and merges the GDS again. 6_final stays as the router left it, and the final
# folder, views and checks read the database after the stage. The setup target (ps at SS) is the specification's
# 20 ps guard plus 5 ps for the flow's own extraction, which read 1.6 ps more slack than the sign-off at the worst
# endpoint after a first recovery to 20 ps. The hold target holds at FF in both modes. The final folder is written
# again only where its content differs, because the sign-off and the checks may be reading it.
VT_SETUP_TARGET ?= 25
VT_HOLD_TARGET ?= 0
VT_CHUNK ?= 1000
VT_SWAP_LIMIT ?= 1000000
VT_SETTINGS = $(VT_SETUP_TARGET) $(VT_HOLD_TARGET) $(VT_CHUNK) $(VT_SWAP_LIMIT)

$(STAMPS)/6_vt: $(STAMPS)/6_final FORCE
	$(call run_stage,6_vt,$(call stage_db,6_final) flow/vt_recovery.tcl flow/gds_pins.py tools/leakage.mk $(PLAN_SETTINGS),$(call flow_vt_recovery,6_vt) && $(call flow_vt_gds,6_vt,vt) && klayout -b -r flow/gds_pins.py -rd gds=$(FLOW_RESULTS)/6_vt.gds,$(TOOL_VERSIONS) $(VT_SETTINGS))
	@mkdir -p $(FINAL_DIR)
	@for kind in def gds; do \
	  cmp -s $(FLOW_RESULTS)/6_vt.$$kind $(FINAL_DIR)/dtlb.$$kind || cp $(FLOW_RESULTS)/6_vt.$$kind $(FINAL_DIR)/dtlb.$$kind; \
	done

.PHONY: vt-recovery vt-swap-check leakage-report
vt-recovery: $(STAMPS)/6_vt

# Only cell masters may differ between the routed DEF and the DEF after the stage, each within its footprint.
vt-swap-check: $(STAMPS)/6_vt
	@mkdir -p $(CHECKS_DIR)
	$(call check_vt_swap,$(FLOW_RESULTS)/6_final.def,$(FLOW_RESULTS)/6_vt.def,$(CHECKS_DIR)/vt_swap.json)

# SPARE CELLS
# Spare clusters go into free sites of the 1 GHz revision's recovered database, which is then the base-layer
# database of later metal-only changes. One cluster stands for each part of about 1,700 logic cells, so that the
# spares come to about 1% of the cells. The recovered database and the final folder stay as they are, and the
# spare-cell layout is copied to a folder of its own.
SPARES_CLUSTERS ?= 36
SPARES_HALO ?= 2
SPARES_SETUP_TARGET ?= $(VT_SETUP_TARGET)
SPARES_DIR = $(BUILD_DIR)/flow/spares

$(STAMPS)/7_spares: $(STAMPS)/6_vt FORCE
	$(call run_stage,7_spares,$(call stage_db,6_vt) flow/spares.tcl flow/gds_pins.py tools/spares.mk $(PLAN_SETTINGS),$(call flow_spares,7_spares) && $(call flow_vt_gds,7_spares,spares) && klayout -b -r flow/gds_pins.py -rd gds=$(FLOW_RESULTS)/7_spares.gds,$(TOOL_VERSIONS) $(SPARES_CLUSTERS) $(SPARES_HALO) $(SPARES_SETUP_TARGET))
	@mkdir -p $(SPARES_DIR)
	@for kind in def gds; do \
	  cmp -s $(FLOW_RESULTS)/7_spares.$$kind $(SPARES_DIR)/dtlb.$$kind || cp $(FLOW_RESULTS)/7_spares.$$kind $(SPARES_DIR)/dtlb.$$kind; \
	done

.PHONY: spares spares-signoff-run
spares: $(STAMPS)/7_spares

spares-signoff-run: spares
	signoff run signoff/dtlb-1ghz-spares.toml -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/dtlb-1ghz-spares \
	  > $(BUILD_DIR)/signoff-spares.log 2>&1; echo $$? > $(BUILD_DIR)/signoff-spares.status
	tail -n 60 $(BUILD_DIR)/signoff-spares.log
	$(MAKE) --no-print-directory spare-check; checks=$$?; \
	test "$$(cat $(BUILD_DIR)/signoff-spares.status)" = 0 && test $$checks = 0

# SPARE CHECK
# Every unused spare has its inputs on a tie cell or, for a flop's clock, on a leaf of the core clock, and no output
# on a net. No spare lies in a placement blockage or within the macro halo. The table gives the count of each kind,
# placed, used and left, and how far the farthest register is from the nearest spare of the kind that is left.
SPARE_LEFS = $(PICTURE_LEFS)
check_spares = python3 scripts/check_spares.py --def $(1) --lef $(SPARE_LEFS) --halo $(SPARES_HALO) $(if $(2),--json $(2))

.PHONY: spare-check spare-check-bad-input
spare-check:
	@mkdir -p $(CHECKS_DIR)
	$(call check_spares,$(if $(filter eco,$(REVISION)),$(FINAL_DIR)/dtlb.def,$(SPARES_DIR)/dtlb.def --unused),$(CHECKS_DIR)/spares.json)

# The check must reject a spare whose output drives a net, one with an input left open, one on a net that no tie
# cell drives, and one in a crossing box.
spare-check-bad-input:
	@$(call expect_failure,spares,$(call check_spares,tests/cases/spares_bad.def --unused),^FAIL spare_0_1_NAND2x1/B: unconnected input) && \
	for fault in "spare_0_2_INVx2: inside the placement blockage" "spare_0_3_AND2x2/A: input on n1" "spare_0_4_BUFx4/Y: output drives n2"; do \
	  grep -q "^FAIL $$fault" $(CHECKS_DIR)/bad/spares.log || { echo "the spare check missed: $$fault"; exit 1; }; \
	done

# METAL-ONLY CHANGE
# The changed revision is made on the spare-cell database by rewiring spares and existing nets, and only the nets
# that it touched are routed again. The address decodes that it reads are found by their function first.
SPARES_DB = $(abspath $(BASE_BUILD_DIR))/1ghz/flow/results/asap7/dtlb/base/7_spares
ECO_SI_MARGIN ?= 40
ECO_ADDRESS = 'u_reg_port\.access_addr\[\d\]\$$_DFFE_PP_'

$(STAMPS)/8_eco: FORCE
	@test -f $(SPARES_DB).odb || { echo "no spare-cell database at $(SPARES_DB).odb: make 1ghz-spares first"; exit 1; }
	$(call run_stage,8_eco,$(SPARES_DB).odb $(SPARES_DB).spef $(SPARES_DB).v flow/eco_flush.tcl scripts/eco_decodes.py flow/gds_pins.py tools/spares.mk $(PLAN_SETTINGS),mkdir -p $(FLOW_RESULTS) && python3 scripts/eco_decodes.py --netlist $(SPARES_DB).v --liberty $(VT_SLOW_LIBERTY) --address $(ECO_ADDRESS) -o $(FLOW_RESULTS)/8_eco.decodes.tsv && $(call flow_eco_change,8_eco) && $(call flow_vt_gds,8_eco,eco) && klayout -b -r flow/gds_pins.py -rd gds=$(FLOW_RESULTS)/8_eco.gds && cp $(dir $(SPARES_DB))scan_chains.txt $(FLOW_RESULTS)/scan_chains.txt,$(TOOL_VERSIONS) $(UTLB_ENTRIES) $(ECO_SI_MARGIN))

# The second change, on the database of the first, takes the core reset out of the register port's access
# qualifier and joins it again for the registers that synthesis let rely on it, ties off the parity error in the
# walk-cache sweep match, and lets the core reset clear the flush register. The gates that it rewires are found by
# their function first.
$(STAMPS)/9_fix: $(STAMPS)/8_eco FORCE
	$(call run_stage,9_fix,$(FLOW_RESULTS)/8_eco.odb $(FLOW_RESULTS)/8_eco.spef $(FLOW_RESULTS)/8_eco.v flow/eco_fixes.tcl scripts/eco_fix_points.py scripts/check_reset_reach.py flow/gds_pins.py tools/spares.mk $(PLAN_SETTINGS),python3 scripts/eco_fix_points.py --netlist $(FLOW_RESULTS)/8_eco.v --liberty $(VT_SLOW_LIBERTY) -o $(FLOW_RESULTS)/9_fix.points.tsv && $(call flow_eco_fixes,9_fix) && $(call flow_vt_gds,9_fix,fix) && klayout -b -r flow/gds_pins.py -rd gds=$(FLOW_RESULTS)/9_fix.gds,$(TOOL_VERSIONS))
	@mkdir -p $(FINAL_DIR)
	@for kind in def gds; do \
	  cmp -s $(FLOW_RESULTS)/9_fix.$$kind $(FINAL_DIR)/dtlb.$$kind || cp $(FLOW_RESULTS)/9_fix.$$kind $(FINAL_DIR)/dtlb.$$kind; \
	done

# CHANGED PATHS
# Setup and hold slack at SS, TT and FF of the nets that the metal-only changes touched, in one table, on the layout
# after both.
ECO_PATHS_DIR = $(BUILD_DIR)/eco_paths

.PHONY: eco-path-report
eco-path-report: $(STAMPS)/$(LAYOUT_END)
	rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	{ cat $(FLOW_RESULTS)/8_eco.nets.tsv; tail -n +2 $(FLOW_RESULTS)/9_fix.nets.tsv; } > $(ECO_PATHS_DIR)/nets.tsv
	@for corner in SS TT FF; do \
	  $(MAKE) --no-print-directory eco-path-corner ECO_PATHS_CORNER=$$corner > $(ECO_PATHS_DIR)/$$corner.log 2>&1 || \
	    { tail -n 20 $(ECO_PATHS_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/eco_path_table.py --nets $(ECO_PATHS_DIR)/nets.tsv \
	  $(foreach corner,SS TT FF,$(corner)=$(ECO_PATHS_DIR)/$(corner).tsv) | tee $(ECO_PATHS_DIR)/paths.txt

.PHONY: eco-path-corner
eco-path-corner:
	$(call flow_eco_paths,$(ECO_PATHS_CORNER),$(abspath $(ECO_PATHS_DIR))/$(ECO_PATHS_CORNER).tsv)

ifeq ($(REVISION),1ghz)
VIEW_LEAKAGE = 1
VIEW_LIBERTY_slow = $(VT_SLOW_LIBERTY) $(MACRO_LIBERTY)
VIEW_LIBERTY_fast = $(call vt_liberty,FF) $(MACRO_LIBERTY)
signoff-checks: vt-swap-check
endif
ifeq ($(REVISION),eco)
VIEW_LEAKAGE = 1
VIEW_LIBERTY_slow = $(VT_SLOW_LIBERTY) $(MACRO_LIBERTY)
VIEW_LIBERTY_fast = $(call vt_liberty,FF) $(MACRO_LIBERTY)
signoff-checks: spare-check reset-reach reset-reach-layout
# The layout is made in metal only and needs no synthesis, but the sign-off holds it to the changed RTL synthesized
# again (files.synth), so the layout goal synthesizes it too.
final: $(STAMPS)/synth
endif

# LEAKAGE REPORT
# Leakage of a stage's database at each corner, one corner a session, by flavour and unit, with the workload power of
# a sign-off run and the cells' setup slack where they are given.
LEAKAGE_STAGE ?= $(LAYOUT_END)
LEAKAGE_DIR = $(BUILD_DIR)/leakage/$(LEAKAGE_STAGE)
LEAKAGE_WORKLOAD ?=
LEAKAGE_SLACK ?=

leakage-report: $(STAMPS)/$(LEAKAGE_STAGE)
	rm -rf $(LEAKAGE_DIR) && mkdir -p $(LEAKAGE_DIR)
	@for corner in SS TT FF; do \
	  $(MAKE) --no-print-directory leakage-corner LEAKAGE_CORNER=$$corner > $(LEAKAGE_DIR)/$$corner.log 2>&1 || \
	    { tail -n 20 $(LEAKAGE_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/leakage_summary.py --report $(foreach corner,SS TT FF,$(corner)=$(LEAKAGE_DIR)/$(corner).txt) \
	  --cells $(LEAKAGE_DIR)/SS.cells.tsv --netlist $(LEAKAGE_DIR)/SS.v --liberty $(LEAKAGE_LIBERTY_TT) \
	  $(if $(LEAKAGE_SLACK),--slack $(LEAKAGE_SLACK)) $(if $(LEAKAGE_WORKLOAD),--workload $(LEAKAGE_WORKLOAD)) \
	  --json $(LEAKAGE_DIR)/leakage.json | tee $(LEAKAGE_DIR)/leakage.txt

.PHONY: leakage-corner
leakage-corner:
	$(call flow_leakage,$(LEAKAGE_STAGE),$(LEAKAGE_CORNER),$(abspath $(LEAKAGE_DIR))/$(LEAKAGE_CORNER).txt)

# TIMING CLASSES
# The setup endpoints of a stage below ENDPOINTS_SLACK (ps), with parasitics estimated from placement, sorted into
# the classes of the timing plan. The global-route hook of the 1 GHz revision writes the same list with global-route parasitics.
ENDPOINTS_STAGE ?= 4_cts
ENDPOINTS_SLACK ?= 0

.PHONY: timing-classes
timing-classes:
	$(call flow_endpoints,$(ENDPOINTS_STAGE),$(ENDPOINTS_SLACK)) > $(FLOW_LOGS)/endpoints_$(ENDPOINTS_STAGE).out 2>&1
	python3 scripts/timing_classes.py $(FLOW_REPORTS)/endpoints_$(ENDPOINTS_STAGE).tsv

# CONGESTION MAP
# The routing stage's first global-route pass, run again on the clock-tree database with the same settings, and its
# overflowed edges drawn over the floorplan by layer.
MAP_DIR = $(BUILD_DIR)/congestion

.PHONY: congestion-map
congestion-map: $(STAMPS)/4_1_cts
	rm -rf $(MAP_DIR) && mkdir -p $(MAP_DIR)
	$(flow_route_map) > $(MAP_DIR)/route.log 2>&1
	python3 scripts/congestion_map.py --def $(FLOW_RESULTS)/4_cts.def \
	  --lef $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) --report $(MAP_DIR)/congestion.rpt \
	  --segments $(MAP_DIR)/segments.txt -o $(MAP_DIR)/congestion_map.png

# PICTURE
# doc/layout.png is generated from the final layout by this target and committed with it.
PICTURE_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
layout_picture = python3 scripts/layout_picture.py --def $(1) --lef $(PICTURE_LEFS) -o $(2) --width $(3) \
  > $(BUILD_DIR)/picture.log 2>&1

.PHONY: picture
picture: $(STAMPS)/$(LAYOUT_END)
	$(call layout_picture,$(FINAL_DIR)/dtlb.def,doc/layout.png,800)

# SIGN-OFF
# Rebuilds the layouts to GDS and the views from this checkout, then runs the sign-off command and the own checks.
# The own checks run even when the sign-off fails, so that every miss is seen; the target fails if either did.
# The layouts are built first, one after the other: the base revision's, because the final and 1 GHz revisions
# start from its routed DEF, then theirs, the spare cells and the change on them. Each takes minutes; the sign-offs
# take an hour or more each, and up to SIGNOFF_LANES of them run at a time, the longest first: the changed
# revision, the spare-cell database, the 1 GHz revision, then the final and base revisions. A sign-off holds 10 to
# 17 GiB while it runs, so three at a time fit a machine of 47 GiB.
SIGNOFF_LANES ?= 3
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory final-gds
	$(MAKE) --no-print-directory eco-gds
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_LANES) --output-sync=recurse eco-signoff-run 1ghz-spares-signoff-run \
	  1ghz-signoff-run final-signoff-run signoff-run

signoff-run: views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OUT) > $(BUILD_DIR)/signoff.log 2>&1; echo $$? > $(BUILD_DIR)/signoff.status
	tail -n 60 $(BUILD_DIR)/signoff.log
	$(MAKE) --no-print-directory -k signoff-checks; checks=$$?; \
	test "$$(cat $(BUILD_DIR)/signoff.status)" = 0 && test $$checks = 0

FORCE:
