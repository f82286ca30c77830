rtl/dbf_pkg.sv
rtl/dbf_carry_save_adder.sv
rtl/dbf_booth_multiplier.sv
rtl/dbf_section_sum.sv
rtl/dbf_section.sv
rtl/dbf_recursion.sv
rtl/dbf_clock_gate.sv
rtl/dbf_stage_coefficient.sv
rtl/dbf_allpass.sv
rtl/dbf_config.sv
rtl/dbf_tile.sv
rtl/dbf_sync2.sv
rtl/dbf_reset_sync.sv
rtl/dbf_revision.sv
rtl/dbf_apb_regs.sv
rtl/dbf_bridge_core.sv
rtl/dbf_config_bus.sv
rtl/dbf_core_regs.sv
rtl/dbf_control.sv
rtl/dbf_ingress.sv
rtl/dbf_sram_64x64.sv
rtl/dbf_window_select.sv
rtl/dbf_delay_line.sv
rtl/dbf_prefix_adder.sv
rtl/dbf_combiner.sv
rtl/dbf_top.sv
models/fakeregfile_64x64.sv
tb/dbf_reset_x_tb.sv
