rtl/mif_pkg.sv
rtl/addr_mapper.sv
rtl/adrastea_mif.sv
rtl/axi_regs.sv
rtl/cfg_cdc.sv
rtl/client_arb.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/cmd_cdc.sv
rtl/cmd_queue.sv
rtl/cpl_cdc.sv
rtl/mc_port.sv
rtl/me_port.sv
rtl/mif_clocks.sv
rtl/mif_resets.sv
rtl/reset_sync.sv
rtl/rrb_ctrl.sv
rtl/rw_port.sv
rtl/scheduler.sv
rtl/sdram_ctrl.sv
rtl/sram_1p_256x64.sv
rtl/sram_2p_512x32.sv
rtl/sw_aligner.sv
rtl/sw_fill.sv
rtl/sw_store.sv
rtl/sync_2ff.sv
rtl/wb_ctrl.sv
