{
  "top": "adrastea_mif",
  "files": [
    "rtl/mif_pkg.sv",
    "rtl/addr_mapper.sv",
    "rtl/adrastea_mif.sv",
    "rtl/axi_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/client_arb.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cmd_cdc.sv",
    "rtl/cmd_queue.sv",
    "rtl/cpl_cdc.sv",
    "rtl/mc_port.sv",
    "rtl/me_port.sv",
    "rtl/mif_clocks.sv",
    "rtl/mif_resets.sv",
    "rtl/reset_sync.sv",
    "rtl/rrb_ctrl.sv",
    "rtl/rw_port.sv",
    "rtl/scheduler.sv",
    "rtl/sdram_ctrl.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sw_aligner.sv",
    "rtl/sw_fill.sv",
    "rtl/sw_store.sv",
    "rtl/sync_2ff.sv",
    "rtl/wb_ctrl.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "mem_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adrastea_mif_tb",
    "files": [
      "tb/mif_ref_pkg.sv",
      "tb/sdram_model.sv",
      "tb/adrastea_mif_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure,write_stream +seed=1",
      "+test=order,same_burst,write_wrap,cfg_reset_apply_edge +seed=1 +period_ns=8.695",
      "+test=me_edges,response_queue +seed=1",
      "+test=apply,apply_binding,apply_mem_reset +seed=1",
      "+test=core_reset,apply_stream +seed=1",
      "+test=mem_reset,mc_ring_reset +seed=1",
      "+test=cfg_reset,buffer_full,busy_clear,cfg_reset_apply,cfg_reset_apply_edge +seed=1",
      "+test=reset_sweep,dropped +seed=1",
      "+test=hold_overlap +seed=1",
      "+test=starvation,miss_behind_hits,refresh_timing,refresh_apply,activate_trc +seed=1",
      "+test=axi,scan_clock,power_up +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mem_cycles_per_burst",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
