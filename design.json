{
 "top": "xbar_top",
 "files": [
  "rtl/clock_gate.v",
  "rtl/sync_2ff.v",
  "rtl/reset_sync.v",
  "rtl/group_delay_line.v",
  "rtl/group_crossbar.v",
  "rtl/group_cfg.v",
  "rtl/slice_group.v",
  "rtl/bank_ram.v",
  "rtl/turn_schedule.v",
  "rtl/turn_band.v",
  "rtl/corner_turn.v",
  "rtl/top_reset.v",
  "rtl/top_frame_timer.v",
  "rtl/top_bus_station.v",
  "rtl/reg_port.v",
  "rtl/reg_block.v",
  "rtl/xbar_top.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "adc_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "reg_clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "adc_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "xbar_tb",
  "files": [
   "tb/xbar_model.sv",
   "tb/xbar_tb.sv"
  ],
  "inc": [
   "rtl"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/xbar_model.sv",
 "macros": [
  "fakeregfile_64x64",
  "slice_group",
  "corner_turn"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/xbar_top_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}