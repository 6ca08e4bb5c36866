CDC_RESET_BENCH := tests/cdc_reset/ckd_cdc_reset_tb.sv
CDC_RESET_DIR := $(BUILD)/cdc_reset
CDC_RESET_CASES := tests/cases/cdc_reset_acknowledge

.PHONY: cdc-reset cdc-reset-case

# the directed run of the top passes when it printed its summary and CDC RESET PASS, no error and exited 0
cdc-reset:
	@test -s $(CDC_RESET_BENCH) || { echo "FAIL  no $(CDC_RESET_BENCH)"; exit 1; }
	@mkdir -p $(CDC_RESET_DIR)
	@log=$(CDC_RESET_DIR)/run.log; \
	start=$$(date +%s.%N); \
	poppy sim -f rtl/ckd_top.f -f sim/models.f $(CDC_RESET_BENCH) --top ckd_cdc_reset_tb --threads $(THREADS) \
	  --cache $(CDC_RESET_DIR)/cache > $$log 2>&1; code=$$?; \
	seconds=$$(printf "%.1f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	if [ $$code -eq 0 ] && grep -q '^SUMMARY trials=' $$log && [ "$$(tail -n 1 $$log)" = "CDC RESET PASS" ] && \
	   ! grep -q 'cdc reset: ' $$log; then \
	  echo "pass  cdc-reset  $$(grep '^SUMMARY' $$log)  $$seconds s"; \
	else \
	  grep 'cdc reset: ' $$log | head -n 5; \
	  echo "FAIL  cdc-reset  $$seconds s  ($$log)"; exit 1; \
	fi

# each case's patched copy of the RTL must fail the directed run with the message of its line in expected.txt
cdc-reset-case:
	@test -s $(CDC_RESET_BENCH) || { echo "FAIL  no $(CDC_RESET_BENCH)"; exit 1; }; \
	status=0; \
	for cases in $(CDC_RESET_CASES); do \
	  test -s $$cases/expected.txt || { echo "FAIL  no cases in $$cases/expected.txt"; status=1; continue; }; \
	  for patch in $$cases/*.diff; do \
	    grep -q "^$$(basename $$patch .diff) " $$cases/expected.txt || \
	      { echo "FAIL  $$patch has no line in expected.txt"; status=1; }; \
	  done; \
	  while read -r name message; do \
	    dir=$(CDC_RESET_DIR)/cases/$$name; \
	    rm -rf $$dir; \
	    mkdir -p $$dir && cp -r rtl sim $$dir/ || { echo "FAIL  $$name: no copy of rtl/ in $$dir"; status=1; continue; }; \
	    if [ -z "$$message" ] || [ ! -s $$cases/$$name.diff ]; then \
	      echo "FAIL  $$name: no patch or no expected message"; status=1; continue; fi; \
	    if ! patch -p1 -d $$dir --no-backup-if-mismatch --reject-file=- \
	        < $$cases/$$name.diff > $$dir/patch.log 2>&1; then \
	      echo "FAIL  $$name: the patch does not apply to rtl/ ($$dir/patch.log)"; status=1; continue; fi; \
	    if diff -rq rtl $$dir/rtl > /dev/null; then \
	      echo "FAIL  $$name: the patch changed nothing"; status=1; continue; fi; \
	    ( cd $$dir && poppy sim -f rtl/ckd_top.f -f sim/models.f $(CURDIR)/$(CDC_RESET_BENCH) \
	        --top ckd_cdc_reset_tb --threads $(THREADS) --cache cache < /dev/null > run.log 2>&1; echo $$? > run.code ); \
	    code=$$(cat $$dir/run.code); \
	    if ! grep -q '^SUMMARY trials=' $$dir/run.log; then \
	      echo "FAIL  $$name printed no SUMMARY line  ($$dir/run.log)"; status=1; \
	    elif [ "$$code" -ne 0 ] && [ "$$(tail -n 1 $$dir/run.log)" = "CDC RESET FAIL" ] && \
	         grep 'cdc reset: ' $$dir/run.log | grep -qF -- "$$message"; then \
	      echo "pass  $$name fails with: $$message  ($$(grep -c 'cdc reset: ' $$dir/run.log) lines; $$(grep '^SUMMARY' $$dir/run.log))"; \
	    else \
	      echo "FAIL  $$name did not fail with: $$message  ($$dir/run.log)"; status=1; \
	    fi; \
	  done < $$cases/expected.txt; \
	done; \
	exit $$status
