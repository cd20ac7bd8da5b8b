rtl/pbuf_pkg.sv
rtl/lib/pbuf_clock_gate.sv
tb/unit/slice_icg_model.sv
rtl/top/pbuf_alloc.sv
rtl/top/pbuf_split_queue.sv
rtl/top/pbuf_splitter.sv
tb/unit/splitter_tb.sv
