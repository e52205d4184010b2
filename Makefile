# Landfall-PRX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD_ROOT ?= build
RTL_DIRS ?= rtl
LEVELS := prx_part prx_top

include tools/tools.mk
include model/model.mk
include ci.mk
include scripts/own_sim.mk
include scripts/own_layout.mk
include scripts/own_antenna.mk
include constraints/proofs.mk

STAMP := python3 scripts/stamp.py
RTL_FILES := $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
FLOW_COMMON := flow/load.tcl flow/kit.tcl

.PHONY: FORCE help synth place checks $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
	abstract-prx_part check-prx_part-floorplan test-check-floorplan \
	check-prx_top-floorplan test-check-prx_top-floorplan $(addprefix early-,$(LEVELS))
FORCE:

help:
	@echo "make synth-LEVEL          synthesis of prx_part or prx_top"
	@echo "make place-LEVEL          floorplan to detailed placement"
	@echo "make STAGE-LEVEL          one stage: floorplan macros grid scan gplace dplace"
	@echo "                          and of the back end: stitch cts groute droute finish"
	@echo "make route-LEVEL          detailed placement to the routed layout"
	@echo "make gds-LEVEL            GDS of the routed level, the top with the partitions' GDS"
	@echo "make image-prx_top        picture of the routed top"
	@echo "make abstract-prx_part    the partition's LEF and slow, typ and fast timing views"
	@echo "make check-prx_part-floorplan   placed and routed partition against the floorplan targets"
	@echo "make test-check-floorplan       the same check on two faults, which must fail"
	@echo "make check-prx_top-floorplan    placed and routed top against the floorplan targets"
	@echo "make test-check-prx_top-floorplan   the same check on six faults, which must fail"
	@echo "make early-LEVEL          sign-off's early run on the placed level"
	@echo "make own-layout           own layout and timing checks of both levels"
	@echo "make test-own-layout      the same checks on their faults in tests/cases, which must fail"
	@echo "make own-antenna          strict antenna check of the top's GDS"
	@echo "make test-own-antenna     the same check on its fault cases, which must fail or pass"

# Synthesis
$(BUILD_ROOT)/%/.stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) constraints/$*.sdc tools/synth.tcl tools/tools.mk flow/kit.tcl -- "$(RTL_DIRS)" "$(TOOL_VERSIONS)"

$(BUILD_ROOT)/%/synth/synth.v: $(BUILD_ROOT)/%/.stamps/synth
	@mkdir -p $(BUILD_ROOT)/$*/logs
	$(SYNTH_RUN) $* $(BUILD_ROOT)/$*/synth "$(RTL_DIRS)" 2>&1 | tee $(BUILD_ROOT)/$*/logs/synth.log

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD_ROOT)/%/synth/synth.v
	@cat $(BUILD_ROOT)/$*/synth/cell_count.txt

# Layout stages, each reading the previous stage's database. A level whose
# stage scripts stand in a folder of its own names that folder here, and a
# stage that the folder lacks runs the shared script of flow/.
STAGE_DIR_prx_part := flow
STAGE_DIR_prx_top := flow/prx_top
stage_script = $(firstword $(wildcard $(STAGE_DIR_$(1))/$(2).tcl) flow/$(2).tcl)

PNR_ENV = PRX_LEVEL=$* PRX_BUILD=$(BUILD_ROOT)/$* PRX_NETLIST=$(BUILD_ROOT)/$*/synth/synth.v \
	PRX_PART_ABSTRACT=$(PART_ABSTRACT) PRX_PART_SCAN_REPORT=$(BUILD_ROOT)/prx_part/reports/11_final_scan.rpt \
	PRX_PART_CLOCK_REPORT=$(BUILD_ROOT)/prx_part/reports/11_final_clocks.rpt \
	PRX_THREADS=$(PNR_THREADS) PRX_MODE=func $(PNR_HOOK_ENV)

# The top's stages also read the scripts that its stages share and the
# partition's abstract, which the top places as a macro.
# The top's outline variant: narrow, the outline of release 2.0, frozen, the
# outline of release 1.2, or compact
TOP_OUTLINE ?= narrow
export PRX_TOP_OUTLINE := $(TOP_OUTLINE)
LEVEL_WORDS_prx_top = outline=$(TOP_OUTLINE)

LEVEL_INPUTS_prx_top = $(wildcard flow/prx_top/outline_*.tcl) $(addprefix flow/prx_top/,load.tcl backend.tcl levels.tcl modes.tcl clocks.tcl part_chains.tcl pins.tcl taps.tcl electrical.tcl wires.tcl) $(PNR_HOOKS) \
	flow/report.tcl flow/scan_enable.tcl flow/timing.tcl $(PART_VIEW_FILES)

define layout_stage
$(BUILD_ROOT)/%/.stamps/$(1): $(2) FORCE
	@$(STAMP) $$@ $$< $(FLOW_COMMON) $$(call stage_script,$$*,$(1)) $$(wildcard flow/$$*/load.tcl) \
	  flow/$$*/settings.tcl $(3) $$(LEVEL_INPUTS_$$*) constraints/$$*.sdc -- "$(TOOL_VERSIONS)" $$(LEVEL_WORDS_$$*)

$(BUILD_ROOT)/%/$(4).odb: $(BUILD_ROOT)/%/.stamps/$(1)
	@mkdir -p $(BUILD_ROOT)/$$*/logs
	$$(PNR_ENV) $(PNR_RUN) $$(call stage_script,$$*,$(1)) 2>&1 | tee $(BUILD_ROOT)/$$*/logs/$(1).log

.PHONY: $(addprefix $(1)-,$(LEVELS))
$(addprefix $(1)-,$(LEVELS)): $(1)-%: $(BUILD_ROOT)/%/$(4).odb ;
endef

$(eval $(call layout_stage,floorplan,$(BUILD_ROOT)/%/synth/synth.v,flow/$$*/pins.tcl,1_floorplan))
$(eval $(call layout_stage,macros,$(BUILD_ROOT)/%/1_floorplan.odb,flow/$$*/macros.tcl,2_macros))
$(eval $(call layout_stage,grid,$(BUILD_ROOT)/%/2_macros.odb,flow/$$*/grid.tcl,3_grid))
$(eval $(call layout_stage,scan,$(BUILD_ROOT)/%/3_grid.odb,,4_scan))
$(eval $(call layout_stage,gplace,$(BUILD_ROOT)/%/4_scan.odb,flow/report.tcl,5_gplace))
$(eval $(call layout_stage,dplace,$(BUILD_ROOT)/%/5_gplace.odb,flow/report.tcl,6_dplace))

$(BUILD_ROOT)/%/6_dplace.def: $(BUILD_ROOT)/%/6_dplace.odb ;

# Partition abstract, which the top places: a LEF and a timing view for each
# corner, each written in a session of its own so that no view takes another
# corner's delays. It comes from the routed partition with its extracted
# parasitics.
PART_ABSTRACT := $(BUILD_ROOT)/prx_part/abstract
PART_ROUTED_DB := $(BUILD_ROOT)/prx_part/11_final.odb
PART_DB := $(PART_ROUTED_DB)
PART_ESTIMATE := 0
PART_SPEF_DIR := $(BUILD_ROOT)/prx_part/spef
PART_CORNERS := slow typ fast
PART_VIEW_FILES := $(PART_ABSTRACT)/prx_part.lef $(foreach corner,$(PART_CORNERS),$(PART_ABSTRACT)/prx_part_$(corner).lib \
	$(PART_ABSTRACT)/prx_part_$(corner)_clocks.txt)
ABSTRACT_ENV = PRX_PART_DB=$(PART_DB) PRX_PART_ABSTRACT=$(PART_ABSTRACT) PRX_PART_SPEF_DIR=$(PART_SPEF_DIR) \
	PRX_ABSTRACT_ESTIMATE=$(PART_ESTIMATE) PRX_BUILD=$(BUILD_ROOT)/prx_top

$(BUILD_ROOT)/prx_part/.stamps/abstract: $(PART_DB) FORCE
	@$(STAMP) $@ $< flow/kit.tcl flow/prx_top/settings.tcl flow/prx_top/abstract.tcl flow/plain_sdc.tcl constraints/prx_part.sdc \
	  $(if $(filter 0,$(PART_ESTIMATE)),$(foreach corner,$(PART_CORNERS),$(PART_SPEF_DIR)/$(corner).spef)) \
	  -- "$(PART_ESTIMATE)" "$(TOOL_VERSIONS)"

$(PART_ABSTRACT)/prx_part.lef: $(BUILD_ROOT)/prx_part/.stamps/abstract
	@mkdir -p $(BUILD_ROOT)/prx_part/logs
	$(ABSTRACT_ENV) PRX_ABSTRACT_VIEW=lef $(PNR_RUN) flow/prx_top/abstract.tcl 2>&1 | tee $(BUILD_ROOT)/prx_part/logs/abstract_lef.log

$(PART_ABSTRACT)/prx_part_%.lib: $(BUILD_ROOT)/prx_part/.stamps/abstract
	@mkdir -p $(BUILD_ROOT)/prx_part/logs
	$(ABSTRACT_ENV) PRX_ABSTRACT_VIEW=$* $(PNR_RUN) flow/prx_top/abstract.tcl 2>&1 | tee $(BUILD_ROOT)/prx_part/logs/abstract_$*.log

# Each view's session also gives the mean clock arrival at the partition's
# registers from its clock pin, which the view hides.
$(PART_ABSTRACT)/prx_part_%_clocks.txt: $(PART_ABSTRACT)/prx_part_%.lib
	@test -f $@ || { echo "abstract: $< was written without $@"; exit 1; }

abstract-prx_part: $(PART_VIEW_FILES)
	@ls -l $(PART_VIEW_FILES)

$(BUILD_ROOT)/prx_top/.stamps/floorplan: $(PART_VIEW_FILES)

$(addprefix place-,$(LEVELS)): place-%: $(BUILD_ROOT)/%/6_dplace.def
	@grep -h "setup WNS" $(BUILD_ROOT)/$*/logs/gplace.log $(BUILD_ROOT)/$*/logs/dplace.log

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# Run a floorplan check that must fail, and require a fail line for each
# fault: $(1) the test, $(2) the check with its faults, $(3) the log, $(4) the
# quoted patterns of the fail lines
expect_floorplan_faults = if $(2) > $(3) 2>&1; then echo "$(1): the check passed the faults"; exit 1; fi; \
	grep -q "FLOORPLAN FAIL" $(3) || { cat $(3); echo "$(1): the check failed without its verdict"; exit 1; }; \
	missed=0; \
	for fault in $(4); do \
	  if grep "^fail: .*$$fault" $(3); then :; else echo "$(1): no failure for '$$fault'"; missed=1; fi; \
	done; \
	test $$missed -eq 0 && echo "$(1): each fault fails as it must"

# Own checks of the partition floorplan. Utilization is judged on the routed
# partition.
FLOORPLAN_CHECK = PRX_LEVEL=prx_part PRX_BUILD=$(BUILD_ROOT)/prx_part openroad -exit -no_init scripts/check_floorplan.tcl
PART_FLOORPLAN_LAYOUTS := $(BUILD_ROOT)/prx_part/6_dplace.def $(BUILD_ROOT)/prx_part/11_final.def

check-prx_part-floorplan: $(PART_FLOORPLAN_LAYOUTS)
	$(FLOORPLAN_CHECK) 2>&1 | tee $(BUILD_ROOT)/prx_part/logs/check_floorplan.log

# The same check must fail on a deliberately wrong setting and on the routed
# partition with every third cell removed, with no miss kept open by
# signoff/pending
test-check-floorplan: $(PART_FLOORPLAN_LAYOUTS)
	@$(call expect_floorplan_faults,test-check-floorplan,\
	  PRX_PENDING=/dev/null PRX_SETTINGS=tests/cases/floorplan_wrong_layers.tcl PRX_CHECK_EDIT=tests/cases/utilization_fault.tcl $(FLOORPLAN_CHECK),\
	  $(BUILD_ROOT)/prx_part/logs/check_floorplan_wrong.log,"signal layers Metal1-TopMetal1" "routed utilization [0-9]")

# Own checks of the top floorplan. Utilization is judged on the routed top.
TOP_FLOORPLAN_CHECK = PRX_BUILD=$(BUILD_ROOT)/prx_top PRX_PART_ABSTRACT=$(PART_ABSTRACT) \
	openroad -exit -no_init scripts/prx_top_check_floorplan.tcl
TOP_FLOORPLAN_FAULTS := tests/cases/prx_top_floorplan_wrong.tcl
TOP_FLOORPLAN_LAYOUTS := $(BUILD_ROOT)/prx_top/6_dplace.def $(BUILD_ROOT)/prx_top/11_final.def

check-prx_top-floorplan: $(TOP_FLOORPLAN_LAYOUTS)
	$(TOP_FLOORPLAN_CHECK) 2>&1 | tee $(BUILD_ROOT)/prx_top/logs/check_floorplan.log

# The same check must fail on each of the six faults, each by its own line,
# with no miss kept open by signoff/pending
test-check-prx_top-floorplan: $(TOP_FLOORPLAN_LAYOUTS)
	@$(call expect_floorplan_faults,test-check-prx_top-floorplan,\
	  PRX_PENDING=/dev/null PRX_CHECK_EDIT=$(TOP_FLOORPLAN_FAULTS) $(TOP_FLOORPLAN_CHECK),\
	  $(BUILD_ROOT)/prx_top/logs/check_floorplan_wrong.log,\
	  "routed free-area utilization [0-9]" "channel 2 is 48.40 um wide" "orientation MX" "VSS tap at" \
	  "ftb_out\[0\] is not on the north edge" "TopMetal2 lines over")

checks: check-prx_part-floorplan test-check-floorplan check-prx_top-floorplan test-check-prx_top-floorplan

# Sign-off's early run on each placed level: constraints and taps. The top
# reads the partition's abstract through the build folder.
early-prx_part: $(BUILD_ROOT)/prx_part/6_dplace.def
	signoff run signoff/prx_part.toml --early $< --out $(BUILD_ROOT)/signoff/prx_part.early

early-prx_top: $(BUILD_ROOT)/prx_top/6_dplace.def $(PART_VIEW_FILES)
	signoff run signoff/prx_top.toml -D build=$(BUILD_ROOT) --early $< --out $(BUILD_ROOT)/signoff/prx_top.early

# Back end of each level, from placement to GDS
include flow/backend.mk

# The top's back end runs its own stage scripts where flow/prx_top holds one,
# and its GDS takes the partitions' layout from the partition's GDS.
PART_GDS := $(BUILD_ROOT)/prx_part/11_final.gds

$(BUILD_ROOT)/prx_top/.stamps/gds: $(BUILD_ROOT)/prx_top/11_final.def $(PART_GDS) $(PART_ABSTRACT)/prx_part.lef FORCE
	@$(STAMP) $@ $< flow/prx_top/gds.py $(GDS_COMMON) $(PART_GDS) $(PART_ABSTRACT)/prx_part.lef

$(BUILD_ROOT)/prx_top/11_final.gds: $(BUILD_ROOT)/prx_top/.stamps/gds
	python3 flow/prx_top/gds.py $(BUILD_ROOT)/prx_top/11_final.def $@ prx_top $(PART_ABSTRACT)/prx_part.lef $(PART_GDS) \
	  2>&1 | tee $(BUILD_ROOT)/prx_top/logs/gds.log

.PHONY: route-prx_top gds-prx_top image-prx_top
route-prx_top: $(BUILD_ROOT)/prx_top/11_final.def
	@grep -h "setup WNS" $(addprefix $(BUILD_ROOT)/prx_top/logs/,cts.log groute.log droute.log finish.log)
gds-prx_top: $(BUILD_ROOT)/prx_top/11_final.gds

# Picture of the routed top, drawn by OpenROAD with the partitions' abstract
image-prx_top: $(BUILD_ROOT)/prx_top/11_final.def $(PART_ABSTRACT)/prx_part.lef
	QT_QPA_PLATFORM=offscreen PRX_BUILD=$(BUILD_ROOT)/prx_top PRX_PART_ABSTRACT=$(PART_ABSTRACT) \
	  openroad -exit -no_init flow/prx_top/picture.tcl 2>&1 | tee $(BUILD_ROOT)/prx_top/logs/picture.log
	@ls -l $(BUILD_ROOT)/prx_top/prx_top.png

# Sign-off of every level
include signoff.mk
include flow/views.mk
include tests/flow_checks.mk
