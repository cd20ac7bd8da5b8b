rtl/lib/pbuf_sync.sv
rtl/lib/pbuf_clock_gate.sv
tb/unit/slice_icg_model.sv
rtl/lib/pbuf_reset_sync.sv
rtl/top/pbuf_reset_ctrl.sv
rtl/top/pbuf_apb_bridge.sv
rtl/top/pbuf_regs.sv
rtl/top/pbuf_tap.sv
rtl/top/pbuf_mbist_ctrl.sv
tb/unit/pbuf_sync_model_pkg.sv
tb/unit/pbuf_sync_model.sv
tb/unit/ctrl_tb.sv
