{
  "top": "vence_prd",
  "files": [
    "rtl/prd_sync.sv",
    "rtl/prd_reset_sync.sv",
    "rtl/prd_clock_gate.sv",
    "rtl/prd_sram_bank.sv",
    "rtl/prd_ft_stage.sv",
    "rtl/prd_reg_port.sv",
    "rtl/prd_control.sv",
    "rtl/prd_ingress.sv",
    "rtl/prd_buffer.sv",
    "rtl/prd_sequencer.sv",
    "rtl/prd_shuffle.sv",
    "rtl/prd_diff_mult.sv",
    "rtl/prd_root_phase.sv",
    "rtl/prd_rotator.sv",
    "rtl/prd_adder_tree.sv",
    "rtl/prd_correlator.sv",
    "rtl/prd_select.sv",
    "rtl/prd_cordic_vector.sv",
    "rtl/prd_cordic_rotate.sv",
    "rtl/prd_refine.sv",
    "rtl/prd_report_queue.sv",
    "rtl/vence_prd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cfg_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vence_prd_tb",
    "files": [
      "tb/vence_prd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=beams",
      "+test=overrun",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_dsp",
      "+test=reset_cfg",
      "+test=held_report",
      "+test=beam_enable",
      "+test=enable_capture",
      "+test=enable_race",
      "+test=enable_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
