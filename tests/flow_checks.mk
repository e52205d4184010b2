# Failure tests of the flow's self-checks

# Inputs and outputs
FLOW_CHECKS_DIR ?= $(BUILD_ROOT)/flow_checks
FLOW_CHECKS_PART ?= $(BUILD_ROOT)/prx_part
FLOW_CHECKS_TOP ?= $(BUILD_ROOT)/prx_top
FLOW_CHECKS_THREADS ?= 2
FLOW_CHECKS_PYTHON ?= python3

# Run a command into a log, and pass only if it fails with the message
# given as an extended regular expression (1: log, 2: message, 3: command)
flow_check_expect = if $(3) > $(1) 2>&1; then \
	  tail -20 $(1); echo "$@: the check passed its fault"; exit 1; \
	elif grep -E -m 1 -- '$(2)' $(1); then \
	  echo "$@: the check stops on its fault as it must"; \
	else \
	  tail -20 $(1); echo "$@: the run failed without the check's message"; exit 1; \
	fi

# Partition stitching
FLOW_PART_STITCH_TESTS := test-flow-stitch-count test-flow-stitch-balance test-flow-stitch-port \
	test-flow-stitch-out-driver test-flow-stitch-sync-end test-flow-stitch-enable-fanout \
	test-flow-stitch-enable-open test-flow-stitch-plain-flop test-flow-stitch-shared-output
$(FLOW_PART_STITCH_TESTS): FLOW_STAGE = stitch
$(FLOW_PART_STITCH_TESTS): FLOW_INPUT = 6_dplace
test-flow-stitch-count: FLOW_FAULT = stitch_few_flops
test-flow-stitch-count: FLOW_MESSAGE = stitch: only 1 scan flops for 2 chains
test-flow-stitch-balance: FLOW_FAULT = stitch_balance
test-flow-stitch-balance: FLOW_MESSAGE = stitch: chains differ by 100.0%
test-flow-stitch-port: FLOW_FAULT = stitch_no_port
test-flow-stitch-port: FLOW_MESSAGE = stitch: no port scan_in\[1\]
test-flow-stitch-out-driver: FLOW_FAULT = stitch_out_driver
test-flow-stitch-out-driver: FLOW_MESSAGE = stitch: scan_out\[0\] has no driver
test-flow-stitch-sync-end: FLOW_FAULT = stitch_sync_end
test-flow-stitch-sync-end: FLOW_MESSAGE = stitch: a chain ends on u_reset_sync\.stage\\\[0\\\].*first stage of the reset synchronizer
test-flow-stitch-enable-fanout: FLOW_FAULT = stitch_enable_fanout
test-flow-stitch-enable-fanout: FLOW_MESSAGE = stitch: scan enable net scan_en drives [0-9]+ inputs
test-flow-stitch-enable-open: FLOW_FAULT = stitch_enable_open
test-flow-stitch-enable-open: FLOW_MESSAGE = stitch: 1 scan enables are not driven by scan_en through its buffer tree
test-flow-stitch-plain-flop: FLOW_FAULT = stitch_plain_flop
test-flow-stitch-plain-flop: FLOW_MESSAGE = stitch: the chains hold ([0-9]+) of [0-9]+ registers outside the scan exceptions, such as
test-flow-stitch-shared-output: FLOW_FAULT = stitch_shared_output
test-flow-stitch-shared-output: FLOW_MESSAGE = stitch: chain [0-9]+ ends after [0-9]+ flops without reaching scan_out

# Partition finish
FLOW_PART_FINISH_TESTS := test-flow-finish-inverted test-flow-finish-break test-flow-finish-count \
	test-flow-finish-fanout test-flow-finish-loop
$(FLOW_PART_FINISH_TESTS): FLOW_STAGE = finish
$(FLOW_PART_FINISH_TESTS): FLOW_INPUT = 10_eco
test-flow-finish-inverted: FLOW_FAULT = finish_inverted
test-flow-finish-inverted: FLOW_MESSAGE = finish: .* takes its scan input inverted
test-flow-finish-break: FLOW_FAULT = finish_break
test-flow-finish-break: FLOW_MESSAGE = finish: chain [0-9]+ breaks after [0-9]+ flops, at
test-flow-finish-count: FLOW_FAULT = finish_stray_flop
test-flow-finish-count: FLOW_MESSAGE = finish: the chains hold ([0-9]+) of [0-9]+ scan flops
test-flow-finish-fanout: FLOW_FAULT = finish_fanout
test-flow-finish-fanout: FLOW_MESSAGE = finish: 1 nets over the fanout limit of 8, such as \{?scan_en \([0-9]+\)
test-flow-finish-loop: FLOW_FAULT = finish_loop
test-flow-finish-loop: FLOW_MESSAGE = finish: the chain to scan_out\[0\] comes back to

# Top stitching and finish. The balance tests read a partition trace whose
# chains are 100 and 2443 flops long, on the top's own database.
FLOW_TOP_TESTS := test-flow-top-stitch-balance test-flow-top-stitch-plain-flop test-flow-top-stitch-shared-output \
	test-flow-top-finish-balance test-flow-top-finish-input test-flow-top-finish-break \
	test-flow-top-finish-inverted test-flow-top-finish-port test-flow-top-finish-count
$(filter test-flow-top-stitch-%,$(FLOW_TOP_TESTS)): FLOW_STAGE = stitch
$(filter test-flow-top-stitch-%,$(FLOW_TOP_TESTS)): FLOW_INPUT = 6_dplace
$(filter test-flow-top-finish-%,$(FLOW_TOP_TESTS)): FLOW_STAGE = finish
$(filter test-flow-top-finish-%,$(FLOW_TOP_TESTS)): FLOW_INPUT = 10_eco
$(FLOW_TOP_TESTS): FLOW_SCAN_REPORT = $(FLOW_CHECKS_PART)/reports/11_final_scan.rpt
test-flow-top-stitch-balance test-flow-top-finish-balance: FLOW_FAULT = none
test-flow-top-stitch-balance test-flow-top-finish-balance: FLOW_SCAN_REPORT = tests/cases/part_scan_unbalanced.rpt
test-flow-top-stitch-balance: FLOW_MESSAGE = stitch: chains differ by [0-9.]+%
test-flow-top-stitch-plain-flop: FLOW_FAULT = stitch_plain_flop
test-flow-top-stitch-plain-flop: FLOW_MESSAGE = stitch: the chains hold ([0-9]+) of [0-9]+ registers outside the scan exceptions, such as
test-flow-top-stitch-shared-output: FLOW_FAULT = stitch_shared_output
test-flow-top-stitch-shared-output: FLOW_MESSAGE = stitch: chain [0-9]+ ends after [0-9]+ top flops without reaching scan_out
test-flow-top-finish-balance: FLOW_MESSAGE = finish: chains differ by [0-9.]+%
test-flow-top-finish-input: FLOW_FAULT = finish_part_input
test-flow-top-finish-input: FLOW_MESSAGE = finish: scan_in\[0\] does not reach u_part0/scan_in\[0\]
test-flow-top-finish-break: FLOW_FAULT = finish_break
test-flow-top-finish-break: FLOW_MESSAGE = finish: chain [0-9]+ breaks after [0-9]+ top flops
test-flow-top-finish-inverted: FLOW_FAULT = finish_inverted
test-flow-top-finish-inverted: FLOW_MESSAGE = finish: .* takes its scan input inverted
test-flow-top-finish-port: FLOW_FAULT = finish_port_inverted
test-flow-top-finish-port: FLOW_MESSAGE = finish: scan_out\[0\] is driven inverted
test-flow-top-finish-count: FLOW_FAULT = finish_stray_flop
test-flow-top-finish-count: FLOW_MESSAGE = finish: the chains hold [0-9]+ of [0-9]+ top scan flops

$(FLOW_PART_STITCH_TESTS) $(FLOW_PART_FINISH_TESTS): FLOW_LEVEL = prx_part
$(FLOW_PART_STITCH_TESTS) $(FLOW_PART_FINISH_TESTS): FLOW_SOURCE = $(FLOW_CHECKS_PART)
$(FLOW_TOP_TESTS): FLOW_LEVEL = prx_top
$(FLOW_TOP_TESTS): FLOW_SOURCE = $(FLOW_CHECKS_TOP)

# The top's stages set their own thread count of 8, but every test stops
# them at a check, before any repair or extraction.
FLOW_STAGE_ENV = PRX_LEVEL=$(FLOW_LEVEL) PRX_THREADS=$(FLOW_CHECKS_THREADS) PRX_MODE=func \
	PRX_PART_ABSTRACT=$(FLOW_CHECKS_PART)/abstract PRX_PART_SCAN_REPORT=$(FLOW_SCAN_REPORT) $(PNR_HOOK_ENV)

# Run the stage script on a copy of the built database with the fault
# applied, or on the database itself where the fault is an input file, and
# delete the databases when the test ends
$(FLOW_PART_STITCH_TESTS) $(FLOW_PART_FINISH_TESTS) $(FLOW_TOP_TESTS):
	@dir=$(FLOW_CHECKS_DIR)/$@; database=$(FLOW_SOURCE)/$(FLOW_INPUT).odb; \
	test -f $$database || { echo "$@: $$database is missing"; exit 1; }; \
	rm -rf $$dir; mkdir -p $$dir; \
	if [ "$(FLOW_FAULT)" = none ]; then \
	  echo "$@: $(FLOW_STAGE) stage of $(FLOW_LEVEL) on $$database with $(FLOW_SCAN_REPORT)"; \
	  ln -s $$(realpath $$database) $$dir/$(FLOW_INPUT).odb; \
	else \
	  echo "$@: fault $(FLOW_FAULT) on a copy of $$database"; \
	  PRX_FAULT=$(FLOW_FAULT) PRX_FAULT_INPUT=$$database PRX_FAULT_OUTPUT=$$dir/$(FLOW_INPUT).odb \
	    $(PNR_RUN) tests/cases/flow_faults.tcl > $$dir/fault.log 2>&1 \
	    || { tail -20 $$dir/fault.log; echo "$@: the fault could not be applied"; exit 1; }; \
	  grep "^flow_faults:" $$dir/fault.log; \
	  echo "$@: $(FLOW_STAGE) stage of $(FLOW_LEVEL) on the faulty database"; \
	fi; \
	( $(call flow_check_expect,$$dir/$(FLOW_STAGE).log,$(FLOW_MESSAGE),$(FLOW_STAGE_ENV) PRX_BUILD=$$dir \
	  $(PNR_RUN) $(call stage_script,$(FLOW_LEVEL),$(FLOW_STAGE))) ); \
	status=$$?; \
	rm -f $$dir/*.odb $$dir/*.def $$dir/*.v; \
	exit $$status

# GDS merge
# Both scripts first write the small cases in tests/cases, which must pass.
# The partition's script then gets faulty copies of its DEF, and the top's
# script faulty copies of the partition GDS that it merges.
FLOW_GDS_DIR = $(FLOW_CHECKS_DIR)/gds
FLOW_GDS_PART = $(FLOW_CHECKS_PYTHON) flow/gds.py
FLOW_GDS_TOP = $(FLOW_CHECKS_PYTHON) flow/prx_top/gds.py
FLOW_GDS_CASE := tests/cases/gds_part_case.def
FLOW_GDS_TOP_CASE := tests/cases/gds_top_case.def
FLOW_GDS_PART_LEF := tests/cases/gds_part_case.lef

.PHONY: flow-gds-cases
flow-gds-cases:
	@rm -rf $(FLOW_GDS_DIR); mkdir -p $(FLOW_GDS_DIR)
	@echo "flow-gds-cases: the partition's case"
	@$(FLOW_GDS_PART) $(FLOW_GDS_CASE) $(FLOW_GDS_DIR)/part.gds prx_part > $(FLOW_GDS_DIR)/part.log 2>&1 \
	  || { cat $(FLOW_GDS_DIR)/part.log; echo "flow-gds-cases: the partition's case failed"; exit 1; }
	@echo "flow-gds-cases: the top's case over it"
	@$(FLOW_GDS_TOP) $(FLOW_GDS_TOP_CASE) $(FLOW_GDS_DIR)/top.gds prx_top $(FLOW_GDS_PART_LEF) $(FLOW_GDS_DIR)/part.gds \
	  > $(FLOW_GDS_DIR)/top.log 2>&1 \
	  || { cat $(FLOW_GDS_DIR)/top.log; echo "flow-gds-cases: the top's case failed"; exit 1; }
	@grep -h "^gds: wrote" $(FLOW_GDS_DIR)/part.log $(FLOW_GDS_DIR)/top.log

# Partition script: its DEF is changed by a sed expression, or its top name
# is wrong. Each fault but the first is also in the top's script, which
# runs the same checks.
FLOW_GDS_PART_TESTS := test-flow-gds-usage test-flow-gds-missing test-flow-gds-top-name \
	test-flow-gds-layout test-flow-gds-pins
test-flow-gds-usage: FLOW_GDS_ARGS = $(FLOW_GDS_CASE) $(FLOW_GDS_DIR)/usage.gds
test-flow-gds-usage: FLOW_MESSAGE = usage: gds.py DEF GDS TOP
test-flow-gds-missing: FLOW_GDS_EDIT = /^END COMPONENTS/i\    - case_sram RM_IHPSG13_1P_NONE + PLACED ( 0 0 ) N ;
test-flow-gds-missing: FLOW_MESSAGE = gds.py: .*/RM_IHPSG13_1P_NONE.lef is missing
test-flow-gds-top-name: FLOW_GDS_TOP_NAME = prx_other
test-flow-gds-top-name: FLOW_MESSAGE = gds.py: the top cell is prx_part, not prx_other
test-flow-gds-layout: FLOW_GDS_EDIT = s/sg13g2_buf_1 +/sg13g2_none_1 +/
test-flow-gds-layout: FLOW_MESSAGE = gds.py: 1 cells have no layout, such as sg13g2_none_1
test-flow-gds-pins: FLOW_GDS_EDIT = /^PINS/,/^END PINS/d
test-flow-gds-pins: FLOW_MESSAGE = gds.py: the top has no pin shapes
$(FLOW_GDS_PART_TESTS): FLOW_GDS_EDIT ?=
$(FLOW_GDS_PART_TESTS): FLOW_GDS_TOP_NAME ?= prx_part

$(FLOW_GDS_PART_TESTS): flow-gds-cases
	@def=$(FLOW_GDS_DIR)/$@.def; \
	sed '$(FLOW_GDS_EDIT)' $(FLOW_GDS_CASE) > $$def; \
	echo "$@: the partition's case$(if $(FLOW_GDS_EDIT), with '$(FLOW_GDS_EDIT)')"; \
	$(call flow_check_expect,$(FLOW_GDS_DIR)/$@.log,$(FLOW_MESSAGE),$(FLOW_GDS_PART) \
	  $(or $(FLOW_GDS_ARGS),$$def $(FLOW_GDS_DIR)/$@.gds $(FLOW_GDS_TOP_NAME)))

# Top script: the partition GDS that it merges is made faulty by
# tests/cases/gds_faults.py, or the top places three partitions
FLOW_GDS_TOP_TESTS := test-flow-gds-partitions test-flow-gds-part-cell test-flow-gds-dbu \
	test-flow-gds-top-cells test-flow-gds-part-empty test-flow-gds-twice
test-flow-gds-partitions: FLOW_GDS_FAULT = none
test-flow-gds-partitions: FLOW_MESSAGE = gds.py: .* places 3 partitions, not 4
test-flow-gds-part-cell: FLOW_GDS_FAULT = no_part
test-flow-gds-part-cell: FLOW_MESSAGE = gds.py: .* has no prx_part cell
test-flow-gds-dbu: FLOW_GDS_FAULT = dbu
test-flow-gds-dbu: FLOW_MESSAGE = gds.py: .* has a database unit of 0.0005, the top 0.001
test-flow-gds-top-cells: FLOW_GDS_FAULT = stray_top
test-flow-gds-top-cells: FLOW_MESSAGE = gds.py: the merged layout has the top cells .*gds_fault_stray.*, not prx_top alone
test-flow-gds-part-empty: FLOW_GDS_FAULT = empty_part
test-flow-gds-part-empty: FLOW_MESSAGE = gds.py: the merged prx_part cell is empty
test-flow-gds-twice: FLOW_GDS_FAULT = twice
test-flow-gds-twice: FLOW_MESSAGE = gds.py: 1 cells came in twice, such as sg13g2_inv_1\$$1

$(FLOW_GDS_TOP_TESTS): flow-gds-cases
	@def=$(FLOW_GDS_DIR)/$@.def; part=$(FLOW_GDS_DIR)/$@_part.gds; \
	if [ "$(FLOW_GDS_FAULT)" = none ]; then \
	  echo "$@: the top's case without u_part3"; \
	  sed '/^ *- u_part3 /d' $(FLOW_GDS_TOP_CASE) > $$def; \
	  cp $(FLOW_GDS_DIR)/part.gds $$part; \
	else \
	  echo "$@: the top's case over a partition GDS with the fault $(FLOW_GDS_FAULT)"; \
	  cp $(FLOW_GDS_TOP_CASE) $$def; \
	  $(FLOW_CHECKS_PYTHON) tests/cases/gds_faults.py $(FLOW_GDS_DIR)/part.gds $(FLOW_GDS_FAULT) $$part; \
	fi; \
	$(call flow_check_expect,$(FLOW_GDS_DIR)/$@.log,$(FLOW_MESSAGE),$(FLOW_GDS_TOP) \
	  $$def $(FLOW_GDS_DIR)/$@.gds prx_top $(FLOW_GDS_PART_LEF) $$part)

# Every test, each run to its end, then the list of those that failed
FLOW_CHECK_TESTS := $(FLOW_GDS_PART_TESTS) $(FLOW_GDS_TOP_TESTS) $(FLOW_PART_STITCH_TESTS) \
	$(FLOW_PART_FINISH_TESTS) $(FLOW_TOP_TESTS)
.PHONY: test-flow-checks $(FLOW_CHECK_TESTS)
test-flow-checks:
	@failed=""; for test in $(FLOW_CHECK_TESTS); do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-flow-checks: failed:$$failed"; exit 1; fi; \
	echo "test-flow-checks: every flow check stops on its fault"
