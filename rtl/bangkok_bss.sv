// Correlating best-source selector: four stations in, one combined stream out
module bangkok_bss #(
  parameter int LAGS = 36
) (
  // core clock and chip reset
  input  logic        core_clk,
  input  logic        rst_n,

  // station 0
  input  logic        src_clk0,
  input  logic [3:0]  src_soft0,
  input  logic        src_valid0,
  input  logic        src_lock0,

  // station 1
  input  logic        src_clk1,
  input  logic [3:0]  src_soft1,
  input  logic        src_valid1,
  input  logic        src_lock1,

  // station 2
  input  logic        src_clk2,
  input  logic [3:0]  src_soft2,
  input  logic        src_valid2,
  input  logic        src_lock2,

  // station 3
  input  logic        src_clk3,
  input  logic [3:0]  src_soft3,
  input  logic        src_valid3,
  input  logic        src_lock3,

  // combined stream to the frame synchronizer
  output logic        out_valid,
  output logic [3:0]  out_soft,
  output logic        out_hard,
  output logic [2:0]  out_src,

  // register ring
  input  logic        ring_clk,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // test
  input  logic        test_mode,
  input  logic        test_rst_n,
  input  logic        scan_en,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  // Clock gates open only while scan shifts, so that capture in test mode
  // observes their enables
  logic gate_test;

  assign gate_test = scan_en;

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  logic       core_rst_n;
  logic       ring_rst_n;
  logic [3:0] src_rst_n;
  logic [3:0] src_chip_rst_n;

  bss_reset_sync u_core_reset (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (core_rst_n)
  );

  bss_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (ring_rst_n)
  );

  bss_reset_sync u_src_reset0 (
    .clk        (src_clk0),
    .arst_n     (rst_n & src_lock0),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (src_rst_n[0])
  );

  bss_reset_sync u_src_reset1 (
    .clk        (src_clk1),
    .arst_n     (rst_n & src_lock1),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (src_rst_n[1])
  );

  bss_reset_sync u_src_reset2 (
    .clk        (src_clk2),
    .arst_n     (rst_n & src_lock2),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (src_rst_n[2])
  );

  bss_reset_sync u_src_reset3 (
    .clk        (src_clk3),
    .arst_n     (rst_n & src_lock3),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (src_rst_n[3])
  );

  // Block sums and their toggles are cleared by rst_n alone
  bss_reset_sync u_src_reset_sum0 (
    .clk        (src_clk0),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (src_chip_rst_n[0])
  );

  bss_reset_sync u_src_reset_sum1 (
    .clk        (src_clk1),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (src_chip_rst_n[1])
  );

  bss_reset_sync u_src_reset_sum2 (
    .clk        (src_clk2),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (src_chip_rst_n[2])
  );

  bss_reset_sync u_src_reset_sum3 (
    .clk        (src_clk3),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (src_chip_rst_n[3])
  );

  // ---------------------------------------------------------------------
  // Source ports, buffers, crossings and read arbiters
  // ---------------------------------------------------------------------

  logic [3:0]       write_en;
  logic [3:0][9:0]  write_addr;
  logic [3:0][31:0] write_data;
  logic [3:0][10:0] gray_word;
  logic [3:0][12:0] block_sum;
  logic [3:0]       block_toggle;

  logic [3:0]       lock_sync;
  logic [3:0][10:0] words;
  logic [3:0]       sum_valid;
  logic [3:0][12:0] sum;

  logic [3:0]       read_clock_enable;
  logic [3:0]       read_en;
  logic [3:0][9:0]  read_addr;
  logic [3:0][31:0] read_data;
  logic [3:0]       read_valid;
  logic [3:0]       read_busy;

  logic [3:0]       out_req;
  logic [3:0][9:0]  out_addr;
  logic [3:0]       corr_req;
  logic [3:0][9:0]  corr_addr;
  logic [3:0]       corr_grant;
  logic [3:0]       out_data_valid;
  logic [3:0]       corr_data_valid;
  logic [3:0]       rejoin_req;
  logic [3:0][9:0]  rejoin_addr;
  logic [3:0]       rejoin_grant;
  logic [3:0]       rejoin_data_valid;
  logic [3:0][31:0] word_data;

  // A stopped source's read side keeps its clock until its last read is in
  assign read_clock_enable = lock_sync | read_busy;

  // source 0
  bss_src_port u_src_port0 (
    .clk          (src_clk0),
    .rst_n        (src_rst_n[0]),
    .chip_rst_n   (src_chip_rst_n[0]),
    .soft_bit     (src_soft0),
    .valid        (src_valid0),
    .write_en     (write_en[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0]),
    .gray_word    (gray_word[0]),
    .block_sum    (block_sum[0]),
    .block_toggle (block_toggle[0])
  );

  bss_buffer u_buffer0 (
    .write_clk         (src_clk0),
    .write_en          (write_en[0]),
    .write_addr        (write_addr[0]),
    .write_data        (write_data[0]),
    .core_clk          (core_clk),
    .rst_n             (core_rst_n),
    .read_clock_enable (read_clock_enable[0]),
    .test_enable       (gate_test),
    .read_en           (read_en[0]),
    .read_addr         (read_addr[0]),
    .read_data         (read_data[0]),
    .read_valid        (read_valid[0])
  );

  bss_src_sync u_src_sync0 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .src_lock     (src_lock0),
    .gray_word    (gray_word[0]),
    .block_sum    (block_sum[0]),
    .block_toggle (block_toggle[0]),
    .lock_sync    (lock_sync[0]),
    .words        (words[0]),
    .sum_valid    (sum_valid[0]),
    .sum          (sum[0])
  );

  bss_read_arb u_read_arb0 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .out_req           (out_req[0]),
    .out_addr          (out_addr[0]),
    .corr_req          (corr_req[0]),
    .corr_addr         (corr_addr[0]),
    .corr_grant        (corr_grant[0]),
    .rejoin_req        (rejoin_req[0]),
    .rejoin_addr       (rejoin_addr[0]),
    .rejoin_grant      (rejoin_grant[0]),
    .read_en           (read_en[0]),
    .read_addr         (read_addr[0]),
    .read_data         (read_data[0]),
    .read_valid        (read_valid[0]),
    .out_data_valid    (out_data_valid[0]),
    .corr_data_valid   (corr_data_valid[0]),
    .rejoin_data_valid (rejoin_data_valid[0]),
    .data              (word_data[0]),
    .busy              (read_busy[0])
  );

  // source 1
  bss_src_port u_src_port1 (
    .clk          (src_clk1),
    .rst_n        (src_rst_n[1]),
    .chip_rst_n   (src_chip_rst_n[1]),
    .soft_bit     (src_soft1),
    .valid        (src_valid1),
    .write_en     (write_en[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1]),
    .gray_word    (gray_word[1]),
    .block_sum    (block_sum[1]),
    .block_toggle (block_toggle[1])
  );

  bss_buffer u_buffer1 (
    .write_clk         (src_clk1),
    .write_en          (write_en[1]),
    .write_addr        (write_addr[1]),
    .write_data        (write_data[1]),
    .core_clk          (core_clk),
    .rst_n             (core_rst_n),
    .read_clock_enable (read_clock_enable[1]),
    .test_enable       (gate_test),
    .read_en           (read_en[1]),
    .read_addr         (read_addr[1]),
    .read_data         (read_data[1]),
    .read_valid        (read_valid[1])
  );

  bss_src_sync u_src_sync1 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .src_lock     (src_lock1),
    .gray_word    (gray_word[1]),
    .block_sum    (block_sum[1]),
    .block_toggle (block_toggle[1]),
    .lock_sync    (lock_sync[1]),
    .words        (words[1]),
    .sum_valid    (sum_valid[1]),
    .sum          (sum[1])
  );

  bss_read_arb u_read_arb1 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .out_req           (out_req[1]),
    .out_addr          (out_addr[1]),
    .corr_req          (corr_req[1]),
    .corr_addr         (corr_addr[1]),
    .corr_grant        (corr_grant[1]),
    .rejoin_req        (rejoin_req[1]),
    .rejoin_addr       (rejoin_addr[1]),
    .rejoin_grant      (rejoin_grant[1]),
    .read_en           (read_en[1]),
    .read_addr         (read_addr[1]),
    .read_data         (read_data[1]),
    .read_valid        (read_valid[1]),
    .out_data_valid    (out_data_valid[1]),
    .corr_data_valid   (corr_data_valid[1]),
    .rejoin_data_valid (rejoin_data_valid[1]),
    .data              (word_data[1]),
    .busy              (read_busy[1])
  );

  // source 2
  bss_src_port u_src_port2 (
    .clk          (src_clk2),
    .rst_n        (src_rst_n[2]),
    .chip_rst_n   (src_chip_rst_n[2]),
    .soft_bit     (src_soft2),
    .valid        (src_valid2),
    .write_en     (write_en[2]),
    .write_addr   (write_addr[2]),
    .write_data   (write_data[2]),
    .gray_word    (gray_word[2]),
    .block_sum    (block_sum[2]),
    .block_toggle (block_toggle[2])
  );

  bss_buffer u_buffer2 (
    .write_clk         (src_clk2),
    .write_en          (write_en[2]),
    .write_addr        (write_addr[2]),
    .write_data        (write_data[2]),
    .core_clk          (core_clk),
    .rst_n             (core_rst_n),
    .read_clock_enable (read_clock_enable[2]),
    .test_enable       (gate_test),
    .read_en           (read_en[2]),
    .read_addr         (read_addr[2]),
    .read_data         (read_data[2]),
    .read_valid        (read_valid[2])
  );

  bss_src_sync u_src_sync2 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .src_lock     (src_lock2),
    .gray_word    (gray_word[2]),
    .block_sum    (block_sum[2]),
    .block_toggle (block_toggle[2]),
    .lock_sync    (lock_sync[2]),
    .words        (words[2]),
    .sum_valid    (sum_valid[2]),
    .sum          (sum[2])
  );

  bss_read_arb u_read_arb2 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .out_req           (out_req[2]),
    .out_addr          (out_addr[2]),
    .corr_req          (corr_req[2]),
    .corr_addr         (corr_addr[2]),
    .corr_grant        (corr_grant[2]),
    .rejoin_req        (rejoin_req[2]),
    .rejoin_addr       (rejoin_addr[2]),
    .rejoin_grant      (rejoin_grant[2]),
    .read_en           (read_en[2]),
    .read_addr         (read_addr[2]),
    .read_data         (read_data[2]),
    .read_valid        (read_valid[2]),
    .out_data_valid    (out_data_valid[2]),
    .corr_data_valid   (corr_data_valid[2]),
    .rejoin_data_valid (rejoin_data_valid[2]),
    .data              (word_data[2]),
    .busy              (read_busy[2])
  );

  // source 3
  bss_src_port u_src_port3 (
    .clk          (src_clk3),
    .rst_n        (src_rst_n[3]),
    .chip_rst_n   (src_chip_rst_n[3]),
    .soft_bit     (src_soft3),
    .valid        (src_valid3),
    .write_en     (write_en[3]),
    .write_addr   (write_addr[3]),
    .write_data   (write_data[3]),
    .gray_word    (gray_word[3]),
    .block_sum    (block_sum[3]),
    .block_toggle (block_toggle[3])
  );

  bss_buffer u_buffer3 (
    .write_clk         (src_clk3),
    .write_en          (write_en[3]),
    .write_addr        (write_addr[3]),
    .write_data        (write_data[3]),
    .core_clk          (core_clk),
    .rst_n             (core_rst_n),
    .read_clock_enable (read_clock_enable[3]),
    .test_enable       (gate_test),
    .read_en           (read_en[3]),
    .read_addr         (read_addr[3]),
    .read_data         (read_data[3]),
    .read_valid        (read_valid[3])
  );

  bss_src_sync u_src_sync3 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .src_lock     (src_lock3),
    .gray_word    (gray_word[3]),
    .block_sum    (block_sum[3]),
    .block_toggle (block_toggle[3]),
    .lock_sync    (lock_sync[3]),
    .words        (words[3]),
    .sum_valid    (sum_valid[3]),
    .sum          (sum[3])
  );

  bss_read_arb u_read_arb3 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .out_req           (out_req[3]),
    .out_addr          (out_addr[3]),
    .corr_req          (corr_req[3]),
    .corr_addr         (corr_addr[3]),
    .corr_grant        (corr_grant[3]),
    .rejoin_req        (rejoin_req[3]),
    .rejoin_addr       (rejoin_addr[3]),
    .rejoin_grant      (rejoin_grant[3]),
    .read_en           (read_en[3]),
    .read_addr         (read_addr[3]),
    .read_data         (read_data[3]),
    .read_valid        (read_valid[3]),
    .out_data_valid    (out_data_valid[3]),
    .corr_data_valid   (corr_data_valid[3]),
    .rejoin_data_valid (rejoin_data_valid[3]),
    .data              (word_data[3]),
    .busy              (read_busy[3])
  );

  // ---------------------------------------------------------------------
  // Quality
  // ---------------------------------------------------------------------

  logic [3:0]       restart;
  logic [3:0]       lookup_valid;
  logic [3:0][3:0]  lookup_block;
  logic [3:0][7:0]  quality;
  logic [3:0]       quality_present;
  logic [3:0][7:0]  latest;

  bss_quality u_quality (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (gate_test),
    .restart       (restart),
    .sum_valid     (sum_valid),
    .sum0          (sum[0]),
    .sum1          (sum[1]),
    .sum2          (sum[2]),
    .sum3          (sum[3]),
    .lookup_valid  (lookup_valid),
    .lookup_block0 (lookup_block[0]),
    .lookup_block1 (lookup_block[1]),
    .lookup_block2 (lookup_block[2]),
    .lookup_block3 (lookup_block[3]),
    .q0            (quality[0]),
    .q1            (quality[1]),
    .q2            (quality[2]),
    .q3            (quality[3]),
    .q_present     (quality_present),
    .latest0       (latest[0]),
    .latest1       (latest[1]),
    .latest2       (latest[2]),
    .latest3       (latest[3])
  );

  // ---------------------------------------------------------------------
  // Correlator
  // ---------------------------------------------------------------------

  logic [2:0]       lane_active;
  logic             corr_clear;
  logic             corr_step;
  logic [2:0]       corr_compare;
  logic             corr_ref_bit;
  logic [2:0]       corr_lane_bit;
  logic             corr_finish;
  logic             corr_done;
  logic [2:0][10:0] peak_count;
  logic [2:0][6:0]  peak_lag;

  bss_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (gate_test),
    .lane_active (lane_active),
    .clear       (corr_clear),
    .step        (corr_step),
    .compare     (corr_compare),
    .ref_bit     (corr_ref_bit),
    .lane_bit    (corr_lane_bit),
    .finish      (corr_finish),
    .done        (corr_done),
    .peak_count0 (peak_count[0]),
    .peak_count1 (peak_count[1]),
    .peak_count2 (peak_count[2]),
    .peak_lag0   (peak_lag[0]),
    .peak_lag1   (peak_lag[1]),
    .peak_lag2   (peak_lag[2])
  );

  // ---------------------------------------------------------------------
  // Search, rejoin count, tracker and combiner
  // ---------------------------------------------------------------------

  logic             mode;
  logic             count_on;
  logic [7:0]       hyst;
  logic [10:0]      threshold;
  logic             counter_clear;

  logic [3:0]       long_run;
  logic [13:0]      out_index;
  logic             queue_full;
  logic             origin_hold;
  logic             origin_valid;
  logic [1:0]       origin_source;
  logic [13:0]      origin_offset;
  logic             handover_valid;
  logic [1:0]       handover_source;
  logic [13:0]      handover_offset;
  logic             rejoin_valid;
  logic [1:0]       rejoin_source;
  logic [13:0]      rejoin_offset;
  logic             result_valid;
  logic [13:0]      result_effect;
  logic [3:0][1:0]  result_action;
  logic [3:0]       result_mark;
  logic [3:0][13:0] result_offset;
  logic [13:0]      window_index;
  logic [3:0]       search_lookup_valid;
  logic [3:0][3:0]  search_lookup_block;
  logic             lookup_grant;
  logic [3:0][2:0]  src_state;
  logic [1:0]       ref_source;
  logic             ref_valid;
  logic [15:0]      windows;

  logic [3:0]       due;
  logic             ref_ok;
  logic [3:0][13:0] expected;
  logic [3:0][13:0] search_offset;
  logic             join_req;
  logic [1:0]       join_source;
  logic [13:0]      join_offset;
  logic             join_take;
  logic [3:0]       count_end;

  logic             bit_valid;
  logic [3:0]       bit_sources;
  logic [3:0]       bit_provisional;
  logic [3:0][2:0]  bit_nibble;
  logic [3:0][7:0]  bit_quality;
  logic [3:0]       combined;
  logic [3:0][13:0] offsets;
  logic [15:0]      out_count;
  logic [3:0][7:0]  slips;
  logic [3:0][7:0]  joins;

  bss_search #(
    .LAGS (LAGS)
  ) u_search (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .lock_sync       (lock_sync),
    .words           (words),
    .long_run        (long_run),
    .restart         (restart),
    .hyst            (hyst),
    .threshold       (threshold),
    .clear           (counter_clear),
    .out_index       (out_index),
    .queue_full      (queue_full),
    .origin_hold     (origin_hold),
    .origin_valid    (origin_valid),
    .origin_source   (origin_source),
    .origin_offset   (origin_offset),
    .handover_valid  (handover_valid),
    .handover_source (handover_source),
    .handover_offset (handover_offset),
    .result_valid    (result_valid),
    .result_effect   (result_effect),
    .result_action   (result_action),
    .result_mark     (result_mark),
    .result_offset   (result_offset),
    .window_index    (window_index),
    .due             (due),
    .ref_ok          (ref_ok),
    .expected        (expected),
    .offset          (search_offset),
    .join_req        (join_req),
    .join_source     (join_source),
    .join_offset     (join_offset),
    .count_end       (count_end),
    .join_take       (join_take),
    .rejoin_valid    (rejoin_valid),
    .rejoin_source   (rejoin_source),
    .rejoin_offset   (rejoin_offset),
    .lookup_valid    (search_lookup_valid),
    .lookup_block    (search_lookup_block),
    .lookup_grant    (lookup_grant),
    .q               (quality),
    .q_present       (quality_present),
    .corr_req        (corr_req),
    .corr_addr       (corr_addr),
    .corr_grant      (corr_grant),
    .corr_data_valid (corr_data_valid),
    .corr_data       (word_data),
    .lane_active     (lane_active),
    .corr_clear      (corr_clear),
    .step            (corr_step),
    .compare         (corr_compare),
    .ref_bit         (corr_ref_bit),
    .lane_bit        (corr_lane_bit),
    .finish          (corr_finish),
    .done            (corr_done),
    .peak_count      (peak_count),
    .peak_lag        (peak_lag),
    .state           (src_state),
    .ref_source      (ref_source),
    .ref_valid       (ref_valid),
    .windows         (windows)
  );

  bss_rejoin #(
    .LAGS (LAGS)
  ) u_rejoin (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (gate_test),
    .lock_sync         (lock_sync),
    .words             (words),
    .long_run          (long_run),
    .enable            (count_on),
    .due               (due),
    .ref_ok            (ref_ok),
    .ref_source        (ref_source),
    .expected          (expected),
    .offset            (search_offset),
    .rejoin_req        (rejoin_req),
    .rejoin_addr       (rejoin_addr),
    .rejoin_grant      (rejoin_grant),
    .rejoin_data_valid (rejoin_data_valid),
    .data              (word_data),
    .join_req          (join_req),
    .join_source       (join_source),
    .join_offset       (join_offset),
    .join_take         (join_take),
    .count_end         (count_end)
  );

  bss_tracker #(
    .LAGS (LAGS)
  ) u_tracker (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_enable         (gate_test),
    .lock_sync           (lock_sync),
    .words               (words),
    .long_run            (long_run),
    .clear               (counter_clear),
    .origin_hold         (origin_hold),
    .origin_valid        (origin_valid),
    .origin_source       (origin_source),
    .origin_offset       (origin_offset),
    .handover_valid      (handover_valid),
    .handover_source     (handover_source),
    .handover_offset     (handover_offset),
    .rejoin_valid        (rejoin_valid),
    .rejoin_source       (rejoin_source),
    .rejoin_offset       (rejoin_offset),
    .result_valid        (result_valid),
    .result_effect       (result_effect),
    .result_action       (result_action),
    .result_mark         (result_mark),
    .result_offset       (result_offset),
    .window_index        (window_index),
    .out_index           (out_index),
    .queue_full          (queue_full),
    .search_lookup_valid (search_lookup_valid),
    .search_lookup_block (search_lookup_block),
    .lookup_grant        (lookup_grant),
    .lookup_valid        (lookup_valid),
    .lookup_block        (lookup_block),
    .q                   (quality),
    .q_present           (quality_present),
    .out_req             (out_req),
    .out_addr            (out_addr),
    .bit_valid           (bit_valid),
    .bit_sources         (bit_sources),
    .bit_nibble          (bit_nibble),
    .bit_quality         (bit_quality),
    .bit_provisional     (bit_provisional),
    .combined            (combined),
    .offsets             (offsets),
    .out_count           (out_count),
    .slips               (slips),
    .joins               (joins)
  );

  bss_combiner u_combiner (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .mode           (mode),
    .hyst           (hyst),
    .bit_valid      (bit_valid),
    .bit_sources    (bit_sources),
    .bit_nibble     (bit_nibble),
    .bit_quality    (bit_quality),
    .bit_provisional (bit_provisional),
    .out_data_valid (out_data_valid),
    .data           (word_data),
    .out_valid      (out_valid),
    .out_soft       (out_soft),
    .out_hard       (out_hard),
    .out_src        (out_src)
  );

  // ---------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------

  bss_ring #(
    .LAGS (LAGS)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_enable    (gate_test),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .mode           (mode),
    .count_on       (count_on),
    .hyst           (hyst),
    .threshold      (threshold),
    .clear          (counter_clear),
    .ref_source     (ref_source),
    .ref_valid      (ref_valid),
    .combined       (combined),
    .windows        (windows),
    .out_count      (out_count),
    .src_state0     (src_state[0]),
    .src_state1     (src_state[1]),
    .src_state2     (src_state[2]),
    .src_state3     (src_state[3]),
    .src_lock       (lock_sync),
    .src_quality0   (latest[0]),
    .src_quality1   (latest[1]),
    .src_quality2   (latest[2]),
    .src_quality3   (latest[3]),
    .src_offset0    (offsets[0]),
    .src_offset1    (offsets[1]),
    .src_offset2    (offsets[2]),
    .src_offset3    (offsets[3]),
    .src_slips0     (slips[0]),
    .src_slips1     (slips[1]),
    .src_slips2     (slips[2]),
    .src_slips3     (slips[3]),
    .src_joins0     (joins[0]),
    .src_joins1     (joins[1]),
    .src_joins2     (joins[2]),
    .src_joins3     (joins[3])
  );

  // chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
