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
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pbuf_slice/config.mk", "sdc": ["constraints/pbuf_slice.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
