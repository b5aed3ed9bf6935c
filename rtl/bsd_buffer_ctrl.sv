// IQ buffer controller of one subband: word assembly, port arbitration, passes and replay reads.
module bsd_buffer_ctrl (
  input  logic         clk,
  input  logic         rst_n,                // core reset
  input  logic         fe_rst_n,             // fe reset seen in the core domain
  input  logic         switching,            // clock switch under way, correlator reads pause
  input  logic         hold,

  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  input  logic         sample_timing_valid,
  input  logic         sample_block_start,
  input  logic         sample_symbol_start,
  input  logic         sample_allowed,
  input  logic [3:0]   sample_symbol,
  input  logic         slot_parity,
  output logic         live_room,

  output logic         symbol_valid,
  output logic         symbol_allowed,
  output logic [3:0]   symbol_index,
  output logic         symbol_parity,

  input  logic         schedule,
  output logic [10:0]  hypothesis_start,     // sample address S
  output logic         hypothesis_lap,       // write pointer lap of S
  input  logic         rewind_load,
  input  logic [10:0]  rewind_address,
  input  logic         rewind_lap,

  input  logic         replica_busy,         // replica port is written in the next cycle
  output logic         replica_read,
  output logic [4:0]   replica_word,

  output logic [2:0]   bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_row,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_a_rdata,
  input  logic [255:0] bank_b_rdata,
  input  logic [255:0] bank_c_rdata,

  output logic [255:0] rd_data,
  output logic [1:0]   rd_kind,
  output logic         rd_tag_valid,
  output logic         rd_tag_blk,
  output logic         rd_tag_pos,
  output logic         rd_tag_sym,
  output logic         rd_tag_allowed,
  output logic         rd_pass_first,
  output logic         rd_pass_last,
  output logic         rd_pass_phase,
  output logic [1:0]   rd_pass_index,
  output logic         rep_valid,

  input  logic         replay_start,
  input  logic         replay_stop,
  input  logic         replay_request,
  output logic [1:0]   replay_words,         // unrequested words ready, saturating at 2
  output logic         replay_valid,
  output logic [255:0] replay_data,
  output logic         replay_skip,
  output logic         replay_overrun,

  output logic         results_quiet,
  output logic         quiet
);

  `include "bsd_params.svh"

  localparam logic [1:0]  LAST_PASS = 2'(NUM_PASSES - 1);
  localparam logic [9:0]  PASS_LAST_EVEN = 10'(LAST_WORD_EVEN);
  localparam logic [9:0]  PASS_LAST_ODD = 10'(LAST_WORD_ODD);
  localparam logic [10:0] PASS_STEP = 11'(NUM_OFFSETS);
  localparam logic [10:0] HYPOTHESIS_WORDS = 11'd543;  // sample S + 1087 lies in word S/2 + 543 + S[0]
  localparam logic [10:0] WORD_COUNT = 11'd768;
  localparam logic [11:0] SAMPLE_COUNT = 12'd1536;
  localparam logic [9:0]  LAST_BUFFER_WORD = 10'd767;
  localparam logic [9:0]  REPLICA_WORDS_END = 10'd512;
  localparam logic [5:0]  RESULT_CYCLES = 6'd63;       // last correlator word to the last result
  localparam logic [3:0]  ARM_CYCLES = 4'd12;          // live word to the arm at the top's register

  function automatic logic [9:0] next_word(input logic [9:0] word);
    next_word = (word == LAST_BUFFER_WORD) ? 10'd0 : word + 10'd1;
  endfunction

  function automatic logic [10:0] next_pointer(input logic [10:0] pointer);
    next_pointer = (pointer[9:0] == LAST_BUFFER_WORD) ? {~pointer[10], 10'd0} : pointer + 11'd1;
  endfunction

  function automatic logic [10:0] wrap_sample(input logic [11:0] sum);
    wrap_sample = (sum >= SAMPLE_COUNT) ? 11'(sum - SAMPLE_COUNT) : sum[10:0];
  endfunction

  // WORD ASSEMBLY
  logic         assembly_half;
  logic [9:0]   assembly_word;
  logic         first_block;
  logic         first_symbol;
  logic         first_allowed;
  logic [255:0] write_word;
  logic         write_request;
  logic [4:0]   write_tags;                    // {valid, blk, pos, sym, allowed}
  logic         first_start;
  logic [6:0]   first_record;
  logic [8:0]   write_record;                  // {start seen, half, valid, allowed, symbol, parity}

  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      assembly_half <= 1'b0;
    end else if (sample_valid) begin
      assembly_half <= ~assembly_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_word <= 10'd0;
    end else if (sample_valid && assembly_half && fe_rst_n) begin
      assembly_word <= next_word(assembly_word);
    end
  end

  // The word is built in place. Samples of one subband never arrive in consecutive cycles,
  // so the next word's first sample lands no earlier than the edge on which the bank takes
  // this word.
  always_ff @(posedge clk) begin
    if (sample_valid && !assembly_half) begin
      write_word[63:0] <= sample_data[63:0];
      write_word[191:128] <= sample_data[127:64];
      first_block <= sample_block_start;
      first_symbol <= sample_symbol_start;
      first_allowed <= sample_allowed;
      first_start <= sample_symbol_start;
      first_record <= {sample_timing_valid, sample_allowed, sample_symbol, slot_parity};
    end
    if (sample_valid && assembly_half) begin
      write_word[127:64] <= sample_data[63:0];
      write_word[255:192] <= sample_data[127:64];
      write_tags[4] <= sample_timing_valid;
      write_tags[3] <= first_block | sample_block_start;
      write_tags[2] <= sample_block_start;
      write_tags[1] <= sample_block_start ? sample_symbol_start : first_symbol;
      write_tags[0] <= sample_block_start ? sample_allowed : first_allowed;
      write_record <= sample_symbol_start ? {2'b11, sample_timing_valid, sample_allowed, sample_symbol, slot_parity}
                                          : {first_start, 1'b0, first_record};
    end
  end

  // A completed word is always granted in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= sample_valid & assembly_half & fe_rst_n;
    end
  end

  assign bank_wdata = write_word;

  // SYMBOL START RECORD
  // Each written word carries the last symbol start among its two samples, if any: its half,
  // whether slot timing was valid, whether the symbol is allowed, its index and the parity of
  // its slot. slot_parity reaches the row together with the sample that it has just counted. A
  // symbol start sample never toggles it, so it is the parity of that symbol's slot. The record
  // that the decision unit checks an arm against, and that the schedule copies into the
  // hypothesis, takes a word's start at the word's live read, so it is the start of the live
  // word from which the lanes arm. A live word that carries a start waits until no arm from an
  // earlier live read can still reach the top, so the record does not move between an arm's
  // live read and its schedule.
  logic [10:0] symbol_address;
  logic        symbol_lap;
  logic [10:0] write_pointer;                  // {lap, word} of the next word to write

  // POINTERS
  logic [10:0] replay_pointer;                 // {lap, word} of the next word to replay
  logic [10:0] request_pointer;                // {lap, word} of the next word to request
  logic        replay_active;
  logic [1:0]  replay_pending;                 // requests not yet granted
  logic        replay_first;
  logic [10:0] rewind_pointer;                 // {lap, word} of the rewind sample
  logic        rewind_half;
  logic        rewind_overrun;

  // LIVE QUEUE
  logic [9:0]  live_word [4];
  logic [4:0]  live_tags [4];
  logic [8:0]  live_record [4];
  logic        live_lap [4];
  logic [1:0]  live_head;
  logic [1:0]  live_tail;
  logic [2:0]  live_count;

  // PASS ENGINE STATE
  logic        hypothesis_wait;
  logic [9:0]  end_word;
  logic        pass_pending;
  logic [10:0] next_origin;
  logic [1:0]  next_index;
  logic        pass_active;
  logic [1:0]  pass_index;
  logic        pass_phase;
  logic [9:0]  pass_word;
  logic [9:0]  pass_count;
  logic [9:0]  pass_last;

  // ARBITRATION
  logic       grant_write;
  logic       grant_replay;
  logic       grant_live;
  logic       grant_correlator;
  logic       replay_wanted;
  logic       live_wanted;
  logic       correlator_wanted;
  logic       needs_replica;
  logic       at_last_word;
  logic       setup_pass;
  logic       first_word_owed;
  logic       pair_open;
  logic       live_allowed_start;
  logic       live_start;
  logic       cancel_owed;
  logic [3:0] arm_count;
  logic [9:0] access_word;

  // The lanes latch a threshold and noise pair at each allowed symbol start in the live words,
  // and a hypothesis copies it at its first correlator word. That word is read right after the
  // schedule, since word S/2 is written long before the arm, and the rest of pass 0 waits for
  // S + 1,087. A live word that starts an allowed symbol waits from the live read that may arm
  // until that first word, so the pair copied is the one of the symbol that armed.
  assign first_word_owed = (pass_pending & (next_index == 2'd0)) | (pass_active & (pass_index == 2'd0) & (pass_count == 10'd0));
  assign pair_open = (arm_count != 4'd0) | schedule | first_word_owed;
  assign live_allowed_start = live_tags[live_head][1] & live_tags[live_head][0];
  assign live_start = live_record[live_head][8];

  assign replay_wanted = replay_active & ~replay_overrun & (replay_request | (replay_pending != 2'd0)) & (replay_pointer != write_pointer);
  assign live_wanted = (live_count != 3'd0) & ~hold & ~cancel_owed & ~(pair_open & live_allowed_start) & ~((arm_count != 4'd0) & live_start);
  assign needs_replica = (pass_count[3:0] == 4'd0) & (pass_count < REPLICA_WORDS_END);
  assign correlator_wanted = pass_active & ~switching & ~cancel_owed & ~(needs_replica & replica_busy) & ~(hypothesis_wait & (pass_count != 10'd0));
  assign at_last_word = pass_count == pass_last;

  assign grant_write = write_request;
  assign grant_replay = ~grant_write & replay_wanted;
  assign grant_live = ~grant_write & ~grant_replay & live_wanted;
  assign grant_correlator = ~grant_write & ~grant_replay & ~grant_live & correlator_wanted;
  assign setup_pass = pass_pending & ~hold & (~pass_active | (grant_correlator & at_last_word));

  always_comb begin
    if (grant_write) begin
      access_word = write_pointer[9:0];
    end else if (grant_replay) begin
      access_word = replay_pointer[9:0];
    end else if (grant_live) begin
      access_word = live_word[live_head];
    end else begin
      access_word = pass_word;
    end
  end

  // WRITE POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
    end else if (grant_write) begin
      write_pointer <= next_pointer(write_pointer);
    end
  end

  // LIVE QUEUE UPDATE
  logic live_push;

  assign live_push = grant_write & fe_rst_n;

  always_ff @(posedge clk) begin
    if (live_push) begin
      live_word[live_tail] <= write_pointer[9:0];
      live_tags[live_tail] <= write_tags;
      live_record[live_tail] <= write_record;
      live_lap[live_tail] <= write_pointer[10];
    end
  end

  // The record takes the start of each live word that carries one.
  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      symbol_valid <= 1'b0;
    end else if (grant_live && live_start) begin
      symbol_valid <= live_record[live_head][6];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_live && live_start) begin
      symbol_address <= {live_word[live_head], live_record[live_head][7]};
      symbol_lap <= live_lap[live_head];
      symbol_allowed <= live_record[live_head][5];
      symbol_index <= live_record[live_head][4:1];
      symbol_parity <= live_record[live_head][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      live_head <= 2'd0;
      live_tail <= 2'd0;
      live_count <= 3'd0;
    end else begin
      if (live_push) begin
        live_tail <= live_tail + 2'd1;
      end
      if (grant_live) begin
        live_head <= live_head + 2'd1;
      end
      live_count <= live_count + 3'(live_push) - 3'(grant_live);
    end
  end

  // Ingress stops while two words wait here, which bounds the words still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      live_room <= 1'b0;
    end else begin
      live_room <= (live_count + 3'(live_push) - 3'(grant_live)) < 3'd2;
    end
  end

  // HYPOTHESIS START
  logic [10:0] end_sum;

  assign end_sum = {1'b0, symbol_address[10:1]} + HYPOTHESIS_WORDS + 11'(symbol_address[0]);

  always_ff @(posedge clk) begin
    if (schedule) begin
      hypothesis_start <= symbol_address;
      hypothesis_lap <= symbol_lap;
      end_word <= (end_sum >= WORD_COUNT) ? 10'(end_sum - WORD_COUNT) : end_sum[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      hypothesis_wait <= 1'b0;
    end else if (schedule) begin
      hypothesis_wait <= 1'b1;
    end else if (grant_write && write_pointer[9:0] == end_word) begin
      hypothesis_wait <= 1'b0;
    end
  end

  // PASS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      pass_pending <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      if (schedule) begin
        pass_pending <= 1'b1;
      end else if (setup_pass) begin
        pass_pending <= next_index != LAST_PASS;
      end
      if (setup_pass) begin
        pass_active <= 1'b1;
      end else if (grant_correlator && at_last_word) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (schedule) begin
      next_origin <= symbol_address;
      next_index <= 2'd0;
    end else if (setup_pass) begin
      next_origin <= wrap_sample({1'b0, next_origin} + {1'b0, PASS_STEP});
      next_index <= next_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_pass) begin
      pass_index <= next_index;
      pass_phase <= next_origin[0];
      pass_word <= next_origin[10:1];
      pass_count <= 10'd0;
      pass_last <= next_origin[0] ? PASS_LAST_ODD : PASS_LAST_EVEN;
    end else if (grant_correlator) begin
      pass_word <= next_word(pass_word);
      pass_count <= pass_count + 10'd1;
    end
  end

  // REWIND REGISTER
  // The rewind word keeps the lap in which it was written. A write that laps it before its
  // replay opens is an overrun of that replay, which then ends as soon as it opens.
  logic rewind_lapped;

  assign rewind_lapped = grant_write & (rewind_pointer == {~write_pointer[10], write_pointer[9:0]});

  always_ff @(posedge clk) begin
    if (rewind_load) begin
      rewind_pointer <= {rewind_lap, rewind_address[10:1]};
      rewind_half <= rewind_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rewind_load) begin
      rewind_overrun <= 1'b0;
    end else if (rewind_lapped) begin
      rewind_overrun <= 1'b1;
    end
  end

  // REPLAY POINTER
  // The overrun flag belongs to the open replay. It starts from the rewind register's
  // flag and is cleared when the replay stops, so the next replay does not see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_pending <= 2'd0;
      replay_first <= 1'b0;
      replay_overrun <= 1'b0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
      replay_pending <= 2'd0;
      replay_first <= 1'b1;
      replay_overrun <= rewind_overrun | rewind_lapped;
    end else if (replay_stop) begin
      replay_active <= 1'b0;
      replay_pending <= 2'd0;
      replay_overrun <= 1'b0;
    end else begin
      replay_pending <= replay_pending + 2'(replay_request) - 2'(grant_replay);
      if (grant_replay) begin
        replay_first <= 1'b0;
      end
      if (grant_write && replay_active && replay_pointer == {~write_pointer[10], write_pointer[9:0]}) begin
        replay_overrun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      replay_pointer <= rewind_pointer;
    end else if (grant_replay) begin
      replay_pointer <= next_pointer(replay_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      request_pointer <= rewind_pointer;
    end else if (replay_request) begin
      request_pointer <= next_pointer(request_pointer);
    end
  end

  // Words written and not yet requested. The engine sees this count three cycles after
  // its request, so it is reported up to two.
  logic [10:0] request_pointer_next;
  logic [10:0] write_pointer_next;
  logic        first_ready;
  logic        second_ready;

  assign request_pointer_next = replay_request ? next_pointer(request_pointer) : request_pointer;
  assign write_pointer_next = grant_write ? next_pointer(write_pointer) : write_pointer;
  assign first_ready = request_pointer_next != write_pointer_next;
  assign second_ready = first_ready & (next_pointer(request_pointer_next) != write_pointer_next);

  always_ff @(posedge clk) begin
    if (!rst_n || !replay_active || replay_start || replay_stop || replay_overrun) begin
      replay_words <= 2'd0;
    end else begin
      replay_words <= second_ready ? 2'd2 : 2'(first_ready);
    end
  end

  // COMMAND STAGE
  logic [2:0] command_enable;
  logic       command_write;
  logic [7:0] command_row;
  logic [1:0] command_kind;
  logic [4:0] command_tags;
  logic       command_first;
  logic       command_last;
  logic       command_phase;
  logic [1:0] command_index;
  logic       command_replay;
  logic       command_skip;
  logic       any_grant;
  logic       live_command;
  logic       correlator_command;
  logic       cancel_word;

  // A fe reset turns the word into a cancel, so nothing that belongs to a live or
  // correlator word goes with it. Under a switch's hold the lanes' clocks may move, so no
  // cancel is sent then. A fe reset seen under hold owes one cancel, which goes first once
  // hold falls.
  assign any_grant = grant_write | grant_replay | grant_live | grant_correlator;
  assign live_command = grant_live & fe_rst_n;
  assign correlator_command = grant_correlator & fe_rst_n;
  assign cancel_word = (~fe_rst_n | cancel_owed) & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_owed <= 1'b0;
    end else begin
      cancel_owed <= (cancel_owed | ~fe_rst_n) & hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_enable <= 3'd0;
      command_write <= 1'b0;
      command_kind <= KIND_NONE;
      command_replay <= 1'b0;
      replica_read <= 1'b0;
    end else begin
      command_enable <= {3{any_grant}} & (3'b001 << access_word[9:8]);
      command_write <= grant_write;
      command_replay <= grant_replay;
      replica_read <= correlator_command & needs_replica;
      if (cancel_word) begin
        command_kind <= KIND_CANCEL;
      end else if (live_command) begin
        command_kind <= KIND_LIVE;
      end else if (correlator_command) begin
        command_kind <= KIND_CORRELATOR;
      end else begin
        command_kind <= KIND_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    command_row <= access_word[7:0];
    command_tags <= live_command ? live_tags[live_head] : 5'd0;
    command_first <= correlator_command & (pass_count == 10'd0);
    command_last <= correlator_command & at_last_word;
    command_phase <= correlator_command & pass_phase;
    command_index <= correlator_command ? pass_index : 2'd0;
    command_skip <= grant_replay & replay_first & rewind_half;
    replica_word <= pass_count[8:4];
  end

  assign bank_enable = command_enable;
  assign bank_write = command_write;
  assign bank_row = command_row;

  // DATA STAGE
  logic [2:0] data_bank;
  logic       replay_landing;
  logic       landing_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_bank <= 3'd0;
      rd_kind <= KIND_NONE;
      rep_valid <= 1'b0;
      replay_landing <= 1'b0;
    end else begin
      data_bank <= command_enable & ~{3{command_write}};
      rd_kind <= command_kind;
      rep_valid <= replica_read;
      replay_landing <= command_replay & ~replay_stop;
    end
  end

  always_ff @(posedge clk) begin
    {rd_tag_valid, rd_tag_blk, rd_tag_pos, rd_tag_sym, rd_tag_allowed} <= command_tags;
    rd_pass_first <= command_first;
    rd_pass_last <= command_last;
    rd_pass_phase <= command_phase;
    rd_pass_index <= command_index;
    landing_skip <= command_skip;
  end

  // Read data goes from the bank to the lane input registers without a register here.
  assign rd_data = ({256{data_bank[0]}} & bank_a_rdata) | ({256{data_bank[1]}} & bank_b_rdata) | ({256{data_bank[2]}} & bank_c_rdata);

  // REPLAY WORD REGISTER
  // Replay words are registered beside the banks before the long run to the replay engine.
  // The word stays until the next replay word of this subband lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_landing & replay_active & ~replay_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_landing) begin
      replay_data <= rd_data;
      replay_skip <= landing_skip;
    end
  end

  // QUIET TRACKING
  // Results are quiet when no pass can read and the results of the last correlator word have
  // left. The subband is quiet when, in addition, an arm from the last live word has reached
  // the top and the last cancel word has reached the lanes. A pass paused by a switch counts
  // as quiet once its words have drained, and it goes on after the switch with the lanes'
  // state kept.
  logic [5:0] result_count;
  logic [5:0] result_count_next;
  logic [3:0] arm_count_next;
  logic       pass_active_next;
  logic       pass_can_read;

  assign pass_active_next = setup_pass | (pass_active & ~(grant_correlator & at_last_word));
  assign pass_can_read = pass_active_next & fe_rst_n & ~switching;

  always_comb begin
    if (grant_correlator) begin
      result_count_next = RESULT_CYCLES;
    end else if (result_count != 6'd0) begin
      result_count_next = result_count - 6'd1;
    end else begin
      result_count_next = 6'd0;
    end
    if (grant_live || cancel_word) begin
      arm_count_next = ARM_CYCLES;
    end else if (arm_count != 4'd0) begin
      arm_count_next = arm_count - 4'd1;
    end else begin
      arm_count_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= RESULT_CYCLES;
      arm_count <= 4'd0;
      results_quiet <= 1'b0;
      quiet <= 1'b0;
    end else begin
      result_count <= result_count_next;
      arm_count <= arm_count_next;
      results_quiet <= ~pass_can_read & (result_count_next == 6'd0);
      quiet <= ~pass_can_read & (result_count_next == 6'd0) & (arm_count_next == 4'd0);
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // Checks wait for a first reset, since a simulation may start from any state.
  logic checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  live_queue_bound : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) live_push |-> (live_count < 3'd4) || grant_live);
  samples_apart : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) sample_valid |=> !sample_valid);
  replay_requests_bounded : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) replay_request |-> (replay_pending != 2'd3) && replay_active);
  symbol_in_open_word : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) sample_valid |-> (write_pointer[9:0] == assembly_word));
  replica_port_free : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) (grant_correlator && needs_replica) |-> !replica_busy);
  replica_with_correlator : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) rep_valid |-> rd_kind == KIND_CORRELATOR);
`endif

endmodule
