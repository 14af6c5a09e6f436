# Continuous integration

CI := $(BUILD)/ci

.PHONY: ci ci-model ci-sram-libs ci-sources ci-lanes ci-flow ci-early ci-routed ci-equiv

ci: ci-model ci-sram-libs ci-sources ci-lanes ci-flow ci-early ci-routed ci-equiv
	@echo "ci: all steps passed"

# Check the reference model and that the committed cases are current
ci-model:
	@mkdir -p $(CI)
	@echo "ci: bank-mapping enumeration"
	python3 model/check_mapping.py > $(CI)/mapping.log
	@echo "ci: a wrong bank mapping must fail"
	@if python3 model/check_mapping.py --mapping wrong > $(CI)/mapping_wrong.log 2>&1; then \
	  echo "the enumeration passed a wrong mapping"; exit 1; fi
	@echo "ci: testbench cases against the model"
	@rm -rf $(CI)/cases
	python3 model/make_cases.py --out $(CI)/cases > $(CI)/cases.log
	diff -r -x README.rst $(CI)/cases tests/cases

# Write the SRAM views for power and read their power back from the timer
# The writer must stop on a truncated view, and the check must fail the
# shipped view, whose power is not the power page's.
ci-sram-libs: check-sram_power
	@mkdir -p $(CI)
	@echo "ci: a truncated SRAM view must fail"
	head -c 9000 $(LIB_DIR)/fakeregfile_128x64.lib > $(CI)/truncated.lib
	@if python3 scripts/sram_power_lib.py $(CI)/truncated.lib $(CI)/truncated_scaled.lib --power-mw 2.0 \
	  > $(CI)/truncated.log 2>&1; then echo "the SRAM view writer passed a truncated view"; exit 1; fi
	@grep "FAIL:" $(CI)/truncated.log
	@echo "ci: the shipped SRAM view must fail the power check"
	@if $(call sram_power_run,fakeregfile_128x64,$(LIB_DIR)/fakeregfile_128x64.lib) > $(CI)/sram_power_shipped.log 2>&1; then \
	  echo "the SRAM power check passed the shipped view"; exit 1; fi
	@grep "^check: FAIL" $(CI)/sram_power_shipped.log

# Sign off the sources, the testbench, its coverage and its mutants at both levels
# The configurations name the SRAM views for power, so they are written first.
ci-sources: sram-libs
	signoff lock
	signoff run signoff/prs_antenna.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/signoff_prs_antenna
	signoff run signoff/vaduz_prs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/signoff_vaduz_prs

# Run every bench run at three lanes
ci-lanes: bench-lanes

# Run the flow at full size as far as it goes, with the floorplan check
ci-flow: flow

# Hold each level's placed layout to its constraints and taps
ci-early: ci-flow
	signoff run signoff/prs_antenna.toml --early $(BUILD)/prs_antenna/2_place.def
	signoff run signoff/vaduz_prs.toml --early $(BUILD)/vaduz_prs/4_place.def

# Judge the routed layouts of both levels
# Slack in every mode and corner, macros, supplies and routing. A miss fails
# here unless signoff/pending lists it. Unconstrained endpoints and exceptions
# that match nothing are judged by the early runs, because on the routed
# layout those checks take over 20 minutes a level.
CI_ROUTED_CHECKS ?= slack,macros,grid,routing
ci-routed: ci-flow
	$(MAKE) $(PART)/final.def $(PART)/final.v
	signoff run signoff/prs_antenna.toml --only $(CI_ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI)/routed_prs_antenna
	signoff run signoff/vaduz_prs.toml --only $(CI_ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI)/routed_vaduz_prs

# Prove the last netlist of each level equal to its RTL
ci-equiv: ci-routed
	$(MAKE) equiv-final-prs_antenna equiv-final-vaduz_prs
