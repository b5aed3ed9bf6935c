// Input register stage of the lane for buffer data, replica data, tags and configuration.
module bsd_lane_input (
  input  logic         clk,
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
  output logic [127:0] rd_data_q,
  output logic [1:0]   rd_kind_q,
  output logic         rd_tag_valid_q,
  output logic         rd_tag_blk_q,
  output logic         rd_tag_pos_q,
  output logic         rd_tag_sym_q,
  output logic         rd_tag_allowed_q,
  output logic         rd_pass_first_q,
  output logic         rd_pass_last_q,
  output logic         rd_pass_phase_q,
  output logic [1:0]   rd_pass_index_q,
  output logic [63:0]  rep_data_q,
  output logic         rep_valid_q,
  output logic [15:0]  cfg_threshold_q,
  output logic [7:0]   cfg_step_ratio_q
);

  `include "bsd_params.svh"

  // WORD KIND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_kind_q <= KIND_NONE;
    end
    else begin
      rd_kind_q <= rd_kind;
    end
  end

  // DATA, TAGS AND CONFIGURATION
  // Read data arrives late from the SRAM, so nothing but the register sits on these paths.
  always_ff @(posedge clk) begin
    rd_data_q <= rd_data;
    rd_tag_valid_q <= rd_tag_valid;
    rd_tag_blk_q <= rd_tag_blk;
    rd_tag_pos_q <= rd_tag_pos;
    rd_tag_sym_q <= rd_tag_sym;
    rd_tag_allowed_q <= rd_tag_allowed;
    rd_pass_first_q <= rd_pass_first;
    rd_pass_last_q <= rd_pass_last;
    rd_pass_phase_q <= rd_pass_phase;
    rd_pass_index_q <= rd_pass_index;
    rep_data_q <= rep_data;
    rep_valid_q <= rep_valid;
    cfg_threshold_q <= cfg_threshold;
    cfg_step_ratio_q <= cfg_step_ratio;
  end

endmodule
