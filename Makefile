SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

DESIGN := brownsea_cls
CONFIG := signoff/$(DESIGN).toml
BUILD := build/$(DESIGN)
CORES ?= 8

include flow/flow.mk
include flow/eco.mk
include model/model.mk

.PHONY: all bench early ci signoff frozen-signoff check-floorplan xcheck

all: finish views

bench:
	signoff run $(CONFIG) -j 4 --only lock,design,bench --out build/signoff/bench

early: $(BUILD)/place.odb
	signoff run $(CONFIG) -j $(CORES) --early $(BUILD)/place.odb --out build/signoff/early

check-floorplan: $(BUILD)/place.odb
	openroad -exit -no_init -threads $(CORES) scripts/check_floorplan.tcl -db $(BUILD)/place.odb

xcheck: $(BUILD)/synth.v
	scripts/xcheck.sh $(BUILD)/synth.v build/xcheck

ci:
	scripts/ci.sh

# the sign-off command, then the project's own checks of what it does not measure
# and the same for the ECO's build, which make -j2 runs beside the frozen build's sign-off
# (SIGNOFF_FLAGS=--record writes runs/signoff.csv from these runs)
SIGNOFF_FLAGS ?=

signoff: frozen-signoff eco-signoff

frozen-signoff: finish views
	signoff run $(CONFIG) -j $(CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)
	$(MAKE) xcheck scan-shift hold-buffers
	openroad -exit -no_init -threads $(CORES) scripts/check_floorplan.tcl -db $(BUILD)/final.odb

# feed points for the IR check, committed; rerun only when the grid moves
.PHONY: power-sources
power-sources: $(BUILD)/place.odb
	FLOW_DB=$(BUILD)/place.odb SOURCES_OUT=signoff/$(DESIGN).power.toml openroad -exit -no_init scripts/power_sources.tcl
