unit,cells
sgr_fft,13087
sgr_capture,188
sgr_capture_fe,138
sgr_clear_sync,6
sgr_clock_mux,2
sgr_code_store,369
sgr_fold,3415
sgr_link_phy,407
sgr_mbist,624
sgr_packet,1612
sgr_peak,12307
sgr_period_buffer,500
sgr_reset_sync,12
sgr_sample_store,418
sgr_sequencer,235
sgr_core,2
total,33322
