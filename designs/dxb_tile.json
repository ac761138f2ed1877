{
  "top": "dxb_tile",
  "files": [
    "rtl/dxb_clock_gate.v",
    "rtl/dxb_gated_register.v",
    "rtl/dxb_agen.v",
    "rtl/dxb_fq.v",
    "rtl/dxb_ring.v",
    "rtl/dxb_wbuf.v",
    "rtl/dxb_rob.v",
    "rtl/dxb_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dxb_tb",
    "files": [
      "rtl/dxb_clock_mux.v",
      "rtl/dxb_sync.v",
      "rtl/dxb_xbar_arb.v",
      "rtl/dxb_xbar_inbuf.v",
      "rtl/dxb_xbar_relay.v",
      "rtl/dxb_xbar_half.v",
      "rtl/dxb_xbar_port.v",
      "rtl/dxb_xbar_fwd.v",
      "rtl/dxb_xbar_rsp.v",
      "rtl/dxb_apb.v",
      "rtl/dxb_regs.v",
      "rtl/dxb_top.v",
      "tb/dxb_tb_pkg.sv",
      "tb/dxb_tb_if.sv",
      "tb/dxb_tb_bench_pkg.sv",
      "tb/dxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=smoke",
      "+test=random +seed=1",
      "+test=throughput",
      "+test=virus",
      "+test=limits",
      "+test=reuse",
      "+test=resets +seed=1",
      "+test=apb",
      "+test=ring",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dxb_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dxb_tile/func.sdc"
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
