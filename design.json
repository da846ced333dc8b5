{
 "top": "cxl_link",
 "files": [
  "rtl/crc_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/retry_ram.sv",
  "rtl/retry_buffer.sv",
  "rtl/tx_staging.sv",
  "rtl/tx_packer.sv",
  "rtl/crc_gen.sv",
  "rtl/tx_egress.sv",
  "rtl/rx_ingress.sv",
  "rtl/crc_check.sv",
  "rtl/rx_unpacker.sv",
  "rtl/replay_ctrl.sv",
  "rtl/link_credit.sv",
  "rtl/reg_block.sv",
  "rtl/cxl_link.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888889,
   "target_ns": 0.888889
  },
  {
   "port": "reg_clk",
   "period_ns": 1.777778,
   "target_ns": 1.777778
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cxl_link_tb",
  "files": [
   "tb/fakeram_256x128.sv",
   "tb/cells_asap7.sv",
   "tb/link_bench_pkg.sv",
   "tb/rx_predictor.sv",
   "tb/far_side.sv",
   "tb/tl_agent.sv",
   "tb/axi_master.sv",
   "tb/cxl_link_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/crc_vectors.hex",
   "tests/cases/refresh_vectors.hex"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=crc_errors +seed=1",
   "+test=replay",
   "+test=full_replay",
   "+test=link_reset",
   "+test=rx_full",
   "+test=backpressure",
   "+test=credits",
   "+test=reset_edges",
   "+test=random +seed=3",
   "+test=zero_line"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/link.py",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/cxl_link_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": true
  }
 ]
}
