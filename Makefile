# Ochre-CKD build: RTL to GDS for ckd_part and ckd_top

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all help

all: help

help:
	@echo "targets: ci, sim, synth-part, synth-top, gds-part, gds-top, model, signoff, signoff-scripts, handoff, release-1.1 (see README.md)"

include $(sort $(wildcard tools/*.mk))

.PHONY: ci
ci:
	bash scripts/ci.sh

# both levels from the RTL to GDS, the sign-off command on each, partition first, then the project's own checks on
# the final layouts and netlists; each part runs whatever the others gave, and any failure fails the target
SIGNOFF_JOBS ?= 6
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS = flat-timing port-clocks path-classes level-figures flat-ir scan-part scan-top fourstate-netlist-part fourstate-netlist-top \
  equivalence-top bypass-proof

.PHONY: signoff signoff-part signoff-top signoff-layouts signoff-top-run signoff-scripts
signoff:
	$(MAKE) signoff-part; part=$$?; \
	$(MAKE) signoff-layouts; layouts=$$?; \
	$(MAKE) signoff-top-run; top=$$?; \
	$(MAKE) signoff-scripts; scripts=$$?; \
	echo "signoff: partition $$part, layouts $$layouts, top $$top, scripts $$scripts (0 passed)"; \
	test $$part -eq 0 && test $$layouts -eq 0 && test $$top -eq 0 && test $$scripts -eq 0

signoff-part:
	$(MAKE) gds-part check-floorplan-final
	signoff run signoff/ckd_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-layouts:
	$(MAKE) gds-part views-part synth-top gds-top

# the top's levels checks read the partition's last whole run under build/signoff
signoff-top-run:
	signoff run signoff/ckd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) signoff-layouts
	$(MAKE) signoff-top-run

signoff-scripts:
	$(MAKE) -k $(SIGNOFF_SCRIPTS)
