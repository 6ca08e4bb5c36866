# Ochre-CKD build: RTL to GDS for ckd_part and ckd_top

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all help

all: help

help:
	@echo "targets: sim, synth, place, model, signoff-early, check (see README.md)"

include $(sort $(wildcard tools/*.mk))

.PHONY: ci
ci:
	bash scripts/ci.sh
