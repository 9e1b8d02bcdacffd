FLOW_BLOCK ?= brownsea_cls
FLOW_BUILD ?= build/$(FLOW_BLOCK)
NUM_BANKS ?= 5

kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
flow_env := FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(FLOW_BUILD) NUM_BANKS=$(NUM_BANKS)
flow_stamp := flow/lib/stamp.sh
flow_openroad = $(flow_env) openroad -no_init -exit -threads 8
flow_design := design.json $(shell sed -n '/"files"/,/]/p' design.json | grep -o 'rtl/[^"]*')
flow_setup := flow/$(FLOW_BLOCK)/setup.tcl
flow_views := $(kit)/sg13g2_stdcell/lef/sg13g2_tech.lef $(kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(kit)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(kit)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(kit)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(kit)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
flow_cells := $(kit)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(kit)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
flow_constraints := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# Sign-off sets the antenna diodes aside when it counts fanout, while the kit's Liberty gives each pin a
# fanout load of one, so that repair would buffer the SRAMs' nets for their diodes. The flow's sessions
# read run-time copies of the standard cells' views in which the diode's pin has none (load.tcl).
flow_liberty := build/flow_liberty
flow_liberty_copies := $(addprefix $(flow_liberty)/,$(notdir $(filter %/sg13g2_stdcell_slow_1p08V_125C.lib %/sg13g2_stdcell_fast_1p32V_m40C.lib,$(flow_views))))
flow_cell_views := $(flow_views) $(flow_liberty_copies)
diode_fanout = sed '/^  cell (sg13g2_antennanp) {/,/^    pin (A) {/ s/^    pin (A) {/&\n      fanout_load : 0;/' $(1) > $(2).partial \
  && test "$$(grep -c '^      fanout_load : 0;' $(2).partial)" = 1 && mv $(2).partial $(2)

$(flow_liberty)/%.lib: $(kit)/sg13g2_stdcell/lib/%.lib
	@mkdir -p $(@D)
	$(call diode_fanout,$<,$@)

flow_modes := func shift capture

.PHONY: synth floorplan place clock groute route repair timing-final finish views picture timing-place FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb
clock: $(FLOW_BUILD)/clock.odb
groute: $(FLOW_BUILD)/groute.odb
route: $(FLOW_BUILD)/route.odb
repair: $(FLOW_BUILD)/final.odb
timing-final: $(FLOW_BUILD)/final.slow.spef
finish: $(FLOW_BUILD)/final.gds
picture: $(FLOW_BUILD)/place.png
timing-place: $(foreach mode,$(flow_modes),$(FLOW_BUILD)/place.$(mode).timing)

# each stage runs again when the content of its inputs changes, whatever their dates
$(FLOW_BUILD)/synth.stamp: FORCE
	@$(flow_stamp) $@ NUM_BANKS=$(NUM_BANKS) $(flow_design) $(flow_setup) flow/lib/synth.tcl $(flow_views)

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v $(flow_liberty_copies) FORCE
	@$(flow_stamp) $@ $< $(flow_setup) flow/$(FLOW_BLOCK)/floorplan.tcl \
	  flow/lib/load.tcl flow/lib/timing.tcl flow/lib/floorplan.tcl $(flow_cell_views)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.odb $(flow_liberty_copies) FORCE
	@$(flow_stamp) $@ $< $(flow_setup) flow/lib/load.tcl flow/lib/timing.tcl flow/lib/constraints.tcl \
	  flow/lib/place.tcl flow/lib/scan.tcl flow/lib/ties.tcl flow/lib/spare_plan.tcl flow/lib/spares.tcl $(flow_constraints) $(flow_cell_views)

$(FLOW_BUILD)/clock.stamp: $(FLOW_BUILD)/place.odb $(flow_liberty_copies) FORCE
	@$(flow_stamp) $@ $< $(flow_setup) flow/lib/load.tcl flow/lib/timing.tcl flow/lib/constraints.tcl \
	  flow/lib/clock.tcl flow/$(FLOW_BLOCK)/clock.tcl $(flow_constraints) $(flow_cell_views)

$(FLOW_BUILD)/groute.stamp: $(FLOW_BUILD)/clock.odb $(flow_liberty_copies) FORCE
	@$(flow_stamp) $@ $< $(flow_setup) flow/lib/load.tcl flow/lib/timing.tcl flow/lib/constraints.tcl \
	  flow/lib/groute.tcl flow/lib/block_diodes.tcl $(flow_constraints) $(flow_cell_views)

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/groute.odb $(flow_liberty_copies) FORCE
	@$(flow_stamp) $@ $< $(flow_setup) flow/lib/load.tcl flow/lib/timing.tcl flow/lib/constraints.tcl \
	  flow/lib/route.tcl $(flow_constraints) $(flow_cell_views)

$(FLOW_BUILD)/repair.stamp: $(FLOW_BUILD)/route.odb $(flow_liberty_copies) FORCE
	@$(flow_stamp) $@ $< $(flow_setup) flow/lib/load.tcl flow/lib/timing.tcl flow/lib/constraints.tcl \
	  flow/lib/repair.tcl flow/lib/block_diodes.tcl flow/lib/extract.tcl flow/lib/electrical.tcl $(flow_constraints) $(flow_cell_views) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	$(flow_env) yosys -q -c flow/lib/synth.tcl -l $(FLOW_BUILD)/synth.log > /dev/null

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(flow_openroad) flow/lib/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/floorplan.log; false)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp
	$(flow_openroad) flow/lib/place.tcl > $(FLOW_BUILD)/place.log 2>&1 || (tail -20 $(FLOW_BUILD)/place.log; false)

$(FLOW_BUILD)/clock.odb: $(FLOW_BUILD)/clock.stamp
	$(flow_openroad) flow/lib/clock.tcl > $(FLOW_BUILD)/clock.log 2>&1 || (tail -20 $(FLOW_BUILD)/clock.log; false)

$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.stamp
	$(flow_openroad) flow/lib/groute.tcl > $(FLOW_BUILD)/groute.log 2>&1 || (tail -20 $(FLOW_BUILD)/groute.log; false)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp
	$(flow_openroad) flow/lib/route.tcl > $(FLOW_BUILD)/route.log 2>&1 || (tail -20 $(FLOW_BUILD)/route.log; false)

# Three rounds of repair on the extracted routes: each round leaves a few misses on the nets that
# it rerouted, which the next sees with their own parasitics. Extraction runs in a session of its own.
$(FLOW_BUILD)/%.slow.spef: $(FLOW_BUILD)/%.odb flow/lib/extract.tcl
	FLOW_STAGE=$* $(flow_openroad) flow/lib/extract.tcl > $(FLOW_BUILD)/$*.extract.log 2>&1 || (tail -20 $(FLOW_BUILD)/$*.extract.log; false)

$(FLOW_BUILD)/repair1.odb: $(FLOW_BUILD)/repair.stamp $(FLOW_BUILD)/route.slow.spef
	FLOW_FROM=route FLOW_TO=repair1 $(flow_openroad) flow/lib/repair.tcl > $(FLOW_BUILD)/repair1.log 2>&1 || (tail -20 $(FLOW_BUILD)/repair1.log; false)

$(FLOW_BUILD)/repair2.odb: $(FLOW_BUILD)/repair1.odb $(FLOW_BUILD)/repair1.slow.spef
	FLOW_FROM=repair1 FLOW_TO=repair2 $(flow_openroad) flow/lib/repair.tcl > $(FLOW_BUILD)/repair2.log 2>&1 || (tail -20 $(FLOW_BUILD)/repair2.log; false)

$(FLOW_BUILD)/repair3.odb: $(FLOW_BUILD)/repair2.odb $(FLOW_BUILD)/repair2.slow.spef
	FLOW_FROM=repair2 FLOW_TO=repair3 $(flow_openroad) flow/lib/repair.tcl > $(FLOW_BUILD)/repair3.log 2>&1 || (tail -20 $(FLOW_BUILD)/repair3.log; false)

# Pins that the third round leaves over the antenna ratio get a diode each, or a buffer at an SRAM, and
# their nets are routed again. final.def is written with final.odb, in the same session.
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/repair3.odb flow/lib/antenna.tcl flow/lib/block_diodes.tcl $(flow_setup)
	ANTENNA_FROM=repair3 ANTENNA_PREFIX=final $(flow_openroad) flow/lib/antenna.tcl > $(FLOW_BUILD)/antenna.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/antenna.log; false)
	@grep "^antenna:" $(FLOW_BUILD)/antenna.log

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py $(FLOW_BUILD)/final.def $@.partial $(filter %.lef,$(flow_views)) --cells $(flow_cells) \
	  > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; false)
	mv $@.partial $@

# Hand-off views of a build, each written in a session of its own: view_rules BUILD,EXTRA,SETTINGS adds
# their rules, with EXTRA as further inputs of the timing views and SETTINGS for their sessions.
VIEW_THREADS ?= 4
view_corners := slow typical fast
view_files = $(addprefix $(1)/views/$(FLOW_BLOCK),.gds .lef .v .pg.v .spares.tsv \
  $(foreach corner,$(view_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(flow_modes),.$(mode).sdc))
power_netlist_lefs := $(kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(kit)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
view_timing_inputs := flow/lib/views.tcl $(flow_setup) flow/lib/constraints.tcl $(flow_constraints)
view_session = mkdir -p $(2)/views $(2)/views-logs; \
  $(3) FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(2) NUM_BANKS=$(NUM_BANKS) FLOW_OUTPUT=$(1).partial \
  openroad -no_init -exit -threads $(VIEW_THREADS) flow/lib/views.tcl > $(2)/views-logs/$(notdir $(1)).log 2>&1 \
  || (tail -20 $(2)/views-logs/$(notdir $(1)).log; false)

define view_rules
$(1)/views/$(FLOW_BLOCK).gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@.partial
	mv $$@.partial $$@

# the extraction writes the three corners' parasitics in one session
$(1)/views/$(FLOW_BLOCK)_slow.spef: $(1)/final.slow.spef
	@mkdir -p $$(@D)
	cp $(1)/final.slow.spef $$@.partial
	mv $$@.partial $$@

$(1)/views/$(FLOW_BLOCK)_typical.spef: $(1)/final.slow.spef
	@mkdir -p $$(@D)
	cp $(1)/final.spef $$@.partial
	mv $$@.partial $$@

$(1)/views/$(FLOW_BLOCK)_fast.spef: $(1)/final.slow.spef
	@mkdir -p $$(@D)
	cp $(1)/final.fast.spef $$@.partial
	mv $$@.partial $$@

$(1)/views/$(FLOW_BLOCK).v: $(1)/final.odb flow/lib/views.tcl
	$$(call view_session,$$@,$(1),FLOW_VIEW=netlist)
	mv $$@.partial $$@

$(1)/views/$(FLOW_BLOCK).pg.v: $(1)/final.odb flow/lib/views.tcl
	$$(call view_session,$$@,$(1),FLOW_VIEW=power_netlist)
	mv $$@.partial $$@

# the power netlist holds the netlist's ports, instances and connections, and every cell's supply pins on their rails
$(1)/views-check/power_netlist.check: $(1)/views/$(FLOW_BLOCK).v $(1)/views/$(FLOW_BLOCK).pg.v scripts/check_power_netlist.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/check_power_netlist.py $$(filter %.v,$$^) $(power_netlist_lefs) > $$@.partial || (cat $$@.partial; false)
	mv $$@.partial $$@
	@cat $$@

$(1)/views/$(FLOW_BLOCK).lef: $(1)/final.odb $(1)/views/$(FLOW_BLOCK).v flow/lib/views.tcl scripts/check_abstract.py
	$$(call view_session,$$@,$(1),FLOW_VIEW=abstract)
	$(PYTHON_EXE) scripts/check_abstract.py $$@.partial $(1)/views/$(FLOW_BLOCK).v
	mv $$@.partial $$@

$(1)/views/$(FLOW_BLOCK)_%.lib: $(1)/final.odb $(1)/views/$(FLOW_BLOCK)_%.spef $(view_timing_inputs) $(2)
	$$(call view_session,$$@,$(1),FLOW_VIEW=liberty FLOW_CORNER=$$* $(3))
	mv $$@.partial $$@

$(1)/views/$(FLOW_BLOCK).%.sdc: $(1)/final.odb $(foreach corner,$(view_corners),$(1)/views/$(FLOW_BLOCK)_$(corner).spef) $(view_timing_inputs) $(2)
	$$(call view_session,$$@,$(1),FLOW_VIEW=constraints FLOW_MODE=$$* $(3))
	mv $$@.partial $$@
endef

# Read each corner's views back: the netlist with its parasitics and each mode's SDC in OpenSTA, then
# the LEF and the Liberty as a macro in a one-instance wrapper in OpenROAD. The macro session reads the
# functional session's mean clock arrival. Each OpenSTA session compares its worst setup and hold with
# sign-off's report in FLOW_SIGNOFF. view_check BUILD,SETTINGS is the recipe.
view_check = @mkdir -p $(1)/views-check; \
  for corner in $(view_corners); do \
    $(2) FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(1) FLOW_CORNER=$$corner NUM_BANKS=$(NUM_BANKS) \
      sta -no_splash -threads $(VIEW_THREADS) -exit scripts/read_block_views.tcl > $(1)/views-check/block_$$corner.log 2>&1 \
      || { tail -20 $(1)/views-check/block_$$corner.log; exit 1; }; \
    $(2) FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(1) FLOW_CORNER=$$corner NUM_BANKS=$(NUM_BANKS) \
      openroad -no_init -exit -threads $(VIEW_THREADS) scripts/read_macro_views.tcl > $(1)/views-check/macro_$$corner.log 2>&1 \
      || { tail -20 $(1)/views-check/macro_$$corner.log; exit 1; }; \
    grep -h "^views:" $(1)/views-check/block_$$corner.log $(1)/views-check/macro_$$corner.log; \
    for mode in $(filter-out func,$(flow_modes)); do \
      $(2) FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(1) FLOW_CORNER=$$corner FLOW_MODE=$$mode NUM_BANKS=$(NUM_BANKS) \
        sta -no_splash -threads $(VIEW_THREADS) -exit scripts/read_block_views.tcl > $(1)/views-check/block_$${mode}_$$corner.log 2>&1 \
        || { tail -20 $(1)/views-check/block_$${mode}_$$corner.log; exit 1; }; \
      grep -h "^views:" $(1)/views-check/block_$${mode}_$$corner.log; \
    done; \
  done

# the frozen build's views; the ECO's are in eco.mk
flow_view_dir := $(FLOW_BUILD)/views
views: $(call view_files,$(FLOW_BUILD))
$(eval $(call view_rules,$(FLOW_BUILD)))

FROZEN_SIGNOFF ?= build/signoff/$(FLOW_BLOCK)
.PHONY: views-check views-check-case views-check-signoff-case check-abstract-case
views-check: $(call view_files,$(FLOW_BUILD)) $(FLOW_BUILD)/views-check/power_netlist.check \
  scripts/read_block_views.tcl scripts/read_macro_views.tcl
	$(call view_check,$(FLOW_BUILD),FLOW_SIGNOFF=$(FROZEN_SIGNOFF))

# the read-back must stop on views that it cannot read: the abstract case's LEF and a SPEF cut short
bad_views := $(FLOW_BUILD)/bad_views
views-check-case: $(call view_files,$(FLOW_BUILD)) scripts/read_block_views.tcl scripts/read_macro_views.tcl tests/cases/bad_abstract.py
	rm -rf $(bad_views)
	mkdir -p $(bad_views)/views
	cp -s $(abspath $(flow_view_dir))/* $(bad_views)/views/
	rm $(bad_views)/views/$(FLOW_BLOCK).lef $(bad_views)/views/$(FLOW_BLOCK)_typical.spef
	$(PYTHON_EXE) tests/cases/bad_abstract.py $(flow_view_dir)/$(FLOW_BLOCK).lef $(bad_views)/views/$(FLOW_BLOCK).lef
	head -c 20000000 $(flow_view_dir)/$(FLOW_BLOCK)_typical.spef > $(bad_views)/views/$(FLOW_BLOCK)_typical.spef
	! FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(bad_views) FLOW_CORNER=typical NUM_BANKS=$(NUM_BANKS) \
	  sta -no_splash -threads $(VIEW_THREADS) -exit scripts/read_block_views.tcl > $(bad_views)/block.log 2>&1
	grep "^Error: .*views: .*syntax error" $(bad_views)/block.log
	! FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(bad_views) FLOW_CORNER=typical NUM_BANKS=$(NUM_BANKS) \
	  openroad -no_init -exit -threads $(VIEW_THREADS) scripts/read_macro_views.tcl > $(bad_views)/macro.log 2>&1
	grep "^Error: .*views: LEF pins without a Liberty port" $(bad_views)/macro.log

# the power netlist's check must name each fault that the case plants in a copy of it
.PHONY: check-power-netlist-case
check-power-netlist-case: $(flow_view_dir)/$(FLOW_BLOCK).v $(flow_view_dir)/$(FLOW_BLOCK).pg.v scripts/check_power_netlist.py \
  tests/cases/bad_power_netlist.py tests/cases/bad_power_netlist.expected
	$(PYTHON_EXE) tests/cases/bad_power_netlist.py $(flow_view_dir)/$(FLOW_BLOCK).pg.v $(FLOW_BUILD)/bad_power_netlist.pg.v
	! $(PYTHON_EXE) scripts/check_power_netlist.py $< $(FLOW_BUILD)/bad_power_netlist.pg.v $(power_netlist_lefs) \
	  > $(FLOW_BUILD)/bad_power_netlist.check 2>&1
	@for item in $$(cat tests/cases/bad_power_netlist.expected); do \
	  grep -q "^FAIL $$item " $(FLOW_BUILD)/bad_power_netlist.check || { echo "check_power_netlist missed $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(FLOW_BUILD)/bad_power_netlist.check

# the comparison must stop on views that read more slack than sign-off, and on a report that lacks or garbles an item
bad_signoff := $(FLOW_BUILD)/bad_signoff
views-check-signoff-case: $(call view_files,$(FLOW_BUILD)) scripts/read_block_views.tcl tests/cases/bad_signoff.py \
  tests/cases/bad_signoff.expected
	rm -rf $(bad_signoff)
	$(PYTHON_EXE) tests/cases/bad_signoff.py $(FROZEN_SIGNOFF)/report.json $(flow_view_dir) $(bad_signoff)
	@while read case mode message; do \
	  ! FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(bad_signoff)/$$case FLOW_CORNER=slow FLOW_MODE=$$mode \
	    FLOW_SIGNOFF=$(bad_signoff)/$$case NUM_BANKS=$(NUM_BANKS) sta -no_splash -threads $(VIEW_THREADS) -exit \
	    scripts/read_block_views.tcl < /dev/null > $(bad_signoff)/$$case.log 2>&1 \
	    || { echo "read_block_views.tcl passed the $$case case"; exit 1; }; \
	  grep "^Error: .*$$message" $(bad_signoff)/$$case.log || { tail -5 $(bad_signoff)/$$case.log; exit 1; }; \
	done < tests/cases/bad_signoff.expected

# the abstract's check must name each fault that the case plants in a copy of the LEF
check-abstract-case: $(flow_view_dir)/$(FLOW_BLOCK).lef $(flow_view_dir)/$(FLOW_BLOCK).v scripts/check_abstract.py \
  tests/cases/bad_abstract.py tests/cases/bad_abstract.expected
	$(PYTHON_EXE) tests/cases/bad_abstract.py $< $(FLOW_BUILD)/bad_abstract.lef
	! $(PYTHON_EXE) scripts/check_abstract.py $(FLOW_BUILD)/bad_abstract.lef $(flow_view_dir)/$(FLOW_BLOCK).v \
	  > $(FLOW_BUILD)/bad_abstract.check 2>&1
	@for item in $$(cat tests/cases/bad_abstract.expected); do \
	  grep -q "^FAIL $$item " $(FLOW_BUILD)/bad_abstract.check || { echo "check_abstract missed $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(FLOW_BUILD)/bad_abstract.check

# The chip's monitor must stand and route in the keep-out against a build's abstract, and must not against
# the abstract as release 1.0 wrote it. route_rules PREFIX,BUILD,SETTINGS gives the rules of one build.
define route_rules
.PHONY: $(1)route-keepout $(1)route-keepout-case
$(1)route-keepout: $(2)/views/$(FLOW_BLOCK).lef tests/cases/route_keepout.tcl
	@mkdir -p $(2)/route_keepout
	$(3) FLOW_BLOCK=$(FLOW_BLOCK) ROUTE_LEF=$$< ROUTE_OUTPUT=$(2)/route_keepout \
	  openroad -no_init -exit -threads $(VIEW_THREADS) tests/cases/route_keepout.tcl > $(2)/route_keepout/route.log 2>&1 \
	  || (tail -5 $(2)/route_keepout/route.log; false)
	grep "^route_keepout: " $(2)/route_keepout/route.log

$(1)route-keepout-case: $(2)/views/$(FLOW_BLOCK).lef tests/cases/route_keepout.tcl tests/cases/release_abstract.py
	@mkdir -p $(2)/route_keepout_case
	$(PYTHON_EXE) tests/cases/release_abstract.py $$< $(2)/route_keepout_case/release_abstract.lef
	! $(3) FLOW_BLOCK=$(FLOW_BLOCK) ROUTE_LEF=$(2)/route_keepout_case/release_abstract.lef ROUTE_OUTPUT=$(2)/route_keepout_case \
	  openroad -no_init -exit -threads $(VIEW_THREADS) tests/cases/route_keepout.tcl > $(2)/route_keepout_case/route.log 2>&1
	grep "^Error: .*route_keepout: FAIL .*no legal site in the keep-out.*global routing did not complete" \
	  $(2)/route_keepout_case/route.log
endef
$(eval $(call route_rules,,$(FLOW_BUILD)))

# timing of the placed design in each mode, one session each
$(FLOW_BUILD)/place.%.timing: $(FLOW_BUILD)/place.odb $(flow_constraints) flow/lib/report.tcl
	FLOW_STAGE=place FLOW_MODE=$* $(flow_openroad) flow/lib/report.tcl > $@.partial 2>&1 || (tail -20 $@.partial; false)
	mv $@.partial $@

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb flow/lib/picture.py
	$(PYTHON_EXE) flow/lib/picture.py $(FLOW_BUILD)/final.def $@

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/lib/picture.py
	FLOW_STAGE=place $(flow_openroad) flow/lib/write_def.tcl > /dev/null
	$(PYTHON_EXE) flow/lib/picture.py $(FLOW_BUILD)/place.def $@

FORCE:

# the floorplan check must fail on a placed design with one fault of each kind planted in it
.PHONY: check-floorplan-case
check-floorplan-case: $(FLOW_BUILD)/place.odb tests/cases/bad_floorplan.tcl tests/cases/bad_floorplan.expected
	$(flow_openroad) tests/cases/bad_floorplan.tcl > $(FLOW_BUILD)/bad_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/bad_place.log; false)
	! openroad -no_init -exit -threads 8 scripts/check_floorplan.tcl -db $(FLOW_BUILD)/bad_place.odb > $(FLOW_BUILD)/bad_place.check 2>&1
	@for item in $$(cat tests/cases/bad_floorplan.expected); do \
	  grep -q "^FAIL $$item " $(FLOW_BUILD)/bad_place.check || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(FLOW_BUILD)/bad_place.check

# Scan shift through every chain of a build's final netlist; the case breaks chain 3 and must fail there.
# scan_rules PREFIX,BUILD,OPENROAD gives the rules of one build.
define scan_rules
.PHONY: $(1)scan-shift $(1)scan-shift-case
$(1)scan-shift: $(2)/views/$(FLOW_BLOCK).v
	scripts/scan_shift.sh $$< $(2)/scan_shift

$(1)scan-shift-case: $(2)/final.odb tests/cases/bad_chain.tcl
	FLOW_DB=$(2)/final.odb FLOW_NETLIST=$(2)/bad_chain.v $(3) tests/cases/bad_chain.tcl \
	  > $(2)/bad_chain.log 2>&1 || (tail -20 $(2)/bad_chain.log; false)
	! scripts/scan_shift.sh $(2)/bad_chain.v $(2)/scan_shift_case > $(2)/scan_shift_case.log 2>&1
	grep -q "chain 3 FAIL" $(2)/scan_shift_case.log
	@grep "FAIL" $(2)/scan_shift_case.log
endef
$(eval $(call scan_rules,,$(FLOW_BUILD),$(flow_openroad)))

# hold buffers under 8% of cell area; the case adds a buffer for every fifth cell and must fail
.PHONY: hold-buffers hold-buffers-case
hold-buffers: $(FLOW_BUILD)/final.odb
	$(flow_openroad) scripts/check_hold_buffers.tcl -db $<

hold-buffers-case: $(FLOW_BUILD)/final.odb tests/cases/bad_hold.tcl
	FLOW_DB=$< FLOW_BAD_DB=$(FLOW_BUILD)/bad_hold.odb $(flow_openroad) tests/cases/bad_hold.tcl \
	  > $(FLOW_BUILD)/bad_hold.log 2>&1 || (tail -20 $(FLOW_BUILD)/bad_hold.log; false)
	! $(flow_openroad) scripts/check_hold_buffers.tcl -db $(FLOW_BUILD)/bad_hold.odb > $(FLOW_BUILD)/bad_hold.check 2>&1
	@grep "FAIL hold_buffers" $(FLOW_BUILD)/bad_hold.check

# Tie nets held to the Liberty's default fanout and capacitance, which the timer does not apply to a tie
# pin, and the tie count to the release's target; the case overloads two tie nets and sets a tie on a
# flip-flop. tie_rules PREFIX,BUILD gives the rules of one build.
define tie_rules
.PHONY: $(1)ties-check $(1)ties-check-case
$(1)ties-check: $(2)/final.odb scripts/check_ties.tcl
	FLOW_DB=$$< $(flow_openroad) scripts/check_ties.tcl > $(2)/ties.check 2>&1 || (tail -20 $(2)/ties.check; false)
	@grep "^ties:\|^FAIL" $(2)/ties.check

$(1)ties-check-case: $(2)/final.odb scripts/check_ties.tcl tests/cases/wide_tie.tcl
	FLOW_DB=$$< FLOW_BAD_DB=$(2)/wide_tie.odb $(flow_openroad) tests/cases/wide_tie.tcl \
	  > $(2)/wide_tie.log 2>&1 || (tail -20 $(2)/wide_tie.log; false)
	! FLOW_DB=$(2)/wide_tie.odb $(flow_openroad) scripts/check_ties.tcl > $(2)/wide_tie.check 2>&1
	@for item in fanout capacitance placement; do \
	  grep -q "^FAIL $$$$item " $(2)/wide_tie.check || { echo "the tie check missed $$$$item"; exit 1; }; \
	done
	@grep "^FAIL" $(2)/wide_tie.check
endef
$(eval $(call tie_rules,,$(FLOW_BUILD)))

# Cells by kind on a build's final database, with sign-off's power of each instance summed by kind, so
# after its power check has run. kind_rules PREFIX,BUILD,SIGNOFF gives the rules of one build.
define kind_rules
.PHONY: $(1)cell-kinds
$(1)cell-kinds: $(2)/final.odb scripts/cell_kinds.tcl
	POWER_TSV=$(3)/power/instances.tsv openroad -no_init -exit -threads 4 -db $$< scripts/cell_kinds.tcl \
	  > $(2)/cell_kinds.log 2>&1 || (tail -20 $(2)/cell_kinds.log; false)
	@grep "^cell_kinds" $(2)/cell_kinds.log
endef
$(eval $(call kind_rules,,$(FLOW_BUILD),$(FROZEN_SIGNOFF)))

# Hold cells by the class of the worst hold path through each, in the functional mode and then the shift
# mode for the cells that the first leaves untimed, at the fast corner. hold_path_rules PREFIX,BUILD,SETTINGS
# gives the rules of one build; the fast SPEF comes with the slow one. The case names a cell that the database
# lacks and cuts a session's log short.
define hold_path_rules
.PHONY: $(1)hold-paths $(1)hold-paths-case
$(1)hold-paths: $(2)/final.odb $(2)/final.slow.spef scripts/hold_paths.tcl scripts/hold_table.py
	@mkdir -p $(2)/hold_paths
	HOLD_DB=$(2)/final.odb HOLD_SPEF=$(2)/final.fast.spef HOLD_MODE=func HOLD_CELLS=all HOLD_LEFT=$(2)/hold_paths/func.left $(3) \
	  openroad -no_init -exit -threads 4 scripts/hold_paths.tcl > $(2)/hold_paths/func.log 2>&1 || (tail -20 $(2)/hold_paths/func.log; false)
	HOLD_DB=$(2)/final.odb HOLD_SPEF=$(2)/final.fast.spef HOLD_MODE=shift HOLD_CELLS=$(2)/hold_paths/func.left \
	  HOLD_LEFT=$(2)/hold_paths/shift.left $(3) openroad -no_init -exit -threads 4 scripts/hold_paths.tcl \
	  > $(2)/hold_paths/shift.log 2>&1 || (tail -20 $(2)/hold_paths/shift.log; false)
	$(PYTHON_EXE) scripts/hold_table.py $(2)/hold_paths/func.log $(2)/hold_paths/shift.log > $(2)/hold_paths/table.rst
	@cat $(2)/hold_paths/table.rst

$(1)hold-paths-case: $(1)hold-paths
	@mkdir -p $(2)/hold_paths
	echo no_such_hold_cell > $(2)/hold_paths/bad.cells
	! HOLD_DB=$(2)/final.odb HOLD_SPEF=$(2)/final.fast.spef HOLD_MODE=func HOLD_CELLS=$(2)/hold_paths/bad.cells \
	  HOLD_LEFT=$(2)/hold_paths/bad.left $(3) openroad -no_init -exit -threads 4 scripts/hold_paths.tcl > $(2)/hold_paths/bad.log 2>&1
	grep "^Error: .*hold_paths: no cell no_such_hold_cell" $(2)/hold_paths/bad.log
	sed '$$$$d' $(2)/hold_paths/func.log > $(2)/hold_paths/cut.log
	! $(PYTHON_EXE) scripts/hold_table.py $(2)/hold_paths/cut.log > $(2)/hold_paths/cut.check 2>&1
	grep "has no count line" $(2)/hold_paths/cut.check
endef
$(eval $(call hold_path_rules,,$(FLOW_BUILD),))
