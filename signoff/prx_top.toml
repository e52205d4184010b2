# Landfall-PRX top-level sign-off
include = "signoff/prx_top.limits.toml"
design = "designs/prx_top.json"

# Build folder, which make sets with -D build=BUILD_ROOT
[vars]
build = "build"

[files]
synth = "$build/prx_top/synth/synth.v"
def = "$build/prx_top/11_final.def"
gds = "$build/prx_top/11_final.gds"

# Modes, one constraint file read with the mode's name
[[mode]]
name = "func"
sdc = ["constraints/prx_top.sdc"]
vars = { PRX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prx_top.sdc"]
vars = { PRX_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/prx_top.sdc"]
vars = { PRX_MODE = "bist" }

# The kit's SRAM views, named so that every corner reads the PDK's own Liberty.
# The partition's macro stands here too, since its netlist is simulated at the top.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"

# The hardened partition, from its abstract and its own GDS
[[macro]]
name = "prx_part"
lef = "$build/prx_part/abstract/prx_part.lef"
lib = { slow = "$build/prx_part/abstract/prx_part_slow.lib", typical = "$build/prx_part/abstract/prx_part_typ.lib", fast = "$build/prx_part/abstract/prx_part_fast.lib" }
gds = "$build/prx_part/11_final.gds"

# The twelve TopMetal2 taps are the only feed points, at 20, 50 and 80% of the
# die width on the north and south edges, VDD 20 um west and VSS 20 um east of
# each point (Top-level floorplan, "Supply taps"). The coordinates are the tap
# centres on the release 2.0 die of 3826.56 x 2003.40 um. The frozen outline
# of release 1.2 has its own (release 1.2's configuration).
[power]
sources.VDD = [
  ["TopMetal2", 745.31, 5.75], ["TopMetal2", 1893.28, 5.75], ["TopMetal2", 3041.25, 5.75],
  ["TopMetal2", 745.31, 1997.65], ["TopMetal2", 1893.28, 1997.65], ["TopMetal2", 3041.25, 1997.65],
]
sources.VSS = [
  ["TopMetal2", 785.31, 5.75], ["TopMetal2", 1933.28, 5.75], ["TopMetal2", 3081.25, 5.75],
  ["TopMetal2", 785.31, 1997.65], ["TopMetal2", 1933.28, 1997.65], ["TopMetal2", 3081.25, 1997.65],
]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's flops are stitched into the partitions' chains after placement"

# Resets that reach storage without reset, one entry for each path from a
# reset pin to the crossing FIFOs' memory writes. A reset is asserted at once
# but reaches its flops at different times, and this check does not judge
# reset-domain crossings, so each reason says why that reset's spreading
# writes no word that the other side can read.
[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
to = ["u_sys_reset_sync*"]
modes = ["func", "bist"]
reason = "sys_reset_n clears the receive decoder and the receive FIFO's write enable directly, and that FIFO's write pointers and ready one flop later through u_smp_reset_in_sys, so the memory write is off before any pointer bit changes, and a word that the decoder offers while it is cleared is never written at a partly cleared pointer. The decoder's data words, which have no reset, are used only after a new header"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_reset_sync*"]
modes = ["func", "bist"]
reason = "smp_reset_n clears the transmit arbiter, the frame reader and the transmit FIFO's write enable directly, and that FIFO's write pointers and ready one flop later through u_sys_reset_in_smp, so the memory write is off before any pointer bit changes, and a word offered while the feeders are cleared is never written at a partly cleared pointer. The other storage without reset that this reset's spreading can write (the command executor's captured command, the frame reader's stages and queue, the result writer's address and data, the result buffer) is read only through valid and state flops that the same reset clears, so nothing written then is used"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_reset_in_sys*"]
modes = ["func", "bist"]
reason = "smp_rst_n reaches the receive FIFO's write side through this synchronizer, whose output changes just after a clk_sys edge and is timed to the write pointers and the ready, so the receive decoder, which runs on, finds the side held at the next edge and writes nothing"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
to = ["u_sys_reset_in_smp*"]
modes = ["func", "bist"]
reason = "sys_rst_n reaches the transmit FIFO's write side through this synchronizer, whose output changes just after a clk_smp edge and is timed to the write pointers and the ready, so the transmit arbiter, which runs on, finds the side held at the next edge and writes nothing"

# The TAP reset pin reaches only its domain's reset synchronizer. The other
# two pins, which also reach the synchronizer that brings them into the other
# domain of the crossing FIFOs, stand above with their reasons.
[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through each domain's own synchronizer"

# The scan inputs outside scan, whose paths the functional and BIST
# constraints cut
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "bist"]
reason = "with scan_en at 0 the scan inputs reach no register (make proof-scan-ports proves it on the final netlists), and the chip drives them only in scan"

# Synchronizers between clk_smp, clk_sys and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_alive", "u_rx_fifo.rd_alive", "u_tx_fifo.wr_alive", "u_tx_fifo.rd_alive"]
reason = "each FIFO side tells the other that it is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.drop_gray"]
to = ["u_regs.gen_rx_drop_sync*"]
reason = "Gray-coded count of the received commands dropped on clk_sys, read on clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
to = ["u_bist_ctrl.u_request_sync*"]
reason = "BIST start request, a level that the TAP holds until it sees the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.busy", "u_bist_ctrl.done", "u_bist_ctrl.u_request_sync.stage[1]"]
to = ["u_tap.u_busy_sync*", "u_tap.u_done_sync*", "u_tap.u_acknowledge_sync*"]
reason = "BIST status and the acknowledge of the start request, levels brought into tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.frame_pending"]
to = ["u_frame_pending_sync*"]
stages = 3
reason = "frame pending on the transmit side, a level brought into clk_smp in one stage more than the link reset, so that the frame reader still sees its value from before a sys_rst_n when the link reset arrives"

# Data that a synchronized flag qualifies
[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory", "u_tx_fifo.memory"]
reason = "FIFO words, read only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail", "u_bist_ctrl.passed"]
to = ["u_tap.dr_shift"]
gated_by = ["u_tap.u_done_sync*"]
reason = "BIST result bits, held from the end of a run and captured by the TAP only while the synchronized done is high"

# Coverage exclusions: code that no input of the top reaches
[[coverage.exclude]]
module = "prx_part_bist"
text = ["default: begin"]
reason = "the engine's state register takes only its six listed codes from reset on, so the default arm, for the two unused codes of its three bits, is never entered"

[[coverage.exclude]]
module = "prx_result_bist"
text = ["default: begin"]
reason = "the engine's state register takes only its six listed codes from reset on, so the default arm, for the two unused codes of its three bits, is never entered"

[[coverage.exclude]]
module = "prx_command"
text = ["default: state <= STATE_IDLE;"]
reason = "the command state register takes only its five listed codes from reset on, so the default arm, for the three unused codes of its three bits, is never entered"

[[coverage.exclude]]
module = "prx_sram_1p64x64"
text = ["end else if (compare_d2 && mismatch) begin"]
reason = "a BIST read differs from its background only in a defective macro, and the kit's macro models are fault-free; the BIST failure test with stuck cells (make test-bist-sim) takes this branch"

[[coverage.exclude]]
module = "prx_sram_2p256x32"
text = ["end else if (compare_d2 && (checked != {32{background_d2}})) begin"]
reason = "a BIST read differs from its background only in a defective macro, and the kit's macro models are fault-free; the BIST failure test with stuck cells (make test-bist-sim) takes this branch"

[[coverage.exclude]]
module = "prx_tracker"
text = ["lane_code_q[i] <= follows[i] ? code_q[next_slot[i]] : next_code[i];"]
reason = "with LANES = 1 the only lane opens every window slot itself, so the slot of its next window never already carries the next index and follows stays low; only a second lane can open that slot first"

[[coverage.exclude]]
module = "prx_part_cfg"
text = ["CFG_STATUS: read_data =", "skid_full_q ? skid_", "end else if (park) begin"]
reason = "the top's command sends a partition only WINDOW, BASE_DATA, BASE_COMMIT and DROP_LANE requests, so it never reads STATUS, and it presents no request in the cycle after a commit is taken, so the skid that holds such a request never fills"
