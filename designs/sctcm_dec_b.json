{
  "top": "sctcm_dec",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/dec_seq.sv",
    "rtl/event_cdc.sv",
    "rtl/icg.sv",
    "rtl/ilv_steer.sv",
    "rtl/out_packer.sv",
    "rtl/rst_sync.sv",
    "rtl/sctcm_dec.sv",
    "rtl/siso_acs.sv",
    "rtl/siso_bm.sv",
    "rtl/siso_margin.sv",
    "rtl/siso_worker.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_sp_256x48.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sym_banks.sv",
    "rtl/sym_writer.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "defines": [
    "SCTCM_REV_B"
  ],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 8.8,
      "target_ns": 8.8
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sctcm_dec_tb",
    "files": [
      "tb/sctcm_dec_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SCTCM_REV_B"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=repeat",
      "+test=output_reset",
      "+test=flow +seed=1",
      "+test=sof",
      "+test=registers",
      "+test=reset_config +seed=1",
      "+test=reset_count +seed=1",
      "+test=config_tear",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sctcm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
