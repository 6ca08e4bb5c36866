# Ochre-CKD build: RTL to GDS for ckd_part and ckd_top

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all help

all: help

help:
	@echo "targets: ci, sim, synth-part, synth-top, gds-part, gds-top, model, signoff, signoff-scripts (see README.md)"

include $(sort $(wildcard tools/*.mk))

.PHONY: ci
ci:
	bash scripts/ci.sh

# every level from the RTL to GDS, the sign-off command on each, partition first, then the project's own checks
# on the final layouts and netlists; each part runs whatever the others gave, and any failure fails the target
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS = flat-timing port-clocks level-figures flat-ir scan-part scan-top fourstate-netlist-part fourstate-netlist-top

.PHONY: signoff signoff-part signoff-top signoff-scripts
signoff:
	$(MAKE) signoff-part; part=$$?; \
	$(MAKE) signoff-top; top=$$?; \
	$(MAKE) signoff-scripts; scripts=$$?; \
	echo "signoff: partition $$part, top $$top, scripts $$scripts (0 passed)"; \
	test $$part -eq 0 && test $$top -eq 0 && test $$scripts -eq 0

signoff-part:
	$(MAKE) gds-part check-floorplan-final
	signoff run signoff/ckd_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the top's levels check reads the partition's last whole run under build/signoff
signoff-top:
	$(MAKE) gds-part views-part synth-top gds-top
	signoff run signoff/ckd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-scripts:
	$(MAKE) -k $(SIGNOFF_SCRIPTS)
