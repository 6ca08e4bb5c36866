PART_HOLD_CHECK := tests/part_hold/ckd_part_hold_check.sv
PART_HOLD_DIR := $(BUILD)/part_hold
PART_HOLD_CASES := tests/cases/part_hold_rdata_gate tests/cases/part_hold_err_gate

# a run passes as in sim, and only when the partitions' hold check printed nothing
define part_hold_verdict
if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ] && \
   ! grep -q '^BENCH FAIL$$' $$log && ! grep -q 'part hold: ' $$log && [ $$code -eq 0 ]; then \
  echo "pass  $$run  $$seconds s"; \
else \
  grep 'part hold: ' $$log | head -n 5; \
  echo "FAIL  $$run  $$seconds s  ($$log)"; status=1; \
fi
endef

.PHONY: part-hold part-hold-case

part-hold:
	@test -s $(PART_HOLD_CHECK) || { echo "FAIL  no $(PART_HOLD_CHECK)"; exit 1; }
	@mkdir -p $(PART_HOLD_DIR)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(PART_HOLD_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  poppy sim $(SIM_SOURCES) $(PART_HOLD_CHECK) --top ckd_tb --threads $(THREADS) \
	    --cache $(PART_HOLD_DIR)/cache $$args $(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(part_hold_verdict); \
	done; \
	exit $$status

# each case's patched copy of the RTL must fail its run with the hold check's message of its line in expected.txt
part-hold-case:
	@test -s $(PART_HOLD_CHECK) || { echo "FAIL  no $(PART_HOLD_CHECK)"; exit 1; }; \
	status=0; \
	for cases in $(PART_HOLD_CASES); do \
	  test -s $$cases/expected.txt || { echo "FAIL  no cases in $$cases/expected.txt"; status=1; continue; }; \
	  for patch in $$cases/*.diff; do \
	    grep -q "^$$(basename $$patch .diff) " $$cases/expected.txt || \
	      { echo "FAIL  $$patch has no line in expected.txt"; status=1; }; \
	  done; \
	  while read -r name run message; do \
	    dir=$(PART_HOLD_DIR)/cases/$$name; \
	    mkdir -p $$dir && cp -r rtl sim $$dir/ || { echo "FAIL  $$name: no copy of rtl/ in $$dir"; status=1; continue; }; \
	    if [ -z "$$message" ] || [ ! -s $$cases/$$name.diff ]; then \
	      echo "FAIL  $$name: no patch or no expected message"; status=1; continue; fi; \
	    if ! patch -p1 -d $$dir --no-backup-if-mismatch --reject-file=- \
	        < $$cases/$$name.diff > $$dir/patch.log 2>&1; then \
	      echo "FAIL  $$name: the patch does not apply to rtl/ ($$dir/patch.log)"; status=1; continue; fi; \
	    if diff -rq rtl $$dir/rtl > /dev/null && diff -rq sim $$dir/sim > /dev/null; then \
	      echo "FAIL  $$name: the patch changed nothing"; status=1; continue; fi; \
	    args="+$$(echo $$run | sed 's/,/ +/g')"; \
	    ( cd $$dir && /usr/bin/time -f "%e s, %M KB" -o run.time \
	        poppy sim $(BENCH_CASE_SOURCES) $(CURDIR)/$(PART_HOLD_CHECK) --top ckd_tb --threads $(THREADS) \
	        --cache cache $$args $(SIM_PERIOD) < /dev/null > run.log 2>&1; echo $$? > run.code ); \
	    code=$$(cat $$dir/run.code); \
	    if ! grep -qE '^BENCH (PASS|FAIL)$$' $$dir/run.log; then \
	      echo "FAIL  $$name  $$run printed no BENCH line  ($$dir/run.log)"; status=1; \
	    elif [ "$$code" -ne 0 ] && grep 'part hold: ' $$dir/run.log | grep -qF -- "$$message"; then \
	      echo "pass  $$name  $$run fails with: $$message  ($$(grep -c 'part hold: ' $$dir/run.log) lines, $$(tail -n 1 $$dir/run.time))"; \
	    else \
	      echo "FAIL  $$name  $$run did not fail with: $$message  ($$dir/run.log)"; status=1; \
	    fi; \
	  done < $$cases/expected.txt; \
	done; \
	exit $$status
