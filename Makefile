# Ochre-CKD build: RTL to GDS for ckd_part and ckd_top

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all help

all: help

help:
	@echo "targets: ci, sim, synth-part, synth-top, gds-part, gds-top, eco, model, signoff, signoff-scripts, eco-scripts (see README.md)"

include $(sort $(wildcard tools/*.mk))

.PHONY: ci
ci:
	bash scripts/ci.sh

# every level from the RTL to GDS, the released top compared with release 1.0, the ECO on it, the sign-off command
# on each level, partition first and then both tops side by side, then the project's own checks on the final
# layouts and netlists of both tops; each part runs whatever the others gave, and any failure fails the target
SIGNOFF_JOBS ?= 6
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS = flat-timing port-clocks level-figures flat-ir scan-part scan-top fourstate-netlist-part fourstate-netlist-top

.PHONY: signoff signoff-part signoff-top signoff-eco signoff-layouts signoff-top-run signoff-eco-run signoff-scripts
signoff:
	$(MAKE) signoff-part; part=$$?; \
	$(MAKE) signoff-layouts; layouts=$$?; \
	$(MAKE) signoff-top-run & top_job=$$!; \
	$(MAKE) signoff-eco-run & eco_job=$$!; \
	wait $$top_job; top=$$?; wait $$eco_job; eco=$$?; \
	$(MAKE) signoff-scripts; scripts=$$?; \
	$(MAKE) eco-scripts; eco_scripts=$$?; \
	echo "signoff: partition $$part, layouts $$layouts, top $$top, ECO $$eco, scripts $$scripts, ECO scripts $$eco_scripts (0 passed)"; \
	test $$part -eq 0 && test $$layouts -eq 0 && test $$top -eq 0 && test $$eco -eq 0 && test $$scripts -eq 0 && test $$eco_scripts -eq 0

signoff-part:
	$(MAKE) gds-part check-floorplan-final
	signoff run signoff/ckd_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the released top rebuilt from the locked sources must equal release 1.0 before the ECO starts from it
signoff-layouts:
	$(MAKE) gds-part views-part synth-top gds-top
	$(MAKE) check-release-1.0 RELEASE_HANDOFF=no
	$(MAKE) eco-gds

# the tops' levels checks read the partition's last whole run under build/signoff
signoff-top-run:
	signoff run signoff/ckd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco-run:
	signoff run signoff/ckd_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) gds-part views-part synth-top gds-top
	$(MAKE) signoff-top-run

signoff-eco:
	$(MAKE) signoff-layouts
	$(MAKE) signoff-eco-run

signoff-scripts:
	$(MAKE) -k $(SIGNOFF_SCRIPTS)
