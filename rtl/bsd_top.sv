// Top of the burst start detector: ingress, buffers, replica tables, decision, replay and eight lanes.
module bsd_top (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_fe,
  input  logic         clk_dm,
  input  logic         clk_scan,
  input  logic [1:0]   clk_sel,
  input  logic         test_mode,
  input  logic         rst_core_n,
  input  logic         rst_fe_n,
  input  logic         rst_dm_n,

  input  logic         in_valid,
  input  logic         in_config,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_subband,
  output logic         in_ready,

  output logic         rp_tvalid,
  output logic         rp_tlast,
  output logic [127:0] rp_tdata,
  output logic [15:0]  rp_tuser,
  input  logic         rp_tready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,             // chains are connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // CLOCKS
  logic       clk_core;
  logic       clk_fe_test;
  logic       clk_dm_test;
  logic [1:0] mux_sel;
  logic [1:0] top_ack;
  logic [15:0] lane_ack;
  logic       switching;
  logic       hold;
  logic       acks_agree;
  logic       results_idle;
  logic       passes_idle;
  logic [3:0] results_quiet;
  logic [3:0] quiet;

  bsd_clock_mux u_clock_mux (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .sel        (mux_sel),
    .clk_out    (clk_core),
    .ack        (top_ack)
  );

  bsd_test_clock_mux u_fe_clock_mux (
    .clk       (clk_fe),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_fe_test)
  );

  bsd_test_clock_mux u_dm_clock_mux (
    .clk       (clk_dm),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_dm_test)
  );

  // RESETS
  logic core_reset_n;                           // core domain, own
  logic fe_reset_core_n;                        // fe reset seen in the core domain
  logic dm_reset_core_n;                        // dm reset seen in the core domain
  logic fe_reset_n;                             // fe domain, own
  logic core_reset_fe_n;                        // core reset seen in the fe domain
  logic core_reset_fe_port_n;                   // the same, asserted at once, for in_ready
  logic dm_reset_n;                             // dm domain, own
  logic core_reset_dm_n;                        // core reset seen in the dm domain
  logic lane_reset_n;
  logic [3:0] row_lane_reset_n;                 // copies beside the lanes of each row

  bsd_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_n       (core_reset_n)
  );

  bsd_reset_sync_foreign u_fe_reset_core (
    .clk            (clk_core),
    .rst_n_async    (rst_fe_n),
    .rst_n          (fe_reset_core_n),
    .rst_n_captured ()
  );

  bsd_reset_sync_foreign u_dm_reset_core (
    .clk            (clk_core),
    .rst_n_async    (rst_dm_n),
    .rst_n          (dm_reset_core_n),
    .rst_n_captured ()
  );

  bsd_reset_sync u_fe_reset (
    .clk         (clk_fe_test),
    .rst_n_async (rst_fe_n),
    .rst_n       (fe_reset_n)
  );

  bsd_reset_sync_foreign u_core_reset_fe (
    .clk            (clk_fe_test),
    .rst_n_async    (rst_core_n),
    .rst_n          (core_reset_fe_n),
    .rst_n_captured (core_reset_fe_port_n)
  );

  bsd_reset_sync u_dm_reset (
    .clk         (clk_dm_test),
    .rst_n_async (rst_dm_n),
    .rst_n       (dm_reset_n)
  );

  bsd_reset_sync_foreign u_core_reset_dm (
    .clk            (clk_dm_test),
    .rst_n_async    (rst_core_n),
    .rst_n          (core_reset_dm_n),
    .rst_n_captured ()
  );

  // CLOCK SWITCH CONTROL
  assign results_idle = &results_quiet;
  assign passes_idle = &quiet;

  bsd_clock_ctrl u_clock_ctrl (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .clk_sel_port (clk_sel),
    .test_mode    (test_mode),
    .results_idle (results_idle),
    .passes_idle  (passes_idle),
    .switching    (switching),
    .hold         (hold),
    .mux_sel      (mux_sel),
    .rst_core_n   (rst_core_n),
    .acks         ({top_ack, lane_ack}),
    .acks_agree   (acks_agree)
  );

  // Lanes leave reset once every multiplexer reports the selected clock, and a later
  // switch does not reset them again.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      lane_reset_n <= 1'b0;
    end else if (acks_agree && !hold) begin
      lane_reset_n <= 1'b1;
    end
  end

  // A copy per row keeps the reset near its two lanes. It asserts with lane_reset_n and
  // releases one cycle after it, the same cycle in every row.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      row_lane_reset_n <= 4'd0;
    end else begin
      row_lane_reset_n <= {4{lane_reset_n}};
    end
  end

  // INGRESS
  logic         ingress_valid;
  logic         ingress_ready;
  logic [127:0] ingress_data;
  logic [1:0]   ingress_subband;
  logic         ingress_config;

  bsd_ingress_fifo u_ingress_fifo (
    .clk_fe     (clk_fe_test),
    .fe_rst_n   (fe_reset_n & core_reset_fe_n),
    .port_rst_n (core_reset_fe_port_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_subband (in_subband),
    .in_config  (in_config),
    .clk_core   (clk_core),
    .core_rst_n (core_reset_n & fe_reset_core_n),
    .rd_valid   (ingress_valid),
    .rd_ready   (ingress_ready),
    .rd_data    (ingress_data),
    .rd_subband (ingress_subband),
    .rd_config  (ingress_config)
  );

  // CONFIGURATION AND SLOT TIMING
  logic [3:0]   live_room;
  logic         stop;
  logic [3:0]   replica_error;
  logic         config_error;
  logic [3:0]   config_sample_valid;
  logic [127:0] config_sample_data;
  logic         config_sample_timing_valid;
  logic         config_sample_block_start;
  logic         config_sample_symbol_start;
  logic         config_sample_allowed;
  logic [3:0]   config_sample_symbol;
  logic [3:0]   config_replica_valid;
  logic [63:0]  config_replica_data;
  logic [4:0]   config_replica_word;
  logic [3:0]   config_replica_symbol;
  logic         config_replica_parity;
  logic [3:0]   config_slot_valid;
  logic [3:0]   config_slot_parity;
  logic [15:0]  config_slot_symbol;
  logic [11:0]  config_slot_block;
  logic [15:0]  config_threshold;
  logic [7:0]   config_step_ratio;
  logic [6:0]   lead;

  // Copies one register stage nearer the rows
  logic [3:0]   sample_valid;
  logic [127:0] sample_data;
  logic         sample_timing_valid;
  logic         sample_block_start;
  logic         sample_symbol_start;
  logic         sample_allowed;
  logic [3:0]   sample_symbol;
  logic [3:0]   replica_valid;
  logic [63:0]  replica_data;
  logic [4:0]   replica_word;
  logic [3:0]   replica_symbol;
  logic         replica_parity;
  logic [3:0]   slot_valid;
  logic [3:0]   slot_parity;
  logic [15:0]  slot_symbol;
  logic [11:0]  slot_block;
  logic [15:0]  row_threshold [4];            // one copy per subband row
  logic [7:0]   row_step_ratio [4];

  bsd_config u_config (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .fe_rst_n            (fe_reset_core_n),
    .hold                (hold),
    .live_room           (live_room),
    .fifo_valid          (ingress_valid),
    .fifo_ready          (ingress_ready),
    .fifo_data           (ingress_data),
    .fifo_subband        (ingress_subband),
    .fifo_config         (ingress_config),
    .sample_valid        (config_sample_valid),
    .sample_data         (config_sample_data),
    .sample_timing_valid (config_sample_timing_valid),
    .sample_block_start  (config_sample_block_start),
    .sample_symbol_start (config_sample_symbol_start),
    .sample_allowed      (config_sample_allowed),
    .sample_symbol       (config_sample_symbol),
    .replica_valid       (config_replica_valid),
    .replica_data        (config_replica_data),
    .replica_word        (config_replica_word),
    .replica_symbol      (config_replica_symbol),
    .replica_parity      (config_replica_parity),
    .slot_valid          (config_slot_valid),
    .slot_parity         (config_slot_parity),
    .slot_symbol         (config_slot_symbol),
    .slot_block          (config_slot_block),
    .threshold           (config_threshold),
    .step_ratio          (config_step_ratio),
    .stop                (stop),
    .lead                (lead),
    .replica_error       (replica_error),
    .config_error        (config_error)
  );

  // SOUTH BAND TO SPINE ROWS
  // The configuration root sits in the south band, so its buses to the four rows get
  // one register stage on the way, and the lanes get a threshold copy in their row.
  // Slot timing is delayed with the replica bus, so a page write is still checked
  // against the timing of the sample beat before it.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n || !fe_reset_core_n) begin
      sample_valid <= 4'd0;
      replica_valid <= 4'd0;
      slot_valid <= 4'd0;
    end else begin
      sample_valid <= config_sample_valid;
      replica_valid <= config_replica_valid;
      slot_valid <= config_slot_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    sample_data <= config_sample_data;
    sample_timing_valid <= config_sample_timing_valid;
    sample_block_start <= config_sample_block_start;
    sample_symbol_start <= config_sample_symbol_start;
    sample_allowed <= config_sample_allowed;
    sample_symbol <= config_sample_symbol;
    replica_data <= config_replica_data;
    replica_word <= config_replica_word;
    replica_symbol <= config_replica_symbol;
    replica_parity <= config_replica_parity;
    slot_parity <= config_slot_parity;
    slot_symbol <= config_slot_symbol;
    slot_block <= config_slot_block;
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      row_threshold[s] <= config_threshold;
      row_step_ratio[s] <= config_step_ratio;
    end
  end

  // SUBBAND SIGNALS
  logic [3:0]    symbol_valid;
  logic [3:0]    symbol_allowed;
  logic [15:0]   symbol_index;
  logic [3:0]    symbol_parity;
  logic [43:0]   hypothesis_start;
  logic [3:0]    hypothesis_lap;
  logic [3:0]    schedule;
  logic [3:0]    rewind_load;
  logic [43:0]   rewind_address;
  logic [3:0]    rewind_lap;
  logic [3:0]    hypothesis_busy;
  logic [3:0]    round_symbol;
  logic [55:0]   mapped;
  logic [55:0]   mapped_parity;
  logic [3:0]    replica_read;
  logic [4:0]    replica_read_word [4];
  logic [63:0]   rep_data [4];
  logic [2:0]    bank_enable [4];
  logic [3:0]    bank_write;
  logic [7:0]    bank_row [4];
  logic [255:0]  bank_wdata [4];
  logic [255:0]  bank_a_rdata [4];
  logic [255:0]  bank_b_rdata [4];
  logic [255:0]  bank_c_rdata [4];
  logic [255:0]  rd_data [4];
  logic [1:0]    rd_kind [4];
  logic [3:0]    rd_tag_valid;
  logic [3:0]    rd_tag_blk;
  logic [3:0]    rd_tag_pos;
  logic [3:0]    rd_tag_sym;
  logic [3:0]    rd_tag_allowed;
  logic [3:0]    rd_pass_first;
  logic [3:0]    rd_pass_last;
  logic [3:0]    rd_pass_phase;
  logic [1:0]    rd_pass_index [4];
  logic [3:0]    rep_valid;
  logic [3:0]    replay_start;
  logic [3:0]    replay_stop;
  logic [3:0]    replay_request;
  logic [3:0]    engine_replay_start;
  logic [3:0]    engine_replay_stop;
  logic [3:0]    engine_replay_request;
  logic [7:0]    replay_words;
  logic [3:0]    replay_valid;
  logic [3:0]    replay_skip;
  logic [3:0]    replay_overrun;
  logic [1023:0] replay_data;

  // SUBBAND 0
  bsd_buffer_ctrl u_buf0 (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .fe_rst_n            (fe_reset_core_n),
    .switching           (switching),
    .hold                (hold),
    .sample_valid        (sample_valid[0]),
    .sample_data         (sample_data),
    .sample_timing_valid (sample_timing_valid),
    .sample_block_start  (sample_block_start),
    .sample_symbol_start (sample_symbol_start),
    .sample_allowed      (sample_allowed),
    .sample_symbol       (sample_symbol),
    .slot_parity         (slot_parity[0]),
    .live_room           (live_room[0]),
    .symbol_valid        (symbol_valid[0]),
    .symbol_allowed      (symbol_allowed[0]),
    .symbol_index        (symbol_index[3:0]),
    .symbol_parity       (symbol_parity[0]),
    .schedule            (schedule[0]),
    .hypothesis_start    (hypothesis_start[10:0]),
    .hypothesis_lap      (hypothesis_lap[0]),
    .rewind_load         (rewind_load[0]),
    .rewind_address      (rewind_address[10:0]),
    .rewind_lap          (rewind_lap[0]),
    .replica_busy        (replica_valid[0]),
    .replica_read        (replica_read[0]),
    .replica_word        (replica_read_word[0]),
    .bank_enable         (bank_enable[0]),
    .bank_write          (bank_write[0]),
    .bank_row            (bank_row[0]),
    .bank_wdata          (bank_wdata[0]),
    .bank_a_rdata        (bank_a_rdata[0]),
    .bank_b_rdata        (bank_b_rdata[0]),
    .bank_c_rdata        (bank_c_rdata[0]),
    .rd_data             (rd_data[0]),
    .rd_kind             (rd_kind[0]),
    .rd_tag_valid        (rd_tag_valid[0]),
    .rd_tag_blk          (rd_tag_blk[0]),
    .rd_tag_pos          (rd_tag_pos[0]),
    .rd_tag_sym          (rd_tag_sym[0]),
    .rd_tag_allowed      (rd_tag_allowed[0]),
    .rd_pass_first       (rd_pass_first[0]),
    .rd_pass_last        (rd_pass_last[0]),
    .rd_pass_phase       (rd_pass_phase[0]),
    .rd_pass_index       (rd_pass_index[0]),
    .rep_valid           (rep_valid[0]),
    .replay_start        (replay_start[0]),
    .replay_stop         (replay_stop[0]),
    .replay_request      (replay_request[0]),
    .replay_words        (replay_words[1:0]),
    .replay_valid        (replay_valid[0]),
    .replay_data         (replay_data[255:0]),
    .replay_skip         (replay_skip[0]),
    .replay_overrun      (replay_overrun[0]),
    .results_quiet       (results_quiet[0]),
    .quiet               (quiet[0])
  );

  bsd_sram_256x256 u_buf0_bank_a (
    .clk   (clk_core),
    .ce    (bank_enable[0][0]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_a_rdata[0])
  );

  bsd_sram_256x256 u_buf0_bank_b (
    .clk   (clk_core),
    .ce    (bank_enable[0][1]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_b_rdata[0])
  );

  bsd_sram_256x256 u_buf0_bank_c (
    .clk   (clk_core),
    .ce    (bank_enable[0][2]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_c_rdata[0])
  );

  bsd_replica_ctrl u_rep0 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .fe_rst_n       (fe_reset_core_n),
    .write_valid    (replica_valid[0]),
    .write_data     (replica_data),
    .write_word     (replica_word),
    .write_symbol   (replica_symbol),
    .write_parity   (replica_parity),
    .slot_valid     (slot_valid[0]),
    .slot_parity    (slot_parity[0]),
    .slot_symbol    (slot_symbol[3:0]),
    .slot_block     (slot_block[2:0]),
    .protect_valid  (hypothesis_busy[0]),
    .protect_symbol (round_symbol),
    .read_enable    (replica_read[0]),
    .read_word      (replica_read_word[0]),
    .rep_data       (rep_data[0]),
    .mapped         (mapped[13:0]),
    .mapped_parity  (mapped_parity[13:0]),
    .error          (replica_error[0])
  );

  // SUBBAND 1
  bsd_buffer_ctrl u_buf1 (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .fe_rst_n            (fe_reset_core_n),
    .switching           (switching),
    .hold                (hold),
    .sample_valid        (sample_valid[1]),
    .sample_data         (sample_data),
    .sample_timing_valid (sample_timing_valid),
    .sample_block_start  (sample_block_start),
    .sample_symbol_start (sample_symbol_start),
    .sample_allowed      (sample_allowed),
    .sample_symbol       (sample_symbol),
    .slot_parity         (slot_parity[1]),
    .live_room           (live_room[1]),
    .symbol_valid        (symbol_valid[1]),
    .symbol_allowed      (symbol_allowed[1]),
    .symbol_index        (symbol_index[7:4]),
    .symbol_parity       (symbol_parity[1]),
    .schedule            (schedule[1]),
    .hypothesis_start    (hypothesis_start[21:11]),
    .hypothesis_lap      (hypothesis_lap[1]),
    .rewind_load         (rewind_load[1]),
    .rewind_address      (rewind_address[21:11]),
    .rewind_lap          (rewind_lap[1]),
    .replica_busy        (replica_valid[1]),
    .replica_read        (replica_read[1]),
    .replica_word        (replica_read_word[1]),
    .bank_enable         (bank_enable[1]),
    .bank_write          (bank_write[1]),
    .bank_row            (bank_row[1]),
    .bank_wdata          (bank_wdata[1]),
    .bank_a_rdata        (bank_a_rdata[1]),
    .bank_b_rdata        (bank_b_rdata[1]),
    .bank_c_rdata        (bank_c_rdata[1]),
    .rd_data             (rd_data[1]),
    .rd_kind             (rd_kind[1]),
    .rd_tag_valid        (rd_tag_valid[1]),
    .rd_tag_blk          (rd_tag_blk[1]),
    .rd_tag_pos          (rd_tag_pos[1]),
    .rd_tag_sym          (rd_tag_sym[1]),
    .rd_tag_allowed      (rd_tag_allowed[1]),
    .rd_pass_first       (rd_pass_first[1]),
    .rd_pass_last        (rd_pass_last[1]),
    .rd_pass_phase       (rd_pass_phase[1]),
    .rd_pass_index       (rd_pass_index[1]),
    .rep_valid           (rep_valid[1]),
    .replay_start        (replay_start[1]),
    .replay_stop         (replay_stop[1]),
    .replay_request      (replay_request[1]),
    .replay_words        (replay_words[3:2]),
    .replay_valid        (replay_valid[1]),
    .replay_data         (replay_data[511:256]),
    .replay_skip         (replay_skip[1]),
    .replay_overrun      (replay_overrun[1]),
    .results_quiet       (results_quiet[1]),
    .quiet               (quiet[1])
  );

  bsd_sram_256x256 u_buf1_bank_a (
    .clk   (clk_core),
    .ce    (bank_enable[1][0]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_a_rdata[1])
  );

  bsd_sram_256x256 u_buf1_bank_b (
    .clk   (clk_core),
    .ce    (bank_enable[1][1]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_b_rdata[1])
  );

  bsd_sram_256x256 u_buf1_bank_c (
    .clk   (clk_core),
    .ce    (bank_enable[1][2]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_c_rdata[1])
  );

  bsd_replica_ctrl u_rep1 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .fe_rst_n       (fe_reset_core_n),
    .write_valid    (replica_valid[1]),
    .write_data     (replica_data),
    .write_word     (replica_word),
    .write_symbol   (replica_symbol),
    .write_parity   (replica_parity),
    .slot_valid     (slot_valid[1]),
    .slot_parity    (slot_parity[1]),
    .slot_symbol    (slot_symbol[7:4]),
    .slot_block     (slot_block[5:3]),
    .protect_valid  (hypothesis_busy[1]),
    .protect_symbol (round_symbol),
    .read_enable    (replica_read[1]),
    .read_word      (replica_read_word[1]),
    .rep_data       (rep_data[1]),
    .mapped         (mapped[27:14]),
    .mapped_parity  (mapped_parity[27:14]),
    .error          (replica_error[1])
  );

  // SUBBAND 2
  bsd_buffer_ctrl u_buf2 (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .fe_rst_n            (fe_reset_core_n),
    .switching           (switching),
    .hold                (hold),
    .sample_valid        (sample_valid[2]),
    .sample_data         (sample_data),
    .sample_timing_valid (sample_timing_valid),
    .sample_block_start  (sample_block_start),
    .sample_symbol_start (sample_symbol_start),
    .sample_allowed      (sample_allowed),
    .sample_symbol       (sample_symbol),
    .slot_parity         (slot_parity[2]),
    .live_room           (live_room[2]),
    .symbol_valid        (symbol_valid[2]),
    .symbol_allowed      (symbol_allowed[2]),
    .symbol_index        (symbol_index[11:8]),
    .symbol_parity       (symbol_parity[2]),
    .schedule            (schedule[2]),
    .hypothesis_start    (hypothesis_start[32:22]),
    .hypothesis_lap      (hypothesis_lap[2]),
    .rewind_load         (rewind_load[2]),
    .rewind_address      (rewind_address[32:22]),
    .rewind_lap          (rewind_lap[2]),
    .replica_busy        (replica_valid[2]),
    .replica_read        (replica_read[2]),
    .replica_word        (replica_read_word[2]),
    .bank_enable         (bank_enable[2]),
    .bank_write          (bank_write[2]),
    .bank_row            (bank_row[2]),
    .bank_wdata          (bank_wdata[2]),
    .bank_a_rdata        (bank_a_rdata[2]),
    .bank_b_rdata        (bank_b_rdata[2]),
    .bank_c_rdata        (bank_c_rdata[2]),
    .rd_data             (rd_data[2]),
    .rd_kind             (rd_kind[2]),
    .rd_tag_valid        (rd_tag_valid[2]),
    .rd_tag_blk          (rd_tag_blk[2]),
    .rd_tag_pos          (rd_tag_pos[2]),
    .rd_tag_sym          (rd_tag_sym[2]),
    .rd_tag_allowed      (rd_tag_allowed[2]),
    .rd_pass_first       (rd_pass_first[2]),
    .rd_pass_last        (rd_pass_last[2]),
    .rd_pass_phase       (rd_pass_phase[2]),
    .rd_pass_index       (rd_pass_index[2]),
    .rep_valid           (rep_valid[2]),
    .replay_start        (replay_start[2]),
    .replay_stop         (replay_stop[2]),
    .replay_request      (replay_request[2]),
    .replay_words        (replay_words[5:4]),
    .replay_valid        (replay_valid[2]),
    .replay_data         (replay_data[767:512]),
    .replay_skip         (replay_skip[2]),
    .replay_overrun      (replay_overrun[2]),
    .results_quiet       (results_quiet[2]),
    .quiet               (quiet[2])
  );

  bsd_sram_256x256 u_buf2_bank_a (
    .clk   (clk_core),
    .ce    (bank_enable[2][0]),
    .we    (bank_write[2]),
    .addr  (bank_row[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_a_rdata[2])
  );

  bsd_sram_256x256 u_buf2_bank_b (
    .clk   (clk_core),
    .ce    (bank_enable[2][1]),
    .we    (bank_write[2]),
    .addr  (bank_row[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_b_rdata[2])
  );

  bsd_sram_256x256 u_buf2_bank_c (
    .clk   (clk_core),
    .ce    (bank_enable[2][2]),
    .we    (bank_write[2]),
    .addr  (bank_row[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_c_rdata[2])
  );

  bsd_replica_ctrl u_rep2 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .fe_rst_n       (fe_reset_core_n),
    .write_valid    (replica_valid[2]),
    .write_data     (replica_data),
    .write_word     (replica_word),
    .write_symbol   (replica_symbol),
    .write_parity   (replica_parity),
    .slot_valid     (slot_valid[2]),
    .slot_parity    (slot_parity[2]),
    .slot_symbol    (slot_symbol[11:8]),
    .slot_block     (slot_block[8:6]),
    .protect_valid  (hypothesis_busy[2]),
    .protect_symbol (round_symbol),
    .read_enable    (replica_read[2]),
    .read_word      (replica_read_word[2]),
    .rep_data       (rep_data[2]),
    .mapped         (mapped[41:28]),
    .mapped_parity  (mapped_parity[41:28]),
    .error          (replica_error[2])
  );

  // SUBBAND 3
  bsd_buffer_ctrl u_buf3 (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .fe_rst_n            (fe_reset_core_n),
    .switching           (switching),
    .hold                (hold),
    .sample_valid        (sample_valid[3]),
    .sample_data         (sample_data),
    .sample_timing_valid (sample_timing_valid),
    .sample_block_start  (sample_block_start),
    .sample_symbol_start (sample_symbol_start),
    .sample_allowed      (sample_allowed),
    .sample_symbol       (sample_symbol),
    .slot_parity         (slot_parity[3]),
    .live_room           (live_room[3]),
    .symbol_valid        (symbol_valid[3]),
    .symbol_allowed      (symbol_allowed[3]),
    .symbol_index        (symbol_index[15:12]),
    .symbol_parity       (symbol_parity[3]),
    .schedule            (schedule[3]),
    .hypothesis_start    (hypothesis_start[43:33]),
    .hypothesis_lap      (hypothesis_lap[3]),
    .rewind_load         (rewind_load[3]),
    .rewind_address      (rewind_address[43:33]),
    .rewind_lap          (rewind_lap[3]),
    .replica_busy        (replica_valid[3]),
    .replica_read        (replica_read[3]),
    .replica_word        (replica_read_word[3]),
    .bank_enable         (bank_enable[3]),
    .bank_write          (bank_write[3]),
    .bank_row            (bank_row[3]),
    .bank_wdata          (bank_wdata[3]),
    .bank_a_rdata        (bank_a_rdata[3]),
    .bank_b_rdata        (bank_b_rdata[3]),
    .bank_c_rdata        (bank_c_rdata[3]),
    .rd_data             (rd_data[3]),
    .rd_kind             (rd_kind[3]),
    .rd_tag_valid        (rd_tag_valid[3]),
    .rd_tag_blk          (rd_tag_blk[3]),
    .rd_tag_pos          (rd_tag_pos[3]),
    .rd_tag_sym          (rd_tag_sym[3]),
    .rd_tag_allowed      (rd_tag_allowed[3]),
    .rd_pass_first       (rd_pass_first[3]),
    .rd_pass_last        (rd_pass_last[3]),
    .rd_pass_phase       (rd_pass_phase[3]),
    .rd_pass_index       (rd_pass_index[3]),
    .rep_valid           (rep_valid[3]),
    .replay_start        (replay_start[3]),
    .replay_stop         (replay_stop[3]),
    .replay_request      (replay_request[3]),
    .replay_words        (replay_words[7:6]),
    .replay_valid        (replay_valid[3]),
    .replay_data         (replay_data[1023:768]),
    .replay_skip         (replay_skip[3]),
    .replay_overrun      (replay_overrun[3]),
    .results_quiet       (results_quiet[3]),
    .quiet               (quiet[3])
  );

  bsd_sram_256x256 u_buf3_bank_a (
    .clk   (clk_core),
    .ce    (bank_enable[3][0]),
    .we    (bank_write[3]),
    .addr  (bank_row[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_a_rdata[3])
  );

  bsd_sram_256x256 u_buf3_bank_b (
    .clk   (clk_core),
    .ce    (bank_enable[3][1]),
    .we    (bank_write[3]),
    .addr  (bank_row[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_b_rdata[3])
  );

  bsd_sram_256x256 u_buf3_bank_c (
    .clk   (clk_core),
    .ce    (bank_enable[3][2]),
    .we    (bank_write[3]),
    .addr  (bank_row[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_c_rdata[3])
  );

  bsd_replica_ctrl u_rep3 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .fe_rst_n       (fe_reset_core_n),
    .write_valid    (replica_valid[3]),
    .write_data     (replica_data),
    .write_word     (replica_word),
    .write_symbol   (replica_symbol),
    .write_parity   (replica_parity),
    .slot_valid     (slot_valid[3]),
    .slot_parity    (slot_parity[3]),
    .slot_symbol    (slot_symbol[15:12]),
    .slot_block     (slot_block[11:9]),
    .protect_valid  (hypothesis_busy[3]),
    .protect_symbol (round_symbol),
    .read_enable    (replica_read[3]),
    .read_word      (replica_read_word[3]),
    .rep_data       (rep_data[3]),
    .mapped         (mapped[55:42]),
    .mapped_parity  (mapped_parity[55:42]),
    .error          (replica_error[3])
  );

  // LANES
  logic [7:0]   lane_arm;
  logic [31:0]  lane_hyp_margin [8];
  // East lanes repeat the west lane's valid, offset and last, which only the checks read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   lane_hyp_valid;
  logic [7:0]   lane_hyp_last;
  logic [5:0]   lane_hyp_offset [8];
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  lane_scan_out;                 // rewired by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */

  bsd_lane u_lane0 (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .clk_sel        (mux_sel),
    .clk_ack        (lane_ack[1:0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out[1:0]),
    .rst_core_n     (rst_core_n),
    .rst_n          (row_lane_reset_n[0]),
    .rd_data        (rd_data[0][127:0]),
    .rd_kind        (rd_kind[0]),
    .rd_tag_valid   (rd_tag_valid[0]),
    .rd_tag_blk     (rd_tag_blk[0]),
    .rd_tag_pos     (rd_tag_pos[0]),
    .rd_tag_sym     (rd_tag_sym[0]),
    .rd_tag_allowed (rd_tag_allowed[0]),
    .rd_pass_first  (rd_pass_first[0]),
    .rd_pass_last   (rd_pass_last[0]),
    .rd_pass_phase  (rd_pass_phase[0]),
    .rd_pass_index  (rd_pass_index[0]),
    .rep_data       (rep_data[0]),
    .rep_valid      (rep_valid[0]),
    .cfg_threshold  (row_threshold[0]),
    .cfg_step_ratio (row_step_ratio[0]),
    .pwr_arm        (lane_arm[0]),
    .hyp_valid      (lane_hyp_valid[0]),
    .hyp_margin     (lane_hyp_margin[0]),
    .hyp_offset     (lane_hyp_offset[0]),
    .hyp_last       (lane_hyp_last[0])
  );

  bsd_lane u_lane1 (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .clk_sel        (mux_sel),
    .clk_ack        (lane_ack[3:2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out[3:2]),
    .rst_core_n     (rst_core_n),
    .rst_n          (row_lane_reset_n[0]),
    .rd_data        (rd_data[0][255:128]),
    .rd_kind        (rd_kind[0]),
    .rd_tag_valid   (rd_tag_valid[0]),
    .rd_tag_blk     (rd_tag_blk[0]),
    .rd_tag_pos     (rd_tag_pos[0]),
    .rd_tag_sym     (rd_tag_sym[0]),
    .rd_tag_allowed (rd_tag_allowed[0]),
    .rd_pass_first  (rd_pass_first[0]),
    .rd_pass_last   (rd_pass_last[0]),
    .rd_pass_phase  (rd_pass_phase[0]),
    .rd_pass_index  (rd_pass_index[0]),
    .rep_data       (rep_data[0]),
    .rep_valid      (rep_valid[0]),
    .cfg_threshold  (row_threshold[0]),
    .cfg_step_ratio (row_step_ratio[0]),
    .pwr_arm        (lane_arm[1]),
    .hyp_valid      (lane_hyp_valid[1]),
    .hyp_margin     (lane_hyp_margin[1]),
    .hyp_offset     (lane_hyp_offset[1]),
    .hyp_last       (lane_hyp_last[1])
  );

  bsd_lane u_lane2 (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .clk_sel        (mux_sel),
    .clk_ack        (lane_ack[5:4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out[5:4]),
    .rst_core_n     (rst_core_n),
    .rst_n          (row_lane_reset_n[1]),
    .rd_data        (rd_data[1][127:0]),
    .rd_kind        (rd_kind[1]),
    .rd_tag_valid   (rd_tag_valid[1]),
    .rd_tag_blk     (rd_tag_blk[1]),
    .rd_tag_pos     (rd_tag_pos[1]),
    .rd_tag_sym     (rd_tag_sym[1]),
    .rd_tag_allowed (rd_tag_allowed[1]),
    .rd_pass_first  (rd_pass_first[1]),
    .rd_pass_last   (rd_pass_last[1]),
    .rd_pass_phase  (rd_pass_phase[1]),
    .rd_pass_index  (rd_pass_index[1]),
    .rep_data       (rep_data[1]),
    .rep_valid      (rep_valid[1]),
    .cfg_threshold  (row_threshold[1]),
    .cfg_step_ratio (row_step_ratio[1]),
    .pwr_arm        (lane_arm[2]),
    .hyp_valid      (lane_hyp_valid[2]),
    .hyp_margin     (lane_hyp_margin[2]),
    .hyp_offset     (lane_hyp_offset[2]),
    .hyp_last       (lane_hyp_last[2])
  );

  bsd_lane u_lane3 (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .clk_sel        (mux_sel),
    .clk_ack        (lane_ack[7:6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out[7:6]),
    .rst_core_n     (rst_core_n),
    .rst_n          (row_lane_reset_n[1]),
    .rd_data        (rd_data[1][255:128]),
    .rd_kind        (rd_kind[1]),
    .rd_tag_valid   (rd_tag_valid[1]),
    .rd_tag_blk     (rd_tag_blk[1]),
    .rd_tag_pos     (rd_tag_pos[1]),
    .rd_tag_sym     (rd_tag_sym[1]),
    .rd_tag_allowed (rd_tag_allowed[1]),
    .rd_pass_first  (rd_pass_first[1]),
    .rd_pass_last   (rd_pass_last[1]),
    .rd_pass_phase  (rd_pass_phase[1]),
    .rd_pass_index  (rd_pass_index[1]),
    .rep_data       (rep_data[1]),
    .rep_valid      (rep_valid[1]),
    .cfg_threshold  (row_threshold[1]),
    .cfg_step_ratio (row_step_ratio[1]),
    .pwr_arm        (lane_arm[3]),
    .hyp_valid      (lane_hyp_valid[3]),
    .hyp_margin     (lane_hyp_margin[3]),
    .hyp_offset     (lane_hyp_offset[3]),
    .hyp_last       (lane_hyp_last[3])
  );

  bsd_lane u_lane4 (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .clk_sel        (mux_sel),
    .clk_ack        (lane_ack[9:8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out[9:8]),
    .rst_core_n     (rst_core_n),
    .rst_n          (row_lane_reset_n[2]),
    .rd_data        (rd_data[2][127:0]),
    .rd_kind        (rd_kind[2]),
    .rd_tag_valid   (rd_tag_valid[2]),
    .rd_tag_blk     (rd_tag_blk[2]),
    .rd_tag_pos     (rd_tag_pos[2]),
    .rd_tag_sym     (rd_tag_sym[2]),
    .rd_tag_allowed (rd_tag_allowed[2]),
    .rd_pass_first  (rd_pass_first[2]),
    .rd_pass_last   (rd_pass_last[2]),
    .rd_pass_phase  (rd_pass_phase[2]),
    .rd_pass_index  (rd_pass_index[2]),
    .rep_data       (rep_data[2]),
    .rep_valid      (rep_valid[2]),
    .cfg_threshold  (row_threshold[2]),
    .cfg_step_ratio (row_step_ratio[2]),
    .pwr_arm        (lane_arm[4]),
    .hyp_valid      (lane_hyp_valid[4]),
    .hyp_margin     (lane_hyp_margin[4]),
    .hyp_offset     (lane_hyp_offset[4]),
    .hyp_last       (lane_hyp_last[4])
  );

  bsd_lane u_lane5 (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .clk_sel        (mux_sel),
    .clk_ack        (lane_ack[11:10]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out[11:10]),
    .rst_core_n     (rst_core_n),
    .rst_n          (row_lane_reset_n[2]),
    .rd_data        (rd_data[2][255:128]),
    .rd_kind        (rd_kind[2]),
    .rd_tag_valid   (rd_tag_valid[2]),
    .rd_tag_blk     (rd_tag_blk[2]),
    .rd_tag_pos     (rd_tag_pos[2]),
    .rd_tag_sym     (rd_tag_sym[2]),
    .rd_tag_allowed (rd_tag_allowed[2]),
    .rd_pass_first  (rd_pass_first[2]),
    .rd_pass_last   (rd_pass_last[2]),
    .rd_pass_phase  (rd_pass_phase[2]),
    .rd_pass_index  (rd_pass_index[2]),
    .rep_data       (rep_data[2]),
    .rep_valid      (rep_valid[2]),
    .cfg_threshold  (row_threshold[2]),
    .cfg_step_ratio (row_step_ratio[2]),
    .pwr_arm        (lane_arm[5]),
    .hyp_valid      (lane_hyp_valid[5]),
    .hyp_margin     (lane_hyp_margin[5]),
    .hyp_offset     (lane_hyp_offset[5]),
    .hyp_last       (lane_hyp_last[5])
  );

  bsd_lane u_lane6 (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .clk_sel        (mux_sel),
    .clk_ack        (lane_ack[13:12]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out[13:12]),
    .rst_core_n     (rst_core_n),
    .rst_n          (row_lane_reset_n[3]),
    .rd_data        (rd_data[3][127:0]),
    .rd_kind        (rd_kind[3]),
    .rd_tag_valid   (rd_tag_valid[3]),
    .rd_tag_blk     (rd_tag_blk[3]),
    .rd_tag_pos     (rd_tag_pos[3]),
    .rd_tag_sym     (rd_tag_sym[3]),
    .rd_tag_allowed (rd_tag_allowed[3]),
    .rd_pass_first  (rd_pass_first[3]),
    .rd_pass_last   (rd_pass_last[3]),
    .rd_pass_phase  (rd_pass_phase[3]),
    .rd_pass_index  (rd_pass_index[3]),
    .rep_data       (rep_data[3]),
    .rep_valid      (rep_valid[3]),
    .cfg_threshold  (row_threshold[3]),
    .cfg_step_ratio (row_step_ratio[3]),
    .pwr_arm        (lane_arm[6]),
    .hyp_valid      (lane_hyp_valid[6]),
    .hyp_margin     (lane_hyp_margin[6]),
    .hyp_offset     (lane_hyp_offset[6]),
    .hyp_last       (lane_hyp_last[6])
  );

  bsd_lane u_lane7 (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .clk_sel        (mux_sel),
    .clk_ack        (lane_ack[15:14]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out[15:14]),
    .rst_core_n     (rst_core_n),
    .rst_n          (row_lane_reset_n[3]),
    .rd_data        (rd_data[3][255:128]),
    .rd_kind        (rd_kind[3]),
    .rd_tag_valid   (rd_tag_valid[3]),
    .rd_tag_blk     (rd_tag_blk[3]),
    .rd_tag_pos     (rd_tag_pos[3]),
    .rd_tag_sym     (rd_tag_sym[3]),
    .rd_tag_allowed (rd_tag_allowed[3]),
    .rd_pass_first  (rd_pass_first[3]),
    .rd_pass_last   (rd_pass_last[3]),
    .rd_pass_phase  (rd_pass_phase[3]),
    .rd_pass_index  (rd_pass_index[3]),
    .rep_data       (rep_data[3]),
    .rep_valid      (rep_valid[3]),
    .cfg_threshold  (row_threshold[3]),
    .cfg_step_ratio (row_step_ratio[3]),
    .pwr_arm        (lane_arm[7]),
    .hyp_valid      (lane_hyp_valid[7]),
    .hyp_margin     (lane_hyp_margin[7]),
    .hyp_offset     (lane_hyp_offset[7]),
    .hyp_last       (lane_hyp_last[7])
  );

  // REPLAY LEAD-IN
  logic        round_open;
  logic [43:0] base_start;
  logic [3:0]  base_lap;

  bsd_replay_lead u_lead (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .fe_rst_n            (fe_reset_core_n),
    .lead                (lead),
    .sample_valid        (sample_valid),
    .sample_symbol_start (sample_symbol_start),
    .round_open          (round_open),
    .schedule            (schedule),
    .hypothesis_start    (hypothesis_start),
    .hypothesis_lap      (hypothesis_lap),
    .base_start          (base_start),
    .base_lap            (base_lap)
  );

  // DECISION
  logic       declare;
  logic [3:0] declare_symbol;
  logic [3:0] declare_in_use;
  logic       replay_closed;

  bsd_decision u_decision (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .fe_rst_n         (fe_reset_core_n),
    .lane_arm         (lane_arm),
    .west_hyp_valid   ({lane_hyp_valid[6], lane_hyp_valid[4], lane_hyp_valid[2], lane_hyp_valid[0]}),
    .west_hyp_last    ({lane_hyp_last[6], lane_hyp_last[4], lane_hyp_last[2], lane_hyp_last[0]}),
    .west_hyp_offset  ({lane_hyp_offset[6], lane_hyp_offset[4], lane_hyp_offset[2], lane_hyp_offset[0]}),
    .west_hyp_margin  ({lane_hyp_margin[6], lane_hyp_margin[4], lane_hyp_margin[2], lane_hyp_margin[0]}),
    .east_hyp_margin  ({lane_hyp_margin[7], lane_hyp_margin[5], lane_hyp_margin[3], lane_hyp_margin[1]}),
    .symbol_valid     (symbol_valid),
    .symbol_allowed   (symbol_allowed),
    .symbol_index     (symbol_index),
    .symbol_parity    (symbol_parity),
    .hypothesis_start (base_start),
    .hypothesis_lap   (base_lap),
    .mapped           (mapped),
    .mapped_parity    (mapped_parity),
    .replay_closed    (replay_closed),
    .schedule         (schedule),
    .rewind_load      (rewind_load),
    .rewind_address   (rewind_address),
    .rewind_lap       (rewind_lap),
    .hypothesis_busy  (hypothesis_busy),
    .round_symbol     (round_symbol),
    .round_open       (round_open),
    .declare          (declare),
    .declare_symbol   (declare_symbol),
    .declare_in_use   (declare_in_use)
  );

  // REPLAY
  logic         replay_wr_valid;
  logic         replay_wr_ready;
  logic [6:0]   replay_wr_free;
  logic [127:0] replay_wr_data;
  logic [14:0]  replay_wr_tag;

  bsd_replay_engine u_replay_engine (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .fe_rst_n         (fe_reset_core_n),
    .dm_rst_n         (dm_reset_core_n),
    .declare          (declare),
    .declare_symbol   (declare_symbol),
    .declare_in_use   (declare_in_use),
    .stop             (stop),
    .config_error     (config_error),
    .replay_start     (engine_replay_start),
    .replay_stop      (engine_replay_stop),
    .replay_request   (engine_replay_request),
    .replay_words     (replay_words),
    .replay_valid     (replay_valid),
    .replay_skip      (replay_skip),
    .replay_overrun   (replay_overrun),
    .replay_data      (replay_data),
    .wr_valid         (replay_wr_valid),
    .wr_ready         (replay_wr_ready),
    .wr_free          (replay_wr_free),
    .wr_data          (replay_wr_data),
    .wr_tag           (replay_wr_tag),
    .closed           (replay_closed)
  );

  // Replay commands run from the south band to the rows through one register stage.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      replay_start <= 4'd0;
      replay_stop <= 4'd0;
      replay_request <= 4'd0;
    end else begin
      replay_start <= engine_replay_start;
      replay_stop <= engine_replay_stop;
      replay_request <= engine_replay_request;
    end
  end

  bsd_replay_fifo u_replay_fifo (
    .clk_core   (clk_core),
    .core_rst_n (core_reset_n & dm_reset_core_n),
    .wr_valid   (replay_wr_valid),
    .wr_ready   (replay_wr_ready),
    .wr_free    (replay_wr_free),
    .wr_data    (replay_wr_data),
    .wr_tag     (replay_wr_tag),
    .clk_dm     (clk_dm_test),
    .dm_rst_n   (dm_reset_n),
    .dm_flush_n (core_reset_dm_n),
    .rp_tvalid  (rp_tvalid),
    .rp_tready  (rp_tready),
    .rp_tdata   (rp_tdata),
    .rp_tuser   (rp_tuser),
    .rp_tlast   (rp_tlast)
  );

  // SCAN
  // Scan insertion connects the chains, so the ports are tied off here.
  assign scan_out = 8'd0;

`ifndef SYNTHESIS
  // CHECKS
  // The rewind loop has a fixed length: lane port register, top input register, adder
  // input register, pair sum, peak with its rewind address, then the buffer controller's
  // rewind register.
  localparam int REWIND_DELAY = 4;

  // Checks wait for a first reset, since a simulation may start from any state.
  logic checks_armed = 1'b0;
  always @(posedge clk_core) if (!core_reset_n) checks_armed <= 1'b1;

  for (genvar s = 0; s < 4; s++) begin : gen_checks
    rewind_in_time : assert property (@(posedge clk_core) disable iff (!checks_armed || !core_reset_n) ($past(lane_hyp_valid[2*s] && lane_hyp_last[2*s] && hypothesis_busy[s], REWIND_DELAY) && $stable(fe_reset_core_n) && $past($stable(fe_reset_core_n), 1) && $past($stable(fe_reset_core_n), 2) && $past(fe_reset_core_n, 3)) |-> rewind_load[s]);
    rewind_from_last : assert property (@(posedge clk_core) disable iff (!checks_armed || !core_reset_n) rewind_load[s] |-> $past(lane_hyp_valid[2*s] && lane_hyp_last[2*s], REWIND_DELAY));
    lanes_aligned : assert property (@(posedge clk_core) disable iff (!checks_armed || !row_lane_reset_n[s]) (lane_hyp_valid[2*s] == lane_hyp_valid[2*s+1]) && (!lane_hyp_valid[2*s] || (lane_hyp_last[2*s] == lane_hyp_last[2*s+1] && lane_hyp_offset[2*s] == lane_hyp_offset[2*s+1])));
  end
`endif

endmodule
