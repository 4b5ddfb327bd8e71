# REPLAY-QUEUE PROOF
# k-induction on one lookup port and its replay queue, read from the 1 GHz revision's sources. The entries' key,
# result and walk-index registers are left free in every cycle, and the clock gates are open.
QUEUE_PROOF_MAKE = $(MAKE) --no-print-directory REVISION=1ghz BASE_BUILD_DIR=$(BASE_BUILD_DIR)
QUEUE_PROOF_SOURCES = $(BASE_BUILD_DIR)/1ghz/src/rtl
QUEUE_PROOF_RTL = dtlb_pkg.sv dtlb_clock_gate.sv dtlb_replay_queue.sv dtlb_port.sv
QUEUE_PROOF_HARNESS = formal/replay_queue.sby formal/replay_queue_top.sv formal/replay_queue_checks.sv formal/clock_gate_open.sv
QUEUE_PROOF_DIR = $(BASE_BUILD_DIR)/formal/replay_queue
QUEUE_PROOF_THREADS = 4

# Runs the prove and cover tasks on a copy of the RTL with the given patches applied, and passes only if both pass.
# Arguments: folder and patches.
define queue_proof
rm -rf $(1) && mkdir -p $(1)/rtl && \
cp $(addprefix $(QUEUE_PROOF_SOURCES)/,$(QUEUE_PROOF_RTL)) $(1)/rtl/ && \
$(foreach patch,$(2),patch -p1 -s --no-backup-if-mismatch -d $(1) < $(patch) &&) \
cp $(QUEUE_PROOF_HARNESS) $(1)/ && \
{ ( cd $(1) && sby -f -j $(QUEUE_PROOF_THREADS) replay_queue.sby prove cover > sby.log 2>&1 ); \
  status=0; \
  for task in prove cover; do \
    log=$(1)/replay_queue_$$task/logfile.txt; \
    verdict=$$(cut -d ' ' -f 1 $(1)/replay_queue_$$task/status 2>/dev/null); \
    if [ "$$verdict" = PASS ]; then \
      echo "PASS $$task"; \
      grep -h "successful proof\|reached cover" $$log | sed 's/^.*summary: */  /'; \
    else \
      status=1; \
      reason=$$(grep -h -m 1 "failed assertion\|unreached cover\|ERROR" $$log 2>/dev/null | sed 's/^.*summary: *//'); \
      echo "FAIL $$task: $${reason:-no result, see $(1)/sby.log}"; \
    fi; \
  done; \
  test $$status = 0; }
endef

.PHONY: queue-proof queue-proof-bad-input

queue-proof:
	@$(QUEUE_PROOF_MAKE) sources
	@$(call queue_proof,$(QUEUE_PROOF_DIR),formal/free_entry_registers.patch) || \
	  { echo "replay-queue proof failed, see $(QUEUE_PROOF_DIR)"; exit 1; }

# The proof must fail with the stall threshold at three free entries, where an allocation finds one entry free.
QUEUE_PROOF_BAD_PATCHES = formal/free_entry_registers.patch tests/cases/queue_threshold_three.patch

queue-proof-bad-input:
	@$(QUEUE_PROOF_MAKE) sources
	@$(call expect_failure,queue_proof,$(call queue_proof,$(CHECKS_DIR)/bad/queue_proof,$(QUEUE_PROOF_BAD_PATCHES)),^FAIL prove: failed assertion .*allocation_two_free)
