include tools/checks.mk

.PHONY: signoff-checks signoff-checks-bad-input scan-sim scan-sim-bad-input xsim xsim-bad-input check-targets check-targets-bad-input

CHECKS_DIR = $(BUILD_DIR)/checks
TB_DIR ?= tb
DESIGN_FILE ?= design.json

# LAYOUT STAGE
# The checks take the latest stage database there is, unless LAYOUT_STAGE names one.
LAYOUT_STAGES = 3_place 4_cts 5_route 6_final $(LAYOUT_AFTER_FINAL)
TREE_STAGES = 4_cts 5_route 6_final $(LAYOUT_AFTER_FINAL)
LAYOUT_STAGE ?= $(or $(lastword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(FLOW_RESULTS)/$(stage).odb),$(stage)))),none)

$(FLOW_RESULTS)/none.odb:
	@echo "no stage database in $(FLOW_RESULTS): lay the design out first (make place or later)"; exit 1

$(CHECKS_DIR)/%.v: $(FLOW_RESULTS)/%.odb scripts/write_sim_netlist.tcl
	@mkdir -p $(@D)
	$(call checks_netlist,$*,$@) > $(CHECKS_DIR)/$*.netlist.log 2>&1 || { cat $(CHECKS_DIR)/$*.netlist.log; exit 1; }

$(CHECKS_DIR)/%.def: $(FLOW_RESULTS)/%.odb
	@mkdir -p $(@D)
	$(call checks_def,$*,$@) > $(CHECKS_DIR)/$*.def.log 2>&1 || { cat $(CHECKS_DIR)/$*.def.log; exit 1; }

$(CHECKS_DIR)/%.arrivals: $(FLOW_RESULTS)/%.odb scripts/clock_arrivals.tcl
	@mkdir -p $(@D)
	$(call checks_arrivals,$*,$@) > $(CHECKS_DIR)/$*.arrivals.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/$*.arrivals.log; exit 1; }

# CELL MODELS
# The kit's RVT models, under their own names and renamed for the LVT and SLVT cells, and the project's own clock gate
# and SRAM models.
CELL_MODEL_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MODELS = $(wildcard $(TB_DIR)/models/*.sv)
CELL_MODELS = $(CHECKS_DIR)/models/asap7_cells.v $(OWN_MODELS)

$(CHECKS_DIR)/models/asap7_cells.v: scripts/cell_models.py $(OWN_MODELS)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(CELL_MODEL_KIT) --own $(OWN_MODELS) -o $@

# SCAN SHIFT
# Shifts random bits through every chain of the netlist and holds each chain's length and inversion to the stitch
# record. Arguments: netlist, chain record and output folder.
SCAN_NETLIST ?= $(CHECKS_DIR)/$(LAYOUT_STAGE).v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

define scan_shift
rm -rf $(3) && mkdir -p $(3) && \
cycles=$$(python3 scripts/check_scan_shift.py --chains $(2) --cycles) && \
$(call simulate_netlist,scan_shift_tb,$(TB_DIR)/scan_shift_tb.sv $(CELL_MODELS) $(1),+cycles=$$cycles +trace=$(abspath $(3))/trace.txt,$(3)/simulation.log) && \
python3 scripts/check_scan_shift.py --chains $(2) --trace $(3)/trace.txt --results $(3)/chains.json
endef

scan-sim: $(CELL_MODELS) $(SCAN_NETLIST)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(CHECKS_DIR)/scan) || { echo "scan shift failed, see $(CHECKS_DIR)/scan"; exit 1; }

# The check must reject a netlist whose chains 2 and 5 cross over.
scan-sim-bad-input: $(CELL_MODELS)
	@$(call expect_failure,scan_shift,$(call scan_shift,tests/cases/scan_swapped_flops.v,tests/cases/scan_swapped_flops.chains,$(CHECKS_DIR)/bad/scan),^FAIL chain 5: scan_out\[5\] follows scan_in\[2\] through 2 flops)

# FOUR-STATE RESET
# Runs the netlist from unknown through a reset of both domains, then of each alone, and fails on any control output
# that is unknown from a few cycles after the first reset on.
XSIM_NETLIST ?= $(CHECKS_DIR)/$(LAYOUT_STAGE).v

define reset_x
rm -rf $(2) && mkdir -p $(2) && \
{ $(call simulate_netlist,reset_x_tb,$(TB_DIR)/reset_x_tb.sv $(CELL_MODELS) $(1),,$(2)/simulation.log); status=$$?; \
  grep "^reset_x\|^UNKNOWN" $(2)/simulation.log; \
  [ $$status -eq 0 ] && grep -q "^reset_x: PASS" $(2)/simulation.log; }
endef

xsim: $(CELL_MODELS) $(XSIM_NETLIST)
	@$(call reset_x,$(XSIM_NETLIST),$(CHECKS_DIR)/xsim) || { echo "four-state reset run failed, see $(CHECKS_DIR)/xsim/simulation.log"; exit 1; }

# The check must reject a netlist whose mt_done flop has no reset.
xsim-bad-input: $(CELL_MODELS)
	@$(call expect_failure,reset_x,$(call reset_x,tests/cases/reset_x_unreset_flop.v,$(CHECKS_DIR)/bad/xsim),^UNKNOWN mt_done)

# TARGETS
# Outline, utilization and Vt mix from the layout, and, once there is a clock tree, the clock arrivals at the port
# registers.
TARGETS_DEF ?= $(CHECKS_DIR)/$(LAYOUT_STAGE).def
TARGETS_ARRIVALS ?= $(if $(filter $(LAYOUT_STAGE),$(TREE_STAGES)),$(CHECKS_DIR)/$(LAYOUT_STAGE).arrivals)
BASE_NETLIST ?= $(SYNTH_DIR)/dtlb.v

define check_targets
python3 scripts/check_targets.py --def $(1) --settings flow/floorplan_settings.mk --base-netlist $(2) --design $(DESIGN_FILE) \
  $(if $(3),--arrivals $(3)) --results $(4)
endef

check-targets: $(TARGETS_DEF) $(TARGETS_ARRIVALS)
	@$(call check_targets,$(TARGETS_DEF),$(BASE_NETLIST),$(TARGETS_ARRIVALS),$(CHECKS_DIR)/targets.json)

# The check must reject a layout turned north-south with half its cells SLVT, sized from a base netlist of the
# macros alone, whose clock reaches one output register 70 ps late.
check-targets-bad-input:
	@$(call expect_failure,check_targets,$(call check_targets,tests/cases/targets_bad.def,tests/cases/targets_bad_base.v,tests/cases/targets_bad.arrivals,$(CHECKS_DIR)/bad/targets.json),^MISS dtlb-aspect) && \
	for key in dtlb-outline dtlb-utilization dtlb-slvt-share dtlb-port-skew; do \
	  grep -q "^MISS $$key" $(CHECKS_DIR)/bad/check_targets.log || { echo "the targets check missed the bad $$key"; exit 1; }; \
	done

# EXPECTED FAILURES
# Runs a check on a bad input, and passes only if the check fails with the expected line in its output. Arguments:
# name, command and a pattern of that line.
define expect_failure
mkdir -p $(CHECKS_DIR)/bad; \
if ( $(2) ) > $(CHECKS_DIR)/bad/$(1).log 2>&1; then \
  cat $(CHECKS_DIR)/bad/$(1).log; echo "$(1) accepted a bad input"; exit 1; \
elif grep -q "$(3)" $(CHECKS_DIR)/bad/$(1).log; then \
  grep "^FAIL\|^MISS\|^UNKNOWN" $(CHECKS_DIR)/bad/$(1).log; echo "$(1) rejected the bad input as it should"; \
else \
  cat $(CHECKS_DIR)/bad/$(1).log; echo "$(1) failed on the bad input, but not for the planted fault"; exit 1; \
fi
endef

# BOUND PROPERTIES
# The final revision's bench runs again on its RTL with tb/dtlb_properties.sv bound into the modules. Every run must
# pass with no assertion failing. Each planted fault in tests/planted/ must then make some run fail with its own line:
# the conditions that mutant survivors change, which the properties hold never to arise, and the faults that the
# directed tests were written against. Arguments: source folder and output folder.
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')
PROPERTY_SOURCES ?= $(FINAL_SOURCES)

define bench_properties
rm -rf $(2) && mkdir -p $(2) && status=0 && \
for run in $(BENCH_RUNS); do \
  if ( $(call simulate_rtl,$(1),tb/dtlb_properties.sv,+test=$$run,$(abspath $(2))/$$run.log) ) && \
    grep -q "^BENCH PASS$$" $(2)/$$run.log; then echo "PASS $$run"; \
  else echo "FAIL $$run"; grep -m 3 "ERROR" $(2)/$$run.log; status=1; fi; \
done; \
test $$status = 0
endef

# Planted fault and the line that it must bring, dots for spaces.
PLANTED_FAULTS = \
  m8_early_lookup:walk.allocated.while.the.sequencer.waits.for.the.sweeps \
  m27_faulted_fill:main-TLB.fill.written.from.a.faulted.walk \
  m31_refill_ns:refill.against.a.pass \
  queue_threshold:replay-queue.entry.7.in.use \
  m96_no_overwrite:main-TLB.lookup.hit.ways \
  m100_compare_read:walk-cache.macro.enabled.in.the.compare.cycle \
  m109_wait_not_live:descriptor.request.waiting.with.every.walk.context.free \
  window_not_applied:no-fill.window \
  drained_no_stall_seen:first.stall.cycle \
  done_without_no_fill:descriptor.reads.of.walks.from.before.the.operation.outstanding \
  f1_sweep_wait:with.nothing.in.flight.and.fell.in.cycle

define planted_fault
rm -rf $(CHECKS_DIR)/planted/$(1) && mkdir -p $(CHECKS_DIR)/planted/$(1) && \
cp -r $(PROPERTY_SOURCES)/rtl $(PROPERTY_SOURCES)/tb $(CHECKS_DIR)/planted/$(1)/ && \
patch -p1 -s --no-backup-if-mismatch -d $(CHECKS_DIR)/planted/$(1) < tests/planted/$(1).patch && \
$(call expect_failure,planted_$(1),$(call bench_properties,$(abspath $(CHECKS_DIR)/planted/$(1)),$(CHECKS_DIR)/planted/$(1)/runs),$(2))
endef

.PHONY: properties properties-bad-input properties-planted
properties:
	@$(call bench_properties,$(abspath $(PROPERTY_SOURCES)),$(CHECKS_DIR)/properties) || { echo "bound properties failed, see $(CHECKS_DIR)/properties"; exit 1; }

properties-bad-input:
	@$(call planted_fault,queue_threshold,replay-queue.entry.7.in.use)

properties-planted:
	@status=0; \
	for fault in $(PLANTED_FAULTS); do \
	  name=$${fault%%:*}; line=$${fault#*:}; \
	  $(MAKE) --no-print-directory planted-fault PLANTED=$$name PLANTED_LINE=$$line || status=1; \
	done; \
	exit $$status

.PHONY: planted-fault
planted-fault:
	@$(call planted_fault,$(PLANTED),$(PLANTED_LINE))

# CORE RESET REACH
# The core reset asserts asynchronously, so it may reach the data or enable pin of a register only where it clears
# that register. The changed revision is held to this on its synthesized netlist and on its layout. The base
# revision's netlist, whose register port qualified its accesses with the reset, must fail on the read data.
check_reset_reach = python3 scripts/check_reset_reach.py --netlist $(1) --liberty $(VT_SLOW_LIBERTY)

.PHONY: reset-reach reset-reach-layout reset-reach-bad-input
reset-reach: $(STAMPS)/synth
	@mkdir -p $(CHECKS_DIR)
	@$(call check_reset_reach,$(SYNTH_DIR)/dtlb.v) > $(CHECKS_DIR)/reset_reach.log 2>&1; status=$$?; \
	  tail -n 20 $(CHECKS_DIR)/reset_reach.log; exit $$status

reset-reach-layout: $(STAMPS)/$(LAYOUT_END)
	@mkdir -p $(CHECKS_DIR)
	@$(call check_reset_reach,$(FLOW_RESULTS)/$(LAYOUT_END).v) > $(CHECKS_DIR)/reset_reach_layout.log 2>&1; status=$$?; \
	  tail -n 20 $(CHECKS_DIR)/reset_reach_layout.log; exit $$status

reset-reach-bad-input:
	@$(call expect_failure,reset_reach,$(call check_reset_reach,$(BASE_BUILD_DIR)/synth/dtlb.v),^FAIL u_reg_port.core_rdata\[0\])

signoff-checks: scan-sim xsim check-targets
signoff-checks-bad-input: scan-sim-bad-input xsim-bad-input check-targets-bad-input
