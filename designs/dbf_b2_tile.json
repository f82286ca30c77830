{
  "top": "dbf_b2_tile",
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
    "rtl/dbf_tile.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbf_tb",
    "files": [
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
      "rtl/dbf_top.sv",
      "tb/dbf_model_pkg.sv",
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=delays +seed=2",
      "+test=saturation +seed=3",
      "+test=valid +seed=4",
      "+test=swap_update +seed=5",
      "+test=swap_phase,swap_a4 +seed=6",
      "+test=coefficients +seed=12",
      "+test=registers +seed=8",
      "+test=resets +seed=9",
      "+test=reset_access +seed=10",
      "+test=reset_lengths +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=steered +seed=23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dbf_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbf_tile/tile.mk",
    "sdc": [
      "constraints/dbf_tile.func.sdc"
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
