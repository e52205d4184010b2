# Own layout and timing checks

# Each check reads the partition's final layout and the top's latest stage.
# Until the top is routed its latest placed or routed database stands in,
# and every check that reads it ends with a failure saying so.
OWN_DIR := $(BUILD_ROOT)/own_layout
OWN_PART := $(BUILD_ROOT)/prx_part
OWN_TOP := $(BUILD_ROOT)/prx_top
OWN_PART_ABSTRACT ?= $(OWN_PART)/abstract
OWN_SIGNOFF ?= $(BUILD_ROOT)/signoff
OWN_MODES := func shift bist
OWN_CORNERS := slow fast
OWN_PYTHON ?= python3
OWN_OPENROAD ?= openroad -exit -no_init

# The top's latest stage, its tree and whether it is routed
OWN_TOP_STAGES := 11_final 10_droute 9_groute 8_cts 7_stitch 6_dplace
OWN_TOP_STAGE = $(firstword $(foreach stage,$(OWN_TOP_STAGES),$(if $(wildcard $(OWN_TOP)/$(stage).odb),$(stage))))
OWN_TOP_FINAL = $(if $(filter 11_final,$(OWN_TOP_STAGE)),1,0)
OWN_TOP_TREE = $(if $(filter 11_final 10_droute 9_groute 8_cts,$(OWN_TOP_STAGE)),1,0)
OWN_PART_DB = $(firstword $(wildcard $(OWN_PART)/11_final.odb) $(OWN_PART)/6_dplace.odb)
OWN_PART_FINAL = $(if $(filter %/11_final.odb,$(OWN_PART_DB)),1,0)

# The top's netlist and parasitics: its own once routed, else a netlist and
# a placement estimate written from its latest stage
OWN_TOP_VIEWS := $(OWN_DIR)/prx_top
OWN_TOP_NETLIST = $(if $(filter 1,$(OWN_TOP_FINAL)),$(OWN_TOP)/11_final.v,$(OWN_TOP_VIEWS)/top.v)
OWN_TOP_SPEF = $(if $(filter 1,$(OWN_TOP_FINAL)),$(OWN_TOP)/spef/$(1).spef,$(OWN_TOP_VIEWS)/top_estimate.spef)

OWN_FLAT_ENV = PRX_PART_NETLIST=$(OWN_PART)/11_final.v PRX_PART_SPEF_DIR=$(OWN_PART)/spef \
	PRX_TOP_NETLIST=$(OWN_TOP_NETLIST) PRX_TOP_STAGE=$(OWN_TOP_STAGE) \
	PRX_TOP_ESTIMATE=$(if $(filter 1,$(OWN_TOP_FINAL)),0,1) PRX_TOP_CLOCK_TREE=$(OWN_TOP_TREE)

.PHONY: own-layout test-own-layout own-top-views own-flat-timing own-ir-drop own-current-density \
	own-utilization own-clock-levels own-tm2-spacing own-tap-list own-supply test-own-flat-timing \
	test-own-supply test-own-via-units test-own-utilization test-own-clock-levels test-own-tm2-spacing \
	test-own-tap-list tap-list-doc own-legal-placement test-own-legal-placement

# Every check, each run to its end, then the list of those that failed
OWN_CHECKS := own-flat-timing own-ir-drop own-current-density own-utilization own-clock-levels own-tm2-spacing \
	own-tap-list own-legal-placement
own-layout:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-layout: failed:$$failed"; exit 1; fi; \
	echo "own-layout: every check passed"

# Each check must fail on its deliberate fault
OWN_TESTS := test-own-flat-timing test-own-supply test-own-via-units test-own-utilization test-own-clock-levels \
	test-own-tm2-spacing test-own-tap-list test-own-legal-placement
test-own-layout:
	@failed=""; for test in $(OWN_TESTS); do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-own-layout: failed:$$failed"; exit 1; fi; \
	echo "test-own-layout: every check failed on its fault"

# Top views for the open tools
# They are written again whenever the top's latest stage changes.
own-top-views:
	@test -n "$(OWN_TOP_STAGE)" || { echo "own-top-views: $(OWN_TOP) holds no placed or routed database"; exit 1; }
	@mkdir -p $(OWN_TOP_VIEWS) $(OWN_DIR)/logs
	@database=$(OWN_TOP)/$(OWN_TOP_STAGE).odb; \
	if [ "$(OWN_TOP_FINAL)" = 1 ]; then \
	  echo "own-top-views: the top is routed, its own netlist, DEF and parasitics stand"; \
	elif [ -f $(OWN_TOP_VIEWS)/top_estimate.spef ] && [ $(OWN_TOP_VIEWS)/top_estimate.spef -nt $$database ] \
	  && [ "$$(cat $(OWN_TOP_VIEWS)/source.txt 2>/dev/null)" = "$$database" ]; then \
	  echo "own-top-views: views of $(OWN_TOP_STAGE) are up to date, with parasitics estimated from placement"; \
	else \
	  rm -f $(OWN_TOP_VIEWS)/source.txt; \
	  echo "own-top-views: the top is not routed, views of $(OWN_TOP_STAGE) with parasitics estimated from placement"; \
	  PRX_TOP_DB=$(OWN_TOP)/$(OWN_TOP_STAGE).odb PRX_TOP_DEF=$(OWN_TOP_VIEWS)/top.def \
	    $(PNR_RUN) scripts/top_export.tcl > $(OWN_DIR)/logs/top_export.log 2>&1 \
	    || { tail -20 $(OWN_DIR)/logs/top_export.log; exit 1; }; \
	  PRX_BUILD=$(OWN_TOP) PRX_PART_ABSTRACT=$(OWN_PART_ABSTRACT) PRX_TOP_DEF=$(OWN_TOP_VIEWS)/top.def \
	    PRX_TOP_NETLIST=$(OWN_TOP_VIEWS)/top.v PRX_TOP_SPEF=$(OWN_TOP_VIEWS)/top_estimate.spef \
	    PRX_TOP_CLOCK_TREE=$(OWN_TOP_TREE) $(OWN_OPENROAD) scripts/top_estimate.tcl > $(OWN_DIR)/logs/top_estimate.log 2>&1 \
	    || { tail -20 $(OWN_DIR)/logs/top_estimate.log; exit 1; }; \
	  grep -h "^top_" $(OWN_DIR)/logs/top_export.log $(OWN_DIR)/logs/top_estimate.log; \
	  echo $$database > $(OWN_TOP_VIEWS)/source.txt; \
	fi

# Flat timing in every mode at the slow and fast corners, one corner a session
own-flat-timing: own-top-views
	@mkdir -p $(OWN_DIR)/flat $(OWN_DIR)/logs
	@failed=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  echo "own-flat-timing: $$mode at the $$corner corner"; \
	  if [ "$(OWN_TOP_FINAL)" = 1 ]; then spef=$(OWN_TOP)/spef/$$corner.spef; else spef=$(OWN_TOP_VIEWS)/top_estimate.spef; fi; \
	  $(OWN_FLAT_ENV) PRX_TOP_SPEF=$$spef PRX_FLAT_MODE=$$mode PRX_FLAT_CORNER=$$corner \
	    PRX_FLAT_REPORT=$(OWN_DIR)/flat/timing_$${mode}_$$corner.rpt \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(OWN_DIR)/logs/flat_timing_$${mode}_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E "^(pass|fail|note):" $(OWN_DIR)/logs/flat_timing_$${mode}_$$corner.log; \
	  if [ $$status -ne 0 ]; then \
	    failed=$$((failed + 1)); \
	    grep -q "^fail:" $(OWN_DIR)/logs/flat_timing_$${mode}_$$corner.log || tail -20 $(OWN_DIR)/logs/flat_timing_$${mode}_$$corner.log; \
	  fi; \
	done; done; \
	if [ "$(OWN_TOP_FINAL)" != 1 ]; then \
	  echo "fail: the top is not routed, so its parasitics are estimated from $(OWN_TOP_STAGE)"; failed=$$((failed + 1)); \
	fi; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL ($$failed failed)"; exit 1; fi; \
	echo "FLAT TIMING PASS"

# Static drop and wire currents of both levels at 1.25 times the workload
# power, the partition first, since the top draws its power for each copy
OWN_SUPPLY_SCALE := 1.25
own-supply: own-top-views
	@rm -rf $(OWN_DIR)/supply
	@mkdir -p $(OWN_DIR)/supply $(OWN_DIR)/logs
	@test -f $(OWN_PART)/11_final.odb || { echo "own-supply: $(OWN_PART)/11_final.odb is missing"; exit 1; }
	@echo "own-supply: prx_part from $(OWN_PART)/11_final.odb"
	@PRX_SUPPLY_LEVEL=prx_part PRX_SUPPLY_DB=$(OWN_PART)/11_final.odb PRX_SUPPLY_OUT=$(OWN_DIR)/supply/prx_part \
	  PRX_SUPPLY_POWER=$(OWN_SIGNOFF)/prx_part/power/instances.tsv PRX_SUPPLY_SPEF=$(OWN_PART)/spef/slow.spef \
	  PRX_SUPPLY_SCALE=$(OWN_SUPPLY_SCALE) PRX_SUPPLY_CLOCK_TREE=1 PRX_SUPPLY_OVERRIDE=$(OWN_SUPPLY_FAULT) \
	  $(PNR_RUN) scripts/supply_analysis.tcl > $(OWN_DIR)/logs/supply_prx_part.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/logs/supply_prx_part.log; exit 1; }
	@grep -h "^supply:" $(OWN_DIR)/logs/supply_prx_part.log
	@echo "own-supply: prx_top from $(OWN_TOP)/$(OWN_TOP_STAGE).odb"
	@PRX_SUPPLY_LEVEL=prx_top PRX_SUPPLY_DB=$(OWN_TOP)/$(OWN_TOP_STAGE).odb PRX_SUPPLY_OUT=$(OWN_DIR)/supply/prx_top \
	  PRX_SUPPLY_POWER=$(if $(filter 1,$(OWN_TOP_FINAL)),$(OWN_SIGNOFF)/prx_top/power/instances.tsv,none) \
	  PRX_SUPPLY_SPEF=$(call OWN_TOP_SPEF,slow) PRX_SUPPLY_SCALE=$(OWN_SUPPLY_SCALE) \
	  PRX_SUPPLY_CLOCK_TREE=$(OWN_TOP_TREE) PRX_PART_ABSTRACT=$(OWN_PART_ABSTRACT) \
	  PRX_SUPPLY_PART_SUMMARY=$(OWN_DIR)/supply/prx_part/summary.txt \
	  $(PNR_RUN) scripts/supply_analysis.tcl > $(OWN_DIR)/logs/supply_prx_top.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/logs/supply_prx_top.log; exit 1; }
	@grep -h "^supply:" $(OWN_DIR)/logs/supply_prx_top.log

OWN_TOP_FINAL_FLAG = $(if $(filter 1,$(OWN_TOP_FINAL)),--top-final)
own-ir-drop: own-supply
	$(OWN_PYTHON) scripts/supply_check.py drop $(OWN_DIR)/supply/prx_part $(OWN_DIR)/supply/prx_top $(OWN_TOP_FINAL_FLAG)

own-current-density: own-supply
	$(OWN_PYTHON) scripts/supply_check.py density $(OWN_DIR)/supply/prx_part $(OWN_DIR)/supply/prx_top $(OWN_TOP_FINAL_FLAG)

# Utilization of each level and the channels between the partitions
own-utilization:
	@mkdir -p $(OWN_DIR)/logs
	@test -n "$(OWN_TOP_STAGE)" || { echo "own-utilization: $(OWN_TOP) holds no placed or routed database"; exit 1; }
	@failed=0; \
	for level in prx_part prx_top; do \
	  if [ $$level = prx_part ]; then db=$(OWN_PART_DB); final=$(OWN_PART_FINAL); \
	  else db=$(OWN_TOP)/$(OWN_TOP_STAGE).odb; final=$(OWN_TOP_FINAL); fi; \
	  PRX_UTIL_LEVEL=$$level PRX_UTIL_DB=$$db PRX_UTIL_FINAL=$$final PRX_UTIL_EDIT=$(OWN_UTIL_FAULT) \
	    $(PNR_RUN) scripts/layout_utilization.tcl > $(OWN_DIR)/logs/utilization_$$level.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E "^(utilization|pass|fail):" $(OWN_DIR)/logs/utilization_$$level.log \
	    || tail -20 $(OWN_DIR)/logs/utilization_$$level.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "UTILIZATION FAIL ($$failed levels failed)"; exit 1; fi; \
	echo "UTILIZATION PASS"

# Clock arrival across the levels, and clock slew where the constraints
# limit it, in every mode at both corners
own-clock-levels: own-top-views
	@mkdir -p $(OWN_DIR)/flat $(OWN_DIR)/logs
	@failed=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  echo "own-clock-levels: $$mode at the $$corner corner"; \
	  if [ "$(OWN_TOP_FINAL)" = 1 ]; then spef=$(OWN_TOP)/spef/$$corner.spef; else spef=$(OWN_TOP_VIEWS)/top_estimate.spef; fi; \
	  $(OWN_FLAT_ENV) PRX_TOP_SPEF=$$spef PRX_FLAT_MODE=$$mode PRX_FLAT_CORNER=$$corner \
	    PRX_FLAT_REPORT=$(OWN_DIR)/flat/clocks_$${mode}_$$corner.rpt PRX_FLAT_EXTRA_SDC=$(OWN_CLOCK_FAULT) \
	    $(PNR_RUN) scripts/clock_levels.tcl > $(OWN_DIR)/logs/clock_levels_$${mode}_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E "^(pass|fail|note):" $(OWN_DIR)/logs/clock_levels_$${mode}_$$corner.log; \
	  if [ $$status -ne 0 ]; then \
	    failed=$$((failed + 1)); \
	    grep -q "^fail:" $(OWN_DIR)/logs/clock_levels_$${mode}_$$corner.log || tail -20 $(OWN_DIR)/logs/clock_levels_$${mode}_$$corner.log; \
	  fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "CLOCK LEVELS FAIL ($$failed sessions failed)"; exit 1; fi; \
	echo "CLOCK LEVELS PASS"

# TopMetal2 spacing of wide lines on the top's GDS, or its DEF until routed
# The DEF needs no partition view, since the partition holds no TopMetal2
# and the top's own straps cross it.
OWN_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
OWN_TM2_LEFS = $(OWN_LEF_DIR)/sg13g2_tech.lef $(OWN_LEF_DIR)/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
own-tm2-spacing: own-top-views
	@mkdir -p $(OWN_DIR)/logs
	@if [ "$(OWN_TOP_FINAL)" = 1 ]; then \
	  $(OWN_PYTHON) scripts/tm2_spacing.py --gds $(OWN_TOP)/11_final.gds --top prx_top --final \
	    --report $(OWN_DIR)/tm2_spacing.rpt; \
	else \
	  $(OWN_PYTHON) scripts/tm2_spacing.py --def $(OWN_TOP_VIEWS)/top.def $(addprefix --lef ,$(OWN_TM2_LEFS)) \
	    --top prx_top --report $(OWN_DIR)/tm2_spacing.rpt; \
	fi

# Supply taps of the routed top against the table in the integration notes
OWN_TAP_DOC := doc/integration.rst
own-tap-list:
	$(OWN_PYTHON) scripts/tap_list.py --def $(OWN_TOP)/11_final.def --doc $(OWN_TAP_DOC)

# Legal placement of the routed top, in OpenROAD's own check, with probe rows
# where the partitions leave row indices empty (signoff/pending, the
# placement check's legal item)
OWN_LEGAL = PRX_BUILD=$(OWN_TOP) PRX_PART_ABSTRACT=$(OWN_PART_ABSTRACT) $(OWN_OPENROAD) scripts/legal_placement.tcl
own-legal-placement:
	@mkdir -p $(OWN_DIR)/logs
	@$(OWN_LEGAL) > $(OWN_DIR)/logs/legal_placement.log 2>&1; status=$$?; \
	grep -E "^(legal_placement|pass|fail):|^LEGAL" $(OWN_DIR)/logs/legal_placement.log || tail -20 $(OWN_DIR)/logs/legal_placement.log; \
	test $$status -eq 0 && grep -q "^LEGAL PLACEMENT PASS" $(OWN_DIR)/logs/legal_placement.log

test-own-legal-placement:
	@mkdir -p $(OWN_FAULTS)
	@log=$(OWN_FAULTS)/legal_placement.log; \
	if PRX_LEGAL_EDIT=tests/cases/legal_fault.tcl $(OWN_LEGAL) > $$log 2>&1; then \
	  echo "test-own-legal-placement: the check passed the fault"; exit 1; \
	fi; \
	grep -E "^legal_fault:|^fail:" $$log; \
	if ! grep -q "^legal_fault: .* moved" $$log || ! grep -q "^fail: check_placement" $$log \
	  || ! grep -q "^LEGAL PLACEMENT FAIL" $$log; then \
	  tail -20 $$log; echo "test-own-legal-placement: the check did not fail on the moved cell"; exit 1; \
	fi; \
	echo "test-own-legal-placement: the moved cell fails as it must"

# Write the table into the integration notes from the routed top
tap-list-doc:
	$(OWN_PYTHON) scripts/tap_list.py --def $(OWN_TOP)/11_final.def --doc $(OWN_TAP_DOC) --write

# Fault tests
# Each runs its check on a deliberate fault and passes only if the check
# fails there on the fault's own line. A fault is kept in tests/cases, or
# written into the faults folder as a changed copy of the kit's LEF, the
# routed DEF or the integration notes.
OWN_FAULTS := $(OWN_DIR)/faults

# The fault raises clk_smp's setup uncertainty to 3.0 ns and its hold
# uncertainty by 0.95 ns. The check must read setup under -2.5 ns and hold
# under -0.5 ns, so that a layout with up to 0.45 ns of hold to spare still
# shows the fault; the first bound of -0.9 ns assumed hold within 0.05 ns of
# zero, and top-route-8, which meets hold, reads -0.86 ns under the fault.
test-own-flat-timing: own-top-views
	@mkdir -p $(OWN_FAULTS)
	@log=$(OWN_FAULTS)/flat_timing.log; \
	if $(OWN_FLAT_ENV) PRX_TOP_SPEF=$(call OWN_TOP_SPEF,slow) PRX_FLAT_MODE=func PRX_FLAT_CORNER=slow \
	  PRX_FLAT_REPORT=$(OWN_FAULTS)/flat_timing.rpt PRX_FLAT_EXTRA_SDC=tests/cases/flat_timing_fault.sdc \
	  $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1; then \
	  echo "test-own-flat-timing: the check passed the fault"; exit 1; \
	fi; \
	grep -E "^fail: func slow (setup|hold)" $$log; \
	setup=$$(sed -n 's/^fail: func slow setup slack \(-[0-9.]*\) ns.*/\1/p' $$log); \
	hold=$$(sed -n 's/^fail: func slow hold slack \(-[0-9.]*\) ns.*/\1/p' $$log); \
	if [ -z "$$setup" ] || [ -z "$$hold" ] || ! awk "BEGIN { exit !($$setup < -2.5 && $$hold < -0.5) }"; then \
	  tail -20 $$log; echo "test-own-flat-timing: the check did not fail on the added uncertainty"; exit 1; \
	fi; \
	echo "test-own-flat-timing: setup and hold fail on the fault as they must"

test-own-supply:
	@$(MAKE) --no-print-directory own-supply OWN_DIR=$(OWN_FAULTS)/own OWN_SUPPLY_FAULT=tests/cases/supply_fault.tsv
	@log=$(OWN_FAULTS)/supply.log; \
	$(OWN_PYTHON) scripts/supply_check.py drop $(OWN_FAULTS)/own/supply/prx_part $(OWN_FAULTS)/own/supply/prx_top > $$log 2>&1; \
	drop=$$?; \
	$(OWN_PYTHON) scripts/supply_check.py density $(OWN_FAULTS)/own/supply/prx_part $(OWN_FAULTS)/own/supply/prx_top >> $$log 2>&1; \
	density=$$?; \
	grep -E "^fail: (VDD|VSS) prx_part|^fail: prx_part " $$log; \
	if [ $$drop -eq 0 ] || [ $$density -eq 0 ] || ! grep -q "^fail: VDD prx_part: worst drop" $$log \
	  || ! grep -q "^fail: prx_part [A-Za-z0-9]*: " $$log; then \
	  cat $$log; echo "test-own-supply: the drop or density check did not fail on the fault"; exit 1; \
	fi; \
	echo "test-own-supply: the partition's drop and density fail on the fault as they must"

# The kit's LEF gives its cut layers' limits without a unit, and the check
# reads them per cut. A copy of the LEF that states them in mA/um2 must fail
# Via1 to Via4 at both levels on the same solution while TopVia2 passes, and a
# copy with a width table on Metal1, which the check does not read, must stop
# it. TopVia1 read per area failed at the estimated power of top-route-8 and
# passes at the workload's, so it is not held either way.
test-own-via-units:
	@test -f $(OWN_DIR)/supply/prx_top/summary.txt || $(MAKE) --no-print-directory own-supply
	@mkdir -p $(OWN_FAULTS)
	@lef=$$(sed -n 's/^tech_lef //p' $(OWN_DIR)/supply/prx_top/summary.txt); \
	supply="$(OWN_DIR)/supply/prx_part $(OWN_DIR)/supply/prx_top"; \
	sed -E '/^LAYER (Via[0-9]|TopVia[0-9]) *$$/,/^END /s/^( *DCCURRENTDENSITY AVERAGE [0-9.]+ ;).*/\1 # mA\/um2/' \
	  $$lef > $(OWN_FAULTS)/tech_per_area.lef; \
	sed -E '/^LAYER Metal1 *$$/,/^END /s/^( *DCCURRENTDENSITY AVERAGE) [0-9.]+ ;.*/\1 WIDTH 0.16 1.0 ; TABLEENTRIES 1 0.8 ;/' \
	  $$lef > $(OWN_FAULTS)/tech_width_table.lef; \
	$(OWN_PYTHON) scripts/supply_check.py density $$supply > $(OWN_FAULTS)/via_units_kit.log 2>&1; \
	$(OWN_PYTHON) scripts/supply_check.py density $$supply --tech-lef $(OWN_FAULTS)/tech_per_area.lef \
	  > $(OWN_FAULTS)/via_units_area.log 2>&1; \
	area=$$?; \
	$(OWN_PYTHON) scripts/supply_check.py density $$supply --tech-lef $(OWN_FAULTS)/tech_width_table.lef \
	  > $(OWN_FAULTS)/via_units_table.log 2>&1; \
	table=$$?; \
	grep -h "prx_top \(Via1\|TopVia1\|TopVia2\):" $(OWN_FAULTS)/via_units_kit.log $(OWN_FAULTS)/via_units_area.log; \
	grep -h "cannot read Metal1" $(OWN_FAULTS)/via_units_table.log; \
	if ! grep -q "^pass: prx_top Via1: " $(OWN_FAULTS)/via_units_kit.log \
	  || ! grep -q "^pass: prx_top TopVia1: " $(OWN_FAULTS)/via_units_kit.log; then \
	  cat $(OWN_FAULTS)/via_units_kit.log; echo "test-own-via-units: the vias do not pass per cut"; exit 1; \
	fi; \
	if [ $$area -eq 0 ] || ! grep -q "^fail: prx_top Via1: " $(OWN_FAULTS)/via_units_area.log \
	  || ! grep -q "^fail: prx_part Via1: " $(OWN_FAULTS)/via_units_area.log \
	  || ! grep -q "^pass: prx_top TopVia2: " $(OWN_FAULTS)/via_units_area.log; then \
	  cat $(OWN_FAULTS)/via_units_area.log; echo "test-own-via-units: the limits stated per area did not fail the small cuts"; exit 1; \
	fi; \
	if [ $$table -eq 0 ] || ! grep -q "cannot read Metal1's" $(OWN_FAULTS)/via_units_table.log; then \
	  cat $(OWN_FAULTS)/via_units_table.log; echo "test-own-via-units: the width table did not stop the check"; exit 1; \
	fi; \
	echo "test-own-via-units: the vias pass per cut, fail per area, and an unknown form stops the check, as they must"

test-own-utilization:
	@log=$(OWN_FAULTS)/utilization.log; mkdir -p $(OWN_FAULTS); \
	if PRX_PENDING=/dev/null $(MAKE) --no-print-directory own-utilization OWN_DIR=$(OWN_FAULTS)/own OWN_UTIL_FAULT=tests/cases/utilization_fault.tcl > $$log 2>&1; then \
	  cat $$log; echo "test-own-utilization: the check passed the fault"; exit 1; \
	fi; \
	grep -E "^fail: (prx_part utilization|channel between u_part2 and u_part3 is [0-9.]+ um)" $$log; \
	if ! grep -q "^fail: prx_part utilization" $$log || ! grep -q "^fail: channel between u_part2 and u_part3 is 48.40 um" $$log; then \
	  cat $$log; echo "test-own-utilization: the check did not fail on each fault"; exit 1; \
	fi; \
	echo "test-own-utilization: utilization and channel fail on the fault as they must"

test-own-clock-levels: own-top-views
	@mkdir -p $(OWN_FAULTS)
	@log=$(OWN_FAULTS)/clock_levels.log; \
	if $(OWN_FLAT_ENV) PRX_TOP_SPEF=$(call OWN_TOP_SPEF,slow) PRX_FLAT_MODE=func PRX_FLAT_CORNER=slow \
	  PRX_FLAT_REPORT=$(OWN_FAULTS)/clock_levels.rpt PRX_FLAT_EXTRA_SDC=tests/cases/clock_slew_fault.sdc \
	  $(PNR_RUN) scripts/clock_levels.tcl > $$log 2>&1; then \
	  echo "test-own-clock-levels: the check passed the fault"; exit 1; \
	fi; \
	grep -E "^fail: func slow: [0-9]+ clock network pins" $$log \
	  || { tail -20 $$log; echo "test-own-clock-levels: the check did not fail on the slew limit"; exit 1; }; \
	echo "test-own-clock-levels: clock slew fails on the limit as it must"

test-own-tm2-spacing:
	@mkdir -p $(OWN_FAULTS)
	@log=$(OWN_FAULTS)/tm2_spacing.log; \
	if $(OWN_PYTHON) scripts/tm2_spacing.py --def tests/cases/tm2_spacing_fault.def --lef $(OWN_LEF_DIR)/sg13g2_tech.lef \
	  --top tm2_case --final --report $(OWN_FAULTS)/tm2_spacing.rpt > $$log 2>&1; then \
	  cat $$log; echo "test-own-tm2-spacing: the check passed the fault"; exit 1; \
	fi; \
	grep "^fail:" $$log; \
	grep -q "^fail: 2 places break TM2.bR" $$log \
	  || { cat $$log; echo "test-own-tm2-spacing: the check did not find exactly the two faults"; exit 1; }; \
	echo "test-own-tm2-spacing: the two close pairs fail, and the three allowed ones pass, as they must"

# The first fault moves the south VSS tap at 50% 20 um east in a copy of the
# integration notes. The second takes the first VDD tap out of a copy of the
# DEF's pins, and the third gives a tap shape a mask, which the list does not
# read.
test-own-tap-list:
	@mkdir -p $(OWN_FAULTS)
	@def=$(OWN_TOP)/11_final.def; \
	test -f $$def || { echo "test-own-tap-list: $$def is missing"; exit 1; }; \
	awk '!moved && $$0 == "     - 1933.28" { print "     - 1953.28"; moved = 1; next } { print }' \
	  $(OWN_TAP_DOC) > $(OWN_FAULTS)/integration_moved.rst; \
	{ sed -n '1,/^DIEAREA/p' $$def; sed -n '/^PINS /,/^END PINS/p' $$def; } > $(OWN_FAULTS)/taps.def; \
	sed '/- VDD + NET VDD/{n;N;N;d}' $(OWN_FAULTS)/taps.def > $(OWN_FAULTS)/taps_missing.def; \
	sed '0,/LAYER TopMetal2 (/s//LAYER TopMetal2 MASK 1 (/' $(OWN_FAULTS)/taps.def > $(OWN_FAULTS)/taps_unread.def; \
	$(OWN_PYTHON) scripts/tap_list.py --def $$def --doc $(OWN_FAULTS)/integration_moved.rst > $(OWN_FAULTS)/tap_moved.log 2>&1; \
	moved=$$?; \
	$(OWN_PYTHON) scripts/tap_list.py --def $(OWN_FAULTS)/taps_missing.def --doc $(OWN_TAP_DOC) > $(OWN_FAULTS)/tap_missing.log 2>&1; \
	missing=$$?; \
	$(OWN_PYTHON) scripts/tap_list.py --def $(OWN_FAULTS)/taps_unread.def --doc $(OWN_TAP_DOC) > $(OWN_FAULTS)/tap_unread.log 2>&1; \
	unread=$$?; \
	grep -h "^fail:" $(OWN_FAULTS)/tap_moved.log $(OWN_FAULTS)/tap_missing.log $(OWN_FAULTS)/tap_unread.log; \
	if [ $$moved -eq 0 ] || ! grep -q "^fail: VSS south tap at 1933.28, 5.75 um.* is not in" $(OWN_FAULTS)/tap_moved.log \
	  || ! grep -q "^fail: .* VSS south tap at 1953.28, 5.75 um.* is not in the DEF" $(OWN_FAULTS)/tap_moved.log; then \
	  cat $(OWN_FAULTS)/tap_moved.log; echo "test-own-tap-list: the moved tap did not fail"; exit 1; \
	fi; \
	if [ $$missing -eq 0 ] || ! grep -q "^fail: VDD has 5 taps, expected 6" $(OWN_FAULTS)/tap_missing.log; then \
	  cat $(OWN_FAULTS)/tap_missing.log; echo "test-own-tap-list: the missing tap did not fail"; exit 1; \
	fi; \
	if [ $$unread -eq 0 ] || ! grep -q "^fail: .*cannot read its LAYER shape" $(OWN_FAULTS)/tap_unread.log; then \
	  cat $(OWN_FAULTS)/tap_unread.log; echo "test-own-tap-list: the unread shape did not stop the list"; exit 1; \
	fi; \
	echo "test-own-tap-list: the moved tap, the missing tap and the unread shape fail as they must"
