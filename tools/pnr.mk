PART_NETLIST ?= $(BUILD)/ckd_part/synth/ckd_part.v
PART_SDC ?= constraints/ckd_part_func.sdc
PART_LAYOUT = $(BUILD)/ckd_part
PART_FLOW = flow/ckd_part/setup.tcl flow/ckd_part/scan.tcl flow/common/stage.tcl flow/common/checks.tcl
PART_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PART_NETLIST=$(PART_NETLIST) PART_SDC=$(PART_SDC) PART_BUILD=$(PART_LAYOUT)
LAYPNR = laypnr -threads $(THREADS) -exit
FLOORPLAN_CASE = tests/cases/check_floorplan

.PHONY: floorplan-part place-part picture-part picture-part-final check-floorplan-part check-floorplan-final check-floorplan-case

floorplan-part: $(PART_LAYOUT)/floorplan/ckd_part.odb

place-part: $(PART_LAYOUT)/place/ckd_part.odb

picture-part: $(PART_LAYOUT)/place/ckd_part.png

picture-part-final: $(PART_LAYOUT)/final/ckd_part.png

$(PART_LAYOUT)/floorplan/ckd_part.odb: $(PART_NETLIST) $(PART_SDC) $(PART_FLOW) flow/ckd_part/floorplan.tcl flow/ckd_part/pdn.tcl
	rm -f $@ && mkdir -p $(@D)
	$(PART_ENV) $(LAYPNR) flow/ckd_part/floorplan.tcl >$(@D)/floorplan.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:" $(@D)/floorplan.log

$(PART_LAYOUT)/place/ckd_part.odb: $(PART_LAYOUT)/floorplan/ckd_part.odb $(PART_SDC) $(PART_FLOW) flow/ckd_part/place.tcl
	rm -f $@ && mkdir -p $(@D)
	$(PART_ENV) $(LAYPNR) flow/ckd_part/place.tcl >$(@D)/place.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/place.log; exit 1; }
	@grep -h "^place:\|^scan:\|^worst slack\|^tns\|^Design area\|^routable\|GRT-9041" $(@D)/place.log

$(PART_LAYOUT)/place/ckd_part.png: $(PART_LAYOUT)/place/ckd_part.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_SETTINGS=flow/ckd_part/setup.tcl \
	  PICTURE_DEF=$(PART_LAYOUT)/place/ckd_part.def PICTURE_PNG=$@ \
	  openroad -exit -no_init flow/common/picture.tcl >$(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

$(PART_LAYOUT)/final/ckd_part.png: $(PART_LAYOUT)/final/ckd_part.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_SETTINGS=flow/ckd_part/setup.tcl \
	  PICTURE_DEF=$(PART_LAYOUT)/final/ckd_part.def PICTURE_PNG=$@ \
	  openroad -exit -no_init flow/common/picture.tcl >$(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

check-floorplan-part: $(PART_LAYOUT)/place/ckd_part.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=flow/ckd_part/setup.tcl CHECK_DEF=$(PART_LAYOUT)/place/ckd_part.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl >$(PART_LAYOUT)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^pass:\|^MISS:\|^CHECK" $(PART_LAYOUT)/place/check_floorplan.log; exit $$status

check-floorplan-final: $(PART_LAYOUT)/final/ckd_part.def
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=flow/ckd_part/setup.tcl CHECK_DEF=$(PART_LAYOUT)/final/ckd_part.def CHECK_STAGE=final \
	  openroad -exit -no_init scripts/check_floorplan.tcl >$(PART_LAYOUT)/final/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^pass:\|^MISS:\|^CHECK" $(PART_LAYOUT)/final/check_floorplan.log; exit $$status

# the check must fail on the edited layout and settings of the case, and name the faults planted there
check-floorplan-case: $(PART_LAYOUT)/place/ckd_part.odb
	mkdir -p $(PART_LAYOUT)/case
	sed -f $(FLOORPLAN_CASE)/layout.sed $(PART_LAYOUT)/place/ckd_part.def >$(PART_LAYOUT)/case/ckd_part.def
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=$(FLOORPLAN_CASE)/settings.tcl CHECK_DEF=$(PART_LAYOUT)/case/ckd_part.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl >$(PART_LAYOUT)/case/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^MISS:\|^CHECK" $(PART_LAYOUT)/case/check_floorplan.log; \
	  test $$status -eq 1 && test $$(grep -c -f $(FLOORPLAN_CASE)/expected.txt $(PART_LAYOUT)/case/check_floorplan.log) -eq $$(wc -l <$(FLOORPLAN_CASE)/expected.txt)

# clock tree, routing and final views
# from the clock tree on, the flow's constraints leave scan_en and test_mode free, so that shift paths get hold repair
PART_FLOW_SDC = constraints/ckd_part_flow.sdc
PART_LATE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PART_NETLIST=$(PART_NETLIST) PART_SDC=$(PART_FLOW_SDC) PART_BUILD=$(PART_LAYOUT)

.PHONY: cts-part route-part final-part gds-part

cts-part: $(PART_LAYOUT)/cts/ckd_part.odb

route-part: $(PART_LAYOUT)/route/ckd_part.odb

final-part: $(PART_LAYOUT)/final/ckd_part.def

gds-part: $(PART_LAYOUT)/final/ckd_part.gds

$(PART_LAYOUT)/cts/ckd_part.odb: $(PART_LAYOUT)/place/ckd_part.odb $(PART_FLOW_SDC) $(PART_SDC) $(PART_FLOW) flow/ckd_part/cts.tcl
	rm -f $@ && mkdir -p $(@D)
	$(PART_LATE_ENV) $(LAYPNR) flow/ckd_part/cts.tcl >$(@D)/cts.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/cts.log; exit 1; }
	@grep -h "^cts:\|^worst slack\|^tns\|^Design area" $(@D)/cts.log

$(PART_LAYOUT)/route/ckd_part.odb: $(PART_LAYOUT)/cts/ckd_part.odb $(PART_FLOW_SDC) $(PART_FLOW) flow/ckd_part/route.tcl
	rm -f $@ && mkdir -p $(@D)
	$(PART_LATE_ENV) $(LAYPNR) flow/ckd_part/route.tcl >$(@D)/route.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/route.log; exit 1; }
	@grep -h "^route:\|^worst slack\|^tns\|GRT-9011\|^Design area" $(@D)/route.log

$(PART_LAYOUT)/final/ckd_part.def: $(PART_LAYOUT)/route/ckd_part.odb $(PART_FLOW_SDC) $(PART_FLOW) flow/ckd_part/final.tcl
	rm -f $@ && mkdir -p $(@D)
	$(PART_LATE_ENV) $(LAYPNR) flow/ckd_part/final.tcl >$(@D)/final.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/final.log; exit 1; }
	@grep -h "^final:\|^worst slack\|^tns\|^Design area" $(@D)/final.log

# the kit's cells by their GDS; the memories have none and stay black boxes
PART_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
PART_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_LAYOUT)/final/ckd_part.gds: $(PART_LAYOUT)/final/ckd_part.def flow/common/merge_gds.py
	rm -f $@
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PART_LEFS)" \
	  -rd def_file=$< -rd gds="$(PART_CELL_GDS)" -rd design=ckd_part -rd allow_empty='fakeram7_.*' -rd out=$@ \
	  >$(@D)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(@D)/gds.log
