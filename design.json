{
 "top": "bermuda_l1d",
 "files": [
  "rtl/l1d_clock_gate.sv",
  "rtl/l1d_sync.sv",
  "rtl/l1d_reset_sync.sv",
  "rtl/l1d_data_bank.sv",
  "rtl/l1d_tag_bank.sv",
  "rtl/l1d_dtlb.sv",
  "rtl/l1d_plru.sv",
  "rtl/l1d_regs.sv",
  "rtl/l1d_utag.sv",
  "rtl/l1d_way_select.sv",
  "rtl/l1d_macro_arb.sv",
  "rtl/l1d_load_pipe.sv",
  "rtl/l1d_result_gather.sv",
  "rtl/l1d_store_pipe.sv",
  "rtl/l1d_fill_buffer.sv",
  "rtl/l1d_evict_buffer.sv",
  "rtl/l1d_probe.sv",
  "rtl/bermuda_l1d.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "rp_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rp_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "l1d_tb",
  "files": [
   "tb/l1d_tb_pkg.sv",
   "tb/macros/fakeram_256x128.sv",
   "tb/macros/fakeram7_64x21.sv",
   "tb/l1d_ref_model.sv",
   "tb/l1d_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=reset_core",
   "+test=reset_rp",
   "+test=regs",
   "+test=directed"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/l1d_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x21"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_load_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}