# Own antenna check of the top's GDS

ANTENNA_DIR := $(BUILD_ROOT)/own_antenna
ANTENNA_GDS ?= $(BUILD_ROOT)/prx_top/11_final.gds
ANTENNA_TOP ?= prx_top
ANTENNA_THREADS ?= 2
ANTENNA_PYTHON ?= python3
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
ANTENNA_CHECK = $(ANTENNA_PYTHON) scripts/strict_antenna.py --kit-deck $(ANTENNA_KIT_DECK)

.PHONY: own-antenna test-own-antenna

# The derived deck, its report and its log stand in the output folder
own-antenna:
	@mkdir -p $(ANTENNA_DIR)
	$(ANTENNA_CHECK) --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --threads $(ANTENNA_THREADS) \
	  --out $(ANTENNA_DIR)/$(ANTENNA_TOP) 2>&1 | tee $(ANTENNA_DIR)/$(ANTENNA_TOP).log

# Three small layouts share one long Metal2 wire on a gate's input. It must
# fail with no diode and with a diode that only Metal3 joins, which the kit's
# deck counts as protection, and pass with a diode joined on Metal1. Two
# damaged copies of the diode case's report, and a copy of the kit's deck in
# which one edit matches twice, must stop the check.
ANTENNA_FAULTS := $(ANTENNA_DIR)/faults
test-own-antenna:
	@rm -rf $(ANTENNA_FAULTS)
	@mkdir -p $(ANTENNA_FAULTS)
	$(ANTENNA_PYTHON) tests/cases/antenna_fault.py --kit-gds $(ANTENNA_KIT_CELLS)/gds/sg13g2_stdcell.gds \
	  --kit-lef $(ANTENNA_KIT_CELLS)/lef/sg13g2_stdcell.lef $(ANTENNA_FAULTS)
	@missed=0; \
	for case in open diode late_diode; do \
	  log=$(ANTENNA_FAULTS)/$$case.log; \
	  $(ANTENNA_CHECK) --gds $(ANTENNA_FAULTS)/antenna_$$case.gds --top antenna_case --threads $(ANTENNA_THREADS) \
	    --out $(ANTENNA_FAULTS)/$$case > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(fail|strict-antenna: (PASS|FAIL))" $$log | sed "s/^/$$case: /"; \
	  if [ $$case = diode ]; then \
	    if [ $$status -ne 0 ] || ! grep -q "^strict-antenna: PASS, no marker in 31 categories" $$log; then \
	      tail -20 $$log; echo "test-own-antenna: the check did not pass the diode joined on Metal1"; missed=1; \
	    fi; \
	  elif [ $$status -eq 0 ] || ! grep -q "^fail: Ant.b_Metal2: [0-9]* markers, the worst with a ratio of" $$log \
	    || grep -q "^fail: Ant.b_Metal1:" $$log || ! grep -q "^strict-antenna: FAIL, [0-9]* markers" $$log; then \
	    tail -20 $$log; echo "test-own-antenna: the check did not fail $$case from Metal2 up with Metal1 clean"; missed=1; \
	  fi; \
	done; \
	report=$(ANTENNA_FAULTS)/diode/strict_antenna.lyrdb; \
	head -c 2000 $$report > $(ANTENNA_FAULTS)/report_cut.lyrdb; \
	awk '/<name>Ant.g<\/name>/ { print "   <name>Ant.x</name>"; next } { print }' $$report > $(ANTENNA_FAULTS)/report_renamed.lyrdb; \
	for damage in cut renamed; do \
	  log=$(ANTENNA_FAULTS)/report_$$damage.log; \
	  $(ANTENNA_CHECK) --read $(ANTENNA_FAULTS)/report_$$damage.lyrdb --top antenna_case > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(fail|strict-antenna: (PASS|FAIL))" $$log | sed "s/^/report_$$damage: /"; \
	  if [ $$status -eq 0 ] || ! grep -q "^strict-antenna: FAIL, the check could not end" $$log; then \
	    echo "test-own-antenna: the check did not stop on the $$damage report"; missed=1; \
	  fi; \
	done; \
	sed '/put(.has_diode., area(d)/p' $(ANTENNA_KIT_DECK) > $(ANTENNA_FAULTS)/deck_twice.drc; \
	log=$(ANTENNA_FAULTS)/deck_twice.log; \
	$(ANTENNA_PYTHON) scripts/strict_antenna.py --kit-deck $(ANTENNA_FAULTS)/deck_twice.drc \
	  --gds $(ANTENNA_FAULTS)/antenna_diode.gds --top antenna_case --out $(ANTENNA_FAULTS)/deck_twice > $$log 2>&1; \
	status=$$?; \
	grep -E "^(fail|strict-antenna: (PASS|FAIL))" $$log | sed "s/^/deck_twice: /"; \
	if [ $$status -eq 0 ] || ! grep -q "^fail: the kit's deck holds .* 2 times, not once" $$log; then \
	  echo "test-own-antenna: the check did not stop on an edit that matches twice"; missed=1; \
	fi; \
	if [ $$missed -ne 0 ]; then echo "test-own-antenna: FAIL"; exit 1; fi; \
	echo "test-own-antenna: the two faults fail from Metal2 up, the diode passes, and the damaged reports and deck stop the check, as they must"
