rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/macro_clock_gate.sv
rtl/sram_2p_128x64.sv
rtl/sram_2p_64x64.sv
rtl/sram_1p_256x64.sv
rtl/sig_hash.sv
rtl/exp_ingress.sv
rtl/pending_queue.sv
rtl/window_loader.sv
rtl/slot_pool.sv
rtl/rsp_ingress.sv
rtl/match_window.sv
rtl/window_refill.sv
rtl/payload_store.sv
rtl/record_compare.sv
rtl/reporter.sv
rtl/event_log.sv
rtl/reg_front.sv
rtl/reg_cdc.sv
rtl/csr.sv
rtl/mbist_ctrl.sv
rtl/dunker_rm.sv
tb/macros/sram_fault.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
tb/macros/fakeram_256x64.sv
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tb/dunker_rm_tb.sv
