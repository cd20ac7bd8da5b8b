rtl/pbuf_pkg.sv
rtl/lib/pbuf_clock_gate.sv
tb/unit/slice_icg_model.sv
rtl/top/pbuf_return_arbiter.sv
rtl/top/pbuf_return_free_queue.sv
rtl/top/pbuf_rejoin_shift.sv
rtl/top/pbuf_egress.sv
tb/unit/egress_tb.sv
