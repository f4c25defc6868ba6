{
 "top": "slice_group",
 "files": [
  "rtl/clock_gate.v",
  "rtl/group_delay_line.v",
  "rtl/group_crossbar.v",
  "rtl/group_cfg.v",
  "rtl/slice_group.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "adc_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "xbar_tb",
  "files": [
   "rtl/sync_2ff.v",
   "rtl/reset_sync.v",
   "rtl/bank_ram.v",
   "rtl/turn_schedule.v",
   "rtl/turn_band.v",
   "rtl/corner_turn.v",
   "rtl/top_reset.v",
   "rtl/top_frame_timer.v",
   "rtl/top_bus_station.v",
   "rtl/reg_port.v",
   "rtl/reg_block.v",
   "rtl/xbar_top.v",
   "tb/xbar_model.sv",
   "tb/xbar_tb.sv"
  ],
  "inc": [
   "rtl"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=swap +seed=2",
   "+test=delays +seed=3",
   "+test=adc_reset +seed=4",
   "+test=reg_reset +seed=5",
   "+test=collisions +seed=6 +adc_ns=3.7",
   "+test=mixed +seed=7",
   "+test=mixed +seed=8 +adc_ns=2.3",
   "+test=mixed +seed=9 +adc_ns=4.1",
   "+test=adc_reset +seed=10 +adc_ns=1.9",
   "+test=sweep +seed=11 +adc_ns=4.3",
   "+test=reg_reset +seed=12 +adc_ns=1.7"
  ],
  "instance": "dut.u_group0"
 },
 "spec": "doc/interface.rst",
 "model": "tb/xbar_model.sv",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/slice_group_func.sdc"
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