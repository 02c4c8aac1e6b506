rtl/igu_pkg.sv
rtl/igu_clk_gate.sv
rtl/igu_sync.sv
rtl/igu_rst_sync.sv
rtl/igu_sram_128x64.sv
rtl/igu_mbist_collar.sv
rtl/igu_slice_ctrl.sv
rtl/igu_idx_fetch.sv
rtl/igu_idx_queue.sv
rtl/igu_addr_gen.sv
rtl/igu_issue_window.sv
rtl/igu_reorder.sv
rtl/igu_slice.sv
rtl/igu_clk_mux.sv
rtl/igu_clk_div.sv
rtl/igu_csr.sv
rtl/igu_tap.sv
rtl/igu_mbist_ctrl.sv
rtl/igu_idx_arb.sv
rtl/igu_bank_alloc.sv
rtl/igu_req_xbar.sv
rtl/igu_rsp_xbar.sv
rtl/igu_top.sv
macros/fakeregfile_128x64.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tb/igu_tb_pkg.sv
tb/igu_axil_master.sv
tb/igu_idx_slave.sv
tb/igu_bank_slaves.sv
tb/igu_elem_sinks.sv
tb/igu_tap_driver.sv
tb/igu_tb.sv
