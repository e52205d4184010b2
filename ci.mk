# Continuous integration targets

CI_RESULTS := $(BUILD_ROOT)/ci/results.txt

# Check lists for sign-off's --only, kept in variables because a comma would
# split the arguments of ci_step
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions

.PHONY: ci ci-model ci-function ci-layout ci-checks ci-early ci-summary

# record one named step's outcome and go on
ci_step = mkdir -p $(BUILD_ROOT)/ci; \
  if $(2) > $(BUILD_ROOT)/ci/$(1).log 2>&1; then echo "pass $(1)" >> $(CI_RESULTS); echo "ci: $(1) passed"; \
  else echo "fail $(1)" >> $(CI_RESULTS); echo "ci: $(1) FAILED, see $(BUILD_ROOT)/ci/$(1).log"; tail -20 $(BUILD_ROOT)/ci/$(1).log; fi

ci:
	@rm -f $(CI_RESULTS)
	@$(MAKE) --no-print-directory ci-model ci-function ci-layout ci-checks ci-early
	@$(MAKE) --no-print-directory ci-summary

# reference model self-test and the generated cases
ci-model:
	@$(call ci_step,model,$(MAKE) --no-print-directory model)
	@$(call ci_step,cases,$(MAKE) --no-print-directory cases)

# lock, design and testbench runs of each level
ci-function:
	@$(call ci_step,function-prx_part,signoff run signoff/prx_part.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD_ROOT)/signoff/ci_prx_part_function)
	@$(call ci_step,function-prx_top,signoff run signoff/prx_top.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD_ROOT)/signoff/ci_prx_top_function)

# the flow at full size through detailed routing at both levels, then each
# level's layout and timing checks and the equivalence of its last netlist
ci-layout:
	@$(call ci_step,place-prx_part,$(MAKE) --no-print-directory place-prx_part)
	@$(call ci_step,route-prx_part,$(MAKE) --no-print-directory gds-prx_part abstract-prx_part)
	@$(call ci_step,layout-prx_part,signoff run signoff/prx_part.toml -j 8 --only $(CI_LAYOUT_CHECKS) --out $(BUILD_ROOT)/signoff/ci_prx_part_layout)
	@$(call ci_step,equiv-prx_part,$(MAKE) --no-print-directory equiv-prx_part)
	@$(call ci_step,place-prx_top,$(MAKE) --no-print-directory place-prx_top)
	@$(call ci_step,route-prx_top,$(MAKE) --no-print-directory gds-prx_top)
	@$(call ci_step,layout-prx_top,signoff run signoff/prx_top.toml -D build=$(BUILD_ROOT) -j 8 --only $(CI_LAYOUT_CHECKS) --out $(BUILD_ROOT)/signoff/ci_prx_top_layout)
	@$(call ci_step,equiv-prx_top,$(MAKE) --no-print-directory equiv-prx_top)

# own checks of the placed design and their failure tests
ci-checks:
	@$(call ci_step,checks,$(MAKE) --no-print-directory checks)

# sign-off's early run of each level on its placed database
ci-early:
	@$(call ci_step,early-prx_part,$(MAKE) --no-print-directory early-prx_part)
	@$(call ci_step,early-prx_top,$(MAKE) --no-print-directory early-prx_top)

ci-summary:
	@passed=$$(grep -c '^pass' $(CI_RESULTS) || true); failed=$$(grep -c '^fail' $(CI_RESULTS) || true); \
	echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0
