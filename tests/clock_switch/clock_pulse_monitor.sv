`timescale 1fs/1fs

module clock_pulse_monitor #(
  parameter string NAME = "mux",
  parameter longint LIMIT = 452112,              // fs, half of the clk_a period
  parameter longint HIGH_A = 452112,
  parameter longint HIGH_B = 508626,
  parameter longint HIGH_SCAN = 5000000
) (
  input logic clock,
  input logic core_reset_n
);

  localparam int SOURCE_A = 0;
  localparam int SOURCE_B = 1;
  localparam int SOURCE_SCAN = 2;
  localparam int SOURCE_OTHER = 3;

  longint last_edge = 0;
  bit started = 1'b0;
  bit phase_in_reset = 1'b0;                     // rst_core_n was low during this phase

  longint min_high = 64'h7fff_ffff_ffff_ffff;
  longint min_low = 64'h7fff_ffff_ffff_ffff;
  longint min_in_reset = 64'h7fff_ffff_ffff_ffff;
  int pulses [4] = '{0, 0, 0, 0};
  int phases = 0;
  int phases_in_reset = 0;
  int short_phases = 0;
  int unknown_edges = 0;                         // to X or Z outside a core reset
  int source = SOURCE_OTHER;                     // of the last high pulse
  int run = 0;                                   // high pulses of that source in a row

  function automatic int classify(longint width);
    if (width == HIGH_A)
      return SOURCE_A;
    if (width == HIGH_B)
      return SOURCE_B;
    if (width == HIGH_SCAN)
      return SOURCE_SCAN;
    return SOURCE_OTHER;
  endfunction

  always @(negedge core_reset_n) phase_in_reset = 1'b1;

  // A core reset may cut a pulse short, so phases that overlap it are kept apart
  always @(clock) begin
    longint width;
    int kind;
    width = longint'($time) - last_edge;
    if (clock !== 1'b0 && clock !== 1'b1 && core_reset_n === 1'b1 && !phase_in_reset) begin
      unknown_edges++;
      if (unknown_edges <= 5)
        $display("%0.3f ns: UNKNOWN CLOCK at %s", real'($time) / 1.0e6, NAME);
    end
    if (started) begin
      if (phase_in_reset || core_reset_n !== 1'b1) begin
        phases_in_reset++;
        if (width < min_in_reset)
          min_in_reset = width;
        if (width < LIMIT)
          $display("%0.3f ns: pulse in core reset at %s: %s phase of %0.3f ps",
                   real'($time) / 1.0e6, NAME, (clock === 1'b0) ? "high" : "low",
                   real'(width) / 1.0e3);
        source = SOURCE_OTHER;
        run = 0;
      end else begin
        phases++;
        if (clock === 1'b0) begin
          kind = classify(width);
          pulses[kind]++;
          if (width < min_high)
            min_high = width;
          run = (kind == source) ? run + 1 : 1;
          source = kind;
        end else if (width < min_low) begin
          min_low = width;
        end
        if (width < LIMIT) begin
          short_phases++;
          if (short_phases <= 5)
            $display("%0.3f ns: SHORT PULSE at %s: %s phase of %0.3f ps", real'($time) / 1.0e6,
                     NAME, (clock === 1'b0) ? "high" : "low", real'(width) / 1.0e3);
        end
      end
    end
    started = 1'b1;
    last_edge = longint'($time);
    phase_in_reset = (core_reset_n !== 1'b1);
  end

endmodule
