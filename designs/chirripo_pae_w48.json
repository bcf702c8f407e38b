{
  "top": "chirripo_pae",
  "files": [
    "rtl/pae_clock_gate.sv",
    "rtl/w48/pae_sram_256x48.sv",
    "rtl/pae_rotator.sv",
    "rtl/pae_capture.sv",
    "rtl/w48/pae_channel.sv",
    "rtl/pae_quad.sv",
    "rtl/pae_nco_table.sv",
    "rtl/pae_nco.sv",
    "rtl/pae_demod.sv",
    "rtl/pae_multiply_16x16.sv",
    "rtl/pae_normalize.sv",
    "rtl/pae_cordic_vector.sv",
    "rtl/pae_phase_estimate.sv",
    "rtl/pae_pass_sequencer.sv",
    "rtl/pae_read_chain.sv",
    "rtl/w48/pae_ref_capture.sv",
    "rtl/pae_meas_engine.sv",
    "rtl/pae_reset_pipe.sv",
    "rtl/pae_reset_sequence.sv",
    "rtl/pae_sample_port.sv",
    "rtl/pae_cmd_decoder.sv",
    "rtl/pae_regfile.sv",
    "rtl/pae_status.sv",
    "rtl/pae_coef_gen.sv",
    "rtl/pae_track_loop.sv",
    "rtl/pae_coef_staging.sv",
    "rtl/chirripo_pae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chirripo_pae_tb",
    "files": [
      "tb/pae_tb_math.sv",
      "tb/chirripo_pae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=settle255",
      "+test=align",
      "+test=sense",
      "+test=floor",
      "+test=hyst",
      "+test=coef",
      "+test=reset",
      "+test=backpressure",
      "+test=latency",
      "+test=measure",
      "+test=lodelay"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pae_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "pae_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/w48/chirripo_pae/config.mk",
    "sdc": [
      "constraints/chirripo_pae_func.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
