{
  "top": "vrc_pipe",
  "files": [
    "rtl/vrc_pkg.sv",
    "rtl/vrc_reset_sync.sv",
    "rtl/vrc_clock_gate.sv",
    "rtl/vrc_sram_2p.sv",
    "rtl/vrc_sram_1p.sv",
    "rtl/vrc_interp.sv",
    "rtl/vrc_gradient.sv",
    "rtl/vrc_classify.sv",
    "rtl/vrc_shade.sv",
    "rtl/vrc_composite.sv",
    "rtl/vrc_bist.sv",
    "rtl/vrc_back.sv",
    "rtl/vrc_pipe_reset_check.sv",
    "rtl/vrc_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vrc_core_tb",
    "files": [
      "rtl/vrc_sync.sv",
      "rtl/vrc_vox_dist.sv",
      "rtl/vrc_ring.sv",
      "rtl/vrc_pix_collect.sv",
      "rtl/vrc_metal_rev.sv",
      "rtl/vrc_cfg_port.sv",
      "rtl/vrc_frame_regs.sv",
      "rtl/vrc_table_return.sv",
      "rtl/vrc_seq.sv",
      "rtl/vrc_core.sv",
      "tb/vrc_tb_pkg.sv",
      "tb/vrc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=virus",
      "+test=frame",
      "+test=edges",
      "+test=flush",
      "+test=regs",
      "+test=stream +seed=1",
      "+test=skip",
      "+test=reset_main +seed=1",
      "+test=reset_cfg",
      "+test=reset_both +seed=1",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vrc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vrc_pipe/config.mk",
    "sdc": [
      "constraints/vrc_pipe.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
