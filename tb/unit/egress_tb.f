rtl/pbuf_pkg.sv
rtl/top/pbuf_return_arbiter.sv
rtl/top/pbuf_return_free_queue.sv
rtl/top/pbuf_rejoin_shift.sv
rtl/top/pbuf_egress.sv
tb/unit/egress_tb.sv
