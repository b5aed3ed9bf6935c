// Burst start detector lane for one subband and antenna pair.
module bsd_lane (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_scan,
  input  logic [1:0]   clk_sel,
  output logic [1:0]   clk_ack,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,             // used by scan insertion
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic         rst_core_n,
  input  logic         rst_n,
  input  logic [127:0] rd_data,
  input  logic [1:0]   rd_kind,
  input  logic         rd_tag_valid,
  input  logic         rd_tag_blk,
  input  logic         rd_tag_pos,
  input  logic         rd_tag_sym,
  input  logic         rd_tag_allowed,
  input  logic         rd_pass_first,
  input  logic         rd_pass_last,
  input  logic         rd_pass_phase,
  input  logic [1:0]   rd_pass_index,
  input  logic [63:0]  rep_data,
  input  logic         rep_valid,
  input  logic [15:0]  cfg_threshold,
  input  logic [7:0]   cfg_step_ratio,
  output logic         pwr_arm,
  output logic         hyp_valid,
  output logic [31:0]  hyp_margin,
  output logic [5:0]   hyp_offset,
  output logic         hyp_last
);

  // CORE CLOCK
  logic clk;

  bsd_clock_mux u_clock_mux (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .sel        (clk_sel),
    .clk_out    (clk),
    .ack        (clk_ack)
  );

  // SCAN
  // Chains are stitched after synthesis, so scan_en and scan_in have no load here.
  assign scan_out = 2'b00;

  // INPUT REGISTERS
  logic [127:0] rd_data_q;
  logic [1:0]   rd_kind_q;
  logic         rd_tag_valid_q;
  logic         rd_tag_blk_q;
  logic         rd_tag_pos_q;
  logic         rd_tag_sym_q;
  logic         rd_tag_allowed_q;
  logic         rd_pass_first_q;
  logic         rd_pass_last_q;
  logic         rd_pass_phase_q;
  logic [1:0]   rd_pass_index_q;
  logic [63:0]  rep_data_q;
  logic         rep_valid_q;
  logic [15:0]  cfg_threshold_q;
  logic [7:0]   cfg_step_ratio_q;

  bsd_lane_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .rd_data          (rd_data),
    .rd_kind          (rd_kind),
    .rd_tag_valid     (rd_tag_valid),
    .rd_tag_blk       (rd_tag_blk),
    .rd_tag_pos       (rd_tag_pos),
    .rd_tag_sym       (rd_tag_sym),
    .rd_tag_allowed   (rd_tag_allowed),
    .rd_pass_first    (rd_pass_first),
    .rd_pass_last     (rd_pass_last),
    .rd_pass_phase    (rd_pass_phase),
    .rd_pass_index    (rd_pass_index),
    .rep_data         (rep_data),
    .rep_valid        (rep_valid),
    .cfg_threshold    (cfg_threshold),
    .cfg_step_ratio   (cfg_step_ratio),
    .rd_data_q        (rd_data_q),
    .rd_kind_q        (rd_kind_q),
    .rd_tag_valid_q   (rd_tag_valid_q),
    .rd_tag_blk_q     (rd_tag_blk_q),
    .rd_tag_pos_q     (rd_tag_pos_q),
    .rd_tag_sym_q     (rd_tag_sym_q),
    .rd_tag_allowed_q (rd_tag_allowed_q),
    .rd_pass_first_q  (rd_pass_first_q),
    .rd_pass_last_q   (rd_pass_last_q),
    .rd_pass_phase_q  (rd_pass_phase_q),
    .rd_pass_index_q  (rd_pass_index_q),
    .rep_data_q       (rep_data_q),
    .rep_valid_q      (rep_valid_q),
    .cfg_threshold_q  (cfg_threshold_q),
    .cfg_step_ratio_q (cfg_step_ratio_q)
  );

  // POWER STEP
  logic [31:0] threshold_product;
  logic        threshold_busy;

  bsd_power_step u_power_step (
    .clk               (clk),
    .rst_n             (rst_n),
    .rd_data_q         (rd_data_q),
    .rd_kind_q         (rd_kind_q),
    .rd_tag_valid_q    (rd_tag_valid_q),
    .rd_tag_blk_q      (rd_tag_blk_q),
    .rd_tag_pos_q      (rd_tag_pos_q),
    .rd_tag_sym_q      (rd_tag_sym_q),
    .rd_tag_allowed_q  (rd_tag_allowed_q),
    .cfg_threshold_q   (cfg_threshold_q),
    .cfg_step_ratio_q  (cfg_step_ratio_q),
    .pwr_arm           (pwr_arm),
    .threshold_product (threshold_product),
    .threshold_busy    (threshold_busy)
  );

  // CORRELATOR
  logic [28:0] even_head;
  logic [28:0] odd_head;
  logic        even_advance;
  logic        odd_advance;
  logic        sums_ready;
  logic [1:0]  sums_pass;

  bsd_correlator u_correlator (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_data_q       (rd_data_q),
    .rd_kind_q       (rd_kind_q),
    .rd_pass_first_q (rd_pass_first_q),
    .rd_pass_last_q  (rd_pass_last_q),
    .rd_pass_phase_q (rd_pass_phase_q),
    .rd_pass_index_q (rd_pass_index_q),
    .rep_data_q      (rep_data_q),
    .rep_valid_q     (rep_valid_q),
    .even_advance    (even_advance),
    .odd_advance     (odd_advance),
    .even_head       (even_head),
    .odd_head        (odd_head),
    .sums_ready      (sums_ready),
    .sums_pass       (sums_pass)
  );

  // THRESHOLD AND RESULTS
  bsd_threshold u_threshold (
    .clk               (clk),
    .rst_n             (rst_n),
    .rd_kind_q         (rd_kind_q),
    .rd_pass_first_q   (rd_pass_first_q),
    .rd_pass_index_q   (rd_pass_index_q),
    .threshold_product (threshold_product),
    .threshold_busy    (threshold_busy),
    .even_head         (even_head),
    .odd_head          (odd_head),
    .sums_ready        (sums_ready),
    .sums_pass         (sums_pass),
    .even_advance      (even_advance),
    .odd_advance       (odd_advance),
    .hyp_valid         (hyp_valid),
    .hyp_margin        (hyp_margin),
    .hyp_offset        (hyp_offset),
    .hyp_last          (hyp_last)
  );

endmodule
