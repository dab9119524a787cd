{
 "top": "cell_writer",
 "files": [
  "rtl/cell_writer.sv",
  "rtl/cw_allocator.sv",
  "rtl/cw_bank_queue.sv",
  "rtl/cw_bank_router.sv",
  "rtl/cw_clock_gate.sv",
  "rtl/cw_config.sv",
  "rtl/cw_enqueue_core.sv",
  "rtl/cw_issue.sv",
  "rtl/cw_lane_fifo.sv",
  "rtl/cw_lane_intake.sv",
  "rtl/cw_payload_pipe.sv",
  "rtl/cw_pointer_window.sv",
  "rtl/cw_prefetch_queue.sv",
  "rtl/cw_prefetch_ram.sv",
  "rtl/cw_reset_control.sv",
  "rtl/cw_reset_sync.sv",
  "rtl/cw_sync.sv",
  "rtl/cw_tail_bank.sv",
  "rtl/cw_tail_state.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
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
   "tb/cw_reference_model.sv",
   "tb/cw_dequeue_model.sv",
   "tb/cell_writer_tb.sv"
  ],
  "inc": [
   "tb"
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
 "model": "tb/cw_reference_model.sv",
 "macros": [
  "fakeregfile_32x46",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config_1ghz.mk",
  "sdc": [
   "constraints/cell_writer_1ghz_func.sdc"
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
