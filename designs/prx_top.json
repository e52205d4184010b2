{
 "top": "prx_top",
 "files": [
  "rtl/prx_pkg.sv",
  "rtl/prx_accum.sv",
  "rtl/prx_accum_ctrl.sv",
  "rtl/prx_async_fifo.sv",
  "rtl/prx_bist_ctrl.sv",
  "rtl/prx_clock_gate.sv",
  "rtl/prx_clock_mux.sv",
  "rtl/prx_close.sv",
  "rtl/prx_command.sv",
  "rtl/prx_cordic.sv",
  "rtl/prx_core.sv",
  "rtl/prx_frame_reader.sv",
  "rtl/prx_ftb_pipe.sv",
  "rtl/prx_lane.sv",
  "rtl/prx_link_rx.sv",
  "rtl/prx_link_tx.sv",
  "rtl/prx_lo_table.sv",
  "rtl/prx_loop_filter.sv",
  "rtl/prx_mixer.sv",
  "rtl/prx_multiplier.sv",
  "rtl/prx_nco_bank.sv",
  "rtl/prx_osc.sv",
  "rtl/prx_osc_repeater.sv",
  "rtl/prx_part.sv",
  "rtl/prx_part_bist.sv",
  "rtl/prx_part_cfg.sv",
  "rtl/prx_regs.sv",
  "rtl/prx_report.sv",
  "rtl/prx_reset_sync.sv",
  "rtl/prx_result_bist.sv",
  "rtl/prx_result_writer.sv",
  "rtl/prx_sram_1p64x64.sv",
  "rtl/prx_sram_2p256x32.sv",
  "rtl/prx_sweeper.sv",
  "rtl/prx_sync.sv",
  "rtl/prx_tap.sv",
  "rtl/prx_top.sv",
  "rtl/prx_top_four.sv",
  "rtl/prx_track_pair.sv",
  "rtl/prx_track_port.sv",
  "rtl/prx_track_select.sv",
  "rtl/prx_tracker.sv",
  "rtl/prx_tx_arbiter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_smp",
   "period_ns": 6.5104,
   "target_ns": 6.5104
  },
  {
   "port": "clk_sys",
   "period_ns": 10.4167,
   "target_ns": 10.4167
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "smp_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "sys_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tap_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "prx_top_tb",
  "files": [
   "tb/prx_top_tb.sv"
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
   "+test=tracking",
   "+test=frames",
   "+test=link",
   "+test=resets",
   "+test=bist",
   "+test=tap",
   "+test=bursts",
   "+test=bist_end,bist_end_loop,bist_end_gap",
   "+test=full_scale",
   "+test=pause,short_pairs,three_wrong,pair_storm",
   "+test=window_skew,frame_cut,wrong_lane,lone_lane,edge_lane,parked_lane"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/top_run.py",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "prx_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/prx_top.sdc"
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
