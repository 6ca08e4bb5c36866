# Ochre-CKD build: RTL to GDS for ckd_part and ckd_top

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all help

all: help

help:
	@echo "targets: ci, sim, synth-part, synth-top, gds-part, gds-top, model, signoff (see README.md)"

include $(sort $(wildcard tools/*.mk))

.PHONY: ci
ci:
	bash scripts/ci.sh

# every level from the RTL to GDS, then the sign-off command on each, partition first
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-part signoff-top
signoff: signoff-part signoff-top

signoff-part:
	$(MAKE) gds-part check-floorplan-final
	signoff run signoff/ckd_part.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-part
	$(MAKE) views-part synth-top gds-top
	signoff run signoff/ckd_top.toml -j $(SIGNOFF_JOBS)
