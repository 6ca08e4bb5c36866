NETLIST_SIM = $(BUILD)/netlist_sim
PART_FINAL_NETLIST ?= $(BUILD)/ckd_part/final/ckd_part.v
TOP_FINAL_NETLIST ?= $(BUILD)/ckd_top/final/ckd_top.v
PART_SYNTH_NETLIST ?= $(BUILD)/ckd_part/synth/ckd_part.v
TOP_SYNTH_NETLIST ?= $(BUILD)/ckd_top/synth/ckd_top.v
NETLIST_THREADS ?= $(THREADS)

.PHONY: scan-part scan-top scan-case scan-top-case fourstate-netlist-part fourstate-netlist-top fourstate-netlist-case

# cell models
# the kit's models cover the RVT cells only, so the LVT and SLVT names are copies made at run time
CELL_MODELS = $(filter-out %/dff.v %/empty.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
CELL_LIST = $(NETLIST_SIM)/cells/cells.f

$(CELL_LIST): $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "FAIL  no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@for file in $(CELL_MODELS); do \
	  echo "-v $$file"; \
	  for vt in L SL; do \
	    copy=$(@D)/$$(basename $$file .v)_$$vt.v; \
	    awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' $$file | \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $$copy; \
	    echo "-v $$copy"; \
	  done; \
	done > $@.new && mv $@.new $@

# the kit's cells are read as a library, so the project's own memory and clock gate models stand
NETLIST_SIM_RUN = poppy sim -nospecify --threads $(NETLIST_THREADS) --build-threads $(NETLIST_THREADS) -f $(CELL_LIST) -f sim/models.f

define need_files
for file in $(1); do test -s $$file || { echo "FAIL  missing $$file"; exit 1; }; done
endef

# scan shift
# the expected chains come from the registers of the synthesized netlists, and the simulation runs even when the
# trace fails, so that every chain is still shifted
SCAN_SEED ?= 1
SCAN_PLAN_PART = --synth $(PART_SYNTH_NETLIST) --chains 16 --core-clock clk_core
SCAN_PLAN_TOP = --synth $(PART_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST) --chains 16 --core-clock clk_core --clock-chain pclk

define scan_run
mkdir -p $(1); \
status=0; \
start=$$(date +%s.%N); \
python3 scripts/scan_chains.py $(2) --top $(3) $(5) --report $(1)/trace.rpt --plusargs $(1)/chains.f \
  --members $(1)/members.csv > $(1)/trace.log 2>&1; trace=$$?; \
echo "trace $$(echo "$$(date +%s.%N) - $$start" | bc) s" > $(1)/times.txt; \
grep -E '^ *[0-9]+ |^registers|SCAN TRACE' $(1)/trace.log; \
if [ $$trace -gt 1 ] || [ ! -s $(1)/chains.f ]; then echo "FAIL  scan trace of $(3) did not run ($(1)/trace.log)"; exit 1; fi; \
/usr/bin/time -f "simulation %e s, %M KB" -o $(1)/sim.time \
  $(NETLIST_SIM_RUN) $(2) $(4) tb/ckd_scan_tb.sv --top ckd_scan_tb \
  -f $(1)/chains.f +seed=$(SCAN_SEED) > $(1)/sim.log 2>&1; code=$$?; \
tail -n 1 $(1)/sim.time >> $(1)/times.txt; \
grep -E '^SCAN|ERROR|rror:' $(1)/sim.log | head -n 40; \
cat $(1)/times.txt; \
if [ $$code -ne 0 ] || ! grep -q '^SCAN PASS$$' $(1)/sim.log; then echo "FAIL  scan shift of $(3) ($(1)/sim.log)"; status=1; fi; \
if [ $$trace -ne 0 ]; then echo "FAIL  scan trace of $(3) ($(1)/trace.rpt)"; status=1; fi
endef

scan-part: $(CELL_LIST) tb/ckd_scan_tb.sv scripts/scan_chains.py
	@$(call need_files,$(PART_FINAL_NETLIST) $(PART_SYNTH_NETLIST)); \
	$(call scan_run,$(NETLIST_SIM)/scan_part,$(PART_FINAL_NETLIST),ckd_part,,$(SCAN_PLAN_PART)); \
	if [ $$status -eq 0 ]; then echo "pass  scan-part"; fi; exit $$status

scan-top: $(CELL_LIST) tb/ckd_scan_tb.sv scripts/scan_chains.py
	@$(call need_files,$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(PART_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST)); \
	$(call scan_run,$(NETLIST_SIM)/scan_top,$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST),ckd_top,+define+SCAN_TOP,$(SCAN_PLAN_TOP)); \
	if [ $$status -eq 0 ]; then echo "pass  scan-top"; fi; exit $$status

# scan cases
# the trace must fail on the cut link and on each moved or renamed flop, and the shift alone on the flop whose scan
# enable is tied off
SCAN_CASE = tests/cases/scan_chain_broken
SCAN_MOVED = tests/cases/scan_chain_moved
SCAN_CASE_FLOP = \g_lane[0].u_lane.g_bank[0].g_half[0].stored[0]$$_DFF_P_

define scan_case_copy
mkdir -p $(1); \
sed -f $(2) $(PART_FINAL_NETLIST) > $(1)/ckd_part.v; \
if cmp -s $(PART_FINAL_NETLIST) $(1)/ckd_part.v; then echo "FAIL  $(2) changed nothing in $(PART_FINAL_NETLIST)"; exit 1; fi
endef

define scan_move
mkdir -p $(1); \
python3 $(SCAN_MOVED)/move_flop.py $(2) $(1)/$(notdir $(2)) $(3) > $(1)/move.log 2>&1 || { cat $(1)/move.log; exit 1; }
endef

define scan_case_expect
missing=0; \
while IFS= read -r line; do \
  cat $(1)/trace.log $(1)/sim.log | grep -qF -- "$$line" || { echo "FAIL  not seen: $$line"; missing=1; }; \
done < $(2)
endef

scan-case: $(CELL_LIST) tb/ckd_scan_tb.sv scripts/scan_chains.py $(wildcard $(SCAN_CASE)/* $(SCAN_MOVED)/*)
	@$(call need_files,$(PART_FINAL_NETLIST) $(PART_SYNTH_NETLIST)); \
	$(call scan_case_copy,$(NETLIST_SIM)/scan_case/cut,$(SCAN_CASE)/cut_link.sed); \
	$(call scan_run,$(NETLIST_SIM)/scan_case/cut,$(NETLIST_SIM)/scan_case/cut/ckd_part.v,ckd_part,,$(SCAN_PLAN_PART)); \
	$(call scan_case_expect,$(NETLIST_SIM)/scan_case/cut,$(SCAN_CASE)/expected_cut.txt); \
	if [ $$status -eq 0 ] || [ $$missing -ne 0 ]; then echo "FAIL  scan-case: the cut link was not found"; exit 1; fi; \
	$(call scan_case_copy,$(NETLIST_SIM)/scan_case/enable,$(SCAN_CASE)/scan_enable.sed); \
	$(call scan_run,$(NETLIST_SIM)/scan_case/enable,$(NETLIST_SIM)/scan_case/enable/ckd_part.v,ckd_part,,$(SCAN_PLAN_PART)); \
	$(call scan_case_expect,$(NETLIST_SIM)/scan_case/enable,$(SCAN_CASE)/expected_enable.txt); \
	chain=$$(grep -F ',$(SCAN_CASE_FLOP)' $(NETLIST_SIM)/scan_case/enable/members.csv | cut -d, -f1); \
	if [ -z "$$chain" ] || ! grep -q "chain $$chain: length .* wrong" $(NETLIST_SIM)/scan_case/enable/sim.log; then \
	  echo "FAIL  scan-case: chain $$chain, which holds the tied flop, did not fail"; missing=1; fi; \
	if [ $$status -eq 0 ] || [ $$missing -ne 0 ]; then echo "FAIL  scan-case: the tied scan enable was not found"; exit 1; fi; \
	$(call scan_move,$(NETLIST_SIM)/scan_case/moved,$(PART_FINAL_NETLIST),$(SCAN_MOVED)/part.move); \
	$(call scan_run,$(NETLIST_SIM)/scan_case/moved,$(NETLIST_SIM)/scan_case/moved/ckd_part.v,ckd_part,,$(SCAN_PLAN_PART)); \
	$(call scan_case_expect,$(NETLIST_SIM)/scan_case/moved,$(SCAN_MOVED)/expected_part.txt); \
	if [ $$status -eq 0 ] || [ $$missing -ne 0 ]; then echo "FAIL  scan-case: the moved flop was not found"; exit 1; fi; \
	$(call scan_case_copy,$(NETLIST_SIM)/scan_case/renamed,$(SCAN_MOVED)/renamed.sed); \
	$(call scan_run,$(NETLIST_SIM)/scan_case/renamed,$(NETLIST_SIM)/scan_case/renamed/ckd_part.v,ckd_part,,$(SCAN_PLAN_PART)); \
	$(call scan_case_expect,$(NETLIST_SIM)/scan_case/renamed,$(SCAN_MOVED)/expected_renamed.txt); \
	if [ $$status -eq 0 ] || [ $$missing -ne 0 ]; then echo "FAIL  scan-case: the renamed flop was not found"; exit 1; fi; \
	echo "pass  scan-case (all four planted faults found)"

# one top flop moved in front of u_part0 on its own chain, and one clk_core flop moved onto the pclk chain
define scan_top_moved
$(call scan_move,$(NETLIST_SIM)/scan_top_case/$(1),$(TOP_FINAL_NETLIST),$(SCAN_MOVED)/top_$(1).move); \
$(call scan_run,$(NETLIST_SIM)/scan_top_case/$(1),$(PART_FINAL_NETLIST) $(NETLIST_SIM)/scan_top_case/$(1)/ckd_top.v,ckd_top,+define+SCAN_TOP,$(SCAN_PLAN_TOP)); \
$(call scan_case_expect,$(NETLIST_SIM)/scan_top_case/$(1),$(SCAN_MOVED)/expected_top_$(1).txt); \
if [ $$status -eq 0 ] || [ $$missing -ne 0 ]; then echo "FAIL  scan-top-case: the $(1) fault was not found"; exit 1; fi
endef

scan-top-case: $(CELL_LIST) tb/ckd_scan_tb.sv scripts/scan_chains.py $(wildcard $(SCAN_MOVED)/*)
	@$(call need_files,$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(PART_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST)); \
	$(call scan_top_moved,order); \
	$(call scan_top_moved,clock); \
	echo "pass  scan-top-case (both moved flops found)"

# four-state runs of the RTL's bench, unchanged
# the partition's run puts its netlist in place of its RTL inside the top's RTL
FOURSTATE_RTL = $(filter-out rtl/ckd_part.sv,$(shell cat rtl/ckd_part.f 2>/dev/null) $(shell grep '\.sv$$' rtl/ckd_top.f 2>/dev/null))
FOURSTATE_PART_SOURCES = $(FOURSTATE_RTL) $(PART_FINAL_NETLIST)
FOURSTATE_TOP_SOURCES = $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST)

define fourstate_run
mkdir -p $(1); \
/usr/bin/time -f "%e s, %M KB" -o $(1)/run.time \
  $(NETLIST_SIM_RUN) $(2) model/ckd_ref_pkg.sv $(3) --top $(4) > $(1)/run.log 2>&1; code=$$?; \
grep -E 'ERROR|FOURSTATE' $(1)/run.log | head -n 20; \
echo "simulation $$(tail -n 1 $(1)/run.time)"; \
if [ $$code -eq 0 ] && grep -q '^FOURSTATE PASS$$' $(1)/run.log; then status=0; else status=1; fi
endef

fourstate-netlist-part: $(CELL_LIST)
	@$(call need_files,$(FOURSTATE_PART_SOURCES) $(FOURSTATE_BENCH)); \
	$(call fourstate_run,$(NETLIST_SIM)/fourstate_part,$(FOURSTATE_PART_SOURCES),$(FOURSTATE_BENCH),$(FOURSTATE_TOP)); \
	if [ $$status -eq 0 ]; then echo "pass  fourstate-netlist-part"; \
	else echo "FAIL  fourstate-netlist-part ($(NETLIST_SIM)/fourstate_part/run.log)"; exit 1; fi

fourstate-netlist-top: $(CELL_LIST)
	@$(call need_files,$(FOURSTATE_TOP_SOURCES) $(FOURSTATE_BENCH)); \
	$(call fourstate_run,$(NETLIST_SIM)/fourstate_top,$(FOURSTATE_TOP_SOURCES),$(FOURSTATE_BENCH),$(FOURSTATE_TOP)); \
	if [ $$status -eq 0 ]; then echo "pass  fourstate-netlist-top"; \
	else echo "FAIL  fourstate-netlist-top ($(NETLIST_SIM)/fourstate_top/run.log)"; exit 1; fi

# four-state case
# both levels must fail on the bench that drives rst_core_n unknown after the clear
FOURSTATE_CASE = tests/cases/fourstate_x_input
FOURSTATE_CASE_BENCH = $(FOURSTATE_CASE)/ckd_fourstate_x_tb.sv

define fourstate_case_run
$(call fourstate_run,$(NETLIST_SIM)/fourstate_case_$(1),$(2),$(FOURSTATE_CASE_BENCH),ckd_fourstate_x_tb); \
if [ $$status -eq 0 ] || ! grep -q 'control output unknown' $(NETLIST_SIM)/fourstate_case_$(1)/run.log; then \
  echo "FAIL  fourstate-netlist-case: the $(1) run did not fail on the unknown reset"; exit 1; fi
endef

fourstate-netlist-case: $(CELL_LIST)
	@$(call need_files,$(FOURSTATE_PART_SOURCES) $(TOP_FINAL_NETLIST) $(FOURSTATE_CASE_BENCH)); \
	$(call fourstate_case_run,part,$(FOURSTATE_PART_SOURCES)); \
	$(call fourstate_case_run,top,$(FOURSTATE_TOP_SOURCES)); \
	echo "pass  fourstate-netlist-case (both levels fail on the unknown reset)"
