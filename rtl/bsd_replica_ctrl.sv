// Replica table of one subband: page writes, page map and reads for the correlator.
module bsd_replica_ctrl (
  input  logic        clk,
  input  logic        rst_n,                 // core reset
  input  logic        fe_rst_n,              // fe reset seen in the core domain

  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic [4:0]  write_word,
  input  logic [3:0]  write_symbol,
  input  logic        write_parity,

  input  logic        slot_valid,
  input  logic        slot_parity,
  input  logic [3:0]  slot_symbol,
  input  logic [2:0]  slot_block,

  input  logic        protect_valid,         // a hypothesis is scheduled or running
  input  logic [3:0]  protect_symbol,

  input  logic        read_enable,
  input  logic [4:0]  read_word,
  output logic [63:0] rep_data,

  output logic [13:0] mapped,
  output logic [13:0] mapped_parity,         // slot parity of the page mapped to each symbol
  output logic        error
);

  localparam logic [1:0] AHEAD_NONE = 2'd0;
  localparam logic [1:0] AHEAD_FILLING = 2'd1;
  localparam logic [1:0] AHEAD_PENDING = 2'd2;
  localparam logic [3:0] LAST_SYMBOL = 4'd13;
  localparam logic [4:0] LAST_WORD = 5'd31;
  localparam logic [2:0] TAKEOVER_BLOCK = 3'd2;

  // PAGE STATE
  logic [7:0] page_mapped;
  logic [3:0] page_symbol [8];
  logic [7:0] page_parity;
  logic [1:0] ahead_state;
  logic [2:0] ahead_page;
  logic [3:0] ahead_symbol;
  logic       ahead_parity;
  logic [4:0] ahead_word;

  // FREE PAGE SEARCH
  logic [7:0] page_free;
  logic       any_free;
  logic [2:0] lowest_free;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      page_free[q] = ~page_mapped[q] & ~((ahead_state != AHEAD_NONE) & (ahead_page == 3'(q)));
    end
  end

  always_comb begin
    lowest_free = 3'd0;
    for (int q = 7; q >= 0; q--) begin
      if (page_free[q]) begin
        lowest_free = 3'(q);
      end
    end
  end

  assign any_free = |page_free;

  // WRITE ACCEPTANCE
  logic window_parity;
  logic parity_ok;
  logic start_ok;
  logic continue_ok;
  logic accept;
  logic drop;

  assign window_parity = (slot_symbol < write_symbol) ? slot_parity : ~slot_parity;
  assign parity_ok = ~slot_valid | (write_parity == window_parity);
  assign start_ok = (write_word == 5'd0) & (ahead_state == AHEAD_NONE) & any_free & parity_ok & (write_symbol <= LAST_SYMBOL);
  assign continue_ok = (write_word != 5'd0) & (ahead_state == AHEAD_FILLING) & (write_word == ahead_word) & (write_symbol == ahead_symbol) & (write_parity == ahead_parity);
  assign accept = write_valid & (start_ok | continue_ok);
  assign drop = write_valid & ~accept;

  // TAKEOVER
  // The next slot's page for symbol k waits until block 2 of symbol k, so that an arm from
  // block 0 of the current slot's symbol k still finds the page it was meant for.
  logic takeover_due;
  logic takeover_blocked;
  logic takeover;

  assign takeover_due = ~slot_valid | ((slot_parity == ahead_parity) & (slot_symbol < ahead_symbol)) | (slot_symbol > ahead_symbol) | ((slot_symbol == ahead_symbol) & (slot_block >= TAKEOVER_BLOCK));
  assign takeover_blocked = protect_valid & (protect_symbol == ahead_symbol);
  assign takeover = (ahead_state == AHEAD_PENDING) & takeover_due & ~takeover_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_state <= AHEAD_NONE;
    end else if (accept && start_ok) begin
      ahead_state <= AHEAD_FILLING;
    end else if (accept && write_word == LAST_WORD) begin
      ahead_state <= AHEAD_PENDING;
    end else if ((drop || !fe_rst_n) && ahead_state == AHEAD_FILLING) begin
      ahead_state <= AHEAD_NONE;
    end else if (takeover) begin
      ahead_state <= AHEAD_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && start_ok) begin
      ahead_page <= lowest_free;
      ahead_symbol <= write_symbol;
      ahead_parity <= write_parity;
      ahead_word <= 5'd1;
    end else if (accept) begin
      ahead_word <= ahead_word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (!rst_n) begin
        page_mapped[q] <= 1'b0;
        page_symbol[q] <= 4'd0;
        page_parity[q] <= 1'b0;
      end else if (takeover && ahead_page == 3'(q)) begin
        page_mapped[q] <= 1'b1;
        page_symbol[q] <= ahead_symbol;
        page_parity[q] <= ahead_parity;
      end else if (takeover && page_symbol[q] == ahead_symbol) begin
        page_mapped[q] <= 1'b0;
      end
    end
  end

  // MAP OUTPUTS
  logic [2:0] read_page;

  logic [13:0] mapped_symbols;
  logic [13:0] mapped_parities;

  always_comb begin
    mapped_symbols = 14'd0;
    mapped_parities = 14'd0;
    for (int q = 0; q < 8; q++) begin
      if (page_mapped[q]) begin
        mapped_symbols = mapped_symbols | (14'd1 << page_symbol[q]);
        mapped_parities = mapped_parities | (14'(page_parity[q]) << page_symbol[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped <= 14'd0;
      mapped_parity <= 14'd0;
    end else begin
      mapped <= mapped_symbols;
      mapped_parity <= mapped_parities;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (page_mapped[q] && page_symbol[q] == protect_symbol) begin
        read_page <= 3'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= drop;
    end
  end

  // SRAM PORT
  logic        sram_write;
  logic [7:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic        sram_enable;
  logic [7:0]  sram_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
    end else begin
      sram_write <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sram_write_address <= {start_ok ? lowest_free : ahead_page, write_word};
      sram_write_data <= write_data;
    end
  end

  // Page writes own the port in their cycle; the buffer controller keeps its reads out of it.
  assign sram_enable = sram_write | read_enable;
  assign sram_address = sram_write ? sram_write_address : {read_page, read_word};

  bsd_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_write_data),
    .rdata (rep_data)
  );

`ifndef SYNTHESIS
  // CHECKS
  // Checks wait for a first reset, since a simulation may start from any state.
  logic checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  read_write_apart : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) !(sram_write && read_enable));
`endif

endmodule
