rtl/pbuf_pkg.sv
rtl/top/pbuf_alloc.sv
rtl/top/pbuf_split_queue.sv
rtl/top/pbuf_splitter.sv
tb/unit/splitter_tb.sv
