// Testbench files, from the project root, in compile order
models/cells/ICGx1_ASAP7_75t_R.sv
models/macros/fakeram7_64x28.sv
models/macros/fakeregfile_128x64.sv
models/macros/fakeregfile_64x64.sv
rtl/fbcd_clock_gate.sv
rtl/fbcd_sync.sv
rtl/fbcd_reset_sync.sv
rtl/fbcd_fifo.sv
rtl/fbcd_tag_ram.sv
rtl/fbcd_rf64.sv
rtl/fbcd_rf128.sv
rtl/fbcd_req.sv
rtl/fbcd_cfg.sv
rtl/fbcd_hdr.sv
rtl/fbcd_stage.sv
rtl/fbcd_fetch.sv
rtl/fbcd_axi.sv
rtl/fbcd_dispatch.sv
rtl/fbcd_lane_unpack.sv
rtl/fbcd_lane_channel.sv
rtl/fbcd_lane_recon.sv
rtl/fbcd_lane.sv
rtl/fbcd_tbuf.sv
rtl/fbcd.sv
tb/fbcd_ref_pkg.sv
tb/fbcd_tb_pkg.sv
tb/fbcd_axi_memory.sv
tb/fbcd_axi_monitor.sv
tb/fbcd_tb.sv
