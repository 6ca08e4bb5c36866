TOP_BUILD = $(BUILD)/ckd_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/ckd_top.v
TOP_SDC = constraints/ckd_top_func.sdc
PART_VIEWS = $(BUILD)/ckd_part/views
TOP_FLOW = flow/ckd_top/setup.tcl flow/ckd_top/scan.tcl flow/ckd_part/scan.tcl flow/common/stage.tcl flow/common/top_floorplan.tcl tools/pnr_hooks.tcl

LAYOUT_HOOKS = tools/pnr_hooks.tcl
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_BUILD=$(TOP_BUILD) \
  PART_VIEWS=$(PART_VIEWS) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
TOP_LAYPNR = laypnr -threads $(THREADS) -exit

# from the clock tree on, the flow's constraints leave scan_en and test_mode free, so that shift paths get hold repair
TOP_FLOW_SDC = constraints/ckd_top_flow.sdc
TOP_LATE_ENV = $(subst TOP_SDC=$(TOP_SDC),TOP_SDC=$(TOP_FLOW_SDC),$(TOP_ENV))

.PHONY: views-part floorplan-top place-top cts-top route-top reroute-top final-top gds-top picture-top bumps ir-grid ir-grid-case

# partition views from its latest database, by stage
# the views are made only on request or when missing, so that the top never rebuilds the partition; the
# driving cell is left out of their constraints, because the timing model would count it into every arc
PART_STAGES = floorplan place cts route final
PART_DB = $(lastword $(wildcard $(foreach stage,$(PART_STAGES),$(BUILD)/ckd_part/$(stage)/ckd_part.odb)))

views-part:
	rm -f $(PART_VIEWS)/ckd_part.lef
	$(MAKE) --no-print-directory $(PART_VIEWS)/ckd_part.lef

$(PART_VIEWS)/ckd_part.lef:
	@test -n "$(PART_DB)" || { echo "views-part: no database of ckd_part under $(BUILD)/ckd_part"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/ckd_part_func.sdc >$(@D)/ckd_part.views.sdc
	for corner in fast typical slow; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_DB=$(PART_DB) PART_VIEWS=$(@D) VIEW_CORNER=$$corner LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(TOP_LAYPNR) flow/ckd_top/part_views.tcl >$(@D)/$$corner.log 2>&1 \
	    || { tail -n 20 $(@D)/$$corner.log; exit 1; }; \
	done
	@echo "views-part: $(PART_DB)" | tee $(@D)/source.txt

# floorplan, pins, taps and grid
floorplan-top: $(TOP_BUILD)/floorplan/ckd_top.odb

$(TOP_BUILD)/floorplan/ckd_top.odb: $(TOP_NETLIST) $(TOP_SDC) \
    $(PART_VIEWS)/ckd_part.lef $(TOP_FLOW) flow/ckd_top/floorplan.tcl flow/ckd_top/pdn.tcl
	mkdir -p $(@D)
	$(TOP_ENV) $(TOP_LAYPNR) flow/ckd_top/floorplan.tcl >$(@D)/floorplan.log 2>&1 \
	  || { tail -n 20 $(@D)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(@D)/floorplan.log

# bump map over the die of the floorplan
bumps: $(TOP_BUILD)/floorplan/ckd_top.odb scripts/bump_map.py
	python3 scripts/bump_map.py --def $(TOP_BUILD)/floorplan/ckd_top.def -o flow/ckd_top/bumps.csv

# grid-only static drop at 1.25 times the estimated peak power
# IR_GRID_CASE names a file of other grid settings for a trial
IR_GRID_CASE ?=
IR_GRID_FILES = $(PART_VIEWS)/ckd_part.lef flow/ckd_top/bumps.csv scripts/ir_grid.tcl $(TOP_FLOW) flow/ckd_top/pdn.tcl

ir-grid: $(IR_GRID_FILES)
	mkdir -p $(TOP_BUILD)/ir_grid
	$(TOP_ENV) IR_GRID_DIR=$(TOP_BUILD)/ir_grid IR_GRID_CASE=$(IR_GRID_CASE) \
	  $(TOP_LAYPNR) scripts/ir_grid.tcl >$(TOP_BUILD)/ir_grid/ir_grid.log 2>&1; status=$$?; \
	  grep -h '^ir_grid\|^FLOW FAIL\|ERROR\|^Error' $(TOP_BUILD)/ir_grid/ir_grid.log; \
	  cat $(TOP_BUILD)/ir_grid/ir_grid.rpt 2>/dev/null; exit $$status

# the analysis must fail on the thinned grid of the case, for its drop
IR_CASE = tests/cases/ir_grid_thinned
ir-grid-case: $(IR_GRID_FILES) $(IR_CASE)/grid.tcl
	mkdir -p $(TOP_BUILD)/ir_grid_case
	$(TOP_ENV) IR_GRID_DIR=$(TOP_BUILD)/ir_grid_case IR_GRID_CASE=$(IR_CASE)/grid.tcl \
	  $(TOP_LAYPNR) scripts/ir_grid.tcl >$(TOP_BUILD)/ir_grid_case/ir_grid.log 2>&1; status=$$?; \
	  grep -h '^ir_grid: V\|^FLOW FAIL' $(TOP_BUILD)/ir_grid_case/ir_grid.log; \
	  test $$status -eq 1 && grep -q '^FLOW FAIL: static drop' $(TOP_BUILD)/ir_grid_case/ir_grid.log

# port buffers, placement and timing at the slow corner
place-top: $(TOP_BUILD)/place/ckd_top.odb

$(TOP_BUILD)/place/ckd_top.odb: $(TOP_BUILD)/floorplan/ckd_top.odb $(TOP_FLOW) flow/common/checks.tcl flow/ckd_top/place.tcl
	mkdir -p $(@D)
	$(TOP_ENV) $(TOP_LAYPNR) flow/ckd_top/place.tcl >$(@D)/place.log 2>&1 \
	  || { tail -n 20 $(@D)/place.log; exit 1; }
	@grep '^place:\|^worst slack\|^tns' $(@D)/place.log

# clock trees, then repair at both corners
cts-top: $(TOP_BUILD)/cts/ckd_top.odb

$(TOP_BUILD)/cts/ckd_top.odb: $(TOP_BUILD)/place/ckd_top.odb $(TOP_FLOW) $(TOP_FLOW_SDC) $(TOP_SDC) flow/common/checks.tcl flow/ckd_top/latency.tcl \
    flow/ckd_top/cts.tcl
	rm -f $@ && mkdir -p $(@D)
	$(TOP_LATE_ENV) $(TOP_LAYPNR) flow/ckd_top/cts.tcl >$(@D)/cts.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/cts.log; exit 1; }
	@grep '^cts:\|^worst slack\|^tns' $(@D)/cts.log

# global and detailed route, repair on extracted wires, fill
route-top: $(TOP_BUILD)/route/ckd_top.odb

$(TOP_BUILD)/route/ckd_top.odb: $(TOP_BUILD)/cts/ckd_top.odb $(TOP_FLOW) flow/common/checks.tcl flow/ckd_top/route.tcl
	rm -f $@ && mkdir -p $(@D)
	$(TOP_LATE_ENV) $(TOP_LAYPNR) flow/ckd_top/route.tcl >$(@D)/route.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/route.log; exit 1; }
	@grep '^route:\|^worst slack\|GRT-0096\|GRT-9011' $(@D)/route.log

# the nets at the router's last markers taken up and routed again
reroute-top: $(TOP_BUILD)/reroute/ckd_top.odb

$(TOP_BUILD)/reroute/ckd_top.odb: $(TOP_BUILD)/route/ckd_top.odb $(TOP_FLOW) flow/ckd_top/reroute.tcl
	rm -f $@ && mkdir -p $(@D)
	$(TOP_LATE_ENV) $(TOP_LAYPNR) flow/ckd_top/reroute.tcl >$(@D)/reroute.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/reroute.log; exit 1; }
	@grep '^reroute:' $(@D)/reroute.log

# final database, DEF, netlist and parasitics
final-top: $(TOP_BUILD)/final/ckd_top.def

$(TOP_BUILD)/final/ckd_top.def: $(TOP_BUILD)/reroute/ckd_top.odb $(TOP_FLOW) flow/common/checks.tcl flow/ckd_top/latency.tcl \
    flow/ckd_top/final.tcl
	rm -f $@ && mkdir -p $(@D)
	$(TOP_LATE_ENV) $(TOP_LAYPNR) flow/ckd_top/final.tcl >$(@D)/final.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/final.log; exit 1; }
	@grep '^final:\|^worst slack\|^tns\|^Design area' $(@D)/final.log

# the top's GDS with the kit's cells and the partition's own GDS where it stands
# the partition's GDS is read as it is and never made from here, so that the top never rebuilds the partition
gds-top: $(TOP_BUILD)/final/ckd_top.gds

TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(PART_VIEWS)/ckd_part.lef)
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_GDS = $(wildcard $(BUILD)/ckd_part/final/ckd_part.gds)

$(TOP_BUILD)/final/ckd_top.gds: $(TOP_BUILD)/final/ckd_top.def flow/common/merge_gds.py
	rm -f $@
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd def_file=$< -rd gds="$(TOP_CELL_GDS)" -rd blocks="$(PART_GDS)" -rd design=ckd_top \
	  -rd allow_empty='$(if $(PART_GDS),fakeram7_.*,ckd_part)' -rd out=$@ \
	  >$(@D)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(@D)/gds.log

# picture of the placed top
picture-top: $(TOP_BUILD)/place/ckd_top.png

$(TOP_BUILD)/place/ckd_top.png: $(TOP_BUILD)/place/ckd_top.odb flow/common/picture.tcl
	$(TOP_ENV) PICTURE_SETTINGS=flow/ckd_top/setup.tcl PICTURE_DEF=$(TOP_BUILD)/place/ckd_top.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl >$(@D)/picture.log 2>&1 \
	  || { tail -n 20 $(@D)/picture.log; exit 1; }
