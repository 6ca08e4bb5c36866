# each run builds in a folder of its own and replaces the last one whole, so that layout never reads a half
# written netlist
SYNTH_SOURCES = tools/synth.tcl $(wildcard rtl/*.sv rtl/*.f)
PART_SYNTH = $(BUILD)/ckd_part/synth
TOP_SYNTH = $(BUILD)/ckd_top/synth

.PHONY: synth synth-part synth-top equivalence-part

synth: synth-part synth-top

synth-part: $(PART_SYNTH)/ckd_part.v

synth-top: $(TOP_SYNTH)/ckd_top.v

$(PART_SYNTH)/ckd_part.v: $(SYNTH_SOURCES) constraints/ckd_part_func.sdc
	rm -rf $(@D).new && mkdir -p $(@D).new
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl ckd_part $(@D).new $(THREADS) >$(@D).new/synth.log 2>&1 \
	  || { tail -n 20 $(@D).new/synth.log; exit 1; }
	rm -rf $(@D) && mv $(@D).new $(@D)
	@grep FLOW-040 $(@D)/synth.log
	@cat $(@D)/counts.rpt

$(TOP_SYNTH)/ckd_top.v: $(SYNTH_SOURCES) constraints/ckd_top_func.sdc
	rm -rf $(@D).new && mkdir -p $(@D).new
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl ckd_top $(@D).new $(THREADS) >$(@D).new/synth.log 2>&1 \
	  || { tail -n 20 $(@D).new/synth.log; exit 1; }
	rm -rf $(@D) && mv $(@D).new $(@D)
	@grep FLOW-040 $(@D)/synth.log
	@cat $(@D)/counts.rpt

# equivalence of the partition's netlist with its RTL
# NETLIST names a later netlist, after scan insertion and placement. Its scan outputs are then taken off both
# sides and scan_en is held low
NETLIST ?=
EQCHECK_DIR = $(BUILD)/ckd_part/eqcheck
PART_LIBERTY = $(shell cat $(PART_SYNTH)/liberty.txt)
comma = ,

equivalence-part: $(PART_SYNTH)/ckd_part.v
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top ckd_part $(addprefix --lib ,$(PART_LIBERTY)) $(if $(NETLIST),--remove-port scan_out) \
	  --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ckd_part.ref.v -f rtl/ckd_part.f \
	  >$(EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/ref.log; exit 1; }
	cp -r $(PART_SYNTH)/stages $(EQCHECK_DIR)/in/stages
ifdef NETLIST
	tclsh tools/eqcheck/remove_port.tcl scan_out $(NETLIST) $(EQCHECK_DIR)/in/ckd_part.v
else
	cp $(PART_SYNTH)/ckd_part.v $(EQCHECK_DIR)/in/ckd_part.v
endif
	sed -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(PART_LIBERTY)))|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck/ckd_part.job >$(EQCHECK_DIR)/job.yaml
ifdef NETLIST
	echo "constants: {scan_en: 0}" >>$(EQCHECK_DIR)/job.yaml
endif
	cd $$(realpath $(EQCHECK_DIR)) && { eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
	  grep -h Verdict eqcheck.out; exit $$status; }
