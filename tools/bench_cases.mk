BENCH_CASES := tests/cases/bench_mutations
BENCH_CASE_DIR := $(BUILD)/bench_cases
BENCH_CASE_SOURCES := -f rtl/ckd_top.f -f sim/models.f $(CURDIR)/model/ckd_ref_pkg.sv \
                      $(CURDIR)/tb/ckd_tb_pkg.sv $(CURDIR)/tb/ckd_tb.sv

.PHONY: bench-mutations

# each patched copy of the RTL must make its bench run fail with the message of its line in expected.txt
bench-mutations:
	@test -s $(BENCH_CASES)/expected.txt || { echo "FAIL  no cases in $(BENCH_CASES)/expected.txt"; exit 1; }; \
	status=0; \
	for patch in $(BENCH_CASES)/*.diff; do \
	  grep -q "^$$(basename $$patch .diff) " $(BENCH_CASES)/expected.txt || \
	    { echo "FAIL  $$patch has no line in expected.txt"; status=1; }; \
	done; \
	while read -r name run message; do \
	  dir=$(BENCH_CASE_DIR)/$$name; \
	  mkdir -p $$dir && cp -r rtl sim $$dir/ || { echo "FAIL  $$name: no copy of rtl/ in $$dir"; status=1; continue; }; \
	  if [ -z "$$message" ] || [ ! -s $(BENCH_CASES)/$$name.diff ]; then \
	    echo "FAIL  $$name: no patch or no expected message"; status=1; continue; fi; \
	  if ! patch -p1 -d $$dir --no-backup-if-mismatch --reject-file=- \
	      < $(BENCH_CASES)/$$name.diff > $$dir/patch.log 2>&1; then \
	    echo "FAIL  $$name: the patch does not apply to rtl/ ($$dir/patch.log)"; status=1; continue; fi; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then \
	    echo "FAIL  $$name: the patch changed nothing"; status=1; continue; fi; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  ( cd $$dir && /usr/bin/time -f "%e s, %M KB" -o run.time \
	      poppy sim $(BENCH_CASE_SOURCES) --top ckd_tb --threads $(THREADS) --cache cache \
	      $$args $(SIM_PERIOD) > run.log 2>&1 ); \
	  if grep -q '^BENCH FAIL$$' $$dir/run.log && grep '^ERROR' $$dir/run.log | grep -qF -- "$$message"; then \
	    echo "pass  $$name  $$run fails with: $$message  ($$(tail -n 1 $$dir/run.time))"; \
	  else \
	    echo "FAIL  $$name  $$run did not fail with: $$message  ($$dir/run.log)"; status=1; \
	  fi; \
	done < $(BENCH_CASES)/expected.txt; \
	exit $$status
