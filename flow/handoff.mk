# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
PARTITION_LIB_TT ?= $(PART)/abstract/prs_antenna_tt.lib
HANDOFF_CHECKS := flat_timing clock_tree vt_share gated_flops floorplan_targets ir_rule power_ratios reset_xcheck

.PHONY: handoff handoff-prs_antenna handoff-vaduz_prs handoff-reports
handoff: handoff-reports
HANDOFF_RUN ?= make signoff

# handoff_view LEVEL VIEW CORNER MODE ODB LIBRARIES
# Every view is written in a session of its own.
define handoff_view
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	@echo "handoff: $(1) $(2) $(3) $(4)"
	@HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) HANDOFF_ODB=$(5) \
	  HANDOFF_LIBS='$(6)' HANDOFF_OUT=$(HANDOFF)/$(1) \
	  $(PNR_RUN) $(HANDOFF)/logs/$(1)_$(2)_$(3)_$(4).log flow/handoff/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_$(2)_$(3)_$(4).log; exit 1; }

endef

# handoff_results LEVEL
# The sign-off report and the project's check results must come from a run on
# the same layout, so make signoff runs first.
define handoff_results
	@test -f $(SIGNOFF_RUNS)/$(1)/report.json || { echo "handoff: no sign-off report of $(1), run make signoff"; exit 1; }
	cp $(SIGNOFF_RUNS)/$(1)/report.json $(HANDOFF)/$(1)/$(1)_signoff.json
endef

# handoff_parasitics LEVEL
# The parasitics that the sign-off run extracted from the final layout for each
# corner. The kit's extraction rules hold one set of wire values, so the three
# files carry the same parasitics.
define handoff_parasitics
	for corner in SS TT FF; do \
	  test -f $(SIGNOFF_RUNS)/$(1)/parasitics/$$corner.spef \
	    || { echo "handoff: no $$corner parasitics of $(1), run make signoff"; exit 1; }; \
	  cp $(SIGNOFF_RUNS)/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_`echo $$corner | tr A-Z a-z`.spef; \
	done
endef

# Partition
# Its timing views and abstract are those that the top was built with.
handoff-prs_antenna: $(PART)/final.gds $(PART)/final.v $(PART)/abstract/prs_antenna.lef $(PART)/$(PARTITION_ROUTED_STAGE).odb
	@mkdir -p $(HANDOFF)/prs_antenna
	cp $(PART)/final.gds $(PART)/final.v $(PART)/abstract/prs_antenna.lef $(HANDOFF)/prs_antenna/
	cp $(PART)/abstract/prs_antenna_ss.lib $(PART)/abstract/prs_antenna_tt.lib $(PART)/abstract/prs_antenna_ff.lib \
	  $(HANDOFF)/prs_antenna/
	$(foreach mode,func shift bist,$(call handoff_view,prs_antenna,constraints,ss,$(mode),$(PART)/$(PARTITION_ROUTED_STAGE).odb,$(LIB_SS)))
	$(call handoff_results,prs_antenna)
	$(call handoff_parasitics,prs_antenna)

# Top, with the partitions inside its views
handoff-vaduz_prs: $(TOP)/final.gds $(TOP)/final.v $(TOP)/7_eco.odb
	@mkdir -p $(HANDOFF)/vaduz_prs
	cp $(TOP)/final.gds $(TOP)/final.v $(HANDOFF)/vaduz_prs/
	$(call handoff_view,vaduz_prs,model,ss,func,$(TOP)/7_eco.odb,$(LIB_SS) $(PARTITION_LIB_SS))
	$(call handoff_view,vaduz_prs,model,tt,func,$(TOP)/7_eco.odb,$(LIB_TT) $(PARTITION_LIB_TT))
	$(call handoff_view,vaduz_prs,model,ff,func,$(TOP)/7_eco.odb,$(LIB_FF) $(PARTITION_LIB_FF))
	$(call handoff_view,vaduz_prs,abstract,ss,func,$(TOP)/7_eco.odb,$(LIB_SS) $(PARTITION_LIB_SS))
	$(foreach mode,func shift bist capture,$(call handoff_view,vaduz_prs,constraints,ss,$(mode),$(TOP)/7_eco.odb,$(LIB_SS) $(PARTITION_LIB_SS)))
	$(call handoff_results,vaduz_prs)
	$(call handoff_parasitics,vaduz_prs)
	@mkdir -p $(HANDOFF)/vaduz_prs/checks
	cp $(foreach check,$(HANDOFF_CHECKS),$(CHECKS)/$(check).txt) $(HANDOFF)/vaduz_prs/checks/

# Scan chains, memory BIST controls, power by level and group, IR results and
# the manifest, all from the runs of make signoff
handoff-reports: handoff-prs_antenna handoff-vaduz_prs
	@mkdir -p $(HANDOFF)/test $(HANDOFF)/power $(HANDOFF)/ir
	python3 scripts/handoff/scan_chains.py --top $(TOP)/reports/scan_chains.rpt \
	  --partition $(PART)/reports/scan_chains.rpt --netlist $(TOP)/final.v --out $(HANDOFF)/test
	python3 scripts/handoff/power_groups.py --runs $(CHECKS)/power_ratios \
	  --partition-netlist $(CHECK_NETLIST_prs_antenna) --top-netlist $(CHECK_NETLIST_vaduz_prs) \
	  --out $(HANDOFF)/power/power_groups.csv
	cp $(CHECKS)/power_ratios.txt $(HANDOFF)/power/
	python3 scripts/handoff/ir_results.py --ir-rule $(CHECKS)/ir_rule --ir-rule-result $(CHECKS)/ir_rule.txt \
	  --report prs_antenna $(SIGNOFF_RUNS)/prs_antenna/report.json \
	  --report vaduz_prs $(SIGNOFF_RUNS)/vaduz_prs/report.json --config signoff/vaduz_prs.toml --out $(HANDOFF)/ir
	python3 scripts/handoff/manifest.py $(HANDOFF) --run "$(HANDOFF_RUN)"
