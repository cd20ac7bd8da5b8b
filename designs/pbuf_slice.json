{
  "top": "pbuf_slice",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/lib/pbuf_clock_gate.sv",
    "rtl/lib/pbuf_sram_128x64.sv",
    "rtl/lib/pbuf_sram_256x128.sv",
    "rtl/lib/pbuf_sram_64x256.sv",
    "rtl/slice/pbuf_slice_cluster_rx.sv",
    "rtl/slice/pbuf_slice_cluster_tx.sv",
    "rtl/slice/pbuf_slice_free_list.sv",
    "rtl/slice/pbuf_slice_mbist.sv",
    "rtl/slice/pbuf_slice_ring.sv",
    "rtl/slice/pbuf_slice.sv"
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
    "top": "pbuf_tb",
    "files": [
      "rtl/lib/pbuf_reset_sync.sv",
      "rtl/lib/pbuf_sync.sv",
      "rtl/top/pbuf_alloc.sv",
      "rtl/top/pbuf_apb_bridge.sv",
      "rtl/top/pbuf_egress.sv",
      "rtl/top/pbuf_mbist_ctrl.sv",
      "rtl/top/pbuf_regs.sv",
      "rtl/top/pbuf_rejoin_shift.sv",
      "rtl/top/pbuf_reset_ctrl.sv",
      "rtl/top/pbuf_return_arbiter.sv",
      "rtl/top/pbuf_return_free_queue.sv",
      "rtl/top/pbuf_split_queue.sv",
      "rtl/top/pbuf_splitter.sv",
      "rtl/top/pbuf_tap.sv",
      "rtl/pbuf.sv",
      "tb/pbuf_ref_pkg.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mixed +seed=1",
      "+test=drops",
      "+test=oneslice",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=mbist",
      "+test=tap",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbuf_slice/config.mk",
    "sdc": [
      "constraints/pbuf_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
