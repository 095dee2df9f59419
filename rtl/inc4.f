rtl/inc_sync.sv
rtl/inc_reset_sync.sv
rtl/inc_clock_gate.sv
rtl/inc_sram_256x128.sv
rtl/inc_sram_256x64.sv
rtl/inc_axis_skid.sv
rtl/inc_capture.sv
rtl/inc_symbol_store.sv
rtl/inc_obs_table.sv
rtl/inc_twiddle.sv
rtl/inc_butterfly.sv
rtl/inc_transform.sv
rtl/inc_peak_group.sv
rtl/inc_peak_list.sv
rtl/inc_peak.sv
rtl/inc_fit_multiplier.sv
rtl/inc_fit_divider.sv
rtl/inc_fit_solver.sv
rtl/inc_fit.sv
rtl/inc_sequencer_scatter.sv
rtl/inc_sequencer.sv
rtl/inc_output.sv
rtl/inc_regs.sv
rtl/inc_cdc.sv
rtl/inc.sv
rtl/inc4.sv
