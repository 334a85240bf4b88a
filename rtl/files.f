rtl/bonito_sync.v
rtl/bonito_reset_sync.v
rtl/bonito_clock_gate.v
rtl/bonito_sram_256x16.v
rtl/bonito_sram_512x32.v
rtl/bonito_sram_512x64.v
rtl/bonito_reg_front.v
rtl/bonito_reg_file.v
rtl/bonito_sequencer.v
rtl/bonito_code_store.v
rtl/bonito_broadcast.v
rtl/bonito_correlator.v
rtl/bonito_correlator_bank.v
rtl/bonito_psum_buffer.v
rtl/bonito_derotator.v
rtl/bonito_corner_turn.v
rtl/bonito_fft_stage.v
rtl/bonito_fft.v
rtl/bonito_map_output.v
rtl/bonito_back_end.v
rtl/bonito.v
