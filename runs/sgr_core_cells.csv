unit,cells
sgr_fft,13114
sgr_capture,190
sgr_capture_fe,138
sgr_clock_mux,2
sgr_code_store,369
sgr_fold,3415
sgr_link_phy,407
sgr_mbist,624
sgr_packet,1398
sgr_peak,12327
sgr_period_buffer,500
sgr_reset_sync,15
sgr_sample_store,418
sgr_sequencer,235
sgr_core,2
total,33154
