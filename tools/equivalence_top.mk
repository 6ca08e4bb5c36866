# equivalence of the top's final netlist with its RTL, partitions as black boxes
# the RTL's kit cells come from the kit's Liberty, never from the simulation models; the final netlist also
# holds the LVT and SLVT scan flops and clock gates, so every slow-corner library of the kit is read
TOP_EQUIV_RTL ?= .
TOP_EQUIV_NETLIST ?= $(BUILD)/ckd_top/final/ckd_top.v
TOP_EQUIV_STAGES ?= $(BUILD)/ckd_top/synth/stages
TOP_EQUIV_DIR ?= $(BUILD)/ckd_top/equivalence
TOP_EQUIV_WALL ?= 3600
TOP_EQUIV_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach threshold,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(threshold)_SS_nldm_*.lib*)))
top_equiv_liberty = $(subst ' ','$(comma) ',$(patsubst %,'%',$(TOP_EQUIV_LIBERTY)))

.PHONY: equivalence-top bypass-reference bypass-proof bypass-proof-case

equivalence-top:
	@for input in $(TOP_EQUIV_RTL)/rtl/ckd_top.f $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_STAGES); do \
	  test -e $$input || { echo "equivalence-top: $$input is missing"; exit 1; }; done
	rm -rf $(TOP_EQUIV_DIR) && mkdir -p $(TOP_EQUIV_DIR)/in
	cd $(TOP_EQUIV_RTL) && gatesyn ref --top ckd_top $(addprefix --lib ,$(TOP_EQUIV_LIBERTY)) --blackbox ckd_part \
	  --remove-port scan_out --findings $(abspath $(TOP_EQUIV_DIR))/in/findings.txt \
	  -o $(abspath $(TOP_EQUIV_DIR))/in/ckd_top.ref.v -f rtl/ckd_top.f >$(abspath $(TOP_EQUIV_DIR))/ref.log 2>&1 \
	  || { tail -n 20 $(abspath $(TOP_EQUIV_DIR))/ref.log; exit 1; }
	cp -rL $(TOP_EQUIV_STAGES) $(TOP_EQUIV_DIR)/in/stages
	tclsh tools/eqcheck/remove_port.tcl scan_out $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_DIR)/in/ckd_top.v
	sed -e "s|@LIBERTY@|$(top_equiv_liberty)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(TOP_EQUIV_WALL)|" \
	  tools/eqcheck/ckd_top.job >$(TOP_EQUIV_DIR)/job.yaml
	cd $$(realpath $(TOP_EQUIV_DIR)) && { start=$$(date +%s); eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
	  grep -h Verdict eqcheck.out; echo "equivalence-top: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

# each kept reset synchronizer of the final netlist against its RTL, with test_mode free
BYPASS_DIR ?= $(BUILD)/ckd_top/bypass_proof
BYPASS_WALL ?= 600
BYPASS_INSTANCES = u_core_reset_sync u_apb_reset_sync
BYPASS_CASE = tests/cases/bypass_swapped

# $(1) folder, $(2) instance; leaves the reference, the cut-out and the job in the folder
bypass_inputs = mkdir -p $(1)/in && \
  cp $(BYPASS_DIR)/ref/ckd_reset_sync.ref.v $(BYPASS_DIR)/ref/ckd_reset_sync.ref.v.boxes $(1)/in/ && \
  sed -e "s|@LIBERTY@|$(top_equiv_liberty)|" -e "s|@WALL@|$(BYPASS_WALL)|" tools/eqcheck/ckd_reset_sync.job \
    >$(1)/job.yaml && \
  { python3 scripts/cut_instance.py --netlist $(TOP_EQUIV_NETLIST) --instance $(2) --out $(1)/in/ckd_reset_sync.v \
    >$(1)/cut.txt 2>&1 || { cat $(1)/cut.txt; false; }; }

# $(1) folder, $(2) label; the shell's status is the checker's
define bypass_run
cd $$(realpath $(1)) && { start=$$(date +%s); eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
  grep -h Verdict eqcheck.out; echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }
endef

bypass-reference:
	@for input in $(TOP_EQUIV_RTL)/rtl/ckd_reset_sync.sv $(TOP_EQUIV_RTL)/rtl/ckd_reset_bypass.sv $(TOP_EQUIV_NETLIST); do \
	  test -e $$input || { echo "bypass-proof: $$input is missing"; exit 1; }; done
	rm -rf $(BYPASS_DIR) && mkdir -p $(BYPASS_DIR)/ref
	gatesyn ref --top ckd_reset_sync $(addprefix --lib ,$(TOP_EQUIV_LIBERTY)) \
	  --findings $(BYPASS_DIR)/ref/findings.txt -o $(BYPASS_DIR)/ref/ckd_reset_sync.ref.v \
	  $(TOP_EQUIV_RTL)/rtl/ckd_reset_bypass.sv $(TOP_EQUIV_RTL)/rtl/ckd_reset_sync.sv >$(BYPASS_DIR)/ref/ref.log 2>&1 \
	  || { tail -n 20 $(BYPASS_DIR)/ref/ref.log; exit 1; }

bypass-proof: bypass-reference
	status=0; for instance in $(BYPASS_INSTANCES); do \
	  $(call bypass_inputs,$(BYPASS_DIR)/$$instance,$$instance) || { status=1; continue; }; \
	  ( $(call bypass_run,$(BYPASS_DIR)/$$instance,bypass-proof $$instance) ) || status=1; \
	done; exit $$status

# the core instance's cut-out with the bypass's terms swapped must be found unequal, exit 1, at each output and
# with each suspect cell that the case's expected.txt names
bypass-proof-case: bypass-reference
	$(call bypass_inputs,$(BYPASS_DIR)/case,u_core_reset_sync)
	sed -f $(BYPASS_CASE)/swap.sed $(BYPASS_DIR)/case/in/ckd_reset_sync.v >$(BYPASS_DIR)/case/in/swapped.v
	! cmp -s $(BYPASS_DIR)/case/in/ckd_reset_sync.v $(BYPASS_DIR)/case/in/swapped.v
	mv $(BYPASS_DIR)/case/in/swapped.v $(BYPASS_DIR)/case/in/ckd_reset_sync.v
	( $(call bypass_run,$(BYPASS_DIR)/case,bypass-proof-case) ); status=$$?; \
	  test $$status -eq 1 || { echo "bypass-proof-case: the checker ended with $$status, not 1"; exit 1; }; \
	  while read -r kind name; do \
	    case $$kind in output) pattern="Found difference for PO: $$name ";; cell) pattern="suspect: $$name (";; \
	      *) echo "bypass-proof-case: unknown line $$kind $$name"; exit 1;; esac; \
	    grep -qF -- "$$pattern" $(BYPASS_DIR)/case/eqcheck.out || { echo "bypass-proof-case: no $$kind $$name"; exit 1; }; \
	  done <$(BYPASS_CASE)/expected.txt
	@echo "bypass-proof-case: failed as expected"
