# Proofs of timing exceptions

PROOF_DIR ?= $(BUILD_ROOT)/proofs
PROOF_PART_NETLIST ?= $(BUILD_ROOT)/prx_part/11_final.v
PROOF_TOP_NETLIST ?= $(BUILD_ROOT)/prx_top/11_final.v
PROOF_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PROOF_SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PROOF_SRAM_LIBS := \
  -macro $(PROOF_SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  -macro $(PROOF_SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
PROOF_YOSYS ?= yosys

# run the scan port proof: $(1) top netlist, $(2) ports tied to 0, $(3) report
define scan_port_proof
$(PROOF_YOSYS) -q -c scripts/scan_port_exceptions.tcl -- -cells $(PROOF_CELL_LIB) $(PROOF_SRAM_LIBS) \
  -netlist $(PROOF_PART_NETLIST) -netlist $(1) -top prx_top -chains 8 -tie "$(2)" -report $(3)
endef

.PHONY: proofs test-proofs proof-scan-ports test-proof-scan-ports

proofs: proof-scan-ports

test-proofs: test-proof-scan-ports

# Prove the scan port exceptions of func and bist on the final netlists
proof-scan-ports: $(PROOF_PART_NETLIST) $(PROOF_TOP_NETLIST)
	@mkdir -p $(PROOF_DIR)
	$(call scan_port_proof,$(PROOF_TOP_NETLIST),scan_en test_mode,$(PROOF_DIR)/scan_ports.rpt)
	@grep -qx "SCAN PORTS PASS" $(PROOF_DIR)/scan_ports.rpt

# Fail the proof on two faults: scan_en left free, so that scan_in reaches
# the first flop of every chain, and a top netlist in which scan_out[0] is
# driven from an input port
$(PROOF_DIR)/faults/scan_out_from_port.v: $(PROOF_TOP_NETLIST)
	@mkdir -p $(dir $@)
	perl -0pe '$$count += s/\.A\([^()]*\),(\s*\.X\(scan_out\[0\]\)\))/.A(mcu_tx_ready),$$1/g; END { exit($$count == 1 ? 0 : 1) }' $< > $@

test-proof-scan-ports: $(PROOF_PART_NETLIST) $(PROOF_TOP_NETLIST) $(PROOF_DIR)/faults/scan_out_from_port.v
	@status=0; $(call scan_port_proof,$(PROOF_TOP_NETLIST),test_mode,$(PROOF_DIR)/faults/scan_en_free.rpt) || status=$$?; \
	test $$status -ne 0 && grep -q "^SCAN PORTS FAIL: scan_in reaches [1-9]" $(PROOF_DIR)/faults/scan_en_free.rpt
	@grep "^SCAN PORTS FAIL" $(PROOF_DIR)/faults/scan_en_free.rpt
	@status=0; $(call scan_port_proof,$(PROOF_DIR)/faults/scan_out_from_port.v,scan_en test_mode,$(PROOF_DIR)/faults/scan_out_from_port.rpt) || status=$$?; \
	test $$status -ne 0 && grep -q "^SCAN PORTS FAIL: scan_out has" $(PROOF_DIR)/faults/scan_out_from_port.rpt
	@grep "^SCAN PORTS FAIL" $(PROOF_DIR)/faults/scan_out_from_port.rpt
	@echo "test-proof-scan-ports: both faults fail the proof as they must"
