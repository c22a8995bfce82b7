# L1 model runs, outside CI

MODEL_L1 ?= $(BUILD)/model_l1
MODEL_L1_RULE ?= 0
MODEL_L1_FAILURE := liveness property "every requesting end in L1" violated

# The verifier must report the hang. A verifier that passes, stops on
# anything else or cannot run fails the target.
.PHONY: model-l1-before
model-l1-before:
	@mkdir -p $(MODEL_L1)
	@echo "== model link_l1 with L1_RULE $(MODEL_L1_RULE)"
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@sed 's/^  L1_RULE: [0-9]*;$$/  L1_RULE: $(MODEL_L1_RULE);/' model/link_l1.m > $(MODEL_L1)/link_l1_before.m
	@grep -qx '  L1_RULE: $(MODEL_L1_RULE);' $(MODEL_L1)/link_l1_before.m \
	    || { echo "model: no L1_RULE constant in model/link_l1.m"; exit 1; }
	@rumur --quiet --threads 4 --output $(MODEL_L1)/link_l1_before.c $(MODEL_L1)/link_l1_before.m
	@cc -O2 -mcx16 -o $(MODEL_L1)/link_l1_before $(MODEL_L1)/link_l1_before.c -lpthread
	@status=0; \
	timeout 420 $(MODEL_L1)/link_l1_before > $(MODEL_L1)/link_l1_before.log 2>&1 || status=$$?; \
	grep -E 'violated|Assertion failed|deadlock|states,|No error found' $(MODEL_L1)/link_l1_before.log | sed 's/^[[:space:]]*//'; \
	if [ $$status -eq 1 ] && grep -qF '$(MODEL_L1_FAILURE)' $(MODEL_L1)/link_l1_before.log; then \
	    echo "model-l1-before: PASS, the verifier reports the hang (trace in $(MODEL_L1)/link_l1_before.log)"; \
	else \
	    echo "model-l1-before: FAIL, verifier exit status $$status without the hang"; exit 1; \
	fi

# The run with the replay timer stopped must end with no error, and the
# verifier must have reached its liveness proof. A verifier that stops on
# an error, times out or cannot run fails the target.
MODEL_L1_STOPPED_RULE ?= 1
.PHONY: model-l1-stopped
model-l1-stopped:
	@mkdir -p $(MODEL_L1)
	@echo "== model link_l1 with the replay timer stopped and L1_RULE $(MODEL_L1_STOPPED_RULE)"
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@sed -e 's/^  L1_RULE: [0-9]*;$$/  L1_RULE: $(MODEL_L1_STOPPED_RULE);/' \
	    -e 's/^  TIMER_STOPPED: [a-z]*;$$/  TIMER_STOPPED: true;/' model/link_l1.m > $(MODEL_L1)/link_l1_stopped.m
	@grep -qx '  L1_RULE: $(MODEL_L1_STOPPED_RULE);' $(MODEL_L1)/link_l1_stopped.m \
	    || { echo "model: no L1_RULE constant in model/link_l1.m"; exit 1; }
	@grep -qx '  TIMER_STOPPED: true;' $(MODEL_L1)/link_l1_stopped.m \
	    || { echo "model: no TIMER_STOPPED constant in model/link_l1.m"; exit 1; }
	@grep -q '^liveness "every requesting end in L1"' $(MODEL_L1)/link_l1_stopped.m \
	    || { echo "model: no L1 liveness property in model/link_l1.m"; exit 1; }
	@rumur --quiet --threads 4 --output $(MODEL_L1)/link_l1_stopped.c $(MODEL_L1)/link_l1_stopped.m
	@cc -O2 -mcx16 -o $(MODEL_L1)/link_l1_stopped $(MODEL_L1)/link_l1_stopped.c -lpthread
	@status=0; \
	timeout 420 $(MODEL_L1)/link_l1_stopped > $(MODEL_L1)/link_l1_stopped.log 2>&1 || status=$$?; \
	grep -E 'violated|Assertion failed|deadlock|states,|No error found' $(MODEL_L1)/link_l1_stopped.log | sed 's/^[[:space:]]*//'; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_L1)/link_l1_stopped.log \
	    && grep -q 'trying to prove remaining liveness constraints' $(MODEL_L1)/link_l1_stopped.log; then \
	    echo "model-l1-stopped: PASS, no error and liveness proved"; \
	else \
	    echo "model-l1-stopped: FAIL, verifier exit status $$status (log in $(MODEL_L1)/link_l1_stopped.log)"; exit 1; \
	fi
