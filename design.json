{
  "top": "pbuf",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/lib/pbuf_clock_gate.sv",
    "rtl/lib/pbuf_reset_sync.sv",
    "rtl/lib/pbuf_sram_128x64.sv",
    "rtl/lib/pbuf_sram_256x128.sv",
    "rtl/lib/pbuf_sram_64x256.sv",
    "rtl/lib/pbuf_sync.sv",
    "rtl/slice/pbuf_slice.sv",
    "rtl/slice/pbuf_slice_cluster_rx.sv",
    "rtl/slice/pbuf_slice_cluster_tx.sv",
    "rtl/slice/pbuf_slice_free_list.sv",
    "rtl/slice/pbuf_slice_mbist.sv",
    "rtl/slice/pbuf_slice_ring.sv",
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
    "rtl/pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "tb/pbuf_ref_pkg.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle,mixed,drops,resets +seed=1",
      "+test=oneslice,tap,reserve_floor",
      "+test=mbist",
      "+test=mbist_traffic,first_chunk",
      "+test=stalls +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=apb_reset,reset_handshake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pbuf_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64",
    "pbuf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbuf/config.mk",
    "sdc": [
      "constraints/pbuf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
