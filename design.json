{
 "top": "rupa",
 "files": [
  "rtl/rupa.sv",
  "rtl/rupa_clock_gate.sv",
  "rtl/rupa_config.sv",
  "rtl/rupa_fft.sv",
  "rtl/rupa_fft_butterfly.sv",
  "rtl/rupa_fft_multiplier.sv",
  "rtl/rupa_fft_twiddle.sv",
  "rtl/rupa_grid.sv",
  "rtl/rupa_grid_accumulate.sv",
  "rtl/rupa_grid_adder.sv",
  "rtl/rupa_ingress.sv",
  "rtl/rupa_ingress_angle.sv",
  "rtl/rupa_ingress_cordic.sv",
  "rtl/rupa_ingress_correlator.sv",
  "rtl/rupa_ingress_nco.sv",
  "rtl/rupa_ingress_table.sv",
  "rtl/rupa_network.sv",
  "rtl/rupa_output.sv",
  "rtl/rupa_power.sv",
  "rtl/rupa_power_adder.sv",
  "rtl/rupa_power_compress.sv",
  "rtl/rupa_power_entries.sv",
  "rtl/rupa_power_square.sv",
  "rtl/rupa_sig.sv",
  "rtl/rupa_sig_acs.sv",
  "rtl/rupa_sig_check.sv",
  "rtl/rupa_sig_deinterleave.sv",
  "rtl/rupa_sig_demap.sv",
  "rtl/rupa_sig_traceback.sv",
  "rtl/rupa_sig_viterbi.sv",
  "rtl/rupa_sram_256x128.sv",
  "rtl/rupa_sram_256x256.sv",
  "rtl/rupa_sram_256x32.sv",
  "rtl/rupa_sram_256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rupa_tb",
  "files": [
   "tb/rupa_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=he_tb",
   "+test=he_mu",
   "+test=eht_tb",
   "+test=eht_mu",
   "+test=reject",
   "+test=live_backpressure",
   "+test=saturation",
   "+test=table_write",
   "+test=grid_conflict",
   "+test=reset",
   "+test=record_queue"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/block.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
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
