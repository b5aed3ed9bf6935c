// Asynchronous FIFO that carries ingress beats from clk_fe into the core clock.
module bsd_ingress_fifo (
  input  logic         clk_fe,
  input  logic         fe_rst_n,
  input  logic         port_rst_n,           // asserted at once, gates in_ready only
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_subband,
  input  logic         in_config,
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic [1:0]   rd_subband,
  output logic         rd_config
);

  localparam int DEPTH = 16;
  localparam int ADDRESS_WIDTH = 4;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int ENTRY_WIDTH = 131;

  logic [ENTRY_WIDTH-1:0] storage [DEPTH];

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic full;
  logic write_ready;
  logic write_accept;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic storage_empty;
  logic read_load;
  logic output_valid;
  logic [ENTRY_WIDTH-1:0] output_entry;
  logic fe_side_running;
  logic fe_reset_seen;
  logic core_side_ready;

  // WRITE SIDE (clk_fe)
  bsd_sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_read_pointer (
    .clk (clk_fe),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // A core reset closes the port at once, while this side's logic sees it only
  // through the retimed reset two or three edges later. Beats written in those
  // edges were not handed over at the port and are flushed by that reset, and
  // the write pointer stays clear of the asynchronous term.
  assign write_ready = !full && fe_rst_n;
  assign write_accept = in_valid && write_ready;
  assign in_ready = write_ready && port_rst_n;
  assign write_binary_next = write_binary + POINTER_WIDTH'(write_accept);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge clk_fe) begin
    if (!fe_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= (write_gray_next == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_synced[POINTER_WIDTH-3:0]});
    end
  end

  always_ff @(posedge clk_fe) begin
    if (write_accept) begin
      storage[write_binary[ADDRESS_WIDTH-1:0]] <= {in_config, in_subband, in_data};
    end
  end

  // READ SIDE (clk_core)
  bsd_sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_write_pointer (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  bsd_sync_2ff #(
    .WIDTH (1)
  ) u_sync_fe_reset (
    .clk (clk_core),
    .d   (fe_rst_n),
    .q   (fe_side_running)
  );

  // Recovery after a reset
  // Either reset reaches both sides, but the clk_fe side may clear its write
  // pointer only after this side has left reset, and until then the
  // synchronized pointer is stale. The read side therefore stays empty until
  // it has seen the clk_fe side in reset and out of it again (Async FIFO
  // Design with AI Assistance: An Engineering Practice Guide, section 6.2).
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !core_side_ready) begin
      fe_reset_seen <= fe_reset_seen || !fe_side_running;
    end else begin
      fe_reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_side_ready <= 1'b0;
    end else if (fe_reset_seen && fe_side_running) begin
      core_side_ready <= 1'b1;
    end
  end

  // First-word fall-through output register
  assign read_load = core_side_ready && !storage_empty && (!output_valid || rd_ready);
  assign read_binary_next = read_binary + POINTER_WIDTH'(read_load);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      storage_empty <= 1'b1;
      output_valid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      storage_empty <= (read_gray_next == write_gray_synced);
      output_valid <= read_load || (output_valid && !rd_ready);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_load) begin
      output_entry <= storage[read_binary[ADDRESS_WIDTH-1:0]];
    end
  end

  assign rd_valid = output_valid && core_rst_n;
  assign rd_config = output_entry[130];
  assign rd_subband = output_entry[129:128];
  assign rd_data = output_entry[127:0];

endmodule
