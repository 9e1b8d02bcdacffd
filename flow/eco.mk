ECO_FROZEN ?= $(FLOW_BUILD)
ECO_BUILD ?= $(FLOW_BUILD)_eco
ECO_KIT ?= build/kit_release
ECO_THREADS ?= 8
ECO_SIGNOFF ?= build/signoff/$(FLOW_BLOCK)_eco

eco_env := FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(ECO_BUILD) ECO_FROZEN=$(ECO_FROZEN) ECO_KIT=$(ECO_KIT) NUM_BANKS=$(NUM_BANKS)
eco_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
eco_kit_files := $(foreach corner,$(eco_corners),$(ECO_KIT)/sg13g2_stdcell_$(corner).lib $(ECO_KIT)/sg13g2_stdcell_banned_$(corner).lib) \
  $(ECO_KIT)/sg13g2_tech.lef $(ECO_KIT)/sg13g2_stdcell.lef $(ECO_KIT)/IHP_rcx_patterns.rules
# the flow's copies of the release's standard cells, with no fanout load on the antenna diode (flow.mk)
eco_liberty_copies := $(foreach corner,$(eco_corners),$(flow_liberty)/release/sg13g2_stdcell_$(corner).lib)
$(flow_liberty)/release/%.lib: $(ECO_KIT)/%.lib
	@mkdir -p $(@D)
	$(call diode_fanout,$<,$@)

eco_lefs := $(ECO_KIT)/sg13g2_tech.lef $(ECO_KIT)/sg13g2_stdcell.lef $(kit)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
eco_vars := -D frozen=$(ECO_FROZEN) -D eco=$(ECO_BUILD) -D release=$(ECO_KIT)

.PHONY: kit-release eco eco-timing eco-check eco-check-case eco-signoff eco-views eco-views-check handoff

# the late kit release: run-time copies of the kit's views, never kept in the repository
kit-release: $(eco_kit_files)

$(eco_kit_files) &: scripts/kit_release.py
	$(PYTHON_EXE) scripts/kit_release.py $(ECO_KIT)

# The ECO on the frozen routed database, in three rounds like the flow's own repair: the first swaps
# the banned cells and repairs, the others repair what the round before left. Each round reads
# parasitics extracted with the release's rules in a session of its own.
eco: $(ECO_BUILD)/final.gds

eco_round_inputs := $(eco_kit_files) $(eco_liberty_copies) flow/lib/eco.tcl flow/lib/block_diodes.tcl flow/lib/eco_timing.tcl flow/lib/electrical.tcl flow/lib/timing.tcl \
  flow/lib/constraints.tcl $(flow_setup) $(flow_constraints)
eco_extract_inputs := $(eco_kit_files) $(eco_liberty_copies) flow/lib/eco_extract.tcl flow/lib/eco_timing.tcl flow/lib/timing.tcl \
  flow/lib/constraints.tcl $(flow_setup) $(flow_constraints)
eco_openroad = $(eco_env) openroad -no_init -exit -threads $(ECO_THREADS)

$(ECO_BUILD)/frozen.slow.spef: $(ECO_FROZEN)/final.odb $(eco_extract_inputs)
	@mkdir -p $(ECO_BUILD)
	ECO_DB=$< ECO_STAGE=frozen $(eco_openroad) flow/lib/eco_extract.tcl > $(ECO_BUILD)/frozen.extract.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/frozen.extract.log; false)

$(ECO_BUILD)/%.slow.spef: $(ECO_BUILD)/%.odb $(eco_extract_inputs)
	ECO_DB=$< ECO_STAGE=$* $(eco_openroad) flow/lib/eco_extract.tcl > $(ECO_BUILD)/$*.extract.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/$*.extract.log; false)

# round.def, repaired.def and routed.def are written with their databases, in the same session
$(ECO_BUILD)/round.odb: $(ECO_FROZEN)/final.odb $(ECO_BUILD)/frozen.slow.spef $(eco_round_inputs)
	ECO_FROM=$< ECO_PARASITICS=$(ECO_BUILD)/frozen ECO_TO=round ECO_SWAP=1 $(eco_openroad) flow/lib/eco.tcl \
	  > $(ECO_BUILD)/round.log 2>&1 || (tail -20 $(ECO_BUILD)/round.log; false)

$(ECO_BUILD)/repaired.odb: $(ECO_BUILD)/round.odb $(ECO_BUILD)/round.slow.spef $(eco_round_inputs)
	ECO_FROM=$< ECO_PARASITICS=$(ECO_BUILD)/round ECO_TO=repaired ECO_SWAP=0 $(eco_openroad) flow/lib/eco.tcl \
	  > $(ECO_BUILD)/repaired.log 2>&1 || (tail -20 $(ECO_BUILD)/repaired.log; false)

# The third round repairs hold in the shift mode, where the resets into their synchronizers and the
# scan inputs are timed; the first ECO left them 22 ps short at fast under the release's capacitance.
$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/repaired.odb $(ECO_BUILD)/repaired.slow.spef $(eco_round_inputs)
	ECO_FROM=$< ECO_PARASITICS=$(ECO_BUILD)/repaired ECO_TO=routed ECO_SWAP=0 ECO_MODE=shift $(eco_openroad) flow/lib/eco.tcl \
	  > $(ECO_BUILD)/routed.log 2>&1 || (tail -20 $(ECO_BUILD)/routed.log; false)

# Pins that the third round leaves over the antenna ratio get a diode each, or a buffer at an SRAM, and
# their nets are routed again, in a session of their own at a fixed six threads, since the detailed
# router's result depends on the count. final.def is written with final.odb.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/routed.odb flow/lib/antenna.tcl flow/lib/block_diodes.tcl $(flow_setup)
	ANTENNA_FROM=routed ANTENNA_PREFIX=eco $(eco_env) openroad -no_init -exit -threads 6 flow/lib/antenna.tcl > $(ECO_BUILD)/antenna.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/antenna.log; false)
	@grep "^antenna:" $(ECO_BUILD)/antenna.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py $(ECO_BUILD)/final.def $@.partial $(eco_lefs) --cells $(flow_cells) \
	  > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; false)
	mv $@.partial $@

# where the ECO stands, extracted as sign-off extracts it
eco-timing: $(ECO_BUILD)/final.slow.spef

# the ECO's hand-off views, as the frozen build's (flow.mk), with the release's Liberty and technology
eco-views: $(call view_files,$(ECO_BUILD))
$(eval $(call view_rules,$(ECO_BUILD),$(eco_kit_files),ECO_KIT=$(ECO_KIT)))

eco-views-check: $(call view_files,$(ECO_BUILD)) $(ECO_BUILD)/views-check/power_netlist.check \
  scripts/read_block_views.tcl scripts/read_macro_views.tcl
	$(call view_check,$(ECO_BUILD),ECO_KIT=$(ECO_KIT) FLOW_SIGNOFF=$(ECO_SIGNOFF))

# the views of both builds for chip integration
handoff: views eco-views

# scan shift through the ECO's netlist, the one the chip takes: the ECO swapped buffers on scan paths
$(eval $(call scan_rules,eco-,$(ECO_BUILD),$(eco_openroad)))

# the monitor in the keep-out against the ECO's abstract, read with the release's technology
$(eval $(call route_rules,eco-,$(ECO_BUILD),ECO_KIT=$(ECO_KIT)))

# the ECO's shared ties against the same limits, and its cells by kind
$(eval $(call tie_rules,eco-,$(ECO_BUILD)))
$(eval $(call kind_rules,eco-,$(ECO_BUILD),$(ECO_SIGNOFF)))

# the ECO's own limits: no banned cell, macros, pins and grid in place, at most 5% of cells moved or added
eco-check: $(ECO_BUILD)/final.odb scripts/check_eco.tcl
	ECO_FROZEN=$(ECO_FROZEN) FLOW_DB=$< openroad -no_init -exit -threads $(ECO_THREADS) scripts/check_eco.tcl

# the case plants one fault of each kind in the ECO database, and the check must name every one
eco-check-case: $(ECO_BUILD)/final.odb scripts/check_eco.tcl tests/cases/bad_eco.tcl tests/cases/bad_eco.expected
	FLOW_DB=$< FLOW_BAD_DB=$(ECO_BUILD)/bad_eco.odb openroad -no_init -exit -threads $(ECO_THREADS) tests/cases/bad_eco.tcl \
	  > $(ECO_BUILD)/bad_eco.log 2>&1 || (tail -20 $(ECO_BUILD)/bad_eco.log; false)
	! ECO_FROZEN=$(ECO_FROZEN) FLOW_DB=$(ECO_BUILD)/bad_eco.odb openroad -no_init -exit -threads $(ECO_THREADS) \
	  scripts/check_eco.tcl > $(ECO_BUILD)/bad_eco.check 2>&1
	@for item in $$(cat tests/cases/bad_eco.expected); do \
	  grep -q "^FAIL $$item " $(ECO_BUILD)/bad_eco.check || { echo "check_eco missed $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(ECO_BUILD)/bad_eco.check

# the ECO's hold cells by path class, timed with the release's standard cells
$(eval $(call hold_path_rules,eco-,$(ECO_BUILD),HOLD_RELEASE=$(ECO_KIT)))
