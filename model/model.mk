# Reference model and test cases

BUILD_ROOT ?= build
MODEL_PYTHON ?= python3
MODEL_INJECTIONS := table cordic advance loop guard drops cut end_guard tag framing merge slots whole overflow split take_back wrong_first late_pairs return
CASE_PATTERNS := 'tests/cases/part_*' 'tests/cases/top_*'

.PHONY: model cases

# run the self-test, then see it fail on each broken value
model:
	$(MODEL_PYTHON) model/test_model.py
	@mkdir -p $(BUILD_ROOT)/model
	@for name in $(MODEL_INJECTIONS); do \
		if $(MODEL_PYTHON) model/test_model.py --inject $$name > $(BUILD_ROOT)/model/inject_$$name.log 2>&1; then \
			echo "model: self-test passed with $$name broken"; exit 1; \
		fi; \
		echo "model: self-test fails with $$name broken, as it must"; \
	done

# regenerate the cases in place and require them to match the committed ones
cases:
	$(MODEL_PYTHON) tests/cases/gen_cases.py
	git diff --exit-code --stat -- $(CASE_PATTERNS)
	@untracked="$$(git ls-files --others --exclude-standard -- $(CASE_PATTERNS))"; \
	if [ -n "$$untracked" ]; then echo "cases: not committed:" $$untracked; exit 1; fi
	@echo "cases: the committed cases match the generator"
