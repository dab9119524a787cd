{
 "top": "cell_writer",
 "files": [
  "build/config_eco/src/rtl/cell_writer.sv",
  "build/config_eco/src/rtl/cw_allocator.sv",
  "build/config_eco/src/rtl/cw_bank_queue.sv",
  "build/config_eco/src/rtl/cw_bank_router.sv",
  "build/config_eco/src/rtl/cw_clock_gate.sv",
  "build/config_eco/src/rtl/cw_config.sv",
  "build/config_eco/src/rtl/cw_enqueue_core.sv",
  "build/config_eco/src/rtl/cw_issue.sv",
  "build/config_eco/src/rtl/cw_lane_fifo.sv",
  "build/config_eco/src/rtl/cw_lane_intake.sv",
  "build/config_eco/src/rtl/cw_payload_pipe.sv",
  "build/config_eco/src/rtl/cw_pointer_window.sv",
  "build/config_eco/src/rtl/cw_prefetch_queue.sv",
  "build/config_eco/src/rtl/cw_prefetch_ram.sv",
  "build/config_eco/src/rtl/cw_reset_control.sv",
  "build/config_eco/src/rtl/cw_reset_sync.sv",
  "build/config_eco/src/rtl/cw_sync.sv",
  "build/config_eco/src/rtl/cw_tail_bank.sv",
  "build/config_eco/src/rtl/cw_tail_state.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0695,
   "target_ns": 1.0695
  },
  {
   "port": "clk_dq",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_dq_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "cell_writer_tb",
  "files": [
   "build/config_eco/src/tb/cw_reference_model.sv",
   "build/config_eco/src/tb/cw_dequeue_model.sv",
   "build/config_eco/src/tb/cell_writer_tb.sv"
  ],
  "inc": [
   "build/config_eco/src/tb"
  ],
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=banks8 +seed=2",
   "+test=same_queue +seed=3",
   "+test=held_lane +seed=4",
   "+test=one_bank +seed=5",
   "+test=config +seed=6",
   "+test=starve +seed=7",
   "+test=reset_core +seed=8 +recycle",
   "+test=reset_dq +seed=9 +recycle",
   "+test=reset_close +seed=10",
   "+test=mixed +seed=11 +recycle",
   "+test=bank_share +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/config_eco/src/tb/cw_reference_model.sv",
 "macros": [
  "fakeregfile_32x46",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/cell_writer_eco_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cells_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}