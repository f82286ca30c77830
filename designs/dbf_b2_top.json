{
  "top": "dbf_b2_top",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_carry_save_adder.sv",
    "rtl/dbf_booth_multiplier.sv",
    "rtl/dbf_section_sum.sv",
    "rtl/dbf_section.sv",
    "rtl/dbf_recursion.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_stage_coefficient.sv",
    "rtl/dbf_allpass.sv",
    "rtl/dbf_config.sv",
    "rtl/dbf_tile.sv",
    "rtl/dbf_sync2.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_revision.sv",
    "rtl/dbf_apb_regs.sv",
    "rtl/dbf_bridge_core.sv",
    "rtl/dbf_config_bus.sv",
    "rtl/dbf_core_regs.sv",
    "rtl/dbf_control.sv",
    "rtl/dbf_ingress.sv",
    "rtl/dbf_sram_64x64.sv",
    "rtl/dbf_window_select.sv",
    "rtl/dbf_delay_line.sv",
    "rtl/dbf_prefix_adder.sv",
    "rtl/dbf_combiner.sv",
    "rtl/dbf_top.sv"
  ],
  "inc": [],
  "defines": {
    "DBF_TWO_BEAMS": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf_model_pkg.sv",
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=delays +seed=2",
      "+test=saturation,valid +seed=3",
      "+test=swap_update +seed=5",
      "+test=swap_phase,swap_a4 +seed=6",
      "+test=coefficients +seed=12",
      "+test=registers +seed=8",
      "+test=resets,strobe_resets,strobe_traffic +seed=9",
      "+test=reset_access +seed=10",
      "+test=reset_lengths +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=clip_beams,clip_near,clip_clear,clip_resets,clip_latency,clip_clear_cycle,clip_locked,strobe_flag,strobe_locked,strobe_clear_cycle +seed=13",
      "+test=steered +seed=23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dbf_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "dbf_b2_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbf_top/top.mk",
    "sdc": [
      "constraints/dbf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_beam_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
