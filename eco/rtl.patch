--- a/rtl/bsd_config.sv
+++ b/rtl/bsd_config.sv
@@ -34,6 +34,7 @@
   output logic [15:0]  threshold,
   output logic [7:0]   step_ratio,
   output logic         stop,
+  output logic [6:0]   lead,
   input  logic [3:0]   replica_error,
   output logic         config_error
 );
@@ -43,6 +44,7 @@
   localparam logic [3:0]  OP_THRESHOLD = 4'd3;
   localparam logic [3:0]  OP_REPLICA   = 4'd4;
   localparam logic [3:0]  OP_STOP      = 4'd5;
+  localparam logic [3:0]  OP_LEAD      = 4'd6;
   localparam logic [3:0]  LAST_SYMBOL  = 4'd13;
   localparam logic [7:0]  LAST_COUNT_LONG  = 8'd138;   // symbol 0 blocks are 139 samples
   localparam logic [7:0]  LAST_COUNT_SHORT = 8'd136;   // other symbols have 137-sample blocks
@@ -85,6 +87,7 @@
   logic       is_threshold;
   logic       is_replica;
   logic       is_stop;
+  logic       is_lead;
 
   assign opcode = beat_data[127:124];
   assign is_sample = beat_valid & ~beat_config & ~stall;
@@ -93,6 +96,7 @@
   assign is_threshold = beat_valid & beat_config & (opcode == OP_THRESHOLD);
   assign is_replica = beat_valid & beat_config & (opcode == OP_REPLICA);
   assign is_stop = beat_valid & beat_config & (opcode == OP_STOP);
+  assign is_lead = beat_valid & beat_config & (opcode == OP_LEAD);
 
   // ALLOWED START SYMBOLS
   logic [13:0] allowed_mask;
@@ -129,6 +133,15 @@
     end
   end
 
+  // REPLAY LEAD-IN
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lead <= 7'd0;
+    end else if (is_lead) begin
+      lead <= beat_data[6:0];
+    end
+  end
+
   // SLOT TIMERS
   logic [3:0] timer_symbol [4];
   logic [2:0] timer_block  [4];
--- a/rtl/bsd_decision.sv
+++ b/rtl/bsd_decision.sv
@@ -28,6 +28,7 @@
   output logic [3:0]   rewind_lap,
   output logic [3:0]   hypothesis_busy,
   output logic [3:0]   round_symbol,
+  output logic         round_open,
   output logic         declare,
   output logic [3:0]   declare_symbol,
   output logic [3:0]   declare_in_use
@@ -180,7 +181,6 @@
   end
 
   // ARM ACCEPTANCE
-  logic       round_open;
   logic       replay_open;
   logic [3:0] candidate;
   logic [3:0] accept;
--- a/rtl/bsd_replay_lead.sv
+++ b/rtl/bsd_replay_lead.sv
@@ -0,0 +1,138 @@
+// Replay lead-in: sample counts since reset, the lead of each round and each subband's rewind base.
+module bsd_replay_lead (
+  input  logic        clk,
+  input  logic        rst_n,                 // core reset
+  input  logic        fe_rst_n,              // fe reset seen in the core domain
+
+  input  logic [6:0]  lead,
+  input  logic [3:0]  sample_valid,          // one-hot by subband, as the rows see it
+  input  logic        sample_symbol_start,
+
+  input  logic        round_open,
+  input  logic [3:0]  schedule,
+  input  logic [43:0] hypothesis_start,      // sample address S of each subband
+  input  logic [3:0]  hypothesis_lap,
+
+  output logic [43:0] base_start,            // S less the lead-in
+  output logic [3:0]  base_lap
+);
+
+  localparam logic [6:0]  COUNT_LIMIT = 7'd127;
+  localparam logic [11:0] SAMPLE_COUNT = 12'd1536;
+
+  logic clear;
+
+  assign clear = !rst_n || !fe_rst_n;
+
+  // SAMPLES WRITTEN SINCE RESET
+  // A count stands as it was before the symbol start sample, so it counts the samples ahead of S.
+  logic [6:0] written [4];
+  logic [6:0] written_at_symbol [4];
+  logic [6:0] written_at_hypothesis [4];
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 4; s++) begin
+      if (clear) begin
+        written[s] <= 7'd0;
+      end else if (sample_valid[s] && written[s] != COUNT_LIMIT) begin
+        written[s] <= written[s] + 7'd1;
+      end
+    end
+  end
+
+  // Taken with the buffer controller's symbol address and hypothesis start, so that each count
+  // belongs to the same symbol start as the address.
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 4; s++) begin
+      if (sample_valid[s] && sample_symbol_start) begin
+        written_at_symbol[s] <= written[s];
+      end
+      if (schedule[s]) begin
+        written_at_hypothesis[s] <= written_at_symbol[s];
+      end
+    end
+  end
+
+  // ROUND LEAD
+  // schedule follows the accepted arm by a cycle, and round_open was still low in the cycle of
+  // the arm that opened the round.
+  logic       round_was_open;
+  logic [6:0] round_lead;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      round_was_open <= 1'b0;
+    end else begin
+      round_was_open <= round_open;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (|schedule && !round_was_open) begin
+      round_lead <= lead;
+    end
+  end
+
+  // REACH
+  // The lead-in of a subband is its round's lead, cut to the samples written ahead of S. It is
+  // taken in the cycle after the hypothesis start, once the round's lead stands. The start is
+  // taken with it into a register beside the subtractor, since the buffer controllers stand in
+  // the rows, too far for the subtraction in the same cycle.
+  logic [3:0]  reach_pending;
+  logic [6:0]  reach [4];
+  logic [10:0] start [4];
+  logic [3:0]  start_lap;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      reach_pending <= 4'd0;
+    end else begin
+      reach_pending <= schedule;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 4; s++) begin
+      if (reach_pending[s]) begin
+        reach[s] <= (round_lead < written_at_hypothesis[s]) ? round_lead : written_at_hypothesis[s];
+        start[s] <= hypothesis_start[11*s +: 11];
+        start_lap[s] <= hypothesis_lap[s];
+      end
+    end
+  end
+
+  // REWIND BASE
+  // The base is loaded two cycles after the hypothesis start, about 1,000 samples ahead of the
+  // rewind load that adds the peak offset to it.
+  logic [3:0]  base_pending;
+  logic [11:0] wrapped [4];
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      base_pending <= 4'd0;
+    end else begin
+      base_pending <= reach_pending;
+    end
+  end
+
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      wrapped[s] = {1'b0, start[s]} + SAMPLE_COUNT - {5'd0, reach[s]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 4; s++) begin
+      if (base_pending[s]) begin
+        if (start[s] >= {4'd0, reach[s]}) begin
+          base_start[11*s +: 11] <= start[s] - {4'd0, reach[s]};
+          base_lap[s] <= start_lap[s];
+        end else begin
+          base_start[11*s +: 11] <= wrapped[s][10:0];
+          base_lap[s] <= ~start_lap[s];
+        end
+      end
+    end
+  end
+
+endmodule
--- a/rtl/bsd_top.sv
+++ b/rtl/bsd_top.sv
@@ -203,6 +203,7 @@
   logic [11:0]  config_slot_block;
   logic [15:0]  config_threshold;
   logic [7:0]   config_step_ratio;
+  logic [6:0]   lead;
 
   // Copies one register stage nearer the rows
   logic [3:0]   sample_valid;
@@ -254,6 +255,7 @@
     .threshold           (config_threshold),
     .step_ratio          (config_step_ratio),
     .stop                (stop),
+    .lead                (lead),
     .replica_error       (replica_error),
     .config_error        (config_error)
   );
@@ -1064,6 +1066,26 @@
     .hyp_last       (lane_hyp_last[7])
   );
 
+  // REPLAY LEAD-IN
+  logic        round_open;
+  logic [43:0] base_start;
+  logic [3:0]  base_lap;
+
+  bsd_replay_lead u_lead (
+    .clk                 (clk_core),
+    .rst_n               (core_reset_n),
+    .fe_rst_n            (fe_reset_core_n),
+    .lead                (lead),
+    .sample_valid        (sample_valid),
+    .sample_symbol_start (sample_symbol_start),
+    .round_open          (round_open),
+    .schedule            (schedule),
+    .hypothesis_start    (hypothesis_start),
+    .hypothesis_lap      (hypothesis_lap),
+    .base_start          (base_start),
+    .base_lap            (base_lap)
+  );
+
   // DECISION
   logic       declare;
   logic [3:0] declare_symbol;
@@ -1084,8 +1106,8 @@
     .symbol_allowed   (symbol_allowed),
     .symbol_index     (symbol_index),
     .symbol_parity    (symbol_parity),
-    .hypothesis_start (hypothesis_start),
-    .hypothesis_lap   (hypothesis_lap),
+    .hypothesis_start (base_start),
+    .hypothesis_lap   (base_lap),
     .mapped           (mapped),
     .mapped_parity    (mapped_parity),
     .replay_closed    (replay_closed),
@@ -1095,6 +1117,7 @@
     .rewind_lap       (rewind_lap),
     .hypothesis_busy  (hypothesis_busy),
     .round_symbol     (round_symbol),
+    .round_open       (round_open),
     .declare          (declare),
     .declare_symbol   (declare_symbol),
     .declare_in_use   (declare_in_use)
