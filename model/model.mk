MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := dtlb_messages dtlb_mtlb_pipeline

# Each broken variant as model:FAULT value:property that must fail (dots stand for spaces).
MODEL_FAULTS := \
  dtlb_messages:1:stale.translation.after.mt_done \
  dtlb_messages:2:stale.translation.after.mt_done \
  dtlb_messages:3:stale.translation.after.mt_done \
  dtlb_messages:4:no.duplicate.micro-TLB.entry \
  dtlb_messages:5:stale.translation.after.mt_done \
  dtlb_messages:6:requester.and.replay.queue.agree \
  dtlb_messages:7:deadlock \
  dtlb_messages:8:stale.translation.after.mt_done \
  dtlb_mtlb_pipeline:1:filling.walk.for.a.page.that.the.main.TLB.holds \
  dtlb_mtlb_pipeline:2:no.two.copies.in.the.main-TLB.set \
  dtlb_mtlb_pipeline:4:stale.translation.after.mt_done \
  dtlb_mtlb_pipeline:5:every.open.request.is.held.once \
  dtlb_mtlb_pipeline:6:replay.queue.overflow \
  dtlb_mtlb_pipeline:7:stale.translation.after.mt_done \
  dtlb_mtlb_pipeline:8:every.maintenance.operation.completes

.PHONY: model model-faults

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model that finds an error, or runs past the time limit, fails the target.
model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E "^[[:space:]]+[0-9]+ states, " $$log | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "PASS $$name: $$states"; \
	  else \
	    echo "FAIL $$name: exit $$code after $$seconds s, see $$log"; \
	    grep -E "failed|violated|deadlock" $$log | head -3; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Every broken variant must still fail on its own property.
model-faults: | $(MODEL_BUILD)
	@status=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; \
	  rest=$${fault#*:}; \
	  number=$${rest%%:*}; \
	  property=$${rest#*:}; \
	  variant=$(MODEL_BUILD)/$$name-fault$$number; \
	  sed "s/^  FAULT: 0;/  FAULT: $$number;/" model/$$name.m > $$variant.m; \
	  rumur --threads $(MODEL_THREADS) --output $$variant.c $$variant.m > $$variant.rumur.log 2>&1 || { echo "FAIL $$name fault $$number: rumur"; status=1; continue; }; \
	  $(CC) $(MODEL_CFLAGS) -o $$variant.verifier $$variant.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $$variant.verifier > $$variant.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -E "failed|violated|deadlock" $$variant.log | grep -qE "$$property"; then \
	    echo "PASS $$name fault $$number fails: $$(grep -E 'failed|violated|deadlock' $$variant.log | head -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name fault $$number: expected $$property, exit $$code, see $$variant.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
