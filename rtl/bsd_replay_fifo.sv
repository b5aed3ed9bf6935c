// Asynchronous FIFO that carries replay beats from the core clock to the demodulator port.
module bsd_replay_fifo (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  output logic [6:0]   wr_free,
  input  logic [127:0] wr_data,
  input  logic [14:0]  wr_tag,
  input  logic         clk_dm,
  input  logic         dm_rst_n,
  input  logic         dm_flush_n,
  output logic         rp_tvalid,
  input  logic         rp_tready,
  output logic [127:0] rp_tdata,
  output logic [15:0]  rp_tuser,
  output logic         rp_tlast
);

  localparam int DEPTH = 64;
  localparam int ADDRESS_WIDTH = 6;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int TAG_WIDTH = 15;
  localparam int TAG_LAST = 14;
  localparam int TAG_CFG_ERR = 13;
  localparam int TAG_ABORT = 12;
  localparam int TAG_FIRST = 10;
  localparam int TAG_PACKET_MSB = 9;     // subbands in use and start symbol
  localparam int TAG_PACKET_LSB = 2;

  logic [TAG_WIDTH-1:0] tags [DEPTH];

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic full;
  logic write_accept;
  logic [POINTER_WIDTH-1:0] read_binary_synced;

  logic read_reset;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic storage_empty;
  logic core_side_running;
  logic core_reset_seen;
  logic dm_side_ready;
  logic read_issue;
  logic read_landing;           // regfile data of last cycle's read is on rdata
  logic [TAG_WIDTH-1:0] landing_tag;
  logic [127:0] landing_data;
  logic skid_valid;
  logic [TAG_WIDTH-1:0] skid_tag;
  logic [127:0] skid_data;
  logic output_valid;
  logic [TAG_WIDTH-1:0] output_tag;
  logic [127:0] output_data;
  logic output_pop;
  logic output_free;
  logic [1:0] entries_after_pop;
  logic packet_open;            // a first beat was loaded and no last beat yet
  logic [TAG_WIDTH-1:0] end_tag;

  // WRITE SIDE (clk_core)
  bsd_sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_read_pointer (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign wr_ready = !full && core_rst_n;
  assign write_accept = wr_valid && wr_ready;
  assign write_binary_next = write_binary + POINTER_WIDTH'(write_accept);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_comb begin
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      read_binary_synced[i] = ^(read_gray_synced >> i);
    end
  end

  // Free entries as the writer sees them, for a writer that commits beats ahead
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b0;
      wr_free <= 7'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= (write_gray_next == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_synced[POINTER_WIDTH-3:0]});
      wr_free <= 7'(DEPTH) - (write_binary_next - read_binary_synced);
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_accept) begin
      tags[write_binary[ADDRESS_WIDTH-1:0]] <= wr_tag;
    end
  end

  // DATA REGISTER FILES
  bsd_regfile_64x64 u_data_low (
    .wclk  (clk_core),
    .we    (write_accept),
    .waddr (write_binary[ADDRESS_WIDTH-1:0]),
    .wdata (wr_data[63:0]),
    .rclk  (clk_dm),
    .re    (read_issue),
    .raddr (read_binary[ADDRESS_WIDTH-1:0]),
    .rdata (landing_data[63:0])
  );

  bsd_regfile_64x64 u_data_high (
    .wclk  (clk_core),
    .we    (write_accept),
    .waddr (write_binary[ADDRESS_WIDTH-1:0]),
    .wdata (wr_data[127:64]),
    .rclk  (clk_dm),
    .re    (read_issue),
    .raddr (read_binary[ADDRESS_WIDTH-1:0]),
    .rdata (landing_data[127:64])
  );

  // READ SIDE (clk_dm)
  bsd_sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_write_pointer (
    .clk (clk_dm),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  bsd_sync_2ff #(
    .WIDTH (1)
  ) u_sync_core_reset (
    .clk (clk_dm),
    .d   (core_rst_n),
    .q   (core_side_running)
  );

  assign read_reset = !dm_rst_n || !dm_flush_n;

  // Recovery after a reset
  // The core side may clear its write pointer only after this side has left
  // reset, and until then the synchronized pointer is stale. Reads therefore
  // wait until the core side has been seen in reset and out of it again
  // (Async FIFO Design with AI Assistance: An Engineering Practice Guide,
  // section 6.2), and until an open packet has been closed.
  always_ff @(posedge clk_dm) begin
    if (read_reset || !dm_side_ready) begin
      core_reset_seen <= core_reset_seen || !core_side_running;
    end else begin
      core_reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_dm) begin
    if (read_reset) begin
      dm_side_ready <= 1'b0;
    end else if (core_reset_seen && core_side_running && !packet_open) begin
      dm_side_ready <= 1'b1;
    end
  end

  // Read issue
  // The register file output is defined only in the cycle after a read, so a
  // read is issued only when the skid and output registers can take it.
  assign output_pop = output_valid && rp_tready;
  assign output_free = !output_valid || rp_tready;
  assign entries_after_pop = 2'(output_valid) + 2'(skid_valid) + 2'(read_landing) - 2'(output_pop);
  assign read_issue = dm_side_ready && !storage_empty && (entries_after_pop < 2'd2);
  assign read_binary_next = read_binary + POINTER_WIDTH'(read_issue);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge clk_dm) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
      storage_empty <= 1'b1;
      read_landing <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      storage_empty <= (read_gray_next == write_gray_synced);
      read_landing <= read_issue;
    end
  end

  always_ff @(posedge clk_dm) begin
    if (read_issue) begin
      landing_tag <= tags[read_binary[ADDRESS_WIDTH-1:0]];
    end
  end

  // Skid register
  always_ff @(posedge clk_dm) begin
    if (read_reset) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= skid_valid && read_landing;
    end else begin
      skid_valid <= skid_valid || read_landing;
    end
  end

  always_ff @(posedge clk_dm) begin
    if (read_landing && !(output_free && !skid_valid)) begin
      skid_tag <= landing_tag;
      skid_data <= landing_data;
    end
  end

  // OUTPUT REGISTER
  // Only dm_rst_n clears it. A flush keeps a waiting beat and then closes an
  // open packet with an end beat, since the port may not drop a beat it offers.
  always_comb begin
    end_tag = '0;
    end_tag[TAG_LAST] = 1'b1;
    end_tag[TAG_CFG_ERR] = output_tag[TAG_CFG_ERR];
    end_tag[TAG_ABORT] = 1'b1;
    end_tag[TAG_PACKET_MSB:TAG_PACKET_LSB] = output_tag[TAG_PACKET_MSB:TAG_PACKET_LSB];
  end

  always_ff @(posedge clk_dm) begin
    if (!dm_rst_n) begin
      output_valid <= 1'b0;
      output_tag <= '0;
      output_data <= '0;
      packet_open <= 1'b0;
    end else if (!dm_flush_n || !dm_side_ready) begin
      if (output_free && packet_open) begin
        output_valid <= 1'b1;
        output_tag <= end_tag;
        output_data <= '0;
        packet_open <= 1'b0;
      end else if (output_free) begin
        output_valid <= 1'b0;
      end
    end else if (output_free) begin
      if (skid_valid) begin
        output_valid <= 1'b1;
        output_tag <= skid_tag;
        output_data <= skid_data;
        packet_open <= !skid_tag[TAG_LAST] && (skid_tag[TAG_FIRST] || packet_open);
      end else if (read_landing) begin
        output_valid <= 1'b1;
        output_tag <= landing_tag;
        output_data <= landing_data;
        packet_open <= !landing_tag[TAG_LAST] && (landing_tag[TAG_FIRST] || packet_open);
      end else begin
        output_valid <= 1'b0;
      end
    end
  end

  assign rp_tvalid = output_valid && dm_rst_n;
  assign rp_tdata = output_data;
  assign rp_tuser = {2'b00, output_tag[TAG_LAST-1:0]};
  assign rp_tlast = output_tag[TAG_LAST];

endmodule
