FLAT_IR_DIR = $(BUILD)/flat_ir
FLAT_IR_PART_FINAL ?= $(BUILD)/ckd_part/final
FLAT_IR_TOP_FINAL ?= $(BUILD)/ckd_top/final
FLAT_IR_PART_VIEWS ?= $(BUILD)/ckd_part/views
FLAT_IR_PART_POWER ?= $(BUILD)/signoff/ckd_part/power/instances.tsv
FLAT_IR_TOP_POWER ?= $(BUILD)/signoff/ckd_top/power/instances.tsv
FLAT_IR_BUMPS ?= flow/ckd_top/bumps.csv

# FLAT_IR_DEVELOPMENT=1 lets the power file of an older layout stand in, by name or by cell, and the report then never passes
FLAT_IR_DEVELOPMENT ?=

FLAT_IR_FLATTEN = python3 scripts/flat_ir.py flatten --top-def $(FLAT_IR_TOP_FINAL)/ckd_top.def \
  --part-def $(FLAT_IR_PART_FINAL)/ckd_part.def --part-lef $(FLAT_IR_PART_VIEWS)/ckd_part.lef \
  --lef-dir $(PLATFORM_DIR)/lef --part-power $(FLAT_IR_PART_POWER) --top-power $(FLAT_IR_TOP_POWER) \
  $(if $(filter 1,$(FLAT_IR_DEVELOPMENT)),--development-power-by-cell)
FLAT_IR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_BUILD=$(TOP_BUILD) \
  PART_VIEWS=$(FLAT_IR_PART_VIEWS)
FLAT_IR_LAYPNR = laypnr -threads $(THREADS) -exit

# flat view and analysis of both rails, in folder $(1) with bump map $(2)
define flat_ir_analysis
mkdir -p $(1)
$(FLAT_IR_FLATTEN) --out-dir $(1)
$(FLAT_IR_ENV) FLAT_IR_FLAT_DIR=$(1) FLAT_IR_DIR=$(1) FLAT_IR_BUMPS=$(2) \
  $(FLAT_IR_LAYPNR) scripts/flat_ir.tcl >$(1)/flat_ir.log 2>&1 \
  || { grep -h '^flat_ir\|^FLOW FAIL\|ERROR\|^Error' $(1)/flat_ir.log; tail -n 5 $(1)/flat_ir.log; exit 2; }
grep -h '^flat_ir\|Worstcase IR drop\|LPN-0001' $(1)/flat_ir.log
endef

.PHONY: flat-ir flat-ir-case

# static drop of the whole die, flat, at 1.25 times the sign-off power
flat-ir:
	$(call flat_ir_analysis,$(FLAT_IR_DIR),$(FLAT_IR_BUMPS))
	python3 scripts/flat_ir.py report --dir $(FLAT_IR_DIR) --flat-dir $(FLAT_IR_DIR) --bumps $(FLAT_IR_BUMPS)

# the analysis must fail on the case's bump map for the drop at the placements named in its expected lines
FLAT_IR_CASE = tests/cases/flat_ir_east_bumps
FLAT_IR_CASE_DIR = $(FLAT_IR_DIR)/case

flat-ir-case:
	mkdir -p $(FLAT_IR_CASE_DIR)
	sed -f $(FLAT_IR_CASE)/bumps.sed $(FLAT_IR_BUMPS) >$(FLAT_IR_CASE_DIR)/bumps.csv
	test $$(wc -l <$(FLAT_IR_CASE_DIR)/bumps.csv) -lt $$(wc -l <$(FLAT_IR_BUMPS))
	$(call flat_ir_analysis,$(FLAT_IR_CASE_DIR),$(FLAT_IR_CASE_DIR)/bumps.csv)
	python3 scripts/flat_ir.py report --dir $(FLAT_IR_CASE_DIR) --flat-dir $(FLAT_IR_CASE_DIR) \
	  --bumps $(FLAT_IR_CASE_DIR)/bumps.csv >$(FLAT_IR_CASE_DIR)/report.log; status=$$?; \
	  cat $(FLAT_IR_CASE_DIR)/report.log; \
	  test $$status -eq 1 || { echo "flat-ir-case: the report ended with $$status, not 1"; exit 1; }; \
	  while read -r pattern; do \
	    grep -q -- "$$pattern" $(FLAT_IR_CASE_DIR)/report.log || { echo "flat-ir-case: no line $$pattern"; exit 1; }; \
	  done <$(FLAT_IR_CASE)/expected.txt
	@echo "flat-ir-case: failed as expected"
