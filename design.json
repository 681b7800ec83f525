{
 "top": "creede_tcm",
 "files": [
  "rtl/creede_tcm.sv",
  "rtl/tcm_arbiter.sv",
  "rtl/tcm_axi.sv",
  "rtl/tcm_axi_address_hold.sv",
  "rtl/tcm_axi_burst.sv",
  "rtl/tcm_axi_read_buffer.sv",
  "rtl/tcm_axi_response_queue.sv",
  "rtl/tcm_axi_write_buffer.sv",
  "rtl/tcm_bank.sv",
  "rtl/tcm_clock_gate.sv",
  "rtl/tcm_control.sv",
  "rtl/tcm_crossbar.sv",
  "rtl/tcm_dma_lane.sv",
  "rtl/tcm_event_sync.sv",
  "rtl/tcm_load_align.sv",
  "rtl/tcm_request.sv",
  "rtl/tcm_reset_sync.sv",
  "rtl/tcm_ring.sv",
  "rtl/tcm_sram.sv",
  "rtl/tcm_store_align.sv",
  "rtl/tcm_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.8125,
   "target_ns": 7.8125
  },
  {
   "port": "clk_ring",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "creede_tcm_tb",
  "files": [
   "tb/creede_tcm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=alignment",
   "+test=random +seed=1",
   "+test=random_dma +seed=2",
   "+test=dma +seed=3",
   "+test=dma_split_grant",
   "+test=forced_dma",
   "+test=ring",
   "+test=ring_counters",
   "+test=core_reset +seed=4",
   "+test=ring_reset +seed=5",
   "+test=enable_reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/creede_tcm.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/flow.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
