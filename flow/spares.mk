spare_openroad := openroad -no_init -exit -threads 4

# Spares listed from a build's final database, each with its cell, cluster, kind and place, and the list
# read back against the database. The case keeps three groups of clusters and plants one fault of each
# other kind in them. spare_rules PREFIX,BUILD gives the rules of one build.
define spare_rules
.PHONY: $(1)spares-check $(1)spares-check-case
$(2)/views/$(FLOW_BLOCK).spares.tsv: $(2)/final.odb scripts/spare_list.tcl $(flow_setup)
	@mkdir -p $$(@D)
	FLOW_DB=$$< SPARE_LIST=$$@.partial $(spare_openroad) scripts/spare_list.tcl > $(2)/spare_list.log 2>&1 \
	  || (tail -20 $(2)/spare_list.log; false)
	mv $$@.partial $$@

$(1)spares-check: $(2)/final.odb $(2)/views/$(FLOW_BLOCK).spares.tsv scripts/check_spares.tcl $(flow_setup)
	FLOW_DB=$$< SPARE_LIST=$(2)/views/$(FLOW_BLOCK).spares.tsv $(spare_openroad) scripts/check_spares.tcl \
	  > $(2)/spares.check 2>&1 || (tail -20 $(2)/spares.check; false)
	@grep "^PASS \|^FAIL " $(2)/spares.check

# the damaged database is read against the list of the good one
$(1)spares-check-case: $(2)/final.odb $(2)/views/$(FLOW_BLOCK).spares.tsv scripts/check_spares.tcl \
  tests/cases/bad_spares.tcl tests/cases/bad_spares.expected
	FLOW_DB=$$< FLOW_BAD_DB=$(2)/bad_spares.odb $(spare_openroad) tests/cases/bad_spares.tcl \
	  > $(2)/bad_spares.log 2>&1 || (tail -20 $(2)/bad_spares.log; false)
	! FLOW_DB=$(2)/bad_spares.odb SPARE_LIST=$(2)/views/$(FLOW_BLOCK).spares.tsv $(spare_openroad) \
	  scripts/check_spares.tcl > $(2)/bad_spares.check 2>&1
	@for item in $$$$(cat tests/cases/bad_spares.expected); do \
	  grep -q "^FAIL $$$$item " $(2)/bad_spares.check || { echo "the spare check missed $$$$item"; exit 1; }; \
	done
	@grep "^FAIL" $(2)/bad_spares.check
endef
$(eval $(call spare_rules,,$(FLOW_BUILD)))
$(eval $(call spare_rules,eco-,$(ECO_BUILD)))

# the ECO leaves every spare as the frozen build placed it
.PHONY: eco-spares-same
eco-spares-same: $(ECO_FROZEN)/views/$(FLOW_BLOCK).spares.tsv $(ECO_BUILD)/views/$(FLOW_BLOCK).spares.tsv
	cmp $^
eco-spares-check: eco-spares-same
