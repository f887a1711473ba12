{
 "top": "samfya_pf",
 "files": [
  "rtl/pf_pkg.sv",
  "rtl/pf_clock_gate.sv",
  "rtl/pf_rec_sram.sv",
  "rtl/pf_tag_sram.sv",
  "rtl/pf_ctx_rf.sv",
  "rtl/pf_filter_rf.sv",
  "rtl/pf_bank_arbiter.sv",
  "rtl/pf_bank_lookup.sv",
  "build/eco/src/rtl/pf_bank_places.sv",
  "build/eco/src/rtl/pf_bank_update.sv",
  "rtl/pf_bank_wbuf.sv",
  "build/eco/src/rtl/pf_bank.sv",
  "rtl/pf_builder_context.sv",
  "rtl/pf_builder_cores.sv",
  "rtl/pf_builder_epoch.sv",
  "rtl/pf_builder_filter.sv",
  "rtl/pf_builder_issue.sv",
  "rtl/pf_builder_sample.sv",
  "rtl/pf_builder_time.sv",
  "rtl/pf_builder.sv",
  "rtl/pf_top_burst_buffer.sv",
  "rtl/pf_top_counter.sv",
  "rtl/pf_top_intake.sv",
  "build/eco/src/rtl/pf_top_regs.sv",
  "rtl/pf_top_request_hub.sv",
  "rtl/pf_top_reset.sv",
  "rtl/pf_top_response_hub.sv",
  "build/eco/src/rtl/samfya_pf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "samfya_pf_tb",
  "files": [
   "build/eco/src/tb/pf_ref_model.sv",
   "build/eco/src/tb/samfya_pf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=backpressure",
   "+test=registers",
   "+test=reset",
   "+test=review",
   "+test=updates_off",
   "+test=idle",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=random +seed=4"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/tb/pf_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x34",
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "pf_bank",
  "pf_builder"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/samfya_pf/config.mk",
  "sdc": [
   "constraints/samfya_pf.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}