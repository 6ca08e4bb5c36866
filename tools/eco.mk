# release 1.1: the top-level ECO on the released top
# the frozen sources stay as they are; the ECO's patches are applied to a copy that serves as a project root of
# its own for synthesis and simulation
ECO = ckd_top_eco1
ECO_BUILD = $(BUILD)/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED = rtl tb sim model constraints

.PHONY: eco-source

eco-source: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(wildcard $(addsuffix /*,$(ECO_COPIED)))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) <$$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >>$(ECO_SRC)/applied.txt.new; \
	done
	mv $(ECO_SRC)/applied.txt.new $@
	@echo "eco-source: $(ECO_SRC) with $(words $(ECO_PATCHES)) patches"

# synthesis of the patched copy, with the released design's script and settings, run from the copy's root
ECO_SYNTH = $(ECO_BUILD)/synth

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)/ckd_top.v

$(ECO_SYNTH)/ckd_top.v: $(ECO_SRC)/applied.txt tools/synth.tcl
	rm -rf $(@D).new && mkdir -p $(@D).new
	cd $(ECO_SRC) && PLATFORM_DIR=$(PLATFORM_DIR) gatesyn $(abspath tools/synth.tcl) ckd_top $(abspath $(@D).new) $(THREADS) \
	  >$(abspath $(@D).new)/synth.log 2>&1 || { tail -n 20 $(abspath $(@D).new)/synth.log; exit 1; }
	rm -rf $(@D) && mv $(@D).new $(@D)
	@grep FLOW-040 $(@D)/synth.log
	@cat $(@D)/counts.rpt

# the patch: the patched netlist's logic at every endpoint whose function changed, cut at the registers, ports
# and partition pins that both netlists share and at the released layout's nets of equal function
ECO_PATCH_DIR = $(ECO_BUILD)/patch

.PHONY: eco-patch eco-layout eco-final eco-gds eco

eco-patch: $(ECO_PATCH_DIR)/patch.tcl

$(ECO_PATCH_DIR)/patch.tcl: $(BUILD)/ckd_top/synth/ckd_top.v $(BUILD)/ckd_top/final/ckd_top.def $(ECO_SYNTH)/ckd_top.v \
    scripts/eco_patch.py scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --synth $(TOP_SYNTH)/ckd_top.v --released $(TOP_BUILD)/final/ckd_top.v \
	  --new $(ECO_SYNTH)/ckd_top.v --liberty-dir $(PLATFORM_DIR)/lib/NLDM --block rtl/ckd_part.sv \
	  --out $@.new --report $(@D)/patch.txt
	mv $@.new $@
	@grep -v '^  ' $(@D)/patch.txt

# the ECO stage on the released top's routed database
ECO_FLOW = $(wildcard flow/ckd_top_eco1/*.tcl)
ECO_TOP_FLOW = flow/ckd_top/setup.tcl flow/ckd_top/scan.tcl flow/ckd_part/scan.tcl flow/common/stage.tcl tools/pnr_hooks.tcl
ECO_ENV = $(subst TOP_SDC=$(TOP_SDC),TOP_SDC=$(TOP_FLOW_SDC),$(TOP_ENV)) ECO_START_DB=$(TOP_BUILD)/final/ckd_top.odb \
  ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_BUILD=$(ECO_BUILD)

eco-layout: $(ECO_BUILD)/eco/ckd_top.odb

$(ECO_BUILD)/eco/ckd_top.odb: $(ECO_PATCH_DIR)/patch.tcl $(BUILD)/ckd_top/final/ckd_top.def $(ECO_FLOW) $(ECO_TOP_FLOW) constraints/ckd_top_flow.sdc
	rm -f $@ && mkdir -p $(@D)
	$(ECO_ENV) $(TOP_LAYPNR) flow/ckd_top_eco1/eco.tcl >$(@D)/eco.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/eco.log; exit 1; }
	@grep '^eco:' $(@D)/eco.log

# final views by the released top's own final stage, which opens its stage before, here the ECO's database
ECO_FINAL_ENV = $(subst TOP_BUILD=$(TOP_BUILD),TOP_BUILD=$(ECO_BUILD),$(TOP_LATE_ENV))

eco-final: $(ECO_BUILD)/final/ckd_top.def

$(ECO_BUILD)/final/ckd_top.def: $(ECO_BUILD)/eco/ckd_top.odb flow/ckd_top/final.tcl $(ECO_TOP_FLOW) flow/common/checks.tcl flow/ckd_top/latency.tcl
	rm -f $@ && mkdir -p $(@D) $(ECO_BUILD)/reroute
	cp $< $(ECO_BUILD)/reroute/ckd_top.odb
	$(ECO_FINAL_ENV) $(TOP_LAYPNR) flow/ckd_top/final.tcl >$(@D)/final.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/final.log; exit 1; }
	@grep '^final:\|^worst slack\|^tns\|^Design area' $(@D)/final.log

eco-gds: $(ECO_BUILD)/final/ckd_top.gds

$(ECO_BUILD)/final/ckd_top.gds: $(ECO_BUILD)/final/ckd_top.def flow/common/merge_gds.py
	rm -f $@
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd def_file=$< -rd gds="$(TOP_CELL_GDS)" -rd blocks="$(PART_GDS)" -rd design=ckd_top \
	  -rd allow_empty='$(if $(PART_GDS),fakeram7_.*,ckd_part)' -rd out=$@ \
	  >$(@D)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(@D)/gds.log

eco: eco-gds

# the project's own checks on the ECO'd top and the unchanged partitions: the released targets with the top's
# views, its synthesized netlist for the chain plan, its sign-off power and the patched four-state bench, then
# the proofs of the final netlist against the patched RTL and of both synchronizers with test_mode free
ECO_SIGNOFF ?= $(BUILD)/signoff/$(ECO)
ECO_FLAT_IR ?= $(ECO_BUILD)/flat_ir
ECO_CHECK_VARS = TOP_FINAL=$(ECO_BUILD)/final TOP_FINAL_NETLIST=$(ECO_BUILD)/final/ckd_top.v \
  TOP_SYNTH_NETLIST=$(ECO_SYNTH)/ckd_top.v REPORTS=$(ECO_BUILD)/reports NETLIST_SIM=$(ECO_BUILD)/netlist_sim \
  FLAT_IR_TOP_FINAL=$(ECO_BUILD)/final FLAT_IR_TOP_POWER=$(ECO_SIGNOFF)/power/instances.tsv \
  FLAT_IR_DIR=$(ECO_FLAT_IR) FOURSTATE_BENCH=$(ECO_SRC)/tb/ckd_fourstate_tb.sv

.PHONY: eco-scripts eco-%-check

eco-scripts:
	$(MAKE) -k $(SIGNOFF_SCRIPTS) $(ECO_CHECK_VARS); scripts=$$?; \
	$(MAKE) -k eco-equivalence eco-bypass-proof; proofs=$$?; \
	test $$scripts -eq 0 && test $$proofs -eq 0

# one check at a time, for instance make eco-flat-timing-check
eco-%-check:
	$(MAKE) $* $(ECO_CHECK_VARS)

# a picture of the routed ECO'd top at 0.5 um a pixel
.PHONY: eco-picture

eco-picture: $(ECO_BUILD)/final/ckd_top.png

$(ECO_BUILD)/final/ckd_top.png: $(ECO_BUILD)/final/ckd_top.def flow/common/picture.tcl
	$(ECO_FINAL_ENV) PICTURE_SETTINGS=flow/ckd_top/setup.tcl PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl >$(@D)/picture.log 2>&1 \
	  || { tail -n 20 $(@D)/picture.log; exit 1; }
