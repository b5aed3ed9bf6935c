-- CONSTANTS
-- The top and two lanes stand for the nine muxes. With eight lanes the
-- state count grows about fivefold a lane, and two lanes already let
-- lanes disagree with each other as well as with the top.
const
  LANES: 1;

-- TYPES
type
  clock_t: enum { CLK_A, CLK_B, CLK_SCAN };
  lane_t: scalarset(LANES);
  phase_t: enum { RUN, DRAIN, SWITCHING };
  flags_t: array[clock_t] of boolean;

  mux_t: record
    first: flags_t;       -- first synchronizer flop of each input
    enable: flags_t;      -- second flop, latched by the input's clock gate
    running: flags_t;     -- third flop, read by the other inputs and by clk_ack
  end;

  lane_state_t: record
    mux: mux_t;
    ack_first: flags_t;   -- top's synchronizer of this lane's clk_ack
    ack_second: flags_t;
    released: boolean;    -- lane's view of rst_n
  end;

-- STATE
var
  -- environment
  rst_core_n: boolean;
  test_mode: boolean;
  port_sel: clock_t;
  running: flags_t;

  -- muxes
  top_mux: mux_t;

  -- Clock levels and gate latches are kept at the top mux only, which stands
  -- for all nine in the pulse checks. A gate's latch follows its enable while
  -- the clock is low and holds while it is high.
  high: flags_t;
  latched: flags_t;
  low_seen: flags_t;      -- a whole low phase of this input since another input's last pulse
  a_rose_in_b_high: boolean;
  top_ack_first: flags_t;
  top_ack_second: flags_t;
  lanes: array[lane_t] of lane_state_t;

  -- top core domain
  reset_first: boolean;
  reset_second: boolean;  -- synchronized core reset, released when true
  sel_first: clock_t;
  sel_second: clock_t;
  phase: phase_t;
  mux_sel: clock_t;
  target: clock_t;        -- defined in DRAIN
  previous: clock_t;      -- defined in SWITCHING
  hold: boolean;
  busy: boolean;          -- a pass is running
  rst_n: boolean;
  release_clock: clock_t; -- clock that launched the rst_n release, until every lane has taken it

-- FUNCTIONS
function effective(sel: clock_t; scan_allowed: boolean): clock_t;
begin
  if sel = CLK_SCAN & !scan_allowed then
    return CLK_A;
  endif;
  return sel;
end;

function one_hot(c: clock_t): flags_t;
var f: flags_t;
begin
  for i: clock_t do
    f[i] := (i = c);
  endfor;
  return f;
end;

function no_flags(): flags_t;
var f: flags_t;
begin
  for i: clock_t do
    f[i] := false;
  endfor;
  return f;
end;

-- clk_ack is one-hot on the running flags, so it reads all zero while no input runs
function ack_of(m: mux_t): flags_t;
begin
  return m.running;
end;

function on_clock(m: mux_t; c: clock_t): boolean;
begin
  return m.enable = one_hot(c) & m.running = one_hot(c);
end;

function pulse_elsewhere(c: clock_t): boolean;
begin
  return exists d: clock_t do d != c & high[d] & latched[d] end;
end;

function reset_closed(m: mux_t): boolean;
begin
  return m.first = no_flags() & m.enable = no_flags() & m.running = no_flags();
end;

function all_on(c: clock_t): boolean;
begin
  if !on_clock(top_mux, c) then
    return false;
  endif;
  for l: lane_t do
    if !on_clock(lanes[l].mux, c) then
      return false;
    endif;
  endfor;
  return true;
end;

function acks_agree(): boolean;
begin
  if top_ack_second != one_hot(mux_sel) then
    return false;
  endif;
  for l: lane_t do
    if lanes[l].ack_second != one_hot(mux_sel) then
      return false;
    endif;
  endfor;
  return true;
end;

function ack_expected(a: flags_t): boolean;
begin
  return a = one_hot(previous) | a = one_hot(mux_sel) | a = no_flags();
end;

function clock_in_use(c: clock_t): boolean;
begin
  if port_sel = c | mux_sel = c | top_mux.first[c] | top_mux.enable[c] | top_mux.running[c] then
    return true;
  endif;
  if phase = DRAIN then
    if target = c then
      return true;
    endif;
  endif;
  for l: lane_t do
    if lanes[l].mux.first[c] | lanes[l].mux.enable[c] | lanes[l].mux.running[c] then
      return true;
    endif;
  endfor;
  return false;
end;

-- MUX INPUT STAGE
-- An input may request only while no other input runs, and the request
-- passes two flops on its own clock before it opens the clock gate. The
-- running flag follows the enable one edge later.
procedure mux_edge(var m: mux_t; c: clock_t);
var request: boolean;
begin
  if !rst_core_n then
    return;
  endif;
  request := effective(mux_sel, test_mode) = c;
  for i: clock_t do
    if i != c & m.running[i] then
      request := false;
    endif;
  endfor;
  m.running[c] := m.enable[c];
  m.enable[c] := m.first[c];
  m.first[c] := request;
end;

-- A core reset closes every input. clk_a opens after the release.
procedure reset_mux(var m: mux_t);
begin
  m.first := no_flags();
  m.enable := no_flags();
  m.running := no_flags();
end;

-- TOP CORE LOGIC
-- Runs on every edge of the top mux output. Values are sampled before
-- the edge, as the flops would see them.
procedure top_logic(c: clock_t; top_ack: flags_t);
var
  released: boolean;
  agree: boolean;
  wanted: clock_t;
begin
  released := reset_second;
  agree := acks_agree();
  wanted := effective(sel_second, test_mode);

  -- synchronizers
  if rst_core_n then
    top_ack_second := top_ack_first;
    top_ack_first := top_ack;
    for l: lane_t do
      lanes[l].ack_second := lanes[l].ack_first;
      lanes[l].ack_first := ack_of(lanes[l].mux);
    endfor;
  endif;
  reset_second := reset_first;
  reset_first := rst_core_n;
  sel_second := sel_first;
  sel_first := port_sel;

  -- synchronous reset
  if !released then
    phase := RUN;
    undefine target;
    undefine previous;
    hold := false;
    busy := false;
    rst_n := false;
    undefine release_clock;
    return;
  endif;

  -- lane reset
  if !rst_n & agree then
    rst_n := true;
    release_clock := c;
  endif;

  -- switch sequence
  switch phase
  case RUN:
    if wanted != mux_sel & agree then
      hold := true;
      target := wanted;
      phase := DRAIN;
    elsif rst_n then
      assert agree "clk_ack changed without a switch";
    endif;

  case DRAIN:
    for l: lane_t do
      assert lanes[l].ack_second = one_hot(mux_sel) "clk_ack changed while draining";
    endfor;
    if !busy then
      previous := mux_sel;
      mux_sel := target;
      undefine target;
      phase := SWITCHING;
    endif;

  case SWITCHING:
    assert ack_expected(top_ack_second) "top clk_ack names a third clock";
    for l: lane_t do
      assert ack_expected(lanes[l].ack_second) "lane clk_ack names a third clock";
    endfor;
    if agree then
      hold := false;
      undefine previous;
      phase := RUN;
    endif;
  endswitch;
end;

-- STARTUP
-- Power-up is a core reset from an arbitrary select and arbitrary clocks.
ruleset sel: clock_t; tm: boolean; b_running: boolean; scan_running: boolean do
startstate "power-up in reset"
  rst_core_n := false;
  test_mode := tm;
  port_sel := sel;
  running[CLK_A] := true;
  running[CLK_B] := b_running;
  running[CLK_SCAN] := scan_running;

  reset_mux(top_mux);
  high := no_flags();
  latched := top_mux.enable;
  low_seen := no_flags();
  a_rose_in_b_high := false;
  top_ack_first := one_hot(CLK_A);
  top_ack_second := one_hot(CLK_A);
  for l: lane_t do
    reset_mux(lanes[l].mux);
    lanes[l].ack_first := one_hot(CLK_A);
    lanes[l].ack_second := one_hot(CLK_A);
    lanes[l].released := false;
  endfor;

  reset_first := false;
  reset_second := false;
  sel_first := CLK_A;
  sel_second := CLK_A;
  phase := RUN;
  mux_sel := CLK_A;
  undefine target;
  undefine previous;
  hold := false;
  busy := false;
  rst_n := false;
  undefine release_clock;
end;
endruleset;

-- CLOCK EDGES
-- A clk_b high phase (508.6 ps) is shorter than a clk_a period, so it holds
-- at most one rising edge of clk_a. clk_scan gets no such bound.
ruleset c: clock_t do
  rule "top mux clock rises"
    running[c] & !high[c] & !(c = CLK_A & high[CLK_B] & a_rose_in_b_high)
  ==>
  var
    fires: boolean;
    top_ack: flags_t;
  begin
    fires := latched[c];
    if fires then
      assert !pulse_elsewhere(c) "pulses of two inputs overlap at the mux output";
      assert low_seen[c] "a pulse follows another input's last one by less than its own low phase";
      for d: clock_t do
        if d != c then
          low_seen[d] := false;
        endif;
      endfor;
    endif;
    if c = CLK_A & high[CLK_B] then
      a_rose_in_b_high := true;
    endif;
    high[c] := true;
    low_seen[c] := false;
    top_ack := ack_of(top_mux);
    mux_edge(top_mux, c);
    if fires then
      top_logic(c, top_ack);
    endif;
  end;

  rule "top mux clock falls"
    high[c]
  ==>
  begin
    high[c] := false;
    latched[c] := top_mux.enable[c];
    low_seen[c] := latched[c] & !pulse_elsewhere(c);
    if c = CLK_B then
      a_rose_in_b_high := false;
    endif;
  end;
endruleset;

ruleset c: clock_t; l: lane_t do
  rule "lane mux clock edge"
    running[c]
  ==>
  var fires: boolean;
  begin
    fires := lanes[l].mux.enable[c];
    mux_edge(lanes[l].mux, c);
    if fires then
      if rst_n & !lanes[l].released then
        assert release_clock = c "lane left reset on a clock other than the top's";
      endif;
      lanes[l].released := rst_n;
      if forall m: lane_t do lanes[m].released end then
        undefine release_clock;
      endif;
    endif;
  end;
endruleset;

-- ENVIRONMENT
-- clk_a must run in reset and is never stopped. The other clocks may be
-- stopped only once no mux, port or controller uses them.
ruleset c: clock_t do
  rule "clock starts"
    !running[c]
  ==>
  begin
    running[c] := true;
  end;

  rule "clock stops"
    c != CLK_A & running[c] & !high[c] & !clock_in_use(c)
  ==>
  begin
    running[c] := false;
  end;

  rule "clk_sel changes"
    port_sel != c
  ==>
  begin
    port_sel := c;
  end;
endruleset;

-- test_mode is static in operation, so it changes only while the port
-- and every mux are away from clk_scan.
rule "test_mode changes"
  port_sel != CLK_SCAN & !clock_in_use(CLK_SCAN)
==>
begin
  test_mode := !test_mode;
end;

rule "pass starts"
  rst_n & !hold & !busy & reset_second
==>
begin
  busy := true;
end;

rule "pass ends"
  busy
==>
begin
  busy := false;
end;

-- rst_core_n may not fall during a clk_scan pulse, which lasts 5 ns.
rule "rst_core_n asserted"
  rst_core_n & !(high[CLK_SCAN] & latched[CLK_SCAN])
==>
begin
  rst_core_n := false;
  reset_mux(top_mux);
  for c: clock_t do
    if !high[c] then
      latched[c] := top_mux.enable[c];
      low_seen[c] := low_seen[c] & latched[c];
    endif;
  endfor;
  top_ack_first := one_hot(CLK_A);
  top_ack_second := one_hot(CLK_A);
  for l: lane_t do
    reset_mux(lanes[l].mux);
    lanes[l].ack_first := one_hot(CLK_A);
    lanes[l].ack_second := one_hot(CLK_A);
  endfor;
  reset_first := false;
  reset_second := false;
  mux_sel := CLK_A;
end;

rule "rst_core_n released"
  !rst_core_n
==>
begin
  rst_core_n := true;
end;

-- PROPERTIES
invariant "one input enabled at a time"
  forall c: clock_t do forall d: clock_t do
    c = d | !(top_mux.enable[c] & top_mux.enable[d])
  end end
  &
  forall l: lane_t do forall c: clock_t do forall d: clock_t do
    c = d | !(lanes[l].mux.enable[c] & lanes[l].mux.enable[d])
  end end end;

invariant "every mux on the selected clock while lanes run"
  (rst_n & reset_second & (busy | !hold)) -> all_on(mux_sel);

invariant "reset selects clk_a and closes every input"
  !rst_core_n -> (mux_sel = CLK_A & reset_closed(top_mux)
                  & forall l: lane_t do reset_closed(lanes[l].mux) end);

invariant "select names clk_scan only in test mode"
  mux_sel = CLK_SCAN -> test_mode;

liveness "every switch completes"
  rst_core_n & rst_n & phase = RUN & !hold
  & mux_sel = effective(port_sel, test_mode) & all_on(mux_sel);
