SIM_DIR := $(BUILD)/sim
SIM_SOURCES := -f rtl/ckd_top.f -f sim/models.f model/ckd_ref_pkg.sv tb/ckd_tb_pkg.sv tb/ckd_tb.sv
SIM_DEPENDS := $(shell cat rtl/ckd_top.f rtl/ckd_part.f sim/models.f 2>/dev/null | grep '\.sv$$') \
               model/ckd_ref_pkg.sv tb/ckd_tb_pkg.sv tb/ckd_tb.sv
SIM_PERIOD := +period_ns=1.111

# one word a run, its plusargs joined by commas
SIM_RUNS := test=workload test=retry test=core_reset test=apb_reset test=framing test=marks \
            test=test_mode test=write_hazard test=random,seed=1 test=random,seed=2 test=leak \
            test=saturation

# a run passes when its last BENCH line is BENCH PASS and none is BENCH FAIL
define sim_verdict
if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ] && \
   ! grep -q '^BENCH FAIL$$' $$log && [ $$code -eq 0 ]; then \
  echo "pass  $$run  $$seconds s"; \
else \
  echo "FAIL  $$run  $$seconds s  ($$log)"; status=1; \
fi
endef

.PHONY: sim sim-verilator fourstate

sim:
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/poppy/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  poppy sim $(SIM_SOURCES) --top ckd_tb --threads $(THREADS) --cache $(SIM_DIR)/poppy/cache \
	    $$args $(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(sim_verdict); \
	done; \
	exit $$status

$(SIM_DIR)/verilator/ckd_tb: $(SIM_DEPENDS)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module ckd_tb -Mdir $(SIM_DIR)/verilator \
	  -o ckd_tb $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 || \
	  { tail -n 40 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/ckd_tb
	@status=0; total=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/verilator/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/ckd_tb $$args $(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(sim_verdict); \
	done; \
	echo "total $$total s"; \
	grep -h '^FIGURE' $(SIM_DIR)/verilator/*.log; \
	exit $$status

# the check fails when any control output is unknown after reset and the clear
FOURSTATE_BENCH ?= tb/ckd_fourstate_tb.sv
FOURSTATE_TOP ?= ckd_fourstate_tb

fourstate:
	@mkdir -p $(SIM_DIR)/fourstate
	@poppy sim -f rtl/ckd_top.f -f sim/models.f model/ckd_ref_pkg.sv $(FOURSTATE_BENCH) \
	  --top $(FOURSTATE_TOP) --threads $(THREADS) > $(SIM_DIR)/fourstate/run.log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -q '^FOURSTATE PASS$$' $(SIM_DIR)/fourstate/run.log; then \
	  echo "pass  fourstate"; \
	else \
	  grep -E 'ERROR|FOURSTATE' $(SIM_DIR)/fourstate/run.log | head -n 20; \
	  echo "FAIL  fourstate  ($(SIM_DIR)/fourstate/run.log)"; exit 1; \
	fi
