# equivalence of the ECO'd top's final netlist with the patched RTL, partitions as black boxes
# the RTL's kit cells come from the kit's Liberty, never from the simulation models; the final netlist also
# holds the LVT and SLVT scan flops and clock gates, so every slow-corner library of the kit is read
ECO_EQUIV_RTL ?= $(ECO_SRC)
ECO_EQUIV_NETLIST ?= $(ECO_BUILD)/final/ckd_top.v
ECO_EQUIV_STAGES ?= $(ECO_SYNTH)/stages
ECO_EQUIV_DIR ?= $(ECO_BUILD)/equivalence
ECO_EQUIV_WALL ?= 3600
ECO_EQUIV_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach threshold,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(threshold)_SS_nldm_*.lib*)))
eco_equiv_liberty = $(subst ' ','$(comma) ',$(patsubst %,'%',$(ECO_EQUIV_LIBERTY)))

.PHONY: eco-equivalence eco-bypass-reference eco-bypass-proof eco-bypass-proof-case

eco-equivalence:
	@for input in $(ECO_EQUIV_RTL)/rtl/ckd_top.f $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_STAGES); do \
	  test -e $$input || { echo "eco-equivalence: $$input is missing"; exit 1; }; done
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	cd $(ECO_EQUIV_RTL) && gatesyn ref --top ckd_top $(addprefix --lib ,$(ECO_EQUIV_LIBERTY)) --blackbox ckd_part \
	  --remove-port scan_out --findings $(abspath $(ECO_EQUIV_DIR))/in/findings.txt \
	  -o $(abspath $(ECO_EQUIV_DIR))/in/ckd_top.ref.v -f rtl/ckd_top.f >$(abspath $(ECO_EQUIV_DIR))/ref.log 2>&1 \
	  || { tail -n 20 $(abspath $(ECO_EQUIV_DIR))/ref.log; exit 1; }
	cp -rL $(ECO_EQUIV_STAGES) $(ECO_EQUIV_DIR)/in/stages
	tclsh tools/eqcheck/remove_port.tcl scan_out $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_DIR)/in/ckd_top.v
	sed -e "s|@LIBERTY@|$(eco_equiv_liberty)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(ECO_EQUIV_WALL)|" \
	  tools/eqcheck/ckd_top_eco1.job >$(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && { start=$$(date +%s); eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
	  grep -h Verdict eqcheck.out; echo "eco-equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

# each kept reset synchronizer of the final netlist against its RTL, with test_mode free
ECO_BYPASS_DIR ?= $(ECO_BUILD)/bypass_proof
ECO_BYPASS_WALL ?= 600
ECO_BYPASS_INSTANCES = u_core_reset_sync u_apb_reset_sync
ECO_BYPASS_CASE = tests/cases/bypass_swapped

# $(1) folder, $(2) instance; leaves the reference, the cut-out and the job in the folder
eco_bypass_inputs = mkdir -p $(1)/in && \
  cp $(ECO_BYPASS_DIR)/ref/ckd_reset_sync.ref.v $(ECO_BYPASS_DIR)/ref/ckd_reset_sync.ref.v.boxes $(1)/in/ && \
  sed -e "s|@LIBERTY@|$(eco_equiv_liberty)|" -e "s|@WALL@|$(ECO_BYPASS_WALL)|" tools/eqcheck/ckd_reset_sync.job \
    >$(1)/job.yaml && \
  { python3 scripts/cut_instance.py --netlist $(ECO_EQUIV_NETLIST) --instance $(2) --out $(1)/in/ckd_reset_sync.v \
    >$(1)/cut.txt 2>&1 || { cat $(1)/cut.txt; false; }; }

# $(1) folder, $(2) label; the shell's status is the checker's
define eco_bypass_run
cd $$(realpath $(1)) && { start=$$(date +%s); eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
  grep -h Verdict eqcheck.out; echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }
endef

eco-bypass-reference:
	@for input in $(ECO_EQUIV_RTL)/rtl/ckd_reset_sync.sv $(ECO_EQUIV_RTL)/rtl/ckd_reset_bypass.sv $(ECO_EQUIV_NETLIST); do \
	  test -e $$input || { echo "eco-bypass-proof: $$input is missing"; exit 1; }; done
	rm -rf $(ECO_BYPASS_DIR) && mkdir -p $(ECO_BYPASS_DIR)/ref
	gatesyn ref --top ckd_reset_sync $(addprefix --lib ,$(ECO_EQUIV_LIBERTY)) \
	  --findings $(ECO_BYPASS_DIR)/ref/findings.txt -o $(ECO_BYPASS_DIR)/ref/ckd_reset_sync.ref.v \
	  $(ECO_EQUIV_RTL)/rtl/ckd_reset_bypass.sv $(ECO_EQUIV_RTL)/rtl/ckd_reset_sync.sv >$(ECO_BYPASS_DIR)/ref/ref.log 2>&1 \
	  || { tail -n 20 $(ECO_BYPASS_DIR)/ref/ref.log; exit 1; }

eco-bypass-proof: eco-bypass-reference
	status=0; for instance in $(ECO_BYPASS_INSTANCES); do \
	  $(call eco_bypass_inputs,$(ECO_BYPASS_DIR)/$$instance,$$instance) || { status=1; continue; }; \
	  ( $(call eco_bypass_run,$(ECO_BYPASS_DIR)/$$instance,eco-bypass-proof $$instance) ) || status=1; \
	done; exit $$status

# the core instance's cut-out with the bypass's terms swapped must be found unequal, exit 1, at each output and
# with each suspect cell that the case's expected.txt names
eco-bypass-proof-case: eco-bypass-reference
	$(call eco_bypass_inputs,$(ECO_BYPASS_DIR)/case,u_core_reset_sync)
	sed -f $(ECO_BYPASS_CASE)/swap.sed $(ECO_BYPASS_DIR)/case/in/ckd_reset_sync.v >$(ECO_BYPASS_DIR)/case/in/swapped.v
	! cmp -s $(ECO_BYPASS_DIR)/case/in/ckd_reset_sync.v $(ECO_BYPASS_DIR)/case/in/swapped.v
	mv $(ECO_BYPASS_DIR)/case/in/swapped.v $(ECO_BYPASS_DIR)/case/in/ckd_reset_sync.v
	( $(call eco_bypass_run,$(ECO_BYPASS_DIR)/case,eco-bypass-proof-case) ); status=$$?; \
	  test $$status -eq 1 || { echo "eco-bypass-proof-case: the checker ended with $$status, not 1"; exit 1; }; \
	  while read -r kind name; do \
	    case $$kind in output) pattern="Found difference for PO: $$name ";; cell) pattern="suspect: $$name (";; \
	      *) echo "eco-bypass-proof-case: unknown line $$kind $$name"; exit 1;; esac; \
	    grep -qF -- "$$pattern" $(ECO_BYPASS_DIR)/case/eqcheck.out || { echo "eco-bypass-proof-case: no $$kind $$name"; exit 1; }; \
	  done <$(ECO_BYPASS_CASE)/expected.txt
	@echo "eco-bypass-proof-case: failed as expected"
