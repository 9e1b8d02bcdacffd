SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

DESIGN := brownsea_cls
CONFIG := signoff/$(DESIGN).toml
BUILD := build/$(DESIGN)
CORES ?= 8

include flow/flow.mk
include flow/eco.mk
include flow/spares.mk
include flow/metal.mk
include model/model.mk

.PHONY: all bench early ci signoff frozen-signoff check-floorplan spare-plan-case xcheck

all: finish views

bench:
	signoff run $(CONFIG) -j 4 --only lock,design,bench --out build/signoff/bench

early: $(BUILD)/place.odb
	signoff run $(CONFIG) -j $(CORES) --early $(BUILD)/place.odb --out build/signoff/early

check-floorplan: $(BUILD)/place.odb
	openroad -exit -no_init -threads $(CORES) scripts/check_floorplan.tcl -db $(BUILD)/place.odb

# the spare plan must refuse a grid that leaves rows out of reach
spare-plan-case: $(BUILD)/floorplan.odb flow/lib/spare_plan.tcl tests/cases/sparse_spares.tcl
	! $(flow_openroad) tests/cases/sparse_spares.tcl > $(BUILD)/sparse_spares.log 2>&1
	grep "^Error: .*spare_plan: row at .* from the nearest cluster" $(BUILD)/sparse_spares.log

xcheck: $(BUILD)/synth.v
	scripts/xcheck.sh $(BUILD)/synth.v build/xcheck

# Each case holds the first stage of one reset synchroniser for an edge, as a late resolution would. The
# sign-off bench cannot reach inside the design, so this bench stands apart. The top from before the link
# resets took the other side's synchronised reset must fail it.
.PHONY: reset-order reset-order-case
reset-order:
	scripts/reset_order.sh build/reset_order

reset-order-case:
	@mkdir -p build/reset_order_case
	! RESET_ORDER_TOP=tests/cases/split_link_reset.sv scripts/reset_order.sh build/reset_order_case > build/reset_order_case/result 2>&1
	grep -x "reset_order: axi_link_late fail" build/reset_order_case/result
	grep -q "RESET ORDER FAIL: STATUS read 0x00010001" build/reset_order_case/axi_link_late.log

ci:
	scripts/ci.sh

# Antennas on each build's stream, read with the SRAMs' own wires and gates, which check_antennas does not
# see, by a stricter run-time copy of the kit's deck. Each run takes about a quarter of an hour. The
# cases are one inverter with a Metal1 wire on its input: at ratios of 414 and 230 the check must fail,
# and at 210, within the 220 that may stand on this reading, it must pass and list the gate.
ANTENNA_OUT ?= build/antenna
.PHONY: antenna-strict eco-antenna-strict metal-antenna-strict antenna-strict-case
antenna-strict: $(BUILD)/final.gds scripts/antenna_strict.sh scripts/antenna_report.py
	scripts/antenna_strict.sh $< $(DESIGN) $(ANTENNA_OUT)/frozen

eco-antenna-strict: $(ECO_BUILD)/final.gds scripts/antenna_strict.sh scripts/antenna_report.py
	scripts/antenna_strict.sh $< $(DESIGN) $(ANTENNA_OUT)/eco

metal-antenna-strict: $(METAL_BUILD)/final.gds scripts/antenna_strict.sh scripts/antenna_report.py
	scripts/antenna_strict.sh $< $(DESIGN) $(ANTENNA_OUT)/metal

antenna_wire = mkdir -p $(ANTENNA_OUT)/$(1) && $(PYTHON_EXE) tests/cases/antenna_wire.py $(ANTENNA_OUT)/$(1)/antenna_wire.gds $(2)
antenna_case = scripts/antenna_strict.sh $(ANTENNA_OUT)/$(1)/antenna_wire.gds antenna_wire $(ANTENNA_OUT)/$(1)
antenna-strict-case: tests/cases/antenna_wire.py scripts/antenna_strict.sh scripts/antenna_report.py
	$(call antenna_wire,case_long,-400)
	! $(call antenna_case,case_long)
	grep "gate at .*: Ant.b_Metal1 ratio 414.3, .*, beyond the 220" $(ANTENNA_OUT)/case_long/antenna.check
	$(call antenna_wire,case_over,-221.95)
	! $(call antenna_case,case_over)
	grep "gate at .*: Ant.b_Metal1 ratio 230.2, .*, beyond the 220" $(ANTENNA_OUT)/case_over/antenna.check
	$(call antenna_wire,case_within,-202.65)
	$(call antenna_case,case_within)
	grep "gate at .*: Ant.b_Metal1 ratio 210.3, .*, within the 220" $(ANTENNA_OUT)/case_within/antenna.check

# The sign-off command and the project's own checks of what it does not measure, for the frozen build,
# the ECO's build beside it under make -j2, and the metal-only fix on the ECO's build
# (SIGNOFF_FLAGS=--record writes runs/signoff.csv from these runs). Every check is a target of this make,
# so that options such as -o reach them all; those that read sign-off's reports wait for its run.
SIGNOFF_FLAGS ?=

.PHONY: frozen-signoff-run eco-signoff-run
signoff: eco-signoff frozen-signoff metal-signoff

frozen-signoff: frozen-signoff-run xcheck scan-shift scan-shift-case hold-buffers hold-buffers-case check-floorplan-case \
  power-sources-check views-check views-check-case views-check-signoff-case check-abstract-case check-power-netlist-case \
  route-keepout route-keepout-case clock-report clock-report-case ties-check ties-check-case cell-kinds \
  spare-plan-case spares-check spares-check-case hold-paths hold-paths-case antenna-strict antenna-strict-case
	openroad -exit -no_init -threads $(CORES) scripts/check_floorplan.tcl -db $(BUILD)/final.odb

frozen-signoff-run: finish views
	signoff run $(CONFIG) -j $(CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)

eco-signoff: eco-signoff-run eco-views-check eco-clock-report eco-scan-shift eco-scan-shift-case eco-power-sources-check \
  eco-route-keepout eco-route-keepout-case eco-ties-check eco-ties-check-case eco-cell-kinds \
  eco-spares-check eco-spares-check-case eco-hold-paths eco-hold-paths-case eco-antenna-strict
	openroad -no_init -exit -threads $(ECO_THREADS) -db $(ECO_BUILD)/final.odb scripts/check_hold_buffers.tcl
	openroad -no_init -exit -threads $(ECO_THREADS) -db $(ECO_BUILD)/final.odb scripts/check_floorplan.tcl

eco-signoff-run: $(ECO_BUILD)/final.gds eco-check eco-check-case eco-views
	signoff run signoff/$(FLOW_BLOCK)_eco.toml -j $(ECO_THREADS) $(SIGNOFF_FLAGS) $(eco_vars) --out $(ECO_SIGNOFF)

ifneq ($(filter signoff frozen-signoff,$(MAKECMDGOALS)),)
views-check views-check-signoff-case cell-kinds: | frozen-signoff-run
endif
ifneq ($(filter signoff eco-signoff,$(MAKECMDGOALS)),)
eco-views-check eco-cell-kinds: | eco-signoff-run
endif

# Feed points for the IR check, committed since sign-off reads them with its configuration; rerun only
# when the grid moves. The check writes them again from a build's final database and must find the same.
power_sources = FLOW_DB=$(1) SOURCES_OUT=$(2) openroad -exit -no_init -threads 1 scripts/power_sources.tcl
.PHONY: power-sources power-sources-check eco-power-sources-check
power-sources: $(BUILD)/place.odb
	$(call power_sources,$<,signoff/$(DESIGN).power.toml)

power-sources-check: $(BUILD)/final.odb scripts/power_sources.tcl
	$(call power_sources,$<,$(BUILD)/power_sources.toml) > $(BUILD)/power_sources.log 2>&1 || (tail -20 $(BUILD)/power_sources.log; false)
	cmp $(BUILD)/power_sources.toml signoff/$(DESIGN).power.toml
	@grep "^power_sources:" $(BUILD)/power_sources.log

eco-power-sources-check: $(ECO_BUILD)/final.odb scripts/power_sources.tcl
	$(call power_sources,$<,$(ECO_BUILD)/power_sources.toml) > $(ECO_BUILD)/power_sources.log 2>&1 || (tail -20 $(ECO_BUILD)/power_sources.log; false)
	cmp $(ECO_BUILD)/power_sources.toml signoff/$(DESIGN).power.toml
	@grep "^power_sources:" $(ECO_BUILD)/power_sources.log

# Clock insertion delay, skew and the offset between the two trees at the crossing registers, on the
# final database of each build, one corner a session since the clock latencies mix with several
# loaded. The ECO is timed with the late release's standard cells and its own extraction.
CLOCK_OUT ?= build/clock_report
CLOCK_THREADS ?= 4
ECO_CLOCK_PARASITICS ?= $(ECO_BUILD)/final
clock_report = openroad -no_init -exit -threads $(CLOCK_THREADS) scripts/clock_report.tcl

.PHONY: clock-report eco-clock-report clock-report-case

clock-report: $(CLOCK_OUT)/frozen.slow.clock $(CLOCK_OUT)/frozen.fast.clock
	@cat $^

eco-clock-report: $(CLOCK_OUT)/eco.slow.clock $(CLOCK_OUT)/eco.fast.clock
	@cat $^

$(CLOCK_OUT)/frozen.%.clock: $(BUILD)/final.odb $(BUILD)/final.slow.spef scripts/clock_report.tcl $(flow_constraints)
	@mkdir -p $(CLOCK_OUT)
	CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.$*.spef CLOCK_CORNER=$* $(clock_report) > $@.log 2>&1 \
	  || (tail -20 $@.log; false)
	grep "^clock_report " $@.log > $@

$(CLOCK_OUT)/eco.%.clock: $(ECO_BUILD)/final.odb $(ECO_CLOCK_PARASITICS).slow.spef scripts/clock_report.tcl \
  $(eco_kit_files) $(flow_constraints)
	@mkdir -p $(CLOCK_OUT)
	CLOCK_DB=$(ECO_BUILD)/final.odb CLOCK_SPEF=$(ECO_CLOCK_PARASITICS).$*.spef CLOCK_CORNER=$* CLOCK_RELEASE=$(ECO_KIT) \
	  $(clock_report) > $@.log 2>&1 || (tail -20 $@.log; false)
	grep "^clock_report " $@.log > $@

# the report must fail on a database whose axi_clk port is cut from its tree, on a SPEF that ends
# after its first net and on a SPEF that is missing
clock-report-case: $(BUILD)/final.odb $(BUILD)/final.slow.spef scripts/clock_report.tcl tests/cases/clock_no_sinks.tcl
	@mkdir -p $(CLOCK_OUT)
	FLOW_DB=$(BUILD)/final.odb FLOW_BAD_DB=$(CLOCK_OUT)/no_sinks.odb openroad -no_init -exit -threads $(CLOCK_THREADS) \
	  tests/cases/clock_no_sinks.tcl > $(CLOCK_OUT)/no_sinks.log 2>&1 || (tail -20 $(CLOCK_OUT)/no_sinks.log; false)
	! CLOCK_DB=$(CLOCK_OUT)/no_sinks.odb CLOCK_SPEF=$(BUILD)/final.slow.spef CLOCK_CORNER=slow $(clock_report) \
	  > $(CLOCK_OUT)/no_sinks.check 2>&1
	grep -q "axi_clk reaches no register" $(CLOCK_OUT)/no_sinks.check
	sed '/^\*END/q' $(BUILD)/final.slow.spef > $(CLOCK_OUT)/one_net.slow.spef
	! CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(CLOCK_OUT)/one_net.slow.spef CLOCK_CORNER=slow $(clock_report) \
	  > $(CLOCK_OUT)/one_net.check 2>&1
	grep -q "clock drivers without parasitics" $(CLOCK_OUT)/one_net.check
	rm -f $(CLOCK_OUT)/missing.slow.spef
	! CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(CLOCK_OUT)/missing.slow.spef CLOCK_CORNER=slow $(clock_report) \
	  > $(CLOCK_OUT)/missing.check 2>&1
	grep -q "cannot read $(CLOCK_OUT)/missing.slow.spef" $(CLOCK_OUT)/missing.check
	@grep -h "^Error" $(CLOCK_OUT)/no_sinks.check $(CLOCK_OUT)/one_net.check $(CLOCK_OUT)/missing.check

# Checksums of each build's final database and stream and of its hand-off views, against which a rebuild
# is compared. A SPEF is summed without its *DATE line, where the extractor writes the time of its run.
.PHONY: checksums
checksums:
	@for file in $(BUILD)/final.odb $(BUILD)/final.gds $(sort $(wildcard $(BUILD)/views/*)) \
	  $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(sort $(wildcard $(ECO_BUILD)/views/*)) \
	  $(METAL_BUILD)/final.odb $(METAL_BUILD)/final.gds; do \
	  test -f $$file || { echo "checksums: no $$file"; exit 1; }; \
	  case $$file in \
	    *.spef) echo "$$(grep -v '^\*DATE ' $$file | sha256sum | cut -d' ' -f1)  $$file (without *DATE)";; \
	    *) sha256sum $$file;; \
	  esac; \
	done

# clock buffers by role and balance pads by branch, on the clock stage's database and the final one
.PHONY: clock-roles
clock-roles: $(BUILD)/clock.odb $(BUILD)/final.odb scripts/clock_roles.tcl
	@for stage in clock final; do \
	  CLOCK_DB=$(BUILD)/$$stage.odb openroad -no_init -exit -threads 2 scripts/clock_roles.tcl > $(BUILD)/clock_roles.$$stage.log 2>&1 \
	    || { tail -5 $(BUILD)/clock_roles.$$stage.log; exit 1; }; \
	  sed -n "s/^clock_roles /$$stage /p" $(BUILD)/clock_roles.$$stage.log; \
	done
