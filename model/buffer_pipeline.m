-- CONSTANTS
-- One subband at reduced size: a buffer of four words, two passes of two
-- words each, two replica pages for one allowed start symbol and a replay
-- FIFO of two beats. Positions are counted modulo four laps so that the
-- checker can tell an overwritten word from the one it replaced, while the
-- design's own pointers keep one lap bit.
const
  WORDS: 4;
  LAPS: 4;
  PASSES: 2;
  SPAN: 2;
  PAGES: 2;
  QUEUE: 4;
  FIFO: 2;
  WRITE_GAP: 4;           -- at least this many cycles from one write to the next

-- TYPES
type
  position_t: 0..WORDS * LAPS - 1;
  word_t: 0..WORDS - 1;
  page_t: 0..PAGES - 1;
  page_state_t: enum { FREE, FILLING, PENDING, MAPPED };
  page_rec_t: record
    state: page_state_t;
    parity: boolean;
  end;
  hyp_state_t: enum { HYP_IDLE, HYP_WAIT, HYP_PASS, HYP_DONE };
  replay_state_t: enum { RP_CLOSED, RP_OPEN, RP_ENDING };
  reason_t: enum { END_STOP, END_OVERRUN, END_ABORT };
  slot_phase_t: enum { BEFORE, WINDOW, AFTER };
  access_t: enum { NONE, WRITE, REPLAY, LIVE, CORRELATOR };

-- STATE
var
  -- buffer array and write side
  generation: array[word_t] of 0..LAPS;   -- lap of the data each word holds, LAPS before the first write
  write_pos: position_t;
  write_gap: 0..WRITE_GAP - 1;
  live_count: 0..QUEUE;

  -- hypothesis and correlator
  hyp: hyp_state_t;
  start_pos: position_t;  -- symbol start word
  pass: 0..PASSES - 1;
  index: 0..SPAN - 1;
  hyp_page: page_t;
  hyp_parity: boolean;
  rewind_valid: boolean;
  rewind_pos: position_t;
  rewind_half: boolean;
  rewind_overrun: boolean;

  -- replay engine and FIFO
  replay: replay_state_t;
  reason: reason_t;
  replay_pos: position_t;
  skip_half: boolean;     -- first word starts at its second sample-time
  in_flight: 0..2;        -- beats of the word read last cycle
  staged: 0..2;           -- beats waiting for the FIFO
  fifo_count: 0..FIFO;
  end_written: boolean;

  -- replica pages and slot timing
  pages: array[page_t] of page_rec_t;
  timing_valid: boolean;
  slot_parity: boolean;
  slot_phase: slot_phase_t;

-- FUNCTIONS
-- Design arithmetic uses one lap bit, so every pointer difference is
-- taken modulo two laps.
function design_distance(ahead: position_t; behind: position_t): 0..2 * WORDS - 1;
begin
  return ((ahead % (2 * WORDS)) + 2 * WORDS - (behind % (2 * WORDS))) % (2 * WORDS);
end;

function true_distance(ahead: position_t; behind: position_t): 0..WORDS * LAPS - 1;
begin
  return (ahead + WORDS * LAPS - behind) % (WORDS * LAPS);
end;

function advance(p: position_t; n: position_t): position_t;
begin
  return (p + n) % (WORDS * LAPS);
end;

function holds(p: position_t): boolean;
begin
  return generation[p % WORDS] = p / WORDS;
end;

function mapped_page_exists(): boolean;
begin
  return exists q: page_t do pages[q].state = MAPPED end;
end;

function mapped_page(): page_t;
begin
  for q: page_t do
    if pages[q].state = MAPPED then
      return q;
    endif;
  endfor;
  error "no mapped page";
end;

function page_ahead(): boolean;
begin
  return exists q: page_t do pages[q].state = FILLING | pages[q].state = PENDING end;
end;

-- parity of the slot in which the symbol boundary next occurs
function window_parity(): boolean;
begin
  if slot_phase = BEFORE then
    return slot_parity;
  endif;
  return !slot_parity;
end;

-- At full size a hypothesis ends about 170 words before the writer could
-- reach its symbol start, so the model keeps the writer off it.
function laps_hypothesis(): boolean;
begin
  return hyp != HYP_IDLE & true_distance(write_pos, start_pos) >= WORDS;
end;

procedure clear_rewind();
begin
  rewind_valid := false;
  undefine rewind_pos;
  undefine rewind_half;
  rewind_overrun := false;
end;

procedure clear_hypothesis();
begin
  hyp := HYP_IDLE;
  undefine start_pos;
  undefine pass;
  undefine index;
  undefine hyp_page;
  undefine hyp_parity;
end;

procedure close_replay();
begin
  replay := RP_CLOSED;
  undefine reason;
  undefine replay_pos;
  undefine skip_half;
  in_flight := 0;
  staged := 0;
  end_written := false;
end;

-- ONE CORE CYCLE
-- Every request is formed from the state before the edge, one access is
-- granted by priority, and the SRAM returns read data in the next cycle.
procedure cycle(write_ready: boolean; page_word: boolean; pop: boolean);
var
  grant: access_t;
  want_replay: boolean;
  want_live: boolean;
  want_correlator: boolean;
  port_busy: boolean;
  fifo_after: 0..FIFO;
  staged_after: 0..2;
  word_beats: 0..2;
begin
  -- REPLAY FIFO READ SIDE
  fifo_after := fifo_count;
  if pop & fifo_after > 0 then
    fifo_after := fifo_after - 1;
  endif;

  -- REPLAY FIFO WRITE SIDE
  -- Staged beats go first, then the word that arrives from the SRAM.
  staged_after := staged + in_flight;
  assert staged_after <= 2 "replay word arrived with no room to stage it";
  in_flight := 0;
  if staged_after > 0 & fifo_after < FIFO then
    staged_after := staged_after - 1;
    fifo_after := fifo_after + 1;
  elsif replay = RP_ENDING & staged_after = 0 & !end_written & fifo_after < FIFO then
    fifo_after := fifo_after + 1;
    end_written := true;
  endif;

  -- REPLICA PORT
  port_busy := page_word & exists q: page_t do pages[q].state = FILLING end;

  -- REQUESTS
  want_replay := replay = RP_OPEN
    & staged_after = 0
    & fifo_after + 2 <= FIFO
    & design_distance(write_pos, replay_pos) > 0;
  want_live := live_count > 0;
  want_correlator := hyp = HYP_PASS & !port_busy;

  -- ARBITRATION
  if write_ready & write_gap = WRITE_GAP - 1 & !laps_hypothesis() then
    grant := WRITE;
  elsif want_replay then
    grant := REPLAY;
  elsif want_live then
    grant := LIVE;
  elsif want_correlator then
    grant := CORRELATOR;
  else
    grant := NONE;
  endif;

  if write_gap < WRITE_GAP - 1 then
    write_gap := write_gap + 1;
  endif;

  -- ACCESS
  switch grant
  case WRITE:
    -- overrun of the replay pointer, and of a rewind still waiting for its replay
    if replay = RP_OPEN & design_distance(write_pos, replay_pos) = WORDS then
      replay := RP_ENDING;
      reason := END_OVERRUN;
    endif;
    if rewind_valid & design_distance(write_pos, rewind_pos) = WORDS then
      rewind_overrun := true;
    endif;
    if replay = RP_OPEN then
      assert true_distance(write_pos, replay_pos) < WORDS "write overwrote a word the replay still has to read";
    endif;
    assert live_count < QUEUE "live queue overflow";

    generation[write_pos % WORDS] := write_pos / WORDS;
    write_pos := advance(write_pos, 1);
    write_gap := 0;
    live_count := live_count + 1;

  case REPLAY:
    assert holds(replay_pos) "replay read a word that was overwritten or not yet written";
    word_beats := 2;
    if skip_half then
      word_beats := 1;
      skip_half := false;
    endif;
    in_flight := word_beats;
    replay_pos := advance(replay_pos, 1);

  case LIVE:
    assert holds(advance(write_pos, WORDS * LAPS - live_count)) "live read a word that was overwritten";
    live_count := live_count - 1;

  case CORRELATOR:
    assert holds(advance(start_pos, pass + index)) "correlator read a word that was overwritten or not yet written";
    assert pages[hyp_page].state = MAPPED & pages[hyp_page].parity = hyp_parity "held page changed under a hypothesis";
    if index < SPAN - 1 then
      index := index + 1;
    elsif pass < PASSES - 1 then
      pass := pass + 1;
      index := 0;
    else
      hyp := HYP_DONE;
      undefine pass;
      undefine index;
    endif;
  endswitch;

  staged := staged_after;
  fifo_count := fifo_after;
  if port_busy then
    for q: page_t do
      if pages[q].state = FILLING then
        pages[q].state := PENDING;
      endif;
    endfor;
  endif;

  -- HYPOTHESIS START
  -- A hypothesis starts once every word of its passes has been written.
  if hyp = HYP_WAIT & design_distance(write_pos, start_pos) >= PASSES + SPAN - 1 then
    hyp := HYP_PASS;
    pass := 0;
    index := 0;
  endif;

  -- PAGE TAKEOVER
  for q: page_t do
    if pages[q].state = PENDING & hyp = HYP_IDLE
       & (!timing_valid | (slot_phase = BEFORE & slot_parity = pages[q].parity) | slot_phase = AFTER) then
      for r: page_t do
        if pages[r].state = MAPPED then
          pages[r].state := FREE;
          undefine pages[r].parity;
        endif;
      endfor;
      pages[q].state := MAPPED;
    endif;
  endfor;

  -- REPLAY END
  if replay = RP_ENDING & end_written & staged = 0 & in_flight = 0 then
    close_replay();
  endif;
end;

-- STARTUP
startstate "after core reset"
  for w: word_t do
    generation[w] := LAPS;
  endfor;
  write_pos := 0;
  write_gap := WRITE_GAP - 1;
  live_count := 0;
  clear_hypothesis();
  clear_rewind();
  close_replay();
  fifo_count := 0;
  for q: page_t do
    pages[q].state := FREE;
    undefine pages[q].parity;
  endfor;
  timing_valid := false;
  slot_parity := false;
  slot_phase := BEFORE;
end;

-- CORE CLOCK
ruleset write_ready: boolean; page_word: boolean; pop: boolean do
  rule "core cycle"
    true
  ==>
  begin
    cycle(write_ready, page_word, pop);
  end;
endruleset;

-- CONFIGURATION AND TIMING
ruleset parity: boolean do
  rule "replica page write begins"
    true
  ==>
  var free_found: boolean;
  begin
    free_found := false;
    if !page_ahead() & (!timing_valid | parity = window_parity()) then
      for q: page_t do
        if !free_found & pages[q].state = FREE then
          pages[q].state := FILLING;
          pages[q].parity := parity;
          free_found := true;
        endif;
      endfor;
    endif;
  end;

  rule "timing packet"
    true
  ==>
  begin
    timing_valid := true;
    slot_parity := parity;
    slot_phase := BEFORE;
  end;
endruleset;

-- A hypothesis ends long before the same symbol of the next slot, so the
-- slot timer moves to the next slot only while no hypothesis is running.
rule "slot timer advances"
  timing_valid & (slot_phase != AFTER | hyp = HYP_IDLE)
==>
begin
  switch slot_phase
  case BEFORE:
    slot_phase := WINDOW;
  case WINDOW:
    slot_phase := AFTER;
  case AFTER:
    slot_phase := BEFORE;
    slot_parity := !slot_parity;
  endswitch;
end;

-- An arm is accepted only with a mapped page of the current slot.
rule "power-step arm"
  timing_valid & slot_phase = WINDOW & hyp = HYP_IDLE & !rewind_valid & replay = RP_CLOSED
  & mapped_page_exists() & holds(advance(write_pos, WORDS * LAPS - 1))
==>
var page: page_t;
begin
  page := mapped_page();
  if pages[page].parity = slot_parity then
    hyp := HYP_WAIT;
    start_pos := advance(write_pos, WORDS * LAPS - 1);
    hyp_page := page;
    hyp_parity := pages[page].parity;
  endif;
end;

ruleset offset: 0..PASSES - 1; half: boolean do
  rule "final sum loads the rewind"
    hyp = HYP_DONE
  ==>
  begin
    rewind_valid := true;
    rewind_pos := advance(start_pos, offset);
    rewind_half := half;
    rewind_overrun := false;
    clear_hypothesis();
  end;
endruleset;

ruleset in_use: boolean do
  rule "declaration"
    rewind_valid
  ==>
  begin
    if in_use then
      replay := RP_OPEN;
      replay_pos := rewind_pos;
      skip_half := rewind_half;
      if rewind_overrun then
        replay := RP_ENDING;
        reason := END_OVERRUN;
      endif;
    endif;
    clear_rewind();
  end;
endruleset;

rule "stop packet"
  replay = RP_OPEN
==>
begin
  replay := RP_ENDING;
  reason := END_STOP;
end;

-- RESETS
rule "fe reset"
  true
==>
begin
  clear_hypothesis();
  clear_rewind();
  if replay = RP_OPEN then
    replay := RP_ENDING;
    reason := END_ABORT;
  endif;
  for q: page_t do
    if pages[q].state = FILLING then
      pages[q].state := FREE;
      undefine pages[q].parity;
    endif;
  endfor;
  timing_valid := false;
end;

rule "dm reset"
  true
==>
begin
  if replay != RP_CLOSED then
    close_replay();
  endif;
  fifo_count := 0;
end;

-- PROPERTIES
invariant "one page ahead at most"
  (exists q: page_t do pages[q].state = MAPPED end ->
     forall q: page_t do forall r: page_t do
       q = r | !(pages[q].state = MAPPED & pages[r].state = MAPPED) end end)
  & forall q: page_t do forall r: page_t do
      q = r | !((pages[q].state = FILLING | pages[q].state = PENDING)
              & (pages[r].state = FILLING | pages[r].state = PENDING)) end end;

invariant "held page stays mapped"
  (hyp != HYP_IDLE) -> (pages[hyp_page].state = MAPPED & pages[hyp_page].parity = hyp_parity);

invariant "replay pointer within one lap of the writer"
  (replay = RP_OPEN) -> (true_distance(write_pos, replay_pos) <= WORDS);

invariant "replay only with arming blocked"
  (replay != RP_CLOSED) -> (hyp = HYP_IDLE);

liveness "replay ends, arming resumes, live queue and page slot drain"
  replay = RP_CLOSED & hyp = HYP_IDLE & !rewind_valid & live_count = 0 & !page_ahead();
