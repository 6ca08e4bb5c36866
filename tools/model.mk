MODEL_DIR = $(BUILD)/model
MODEL_LIMIT = 300
MODEL_NAMES = ckd_retry_messages ckd_retry_pipeline

# known-bad variants: model, value of FAULT, and a word of the error its run must end with
MODEL_FAULTS = \
	ckd_retry_messages:1:ahead \
	ckd_retry_messages:2:deadlock \
	ckd_retry_messages:3:deadlock \
	ckd_retry_messages:4:expect \
	ckd_retry_messages:5:own \
	ckd_retry_messages:6:ahead \
	ckd_retry_pipeline:1:released \
	ckd_retry_pipeline:2:overflow \
	ckd_retry_pipeline:3:order \
	ckd_retry_pipeline:4:drain \
	ckd_retry_pipeline:5:overwritten \
	ckd_retry_pipeline:6:head

.PHONY: model model-tool model-faults

model: model-tool
	mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  echo "rumur and cc for $$name"; \
	  rumur --threads $(THREADS) --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 4 $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "MODEL FAIL $$name (exit $$status, see $(MODEL_DIR)/$$name.log)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $$name"; \
	done
	$(MAKE) --no-print-directory model-faults

# each variant must end in its counterexample, which shows that the check can fail
model-faults: model-tool
	mkdir -p $(MODEL_DIR)/faults
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; value=$${rest%%:*}; word=$${rest#*:}; \
	  variant=$(MODEL_DIR)/faults/$${name}_$$value; \
	  sed 's/^  FAULT : 0;/  FAULT : '$$value';/' model/murphi/$$name.m > $$variant.m; \
	  grep -q "^  FAULT : $$value;" $$variant.m || exit 1; \
	  rumur --threads $(THREADS) --output $$variant.c $$variant.m || exit 1; \
	  cc -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! sed -n '/error trace for the error/,+2p' $$variant.log | grep -q "$$word"; then \
	    echo "MODEL FAIL $${name} FAULT $$value gave no counterexample of kind '$$word' (exit $$status)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $${name} with FAULT $$value ends in the expected counterexample:"; \
	  sed -n '/error trace for the error/,+2p' $$variant.log | tail -n 1; \
	done

model-tool:
	command -v rumur > /dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
