{
 "top": "prx_part",
 "files": [
  "rtl/prx_pkg.sv",
  "rtl/prx_accum.sv",
  "rtl/prx_accum_ctrl.sv",
  "rtl/prx_clock_gate.sv",
  "rtl/prx_close.sv",
  "rtl/prx_lane.sv",
  "rtl/prx_lo_table.sv",
  "rtl/prx_mixer.sv",
  "rtl/prx_multiplier.sv",
  "rtl/prx_osc.sv",
  "rtl/prx_part.sv",
  "rtl/prx_part_bist.sv",
  "rtl/prx_part_cfg.sv",
  "rtl/prx_report.sv",
  "rtl/prx_reset_sync.sv",
  "rtl/prx_sram_1p64x64.sv",
  "rtl/prx_sweeper.sv",
  "rtl/prx_top_four.sv",
  "rtl/prx_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_smp",
   "period_ns": 6.5104,
   "target_ns": 6.5104
  }
 ],
 "reset": {
  "port": "smp_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "prx_part_tb",
  "files": [
   "tb/prx_part_tb.sv"
  ],
  "inc": [
   "tb/common",
   "tb/netlist"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=skew",
   "+test=bursts",
   "+test=baseline",
   "+test=bist",
   "+test=resets",
   "+test=window",
   "+test=osc",
   "+test=testmode",
   "+test=storm",
   "+test=wrong_index",
   "+test=wrong_pattern"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/partition.py",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/prx_part.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
