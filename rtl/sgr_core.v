// Correlator core
module sgr_core (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       fe_clk,
    input  wire       fe_rst_n,
    input  wire [1:0] fe_i,
    input  wire [1:0] fe_q,

    input  wire       hl_rx_clk,
    input  wire       hl_rst_n,
    input  wire       hl_rx_valid,
    input  wire [3:0] hl_rx_data,
    output wire       hl_tx_clk,
    output wire       hl_tx_valid,
    output wire [3:0] hl_tx_data,
    output wire       hl_irq,

    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    wire         clk_hl;
    wire         clk_fe;
    wire         core_rst_n;
    wire         hl_domain_rst_n;
    wire         fe_domain_rst_n;
    wire         link_clear_n;
    wire         fe_clear_n;
    wire         hl_entry_rst_n;

    wire [63:0]  fe_word;
    wire         fe_toggle;

    wire         store_wr_en;
    wire [10:0]  store_wr_addr;
    wire [63:0]  store_wr_data;
    wire         store_rd_en;
    wire [10:0]  store_rd_addr;
    wire [63:0]  store_rd_data;

    wire         fold_period_rd_en;
    wire [8:0]   fold_period_rd_addr;
    wire         fold_period_wr_en;
    wire [8:0]   fold_period_wr_addr;
    wire [127:0] fold_period_wr_data;
    wire [3:0]   fft_period_rd_en;
    wire [35:0]  fft_period_rd_addr;
    wire [3:0]   fft_period_wr_en;
    wire [35:0]  fft_period_wr_addr;
    wire [127:0] fft_period_wr_data;
    wire [127:0] period_rd_data;

    wire         code_rd_en;
    wire         code_rd_buffer;
    wire [8:0]   code_rd_addr;
    wire [63:0]  code_rd_data;
    wire         load_wr_en;
    wire         load_wr_buffer;
    wire [8:0]   load_wr_addr;
    wire [63:0]  load_wr_data;

    wire         result_valid;
    wire [43:0]  result_index;
    wire [127:0] result_data;
    wire [43:0]  peak_phase;
    wire [127:0] peak_mag;

    wire         capture_start;
    wire         capture_abort;
    wire         capture_running;
    wire         store_valid;
    wire [11:0]  capture_words;
    wire         capture_done;
    wire         capture_failed;

    wire         rx_valid;
    wire [5:0]   rx_entry;
    wire         tx_write;
    wire [4:0]   tx_entry;
    wire         tx_full;

    wire         hypothesis_push;
    wire [7:0]   hypothesis_tag;
    wire         hypothesis_buffer;
    wire [31:0]  hypothesis_freq;
    wire [21:0]  hypothesis_scale;
    wire         hypothesis_running;
    wire         hypothesis_waiting;
    wire [1:0]   buffer_in_use;
    wire         fold_start;
    wire [31:0]  fold_freq;
    wire         fold_done;
    wire         fft_start;
    wire [21:0]  fft_scale;
    wire         fft_buffer;
    wire         fft_done;
    wire [15:0]  fft_sat_count;
    wire         merge_start;
    wire         merge_done;
    wire         result_held;
    wire [7:0]   result_tag;
    wire [3:0]   result_status;
    wire [15:0]  result_sat_count;
    wire         result_release;

    wire         bist_request;
    wire         mbist_start;
    wire         mbist_done;
    wire         bist_running;
    wire         bist_done;
    wire [9:0]   bist_fail;
    wire         bist_ended;
    wire         bist_en;
    wire         bist_sample_men;
    wire         bist_code_men;
    wire         bist_period_a_men;
    wire         bist_period_b_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [8:0]   bist_addr;
    wire         bist_data;
    wire [255:0] bist_sample_dout;
    wire [127:0] bist_code_dout;
    wire [127:0] bist_period_a_dout;
    wire [127:0] bist_period_b_dout;

    // Select the clocks
    sgr_clock_mux u_hl_clock_mux (
        .clk_func    (hl_rx_clk),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (clk_hl)
    );

    sgr_clock_mux u_fe_clock_mux (
        .clk_func    (fe_clk),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (clk_fe)
    );

    assign hl_tx_clk = clk_hl;

    // Synchronise the resets
    sgr_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    sgr_reset_sync u_hl_reset_sync (
        .clk       (clk_hl),
        .rst_n     (rst_n & hl_rst_n),
        .test_mode (test_mode),
        .rst_n_out (hl_domain_rst_n)
    );

    sgr_reset_sync u_fe_reset_sync (
        .clk       (clk_fe),
        .rst_n     (rst_n & fe_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fe_domain_rst_n)
    );

    // Reset the link's receive entries only with rst_n, so that an entry that the core may still read keeps its data
    // while hl_rst_n clears the pointers
    sgr_reset_sync u_hl_entry_reset_sync (
        .clk       (clk_hl),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (hl_entry_rst_n)
    );

    // Bring the link and front-end resets to the core as clears that change only at a clk edge
    sgr_clear_sync u_link_clear_sync (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .clear_n     (rst_n & hl_rst_n),
        .test_mode   (test_mode),
        .clear_n_out (link_clear_n)
    );

    sgr_clear_sync u_fe_clear_sync (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .clear_n     (rst_n & fe_rst_n),
        .test_mode   (test_mode),
        .clear_n_out (fe_clear_n)
    );

    // Leave the scan chains to the flow
    assign scan_out = 4'b0000;

    // Capture samples
    sgr_capture_fe u_capture_fe (
        .clk         (clk_fe),
        .rst_n       (fe_domain_rst_n),
        .scan_en     (scan_en),
        .fe_i        (fe_i),
        .fe_q        (fe_q),
        .word        (fe_word),
        .word_toggle (fe_toggle)
    );

    sgr_capture u_capture (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .fe_clear_n  (fe_clear_n),
        .scan_en     (scan_en),
        .fe_word     (fe_word),
        .fe_toggle   (fe_toggle),
        .start       (capture_start),
        .abort       (capture_abort),
        .invalidate  (mbist_start),
        .wr_en       (store_wr_en),
        .wr_addr     (store_wr_addr),
        .wr_data     (store_wr_data),
        .running     (capture_running),
        .store_valid (store_valid),
        .word_count  (capture_words),
        .done        (capture_done),
        .failed      (capture_failed)
    );

    // Search the store
    sgr_sample_store u_sample_store (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (store_wr_en),
        .wr_addr   (store_wr_addr),
        .wr_data   (store_wr_data),
        .rd_en     (store_rd_en),
        .rd_addr   (store_rd_addr),
        .rd_data   (store_rd_data),
        .bist_en   (bist_en),
        .bist_men  (bist_sample_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_dout (bist_sample_dout)
    );

    sgr_fold u_fold (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .start          (fold_start),
        .freq           (fold_freq),
        .done           (fold_done),
        .store_rd_en    (store_rd_en),
        .store_rd_addr  (store_rd_addr),
        .store_rd_data  (store_rd_data),
        .period_rd_en   (fold_period_rd_en),
        .period_rd_addr (fold_period_rd_addr),
        .period_rd_data (period_rd_data),
        .period_wr_en   (fold_period_wr_en),
        .period_wr_addr (fold_period_wr_addr),
        .period_wr_data (fold_period_wr_data)
    );

    sgr_period_buffer u_period_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .fold_rd_en   (fold_period_rd_en),
        .fold_rd_addr (fold_period_rd_addr),
        .fold_wr_en   (fold_period_wr_en),
        .fold_wr_addr (fold_period_wr_addr),
        .fold_wr_data (fold_period_wr_data),
        .fft_rd_en    (fft_period_rd_en),
        .fft_rd_addr  (fft_period_rd_addr),
        .fft_wr_en    (fft_period_wr_en),
        .fft_wr_addr  (fft_period_wr_addr),
        .fft_wr_data  (fft_period_wr_data),
        .rd_data      (period_rd_data),
        .bist_en      (bist_en),
        .bist_a_men   (bist_period_a_men),
        .bist_a_wen   (bist_wen),
        .bist_a_ren   (bist_ren),
        .bist_b_men   (bist_period_b_men),
        .bist_b_wen   (bist_wen),
        .bist_b_ren   (bist_ren),
        .bist_addr    (bist_addr),
        .bist_din     ({32{bist_data}}),
        .bist_a_dout  (bist_period_a_dout),
        .bist_b_dout  (bist_period_b_dout)
    );

    sgr_fft #(
        .BUTTERFLIES (2)
    ) u_fft (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .start          (fft_start),
        .scale          (fft_scale),
        .buffer         (fft_buffer),
        .done           (fft_done),
        .sat_count      (fft_sat_count),
        .period_rd_en   (fft_period_rd_en),
        .period_rd_addr (fft_period_rd_addr),
        .period_rd_data (period_rd_data),
        .period_wr_en   (fft_period_wr_en),
        .period_wr_addr (fft_period_wr_addr),
        .period_wr_data (fft_period_wr_data),
        .code_rd_en     (code_rd_en),
        .code_rd_buffer (code_rd_buffer),
        .code_rd_addr   (code_rd_addr),
        .code_rd_data   (code_rd_data),
        .result_valid   (result_valid),
        .result_index   (result_index),
        .result_data    (result_data)
    );

    sgr_code_store u_code_store (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_en     (load_wr_en),
        .wr_buffer (load_wr_buffer),
        .wr_addr   (load_wr_addr),
        .wr_data   (load_wr_data),
        .rd_en     (code_rd_en),
        .rd_buffer (code_rd_buffer),
        .rd_addr   (code_rd_addr),
        .rd_data   (code_rd_data),
        .bist_en   (bist_en),
        .bist_men  (bist_code_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_dout (bist_code_dout)
    );

    sgr_peak u_peak (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .clear       (fft_start),
        .in_valid    (result_valid),
        .in_index    (result_index),
        .in_data     (result_data),
        .merge_start (merge_start),
        .merge_done  (merge_done),
        .peak_phase  (peak_phase),
        .peak_mag    (peak_mag)
    );

    // Serve the host link
    sgr_link_phy u_link_phy (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .link_clear_n (link_clear_n),
        .hl_clk       (clk_hl),
        .hl_rst_n     (hl_domain_rst_n),
        .hl_entry_rst_n (hl_entry_rst_n),
        .scan_en      (scan_en),
        .hl_rx_valid  (hl_rx_valid),
        .hl_rx_data   (hl_rx_data),
        .hl_tx_valid  (hl_tx_valid),
        .hl_tx_data   (hl_tx_data),
        .rx_valid     (rx_valid),
        .rx_entry     (rx_entry),
        .tx_write     (tx_write),
        .tx_entry     (tx_entry),
        .tx_full      (tx_full)
    );

    sgr_packet u_packet (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .link_clear_n       (link_clear_n),
        .fe_clear_n         (fe_clear_n),
        .scan_en            (scan_en),
        .rx_valid           (rx_valid),
        .rx_entry           (rx_entry),
        .tx_write           (tx_write),
        .tx_entry           (tx_entry),
        .tx_full            (tx_full),
        .load_wr_en         (load_wr_en),
        .load_wr_buffer     (load_wr_buffer),
        .load_wr_addr       (load_wr_addr),
        .load_wr_data       (load_wr_data),
        .capture_start      (capture_start),
        .capture_abort      (capture_abort),
        .capture_running    (capture_running),
        .store_valid        (store_valid),
        .capture_words      (capture_words),
        .capture_done       (capture_done),
        .capture_failed     (capture_failed),
        .hypothesis_push    (hypothesis_push),
        .hypothesis_tag     (hypothesis_tag),
        .hypothesis_buffer  (hypothesis_buffer),
        .hypothesis_freq    (hypothesis_freq),
        .hypothesis_scale   (hypothesis_scale),
        .hypothesis_running (hypothesis_running),
        .hypothesis_waiting (hypothesis_waiting),
        .buffer_in_use      (buffer_in_use),
        .result_held        (result_held),
        .result_tag         (result_tag),
        .result_status      (result_status),
        .result_sat_count   (result_sat_count),
        .peak_phase         (peak_phase),
        .peak_mag           (peak_mag),
        .result_release     (result_release),
        .bist_request       (bist_request),
        .bist_running       (bist_running),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_ended         (bist_ended),
        .hl_irq             (hl_irq)
    );

    // Sequence the work
    sgr_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .push           (hypothesis_push),
        .push_tag       (hypothesis_tag),
        .push_buffer    (hypothesis_buffer),
        .push_freq      (hypothesis_freq),
        .push_scale     (hypothesis_scale),
        .running        (hypothesis_running),
        .waiting        (hypothesis_waiting),
        .buffer_in_use  (buffer_in_use),
        .capture_running (capture_running),
        .store_valid    (store_valid),
        .fold_start     (fold_start),
        .fold_freq      (fold_freq),
        .fold_done      (fold_done),
        .fft_start      (fft_start),
        .fft_scale      (fft_scale),
        .fft_buffer     (fft_buffer),
        .fft_done       (fft_done),
        .fft_sat_count  (fft_sat_count),
        .merge_start    (merge_start),
        .merge_done     (merge_done),
        .held           (result_held),
        .held_tag       (result_tag),
        .held_status    (result_status),
        .held_sat_count (result_sat_count),
        .result_release (result_release),
        .bist_request   (bist_request),
        .mbist_start    (mbist_start),
        .mbist_done     (mbist_done),
        .bist_running   (bist_running),
        .bist_done      (bist_done)
    );

    sgr_mbist u_mbist (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .start         (mbist_start),
        .done          (mbist_done),
        .fail          (bist_fail),
        .ended         (bist_ended),
        .bist_en       (bist_en),
        .sample_men    (bist_sample_men),
        .code_men      (bist_code_men),
        .period_a_men  (bist_period_a_men),
        .period_b_men  (bist_period_b_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .sample_dout   (bist_sample_dout),
        .code_dout     (bist_code_dout),
        .period_a_dout (bist_period_a_dout),
        .period_b_dout (bist_period_b_dout)
    );

endmodule
