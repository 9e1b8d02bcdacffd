METAL_BUILD ?= $(FLOW_BUILD)_metal
METAL_SIGNOFF ?= build/signoff/$(FLOW_BLOCK)_metal
# Bit 5 of the AXI write-data register is the default, since its paths stay inside axi_clk with about 14.8 ns of
# setup slack at slow and 0.33 ns of hold at fast on the ECO, and its four loads lie in the band's centre among spares.
METAL_FIX_NET ?= registers.flow_register.data[5]

metal_env := FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(METAL_BUILD) ECO_KIT=$(ECO_KIT) NUM_BANKS=$(NUM_BANKS) \
  METAL_FROM=$(ECO_BUILD)/final METAL_FIX_NET='$(METAL_FIX_NET)'
metal_inputs := $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.slow.spef $(eco_kit_files) $(eco_liberty_copies) flow/lib/metal_fix.tcl \
  flow/lib/eco_timing.tcl flow/lib/timing.tcl flow/lib/constraints.tcl $(flow_setup) $(flow_constraints)
metal_vars := -D frozen=$(ECO_FROZEN) -D eco=$(ECO_BUILD) -D metal=$(METAL_BUILD) -D release=$(ECO_KIT)

.PHONY: metal-fix metal-signoff metal-signoff-run

# two spare inverters in series in one net
metal-fix: $(METAL_BUILD)/final.gds

$(METAL_BUILD)/fix.stamp: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.slow.spef $(eco_kit_files) $(eco_liberty_copies) FORCE
	@$(flow_stamp) $@ 'METAL_FIX_NET=$(METAL_FIX_NET)' $(metal_inputs)

# final.def and the extraction are written with final.odb, in the same session
$(METAL_BUILD)/final.odb: $(METAL_BUILD)/fix.stamp
	$(metal_env) openroad -no_init -exit -threads $(ECO_THREADS) flow/lib/metal_fix.tcl > $(METAL_BUILD)/fix.log 2>&1 \
	  || (grep "^metal_fix:" $(METAL_BUILD)/fix.log; tail -20 $(METAL_BUILD)/fix.log; false)
	@grep "^metal_fix:" $(METAL_BUILD)/fix.log

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py $(METAL_BUILD)/final.def $@.partial $(eco_lefs) --cells $(flow_cells) \
	  > $(METAL_BUILD)/gds.log 2>&1 || (tail -20 $(METAL_BUILD)/gds.log; false)
	mv $@.partial $@

metal-signoff: metal-signoff-run metal-antenna-strict

metal-signoff-run: $(METAL_BUILD)/final.gds
	signoff run signoff/$(FLOW_BLOCK)_metal.toml -j $(ECO_THREADS) $(SIGNOFF_FLAGS) $(metal_vars) --out $(METAL_SIGNOFF)
