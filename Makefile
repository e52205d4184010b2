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

STAMP := python3 scripts/stamp.py
RTL_FILES := $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
FLOW_COMMON := flow/load.tcl flow/kit.tcl

.PHONY: FORCE help synth place checks $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
	check-prx_part-floorplan test-check-floorplan
FORCE:

help:
	@echo "make synth-LEVEL          synthesis of prx_part or prx_top"
	@echo "make place-LEVEL          floorplan to detailed placement"
	@echo "make STAGE-LEVEL          one stage: floorplan macros grid scan gplace dplace"
	@echo "make check-prx_part-floorplan   placed partition against the floorplan targets"
	@echo "make test-check-floorplan       the same check on a wrong setting, which must fail"
	@echo "make early-prx_part       sign-off's early run on the placed partition"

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
	PRX_THREADS=$(PNR_THREADS) PRX_MODE=func

define layout_stage
$(BUILD_ROOT)/%/.stamps/$(1): $(2) FORCE
	@$(STAMP) $$@ $$< $(FLOW_COMMON) $$(call stage_script,$$*,$(1)) $$(wildcard flow/$$*/load.tcl) \
	  flow/$$*/settings.tcl $(3) constraints/$$*.sdc -- "$(TOOL_VERSIONS)"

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

$(addprefix place-,$(LEVELS)): place-%: $(BUILD_ROOT)/%/6_dplace.def
	@grep -h "setup WNS" $(BUILD_ROOT)/$*/logs/gplace.log $(BUILD_ROOT)/$*/logs/dplace.log

synth: $(addprefix synth-,$(LEVELS))
place: place-prx_part

# Own checks of the partition floorplan
FLOORPLAN_CHECK = PRX_LEVEL=prx_part PRX_BUILD=$(BUILD_ROOT)/prx_part openroad -exit -no_init scripts/check_floorplan.tcl

check-prx_part-floorplan: $(BUILD_ROOT)/prx_part/6_dplace.def
	$(FLOORPLAN_CHECK) 2>&1 | tee $(BUILD_ROOT)/prx_part/logs/check_floorplan.log

# The same check must fail on a deliberately wrong setting
test-check-floorplan: $(BUILD_ROOT)/prx_part/6_dplace.def
	@if PRX_SETTINGS=tests/cases/floorplan_wrong_layers.tcl $(FLOORPLAN_CHECK) > $(BUILD_ROOT)/prx_part/logs/check_floorplan_wrong.log 2>&1; then \
	  echo "test-check-floorplan: the check passed a wrong setting"; exit 1; \
	elif grep -q "FLOORPLAN FAIL" $(BUILD_ROOT)/prx_part/logs/check_floorplan_wrong.log; then \
	  grep "fail:" $(BUILD_ROOT)/prx_part/logs/check_floorplan_wrong.log; echo "test-check-floorplan: the wrong setting fails as it must"; \
	else \
	  cat $(BUILD_ROOT)/prx_part/logs/check_floorplan_wrong.log; echo "test-check-floorplan: the check failed without its verdict"; exit 1; \
	fi

checks: check-prx_part-floorplan test-check-floorplan

# Sign-off's early run on the placed partition: constraints and taps
.PHONY: early-prx_part
early-prx_part: $(BUILD_ROOT)/prx_part/6_dplace.def
	signoff run signoff/prx_part.toml --early $<
