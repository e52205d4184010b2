# Hand-off views of both levels

# Every view of a level stands in $(VIEWS_DIR)/LEVEL. Views that a stage of
# the flow already writes are copied from it, and the rest are written from
# the routed database by flow/views.tcl, one session a file.
VIEWS_DIR := $(BUILD_ROOT)/views
VIEW_CHECK_DIR := $(BUILD_ROOT)/views_check
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist
VIEW_LEVEL_INPUTS_prx_part := flow/prx_part/settings.tcl flow/prx_part/backend.tcl
VIEW_LEVEL_INPUTS_prx_top := flow/prx_top/settings.tcl flow/prx_top/backend.tcl $(PART_VIEW_FILES)

view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v _pg.v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_FILES := $(foreach level,$(LEVELS),$(call view_files,$(level)))

VIEW_ENV = PRX_LEVEL=$(1) PRX_BUILD=$(BUILD_ROOT)/$(1) PRX_VIEWS=$(VIEWS_DIR)/$(1) \
	PRX_PART_ABSTRACT=$(PART_ABSTRACT) PRX_THREADS=$(PNR_THREADS)

# The finish stage writes each corner's parasitics beside its database
$(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/%/spef/$(corner).spef): $(BUILD_ROOT)/%/11_final.odb ;

.PHONY: views check-views test-check-views

views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

# Views of one level. The stamps list each new view's inputs, so that a view
# is written again when their content changes.
define level_views
$(VIEWS_DIR)/$(1)/$(1).gds: $(BUILD_ROOT)/$(1)/11_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(BUILD_ROOT)/$(1)/11_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(BUILD_ROOT)/$(1)/spef/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD_ROOT)/$(1)/.stamps/view_netlist: $(BUILD_ROOT)/$(1)/11_final.odb FORCE
	@$(STAMP) $$@ $$< flow/views.tcl flow/kit.tcl $(VIEW_LEVEL_INPUTS_$(1)) -- "$(TOOL_VERSIONS)"

$(VIEWS_DIR)/$(1)/$(1)_pg.v: $(BUILD_ROOT)/$(1)/.stamps/view_netlist
	@mkdir -p $$(@D) $(BUILD_ROOT)/$(1)/logs
	$(call VIEW_ENV,$(1)) PRX_VIEW=netlist $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/view_netlist.log

$(BUILD_ROOT)/$(1)/.stamps/view_sdc: $(BUILD_ROOT)/$(1)/11_final.odb $(BUILD_ROOT)/$(1)/spef/slow.spef FORCE
	@$(STAMP) $$@ $$< $(BUILD_ROOT)/$(1)/spef/slow.spef constraints/$(1).sdc flow/views.tcl flow/kit.tcl \
	  $(VIEW_LEVEL_INPUTS_$(1)) -- "$(TOOL_VERSIONS)"

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(BUILD_ROOT)/$(1)/.stamps/view_sdc
	@mkdir -p $$(@D) $(BUILD_ROOT)/$(1)/logs
	$(call VIEW_ENV,$(1)) PRX_VIEW=sdc PRX_VIEW_MODE=$$* $(PNR_RUN) flow/views.tcl 2>&1 \
	  | tee $(BUILD_ROOT)/$(1)/logs/view_sdc_$$*.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# The partition's LEF and timing views are its abstract, which the top
# already places
$(VIEWS_DIR)/prx_part/prx_part.lef: $(PART_ABSTRACT)/prx_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/prx_part/prx_part_%.lib: $(PART_ABSTRACT)/prx_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's LEF and timing views, the latter from the partitions' own views
$(BUILD_ROOT)/prx_top/.stamps/view_lef: $(BUILD_ROOT)/prx_top/11_final.odb FORCE
	@$(STAMP) $@ $< flow/views.tcl flow/kit.tcl $(VIEW_LEVEL_INPUTS_prx_top) -- "$(TOOL_VERSIONS)"

$(VIEWS_DIR)/prx_top/prx_top.lef: $(BUILD_ROOT)/prx_top/.stamps/view_lef
	@mkdir -p $(@D) $(BUILD_ROOT)/prx_top/logs
	$(call VIEW_ENV,prx_top) PRX_VIEW=lef $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD_ROOT)/prx_top/logs/view_lef.log

$(BUILD_ROOT)/prx_top/.stamps/view_timing: $(BUILD_ROOT)/prx_top/11_final.odb \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/prx_top/spef/$(corner).spef) FORCE
	@$(STAMP) $@ $< $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/prx_top/spef/$(corner).spef) constraints/prx_top.sdc \
	  flow/views.tcl flow/plain_sdc.tcl flow/kit.tcl $(VIEW_LEVEL_INPUTS_prx_top) -- "$(TOOL_VERSIONS)"

$(VIEWS_DIR)/prx_top/prx_top_%.lib: $(BUILD_ROOT)/prx_top/.stamps/view_timing
	@mkdir -p $(@D) $(BUILD_ROOT)/prx_top/logs
	$(call VIEW_ENV,prx_top) PRX_VIEW=timing PRX_VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl 2>&1 \
	  | tee $(BUILD_ROOT)/prx_top/logs/view_timing_$*.log

# Check of the views
# The top's flat port timing at the slow corner, from both levels' routed
# netlists and parasitics, is what its timing view is held to. An arc may
# differ from it by at most the hold uncertainty of every clock (50 ps), so
# that timing on the view errs by no more than the margin that each hold check
# already keeps.
VIEW_TOLERANCE := 0.05
VIEW_PORT_TIMING := $(VIEW_CHECK_DIR)/prx_top_ports_slow.tsv
VIEW_FLAT_ENV = PRX_FLAT_MODE=func PRX_FLAT_CORNER=slow PRX_PART_NETLIST=$(BUILD_ROOT)/prx_part/11_final.v \
	PRX_PART_SPEF_DIR=$(BUILD_ROOT)/prx_part/spef PRX_TOP_NETLIST=$(BUILD_ROOT)/prx_top/11_final.v \
	PRX_TOP_SPEF=$(BUILD_ROOT)/prx_top/spef/slow.spef PRX_TOP_STAGE=11_final PRX_TOP_ESTIMATE=0 \
	PRX_TOP_CLOCK_TREE=1 PRX_THREADS=$(PNR_THREADS)
VIEW_FLAT_INPUTS = $(BUILD_ROOT)/prx_part/11_final.v $(BUILD_ROOT)/prx_part/spef/slow.spef \
	$(BUILD_ROOT)/prx_top/11_final.v $(BUILD_ROOT)/prx_top/spef/slow.spef

$(BUILD_ROOT)/prx_top/.stamps/view_ports: $(VIEW_FLAT_INPUTS) FORCE
	@$(STAMP) $@ $(VIEW_FLAT_INPUTS) scripts/port_timing.tcl scripts/flat_load.tcl constraints/prx_top.sdc flow/kit.tcl \
	  -- "$(TOOL_VERSIONS)"

$(VIEW_PORT_TIMING): $(BUILD_ROOT)/prx_top/.stamps/view_ports
	@mkdir -p $(@D)
	$(VIEW_FLAT_ENV) PRX_PORT_TIMING=$@ $(PNR_RUN) scripts/port_timing.tcl > $(VIEW_CHECK_DIR)/port_timing.log 2>&1 \
	  || { tail -20 $(VIEW_CHECK_DIR)/port_timing.log; exit 1; }
	@grep "^ports:" $(VIEW_CHECK_DIR)/port_timing.log

VIEW_CHECK = python3 scripts/check_views.py
VIEW_CHECK_TOP = $(VIEW_CHECK) prx_top $(1) $(BUILD_ROOT)/prx_top/11_final.def --ports $(VIEW_PORT_TIMING) \
	--tolerance $(VIEW_TOLERANCE)

# Both levels are checked to the end, then either failure fails the target
check-views: $(VIEW_FILES) $(VIEW_PORT_TIMING)
	@failed=""; \
	$(VIEW_CHECK) prx_part $(VIEWS_DIR)/prx_part $(BUILD_ROOT)/prx_part/11_final.def || failed="$$failed prx_part"; \
	$(call VIEW_CHECK_TOP,$(VIEWS_DIR)/prx_top) || failed="$$failed prx_top"; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; \
	echo "check-views: both levels pass"

# The check must fail on the deliberate faults of tests/cases/views_fault.py,
# each on its own line: a LEF pin dropped, a LEF wider than the die and an
# output arc 0.5 ns late in one copy of the top's views, a missing constraint
# file in another, and an unreadable timing view in a third
test-check-views: $(call view_files,prx_top) $(VIEW_PORT_TIMING)
	@faults=$$(mktemp -d $(BUILD_ROOT)/views_faults.XXXXXX); missed=0; \
	for kind in layout missing garbled; do \
	  python3 tests/cases/views_fault.py $(VIEWS_DIR)/prx_top $$faults/$$kind $$kind || exit 1; \
	  if $(call VIEW_CHECK_TOP,$$faults/$$kind) > $$faults/$$kind.log 2>&1; then \
	    echo "test-check-views: the check passed the $$kind fault"; missed=1; \
	  fi; \
	done; \
	for line in "^fail: prx_top netlist: 556 LEF pins, 557 netlist pins" "^  pins only in the netlist: mcu_tx_valid" \
	  "^fail: prx_top: LEF size [0-9.]* x [0-9.]* um, die" "^  output ftb_out\[0\] clk_smp rise max rise: view"; do \
	  grep "$$line" $$faults/layout.log || { echo "test-check-views: no line '$$line'"; missed=1; }; \
	done; \
	grep "^fail: prx_top: 12 of 13 views present" $$faults/missing.log || { echo "test-check-views: no missing view"; missed=1; }; \
	grep "^fail: prx_top_typ.lib:[0-9]*: unparsed text" $$faults/garbled.log || { echo "test-check-views: no unparsed line"; missed=1; }; \
	rm -rf $$faults; \
	test $$missed -eq 0 && echo "test-check-views: every fault fails as it must"
