PART_NETLIST ?= $(BUILD)/ckd_part/synth/ckd_part.v
PART_SDC ?= constraints/ckd_part_func.sdc
PART_LAYOUT = $(BUILD)/ckd_part
PART_FLOW = flow/ckd_part/setup.tcl flow/ckd_part/scan.tcl flow/common/stage.tcl flow/common/checks.tcl
PART_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PART_NETLIST=$(PART_NETLIST) PART_SDC=$(PART_SDC) PART_BUILD=$(PART_LAYOUT)
LAYPNR = laypnr -threads $(THREADS) -exit
FLOORPLAN_CASE = tests/cases/check_floorplan

.PHONY: floorplan-part place-part picture-part check-floorplan-part check-floorplan-case

floorplan-part: $(PART_LAYOUT)/floorplan/ckd_part.odb

place-part: $(PART_LAYOUT)/place/ckd_part.odb

picture-part: $(PART_LAYOUT)/place/ckd_part.png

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

check-floorplan-part: $(PART_LAYOUT)/place/ckd_part.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=flow/ckd_part/setup.tcl CHECK_DEF=$(PART_LAYOUT)/place/ckd_part.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl >$(PART_LAYOUT)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^pass:\|^MISS:\|^CHECK" $(PART_LAYOUT)/place/check_floorplan.log; exit $$status

# the check must fail on the edited layout and settings of the case, and name the faults planted there
check-floorplan-case: $(PART_LAYOUT)/place/ckd_part.odb
	mkdir -p $(PART_LAYOUT)/case
	sed -f $(FLOORPLAN_CASE)/layout.sed $(PART_LAYOUT)/place/ckd_part.def >$(PART_LAYOUT)/case/ckd_part.def
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=$(FLOORPLAN_CASE)/settings.tcl CHECK_DEF=$(PART_LAYOUT)/case/ckd_part.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl >$(PART_LAYOUT)/case/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^MISS:\|^CHECK" $(PART_LAYOUT)/case/check_floorplan.log; \
	  test $$status -eq 1 && test $$(grep -c -f $(FLOORPLAN_CASE)/expected.txt $(PART_LAYOUT)/case/check_floorplan.log) -eq $$(wc -l <$(FLOORPLAN_CASE)/expected.txt)
