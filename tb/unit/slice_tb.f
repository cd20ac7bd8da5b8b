../../tb/models/sram_fault_pkg.sv
../../tb/models/fakeram7_64x256.sv
../../tb/models/fakeram_256x128.sv
../../tb/models/fakeram7_128x64.sv
slice_icg_model.sv
../../rtl/pbuf_pkg.sv
../../rtl/lib/pbuf_clock_gate.sv
../../rtl/lib/pbuf_sram_64x256.sv
../../rtl/lib/pbuf_sram_256x128.sv
../../rtl/lib/pbuf_sram_128x64.sv
../../rtl/slice/pbuf_slice_free_list.sv
../../rtl/slice/pbuf_slice_ring.sv
../../rtl/slice/pbuf_slice_cluster_tx.sv
../../rtl/slice/pbuf_slice_cluster_rx.sv
../../rtl/slice/pbuf_slice_mbist.sv
../../rtl/slice/pbuf_slice.sv
slice_tb.sv
