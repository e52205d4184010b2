# Landfall-PRX partition sign-off
include = "signoff/prx_part.limits.toml"
design = "designs/prx_part.json"

[files]
synth = "build/prx_part/synth/synth.v"
def = "build/prx_part/11_final.def"
gds = "build/prx_part/11_final.gds"

# Modes, one constraint file read with the mode's name
[[mode]]
name = "func"
sdc = ["constraints/prx_part.sdc"]
vars = { PRX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prx_part.sdc"]
vars = { PRX_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/prx_part.sdc"]
vars = { PRX_MODE = "bist" }

# Port budgets from the top's floorplan, as shares of the period (Constraints,
# "Partition port budgets")
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["afe_*"]
modes = ["func", "bist"]
input_pct = [0.0, 52.0]

[[timing.port]]
name = ["osc_*"]
modes = ["func", "bist"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["cfg_*", "bist_*", "scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["trk_*", "rpt_*"]
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The kit's SRAM views, named so that every corner reads the PDK's own Liberty
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# The reset pin reaches only the partition's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through the partition's own synchronizer"

# Coverage exclusions: code that no input of the partition reaches
[[coverage.exclude]]
module = "prx_part_bist"
text = ["default: begin"]
reason = "the engine's state register takes only its six listed codes from reset on, so the default arm, for the two unused codes of its three bits, is never entered"

[[coverage.exclude]]
module = "prx_sram_1p64x64"
text = ["end else if (compare_d2 && mismatch) begin"]
reason = "a BIST read differs from its background only in a defective macro, and the kit's macro models are fault-free; the BIST failure test with stuck cells (make test-bist-sim) takes this branch"

[[coverage.exclude]]
module = "prx_tracker"
text = ["lane_code_q[i] <= follows[i] ? code_q[next_slot[i]] : next_code[i];"]
reason = "with LANES = 1 the only lane opens every window slot itself, so the slot of its next window never already carries the next index and follows stays low; only a second lane can open that slot first"
