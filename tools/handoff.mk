HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CASE_DIR ?= $(BUILD)/handoff_case
HANDOFF_PART_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_PART_FINAL = $(BUILD)/ckd_part/final
HANDOFF_PART_VIEWS = $(BUILD)/ckd_part/views
HANDOFF_TOP_FINAL = $(BUILD)/ckd_top/final
HANDOFF_TOP_LEVEL = ckd_top
HANDOFF_PART_SIGNOFF = $(BUILD)/signoff/ckd_part/report.json
HANDOFF_TOP_SIGNOFF = $(BUILD)/signoff/ckd_top/report.json
HANDOFF_FLAT_IR = $(BUILD)/flat_ir
HANDOFF_IR_REPORT = doc/reports/flat_ir.rpt
HANDOFF_IR_MAP = doc/images/flat_ir.png
# a release to compare the views with, by its digests in releases/, and the levels that may differ from it
HANDOFF_RELEASE =
HANDOFF_EXPECT_DIFFER =
HANDOFF_CORNERS = slow typical fast
HANDOFF_LAYPNR = laypnr -threads $(THREADS) -exit
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=tools/pnr_hooks.tcl
PYTHON_EXE ?= python3
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_views.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: handoff handoff-part-views handoff-collect handoff-case

# the current release's hand-off of both levels, with whatever it needs built first, one after another
.NOTPARALLEL: handoff
handoff: gds-part handoff-part-views gds-top flat-ir
	$(MAKE) --no-print-directory handoff-collect

# the partition's views are made again only when missing or older than its final database, because views-part
# always writes them anew and the top's layout, which reads them, would then be rebuilt from its floorplan
handoff-part-views:
	@if [ ! -f $(HANDOFF_PART_VIEWS)/ckd_part.lef ] || [ $(HANDOFF_PART_VIEWS)/ckd_part.lef -ot $(HANDOFF_PART_FINAL)/ckd_part.odb ]; then \
	  $(MAKE) --no-print-directory views-part; fi

# one session a step, reading the final databases and writing only into $(HANDOFF_DIR)
# handoff_session: log name, script, settings
define handoff_session
$(HANDOFF_ENV) $(3) $(HANDOFF_LAYPNR) $(2) >$(HANDOFF_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
endef

HANDOFF_PART_CHECK = --name ckd_part --lef $(HANDOFF_DIR)/ckd_part/ckd_part.lef --gds $(HANDOFF_DIR)/ckd_part/ckd_part.gds \
  --netlist $(HANDOFF_DIR)/ckd_part/ckd_part.v $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/ckd_part/ckd_part_$(corner).lib)
HANDOFF_PART_SPEF = $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/ckd_part/ckd_part_$(corner).spef)
HANDOFF_TOP_CHECK = --name ckd_top --lef $(HANDOFF_DIR)/ckd_top/ckd_top.lef --gds $(HANDOFF_DIR)/ckd_top/ckd_top.gds \
  --netlist $(HANDOFF_DIR)/ckd_top/ckd_top.v $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/ckd_top/ckd_top_$(corner).lib)
HANDOFF_TOP_SPEF = $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/ckd_top/ckd_top_$(corner).spef)

# each level's checks go to logs/check_views_NAME.log and .csv, which the manifest reads
# handoff_check: name, arguments
define handoff_check
$(HANDOFF_CHECK) $(2) --results $(HANDOFF_DIR)/logs/check_views_$(1).csv >$(HANDOFF_DIR)/logs/check_views_$(1).log 2>&1
endef

# the hand-off's own files against a release's digests, into logs/release_RELEASE_compare.log, which the manifest lists
# handoff_compare: release
define handoff_compare
$(VIEW_DIGESTS) --build $(HANDOFF_DIR) --handoff --check releases/$(1)/views.csv $(addprefix --expect-differ ,$(HANDOFF_EXPECT_DIFFER)) \
  >$(HANDOFF_DIR)/logs/release_$(1)_compare.log 2>&1
endef

handoff-collect:
	@test -n "$(HANDOFF_DIR)" && test -f $(HANDOFF_PART_FINAL)/ckd_part.odb && test -f $(HANDOFF_TOP_FINAL)/ckd_top.odb \
	  || { echo "handoff-collect: no final databases of both levels under $(BUILD)"; exit 2; }
	rm -rf $(addprefix $(HANDOFF_DIR)/,ckd_part ckd_top common logs MANIFEST.csv)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,ckd_part ckd_top common logs)
	cp -p $(HANDOFF_PART_FINAL)/ckd_part.gds $(HANDOFF_PART_FINAL)/ckd_part.v $(HANDOFF_PART_VIEWS)/ckd_part.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/ckd_part_$(corner).lib) \
	  constraints/ckd_part_func.sdc constraints/ckd_part_shift.sdc $(HANDOFF_DIR)/ckd_part/
	cp -p $(HANDOFF_PART_VIEWS)/source.txt $(HANDOFF_DIR)/logs/ckd_part_views_source.txt
	$(call handoff_session,ckd_part_spef,flow/handoff/spef.tcl,HANDOFF_DESIGN=ckd_part \
	  HANDOFF_DB=$(HANDOFF_PART_FINAL)/ckd_part.odb HANDOFF_OUT=$(HANDOFF_DIR)/ckd_part)
	cp -p $(HANDOFF_TOP_FINAL)/ckd_top.gds $(HANDOFF_TOP_FINAL)/ckd_top.v \
	  constraints/ckd_top_func.sdc constraints/ckd_top_shift.sdc $(HANDOFF_DIR)/ckd_top/
	$(call handoff_session,ckd_top_spef,flow/handoff/spef.tcl,HANDOFF_DESIGN=ckd_top \
	  HANDOFF_DB=$(HANDOFF_TOP_FINAL)/ckd_top.odb HANDOFF_OUT=$(HANDOFF_DIR)/ckd_top)
	grep -v '^set_driving_cell' constraints/ckd_top_func.sdc >$(HANDOFF_DIR)/logs/ckd_top.views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,ckd_top_views_$(corner),flow/handoff/top_views.tcl, \
	  VIEW_CORNER=$(corner) HANDOFF_DB=$(HANDOFF_TOP_FINAL)/ckd_top.odb HANDOFF_SDC=$(HANDOFF_DIR)/logs/ckd_top.views.sdc \
	  PART_VIEWS=$(HANDOFF_DIR)/ckd_part HANDOFF_OUT=$(HANDOFF_DIR)/ckd_top);)
	cp -p flow/ckd_top/bumps.csv signoff/ckd_top.sources.toml $(HANDOFF_DIR)/common/
	cp -p $(HANDOFF_IR_REPORT) $(HANDOFF_DIR)/common/flat_ir.rpt
	cp -p $(HANDOFF_IR_MAP) $(HANDOFF_DIR)/common/flat_ir.png
	cp -p flow/ckd_top/pdn.tcl $(HANDOFF_DIR)/common/ckd_top_pdn.tcl
	cp -p flow/ckd_part/pdn.tcl $(HANDOFF_DIR)/common/ckd_part_pdn.tcl
	$(call handoff_check,ckd_part,$(HANDOFF_PART_CHECK) $(HANDOFF_PART_SPEF) \
	  --spef-reference $(HANDOFF_PART_FINAL)/ckd_part.spef --views-source $(HANDOFF_DIR)/logs/ckd_part_views_source.txt \
	  --database $(HANDOFF_PART_FINAL)/ckd_part.odb); part=$$?; \
	$(call handoff_check,ckd_top,$(HANDOFF_TOP_CHECK) $(HANDOFF_TOP_SPEF) --spef-reference $(HANDOFF_TOP_FINAL)/ckd_top.spef \
	  --instances-of ckd_part=$(HANDOFF_DIR)/ckd_part/ckd_part.v); top=$$?; \
	$(call handoff_check,common,--ir-report $(HANDOFF_DIR)/common/flat_ir.rpt --ir-build $(HANDOFF_FLAT_IR)/flat_ir.rpt); common=$$?; \
	grep -h '^pass:\|^MISS:\|^CHECK' $(addprefix $(HANDOFF_DIR)/logs/check_views_,$(addsuffix .log,ckd_part ckd_top common)); \
	$(if $(HANDOFF_RELEASE),$(call handoff_compare,$(HANDOFF_RELEASE)); compare=$$?; \
	  grep -h '^DIFFERS\|^MISSING\|^UNREADABLE\|^view_digests' $(HANDOFF_DIR)/logs/release_$(HANDOFF_RELEASE)_compare.log;) \
	python3 scripts/manifest.py --dir $(HANDOFF_DIR) --build $(BUILD) --output $(HANDOFF_DIR)/MANIFEST.csv \
	  $(addprefix --checks $(HANDOFF_DIR)/logs/check_views_,$(addsuffix .csv,ckd_part ckd_top common)) \
	  --signoff ckd_part=$(HANDOFF_PART_SIGNOFF) --signoff $(HANDOFF_TOP_LEVEL)=$(HANDOFF_TOP_SIGNOFF) \
	  --top-level $(HANDOFF_TOP_LEVEL) --top-final $(HANDOFF_TOP_FINAL) --ir-report $(HANDOFF_IR_REPORT) --ir-map $(HANDOFF_IR_MAP) \
	  $(if $(HANDOFF_PART_RUN),--run ckd_part=$(HANDOFF_PART_RUN)) $(if $(HANDOFF_TOP_RUN),--run $(HANDOFF_TOP_LEVEL)=$(HANDOFF_TOP_RUN)); \
	  manifest=$$?; \
	echo "handoff-collect: checks ckd_part $$part, ckd_top $$top, common $$common, manifest $$manifest$(if $(HANDOFF_RELEASE),$(comma) release $(HANDOFF_RELEASE) $$compare) (0 passed)"; \
	test $$part -eq 0 && test $$top -eq 0 && test $$common -eq 0 && test $$manifest -eq 0$(if $(HANDOFF_RELEASE), && test $$compare -eq 0)

# each check must fail on its case, built from the views of $(HANDOFF_DIR), with exit 1 and every line of the
# case's expected.txt
# handoff_expect: case, command
define handoff_expect
$(2) >$(HANDOFF_CASE_DIR)/$(1)/check.log 2>&1; status=$$?; cat $(HANDOFF_CASE_DIR)/$(1)/check.log; \
  test $$status -eq 1 || { echo "$(1): exit $$status where 1 is expected"; exit 1; }; \
  while read -r line; do \
    grep -qF -- "$$line" $(HANDOFF_CASE_DIR)/$(1)/check.log || { echo "$(1): no line $$line"; exit 1; }; \
  done <tests/cases/$(1)/expected.txt
endef

HANDOFF_CASES = handoff_lef_pin_renamed handoff_gds_label_layer handoff_lib_pins handoff_spef handoff_ir_report \
  handoff_views_stale handoff_top_instance handoff_manifest_missing handoff_release_compare
HANDOFF_PART = $(HANDOFF_DIR)/ckd_part

handoff-case:
	@test -f $(HANDOFF_DIR)/MANIFEST.csv || { echo "handoff-case: no hand-off in $(HANDOFF_DIR); run handoff-collect first"; exit 2; }
	rm -rf $(HANDOFF_CASE_DIR) && mkdir -p $(addprefix $(HANDOFF_CASE_DIR)/,$(HANDOFF_CASES))
	sed -f tests/cases/handoff_lef_pin_renamed/lef.sed $(HANDOFF_PART)/ckd_part.lef >$(HANDOFF_CASE_DIR)/handoff_lef_pin_renamed/ckd_part.lef
	! cmp -s $(HANDOFF_PART)/ckd_part.lef $(HANDOFF_CASE_DIR)/handoff_lef_pin_renamed/ckd_part.lef
	$(call handoff_expect,handoff_lef_pin_renamed,$(HANDOFF_CHECK) --name ckd_part --lef $(HANDOFF_CASE_DIR)/handoff_lef_pin_renamed/ckd_part.lef \
	  --gds $(HANDOFF_PART)/ckd_part.gds --netlist $(HANDOFF_PART)/ckd_part.v --lib slow=$(HANDOFF_PART)/ckd_part_slow.lib)
	$(PYTHON_EXE) tests/cases/handoff_gds_label_layer/move_labels.py $(HANDOFF_PART)/ckd_part.gds \
	  $(HANDOFF_CASE_DIR)/handoff_gds_label_layer/ckd_part.gds
	$(call handoff_expect,handoff_gds_label_layer,$(HANDOFF_CHECK) --name ckd_part --lef $(HANDOFF_PART)/ckd_part.lef \
	  --gds $(HANDOFF_CASE_DIR)/handoff_gds_label_layer/ckd_part.gds)
	awk -f tests/cases/handoff_lib_pins/lib.awk $(HANDOFF_PART)/ckd_part_slow.lib >$(HANDOFF_CASE_DIR)/handoff_lib_pins/ckd_part_slow.lib
	$(call handoff_expect,handoff_lib_pins,$(HANDOFF_CHECK) --name ckd_part --lef $(HANDOFF_PART)/ckd_part.lef \
	  --lib slow=$(HANDOFF_CASE_DIR)/handoff_lib_pins/ckd_part_slow.lib)
	awk -f tests/cases/handoff_spef/spef.awk $(HANDOFF_PART)/ckd_part_slow.spef >$(HANDOFF_CASE_DIR)/handoff_spef/ckd_part_slow.spef
	$(call handoff_expect,handoff_spef,$(HANDOFF_CHECK) --name ckd_part --netlist $(HANDOFF_PART)/ckd_part.v \
	  --spef slow=$(HANDOFF_CASE_DIR)/handoff_spef/ckd_part_slow.spef --spef typical=$(HANDOFF_PART)/ckd_part_typical.spef \
	  --spef-reference $(HANDOFF_PART)/ckd_part_typical.spef)
	sed -f tests/cases/handoff_ir_report/report.sed $(HANDOFF_DIR)/common/flat_ir.rpt >$(HANDOFF_CASE_DIR)/handoff_ir_report/flat_ir.rpt
	! cmp -s $(HANDOFF_DIR)/common/flat_ir.rpt $(HANDOFF_CASE_DIR)/handoff_ir_report/flat_ir.rpt
	$(call handoff_expect,handoff_ir_report,$(HANDOFF_CHECK) --ir-report $(HANDOFF_CASE_DIR)/handoff_ir_report/flat_ir.rpt \
	  --ir-build $(HANDOFF_DIR)/common/flat_ir.rpt)
	sed -f tests/cases/handoff_views_stale/source.sed $(HANDOFF_DIR)/logs/ckd_part_views_source.txt \
	  >$(HANDOFF_CASE_DIR)/handoff_views_stale/source.txt
	touch $(HANDOFF_CASE_DIR)/handoff_views_stale/ckd_part.odb
	$(call handoff_expect,handoff_views_stale,$(HANDOFF_CHECK) --name ckd_part --lef $(HANDOFF_PART)/ckd_part.lef \
	  --views-source $(HANDOFF_CASE_DIR)/handoff_views_stale/source.txt --database $(HANDOFF_CASE_DIR)/handoff_views_stale/ckd_part.odb)
	sed -f tests/cases/handoff_top_instance/netlist.sed $(HANDOFF_DIR)/ckd_top/ckd_top.v >$(HANDOFF_CASE_DIR)/handoff_top_instance/ckd_top.v
	$(call handoff_expect,handoff_top_instance,$(HANDOFF_CHECK) --name ckd_top --netlist $(HANDOFF_CASE_DIR)/handoff_top_instance/ckd_top.v \
	  --instances-of ckd_part=$(HANDOFF_PART)/ckd_part.v)
	cp -rs $(abspath $(HANDOFF_DIR)) $(HANDOFF_CASE_DIR)/handoff_manifest_missing/handoff
	rm -f $(HANDOFF_CASE_DIR)/handoff_manifest_missing/handoff/MANIFEST.csv \
	  $(addprefix $(HANDOFF_CASE_DIR)/handoff_manifest_missing/handoff/,$(shell cat tests/cases/handoff_manifest_missing/remove.txt))
	$(call handoff_expect,handoff_manifest_missing,python3 scripts/manifest.py --dir $(HANDOFF_CASE_DIR)/handoff_manifest_missing/handoff \
	  --build $(BUILD) --output $(HANDOFF_CASE_DIR)/handoff_manifest_missing/MANIFEST.csv \
	  $(addprefix --checks $(HANDOFF_CASE_DIR)/handoff_manifest_missing/handoff/logs/check_views_,$(addsuffix .csv,ckd_part ckd_top common)))
	mkdir -p $(HANDOFF_CASE_DIR)/handoff_release_compare/handoff
	cp -rs $(abspath $(HANDOFF_PART)) $(HANDOFF_CASE_DIR)/handoff_release_compare/handoff/ckd_part
	rm $(HANDOFF_CASE_DIR)/handoff_release_compare/handoff/ckd_part/ckd_part.gds
	$(PYTHON_EXE) $(RELEASE_CASE)/move_shape.py $(HANDOFF_PART)/ckd_part.gds $(HANDOFF_CASE_DIR)/handoff_release_compare/handoff/ckd_part/ckd_part.gds
	$(VIEW_DIGESTS) --build $(BUILD) --level ckd_part --out $(HANDOFF_CASE_DIR)/handoff_release_compare/views.csv \
	  >$(HANDOFF_CASE_DIR)/handoff_release_compare/manifest.log 2>&1 || { cat $(HANDOFF_CASE_DIR)/handoff_release_compare/manifest.log; exit 1; }
	$(call handoff_expect,handoff_release_compare,$(VIEW_DIGESTS) --build $(HANDOFF_CASE_DIR)/handoff_release_compare/handoff --handoff \
	  --level ckd_part --check $(HANDOFF_CASE_DIR)/handoff_release_compare/views.csv)
	@echo "handoff-case: every check failed on its case as expected"
