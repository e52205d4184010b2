# Own netlist checks

OWN_SIM_DIR := $(BUILD_ROOT)/own_sim

# hooks of the simulator and of the equivalence check, and own scripts
NETLIST_SIM = SIM="$(SIM)" timeout $(OWN_SIM_TIMEOUT_S) tools/netlist_sim.sh
OWN_SIM_TIMEOUT_S := 1800
EQUIV_RUN = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" python3 tools/equiv.py
SCAN_CHAINS = python3 scripts/scan_chains.py
NETLIST_FAULTS = python3 tests/cases/netlist_faults.py

# kit models: cells, then the SRAMs in their functional view
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAM := $(KIT_REF)/sg13g2_sram
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_1P_CORE := $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_2P_CORE := $(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_MODELS_prx_part := $(KIT_SRAM)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_1P_CORE)
SRAM_MODELS_prx_top := $(SRAM_MODELS_prx_part) $(KIT_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_2P_CORE)

# Macros with one stuck cell, for the BIST failure tests
STUCK_MODELS_prx_part := tests/cases/sram_1p64x64_stuck.v $(SRAM_1P_CORE)
STUCK_MODELS_prx_top := $(STUCK_MODELS_prx_part) tests/cases/sram_2p256x32_stuck.v $(SRAM_2P_CORE)

# Liberty for the equivalence check, the macros' slow corner beside the cells
EQUIV_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_MACRO_LIBS := \
  --macro-lib RM_IHPSG13_1P_64x64_c2_bm_bist=$(KIT_SRAM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  --macro-lib RM_IHPSG13_2P_256x32_c2_bm_bist=$(KIT_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_WALL_S := 1800

# Netlists. Scan and BIST need each level's final netlist. The four-state
# check and the equivalence check take the top's synthesized netlist until
# its final one exists, and say so.
PART_NETLIST ?= $(BUILD_ROOT)/prx_part/11_final.v
TOP_FINAL_NETLIST ?= $(BUILD_ROOT)/prx_top/11_final.v
TOP_LATEST_NETLIST ?= $(if $(wildcard $(TOP_FINAL_NETLIST)),$(TOP_FINAL_NETLIST),$(BUILD_ROOT)/prx_top/synth/synth.v)
TOP_BIST_NETLIST ?= $(TOP_FINAL_NETLIST)
PART_SCAN_REPORT ?= $(BUILD_ROOT)/prx_part/reports/scan_chains.rpt
TOP_SCAN_REPORT ?= $(BUILD_ROOT)/prx_top/reports/scan_chains.rpt

# write a bench's file list: $(1) files, $(2) list
define sim_files
mkdir -p $(dir $(2)); printf '%s\n' +define+FUNCTIONAL +incdir+tb/netlist rtl/prx_pkg.sv $(1) > $(2)
endef

# run a bench, keep its log, and pass only on a clean exit with its verdict
# line: $(1) bench, $(2) file list, $(3) log, $(4) verdict, $(5) plusargs
define run_bench
set -o pipefail; start=$$(date +%s); status=0; \
$(NETLIST_SIM) $(1) $(2) $(5) 2>&1 | tee $(3) || status=$$?; \
echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(3)"; \
test $$status -eq 0 && grep -q "^$(4)$$" $(3)
endef

# run a bench that must fail: the same, with the verdict reversed
define run_bench_failing
start=$$(date +%s); status=0; \
$(NETLIST_SIM) $(1) $(2) $(5) > $(3) 2>&1 || status=$$?; \
echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(3)"; \
test $$status -ne 0 && grep -q "$(4)" $(3)
endef

.PHONY: own-sim test-own-sim \
	scan-sim-prx_part scan-sim-prx_top xprop-sim-prx_part xprop-sim-prx_top \
	bist-sim-prx_part bist-sim-prx_top mode-sim-prx_top equiv-prx_part equiv-prx_top \
	test-scan-sim test-xprop-sim test-xprop-sim-prx_top test-bist-sim test-bist-sim-prx_top test-mode-sim \
	test-equiv

own-sim: scan-sim-prx_part xprop-sim-prx_part bist-sim-prx_part equiv-prx_part \
	scan-sim-prx_top xprop-sim-prx_top bist-sim-prx_top mode-sim-prx_top equiv-prx_top

test-own-sim: test-scan-sim test-xprop-sim test-xprop-sim-prx_top test-bist-sim test-bist-sim-prx_top \
	test-mode-sim test-equiv

# Scan shift through every chain of the final netlists
$(OWN_SIM_DIR)/prx_part/scan.args: $(PART_NETLIST) $(PART_SCAN_REPORT)
	@mkdir -p $(dir $@)
	$(SCAN_CHAINS) $(PART_SCAN_REPORT) 2 prx_part $(PART_NETLIST) --out $@

$(OWN_SIM_DIR)/prx_top/scan.args: $(TOP_FINAL_NETLIST) $(TOP_SCAN_REPORT) $(PART_NETLIST)
	@mkdir -p $(dir $@)
	$(SCAN_CHAINS) $(TOP_SCAN_REPORT) 8 prx_top $(TOP_FINAL_NETLIST) $(PART_NETLIST) --out $@

scan-sim-prx_part: $(OWN_SIM_DIR)/prx_part/scan.args
	@$(call sim_files,tb/netlist/prx_part_scan_tb.sv $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_part),$(OWN_SIM_DIR)/prx_part/scan.f)
	@$(call run_bench,prx_part_scan_tb,$(OWN_SIM_DIR)/prx_part/scan.f,$(OWN_SIM_DIR)/prx_part/scan.log,SCAN PASS,$$(cat $<))

scan-sim-prx_top: $(OWN_SIM_DIR)/prx_top/scan.args
	@$(call sim_files,tb/netlist/prx_top_scan_tb.sv $(TOP_FINAL_NETLIST) $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_top),$(OWN_SIM_DIR)/prx_top/scan.f)
	@$(call run_bench,prx_top_scan_tb,$(OWN_SIM_DIR)/prx_top/scan.f,$(OWN_SIM_DIR)/prx_top/scan.log,SCAN PASS,$$(cat $<))

# Four-state run: no control output unknown after each reset
xprop-sim-prx_part: $(PART_NETLIST)
	@$(call sim_files,tb/netlist/prx_part_xprop_tb.sv $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_part),$(OWN_SIM_DIR)/prx_part/xprop.f)
	@$(call run_bench,prx_part_xprop_tb,$(OWN_SIM_DIR)/prx_part/xprop.f,$(OWN_SIM_DIR)/prx_part/xprop.log,XPROP PASS,)

xprop-sim-prx_top: $(TOP_LATEST_NETLIST) $(PART_NETLIST)
	@test "$(TOP_LATEST_NETLIST)" = "$(TOP_FINAL_NETLIST)" || echo "xprop-sim-prx_top: no final netlist of prx_top, so the run takes $(TOP_LATEST_NETLIST)"
	@$(call sim_files,tb/netlist/prx_top_xprop_tb.sv $(TOP_LATEST_NETLIST) $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_top),$(OWN_SIM_DIR)/prx_top/xprop.f)
	@$(call run_bench,prx_top_xprop_tb,$(OWN_SIM_DIR)/prx_top/xprop.f,$(OWN_SIM_DIR)/prx_top/xprop.log,XPROP PASS,)

# March C+ on the final netlists, all fail bits clear
bist-sim-prx_part: $(PART_NETLIST)
	@$(call sim_files,tb/netlist/prx_part_mbist_tb.sv $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_part),$(OWN_SIM_DIR)/prx_part/bist.f)
	@$(call run_bench,prx_part_mbist_tb,$(OWN_SIM_DIR)/prx_part/bist.f,$(OWN_SIM_DIR)/prx_part/bist.log,MBIST PASS,)

# The top starts BIST once from the TAP and once by a packet, and reads done
# and the fail bits through both paths each time.
BIST_START_PATHS := tap packet

bist-sim-prx_top: $(TOP_BIST_NETLIST) $(PART_NETLIST)
	@test "$(TOP_BIST_NETLIST)" = "$(TOP_FINAL_NETLIST)" || echo "bist-sim-prx_top: the run takes $(TOP_BIST_NETLIST), not the final netlist"
	@$(call sim_files,tb/netlist/prx_top_mbist_tb.sv $(TOP_BIST_NETLIST) $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_top),$(OWN_SIM_DIR)/prx_top/bist.f)
	@failed=; for path in $(BIST_START_PATHS); do \
	  $(call run_bench,prx_top_mbist_tb,$(OWN_SIM_DIR)/prx_top/bist.f,$(OWN_SIM_DIR)/prx_top/bist_$$path.log,MBIST PASS,+start=$$path) || failed="$$failed $$path"; \
	done; \
	test -z "$$failed" || { echo "bist-sim-prx_top: failed from:$$failed"; exit 1; }

# Entry into test mode, a full scan load and a capture, and exit back to
# functional operation on the final top netlist, in the order that the
# specification gives ("Changing test_mode"). The bench lives outside tb/,
# whose files are locked, and reads the chain lengths of the scan run.
MODE_BENCH := tests/netlist/prx_top_mode_tb.sv

mode-sim-prx_top: $(OWN_SIM_DIR)/prx_top/scan.args $(TOP_FINAL_NETLIST) $(PART_NETLIST)
	@$(call sim_files,$(MODE_BENCH) $(TOP_FINAL_NETLIST) $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_top),$(OWN_SIM_DIR)/prx_top/mode.f)
	@$(call run_bench,prx_top_mode_tb,$(OWN_SIM_DIR)/prx_top/mode.f,$(OWN_SIM_DIR)/prx_top/mode.log,MODE PASS,$$(cat $<))

# Equivalence of the last netlist of each level with its RTL
equiv-prx_part: $(PART_NETLIST)
	@mkdir -p $(OWN_SIM_DIR)/prx_part
	set -o pipefail; $(EQUIV_RUN) prx_part $(PART_NETLIST) $(OWN_SIM_DIR)/prx_part/equiv --design designs/prx_part.json \
	  --cell-lib $(EQUIV_CELL_LIB) $(EQUIV_MACRO_LIBS) --wall $(EQUIV_WALL_S) 2>&1 | tee $(OWN_SIM_DIR)/prx_part/equiv.log

equiv-prx_top: $(TOP_LATEST_NETLIST)
	@test "$(TOP_LATEST_NETLIST)" = "$(TOP_FINAL_NETLIST)" || echo "equiv-prx_top: no final netlist of prx_top, so the check takes $(TOP_LATEST_NETLIST)"
	@mkdir -p $(OWN_SIM_DIR)/prx_top
	set -o pipefail; $(EQUIV_RUN) prx_top $(TOP_LATEST_NETLIST) $(OWN_SIM_DIR)/prx_top/equiv --design designs/prx_top.json \
	  --cell-lib $(EQUIV_CELL_LIB) $(EQUIV_MACRO_LIBS) --wall $(EQUIV_WALL_S) 2>&1 | tee $(OWN_SIM_DIR)/prx_top/equiv.log

# Each check must fail on a bad input of its own
FAULT_DIR := $(OWN_SIM_DIR)/prx_part/faults

# a flop taken out of a chain: exactly one chain fails, the other passes
test-scan-sim: $(OWN_SIM_DIR)/prx_part/scan.args
	@mkdir -p $(FAULT_DIR)
	$(NETLIST_FAULTS) scan_skip $(PART_NETLIST) $(FAULT_DIR)/scan_skip.v
	@$(call sim_files,tb/netlist/prx_part_scan_tb.sv $(FAULT_DIR)/scan_skip.v $(CELL_MODELS) $(SRAM_MODELS_prx_part),$(FAULT_DIR)/scan.f)
	@$(call run_bench_failing,prx_part_scan_tb,$(FAULT_DIR)/scan.f,$(FAULT_DIR)/scan.log,SCAN FAIL: ,$$(cat $<))
	@test $$(grep -c "flops, .* FAIL$$" $(FAULT_DIR)/scan.log) -eq 1 && test $$(grep -c "flops, .* pass$$" $(FAULT_DIR)/scan.log) -eq 1
	@grep "flops, " $(FAULT_DIR)/scan.log
	@echo "test-scan-sim: the chain without one flop fails as it must"

# an output buffer without a driver: cfg_ready is named unknown
test-xprop-sim: $(PART_NETLIST)
	@mkdir -p $(FAULT_DIR)
	$(NETLIST_FAULTS) float_output $(PART_NETLIST) $(FAULT_DIR)/float_cfg_ready.v --port cfg_ready
	@$(call sim_files,tb/netlist/prx_part_xprop_tb.sv $(FAULT_DIR)/float_cfg_ready.v $(CELL_MODELS) $(SRAM_MODELS_prx_part),$(FAULT_DIR)/xprop.f)
	@$(call run_bench_failing,prx_part_xprop_tb,$(FAULT_DIR)/xprop.f,$(FAULT_DIR)/xprop.log,XPROP FAIL: ,)
	@grep -q "): cfg_ready is x" $(FAULT_DIR)/xprop.log
	@! grep "): " $(FAULT_DIR)/xprop.log | grep -v "cfg_ready is x"
	@echo "test-xprop-sim: the floating cfg_ready fails as it must"

# bursts of seven samples: DROP of every partition is over its limit, and no
# control output is unknown; then an output buffer without a driver:
# mcu_tx_valid is named unknown
test-xprop-sim-prx_top: $(TOP_LATEST_NETLIST) $(PART_NETLIST)
	@mkdir -p $(TOP_FAULT_DIR)
	@$(call sim_files,tb/netlist/prx_top_xprop_tb.sv $(TOP_LATEST_NETLIST) $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_top),$(TOP_FAULT_DIR)/xprop.f)
	@$(call run_bench_failing,prx_top_xprop_tb,$(TOP_FAULT_DIR)/xprop.f,$(TOP_FAULT_DIR)/xprop.log,XPROP FAIL: ,+burst_samples=7)
	@grep -q "XPROP FAIL: .* errors, 0 unknown control samples" $(TOP_FAULT_DIR)/xprop.log
	@test $$(grep -c "^xprop: DROP\[[0-3]\] lane 0 is [0-9]*, more than 1$$" $(TOP_FAULT_DIR)/xprop.log) -eq 4
	@grep "more than" $(TOP_FAULT_DIR)/xprop.log
	@echo "test-xprop-sim-prx_top: the broken bursts fail on every partition's DROP as they must"
	$(NETLIST_FAULTS) float_output $(TOP_LATEST_NETLIST) $(TOP_FAULT_DIR)/float_mcu_tx_valid.v --port mcu_tx_valid
	@$(call sim_files,tb/netlist/prx_top_xprop_tb.sv $(TOP_FAULT_DIR)/float_mcu_tx_valid.v $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_top),$(TOP_FAULT_DIR)/xprop_float.f)
	@$(call run_bench_failing,prx_top_xprop_tb,$(TOP_FAULT_DIR)/xprop_float.f,$(TOP_FAULT_DIR)/xprop_float.log,XPROP FAIL: ,)
	@grep -q "): mcu_tx_valid is x" $(TOP_FAULT_DIR)/xprop_float.log
	@! grep "): " $(TOP_FAULT_DIR)/xprop_float.log | grep -v "mcu_tx_valid is x"
	@echo "test-xprop-sim-prx_top: the floating mcu_tx_valid fails as it must"

# One stuck cell in each macro in turn sets exactly that macro's fail bit, and
# the check of a clean run fails on it.
PART_MACRO_NAMES := 'g_acc[0]' 'g_acc[1]' 'g_acc[2]' 'g_base[0]' 'g_base[1]'

test-bist-sim: $(PART_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@$(call sim_files,tb/netlist/prx_part_mbist_tb.sv $(PART_NETLIST) $(CELL_MODELS) $(STUCK_MODELS_prx_part),$(FAULT_DIR)/bist.f)
	@index=0; for macro in $(PART_MACRO_NAMES); do \
	  mask=$$(printf '%02x' $$((1 << index))); \
	  $(call run_bench,prx_part_mbist_tb,$(FAULT_DIR)/bist.f,$(FAULT_DIR)/bist_$$index.log,MBIST PASS,"+stuck_macro=u_accum.$$macro" +stuck_bit=$$((7 + 13 * index)) +stuck_value=$$((index % 2)) +expect_fail=$$mask) || exit 1; \
	  index=$$((index + 1)); \
	done
	@$(call run_bench_failing,prx_part_mbist_tb,$(FAULT_DIR)/bist.f,$(FAULT_DIR)/bist_clean_check.log,MBIST FAIL: fail bits 00010,"+stuck_macro=u_accum.g_acc[1]")
	@echo "test-bist-sim: each stuck cell sets its own macro's fail bit, and the clean check fails on one"

# The same on the top, in a partition macro and in a result macro, from each
# start path: exactly that macro's bit, read through the TAP and the link. A
# stuck run checked as clean must fail through both paths.
TOP_FAULT_DIR := $(OWN_SIM_DIR)/prx_top/faults
TOP_STUCK_PART := "+stuck_macro=u_part2.u_accum.g_acc[1]"
TOP_STUCK_RESULT := "+stuck_macro=g_macro[2]"

test-bist-sim-prx_top: $(TOP_BIST_NETLIST) $(PART_NETLIST)
	@test "$(TOP_BIST_NETLIST)" = "$(TOP_FINAL_NETLIST)" || echo "test-bist-sim-prx_top: the run takes $(TOP_BIST_NETLIST), not the final netlist"
	@mkdir -p $(TOP_FAULT_DIR)
	@$(call sim_files,tb/netlist/prx_top_mbist_tb.sv $(TOP_BIST_NETLIST) $(PART_NETLIST) $(CELL_MODELS) $(STUCK_MODELS_prx_top),$(TOP_FAULT_DIR)/bist.f)
	@failed=; for path in $(BIST_START_PATHS); do \
	  $(call run_bench,prx_top_mbist_tb,$(TOP_FAULT_DIR)/bist.f,$(TOP_FAULT_DIR)/bist_part2_$$path.log,MBIST PASS,$(TOP_STUCK_PART) +expect_fail=000800 +start=$$path) || failed="$$failed part2_$$path"; \
	  $(call run_bench,prx_top_mbist_tb,$(TOP_FAULT_DIR)/bist.f,$(TOP_FAULT_DIR)/bist_result2_$$path.log,MBIST PASS,$(TOP_STUCK_RESULT) +expect_fail=400000 +start=$$path) || failed="$$failed result2_$$path"; \
	done; \
	test -z "$$failed" || { echo "test-bist-sim-prx_top: failed:$$failed"; exit 1; }
	@$(call run_bench_failing,prx_top_mbist_tb,$(TOP_FAULT_DIR)/bist.f,$(TOP_FAULT_DIR)/bist_clean_check_tap.log,MBIST FAIL: TAP fail bits 000800,$(TOP_STUCK_PART) +start=tap)
	@grep -q "MBIST FAIL: link fail bits 000800, expected 000000" $(TOP_FAULT_DIR)/bist_clean_check_tap.log
	@$(call run_bench_failing,prx_top_mbist_tb,$(TOP_FAULT_DIR)/bist.f,$(TOP_FAULT_DIR)/bist_clean_check_packet.log,MBIST FAIL: TAP fail bits 400000,$(TOP_STUCK_RESULT) +start=packet)
	@grep -q "MBIST FAIL: link fail bits 400000, expected 000000" $(TOP_FAULT_DIR)/bist_clean_check_packet.log
	@echo "test-bist-sim-prx_top: each stuck cell sets its own macro's bit through the TAP and the link from both starts, and the clean check fails on one"

# test_mode moved with the resets released or with the clocks running, at
# the entry and at the exit: each run must fail on its own finding
MODE_FAULTS := entry_released entry_running exit_released exit_running

test-mode-sim: $(OWN_SIM_DIR)/prx_top/scan.args $(TOP_FINAL_NETLIST) $(PART_NETLIST)
	@mkdir -p $(TOP_FAULT_DIR)
	@$(call sim_files,$(MODE_BENCH) $(TOP_FINAL_NETLIST) $(PART_NETLIST) $(CELL_MODELS) $(SRAM_MODELS_prx_top),$(TOP_FAULT_DIR)/mode.f)
	@missed=; for fault in $(MODE_FAULTS); do \
	  case $$fault in \
	    *_released) finding="not asserted, while test_mode moves";; \
	    *) finding="clock .*test_mode mov";; \
	  esac; \
	  log=$(TOP_FAULT_DIR)/mode_$$fault.log; \
	  $(call run_bench_failing,prx_top_mode_tb,$(TOP_FAULT_DIR)/mode.f,$$log,$$finding,+fault=$$fault $$(cat $<)) \
	    && grep -q "MODE FAIL: " $$log || { tail -20 $$log; missed="$$missed $$fault"; continue; }; \
	  grep -m 3 "$$finding" $$log; \
	done; \
	test -z "$$missed" || { echo "test-mode-sim: did not fail on its finding:$$missed"; exit 1; }
	@echo "test-mode-sim: test_mode moved with the resets released or the clocks running fails at the entry and the exit, as it must"

# a NAND turned into a NOR: the check must find the difference (exit 1)
test-equiv: $(PART_NETLIST)
	@mkdir -p $(FAULT_DIR)
	$(NETLIST_FAULTS) swap_gate $(PART_NETLIST) $(FAULT_DIR)/swap_gate.v
	@status=0; $(EQUIV_RUN) prx_part $(FAULT_DIR)/swap_gate.v $(FAULT_DIR)/equiv --design designs/prx_part.json \
	  --cell-lib $(EQUIV_CELL_LIB) $(EQUIV_MACRO_LIBS) --wall $(EQUIV_WALL_S) > $(FAULT_DIR)/equiv.log 2>&1 || status=$$?; \
	grep "Verdict" $(FAULT_DIR)/equiv.log; \
	test $$status -eq 1 && grep -q "NOT-EQUIVALENT" $(FAULT_DIR)/equiv.log
	@echo "test-equiv: the changed gate is found as it must"
