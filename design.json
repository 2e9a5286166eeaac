{
  "top": "zillah_chip",
  "files": [
    "rtl/zillah_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/test_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_reset.sv",
    "rtl/pci_cdc.sv",
    "rtl/mbist.sv",
    "rtl/cpu_pipeline.sv",
    "rtl/icache.sv",
    "rtl/dcache.sv",
    "rtl/xbar.sv",
    "rtl/cfg_regs.sv",
    "rtl/bufmgr.sv",
    "rtl/sdram_sched.sv",
    "rtl/sdram_io.sv",
    "rtl/pci_io.sv",
    "rtl/pci_target.sv",
    "rtl/pci_master.sv",
    "rtl/pci_arbiter.sv",
    "rtl/zillah_core.sv",
    "rtl/zillah_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pci_clk",
      "period_ns": 30.0,
      "target_ns": 30.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pci_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zillah_tb",
    "files": [
      "tb/pci_pkg.sv",
      "tb/rv32_asm.sv",
      "tb/ref_model.sv",
      "tb/pci_bus.sv",
      "tb/pci_master_bfm.sv",
      "tb/pci_target_bfm.sv",
      "tb/sdram_model.sv",
      "tb/zillah_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=program",
      "+test=snoop",
      "+test=boot_full",
      "+test=discard",
      "+test=reset_core",
      "+test=reset_pci",
      "+test=errors +then=perr",
      "+test=random +seed=1",
      "+test=models",
      "+test=read_stream"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zillah_chip.common.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
