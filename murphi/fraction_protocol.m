-- =============================================================================
-- fraction_protocol.m : fraction swap, sweep and bank clear messages
-- =============================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  WORDS               : 2;
  LANES               : 2;
  COUNT_MAX           : 3;
  K_MAX               : 2;
  FRAMES              : 6;
  RECORD_LIMIT        : 3;
  FRAME_RECORDS       : 2;
  FRAMES_PER_FRACTION : 2;
  ADD_QUEUE           : 2;
  LINK_QUEUE          : 2;
  RESETS              : 1;

  -- seeded faults, all false in the committed model
  FAULT_NO_DRAIN       : false;
  FAULT_NO_HOLD        : false;
  FAULT_CLEAR_ONE_BANK : false;

type
  bank_t     : 0..1;
  word_t     : 0..WORDS - 1;
  lane_t     : 0..LANES - 1;
  count_t    : 0..COUNT_MAX;
  k_t        : 1..K_MAX;
  frame_t    : 0..FRAMES;
  exact_t    : 0..RECORD_LIMIT * K_MAX;
  wide_t     : 0..COUNT_MAX + RECORD_LIMIT * K_MAX;
  frame_sum_t: 0..FRAME_RECORDS * K_MAX;
  counts_t   : array [lane_t] of count_t;

  owner_t : enum { OWNER_FREE, OWNER_CLEAR, OWNER_ACCUMULATE, OWNER_SWEEP };
  mode_t  : enum { MODE_CLEAR, MODE_WAIT, MODE_ACCUMULATE };

  -- stripe-to-sys FIFO word
  stream_word_t : record
    is_marker : boolean;
    word      : word_t;
    lane      : lane_t;
    k         : k_t;
    frame     : frame_t;
    electrons : frame_sum_t;
  end;

  -- accumulator to SRAM, in order
  add_t : record
    is_clear : boolean;
    bank     : bank_t;
    word     : word_t;
    lane     : lane_t;
    k        : k_t;
  end;

  -- sweep to link and marker to link, one queue
  link_t : record
    is_marker : boolean;
    frame     : frame_t;
    first     : frame_t;
    last      : frame_t;
    word      : word_t;
  end;

  start_t : record
    full  : boolean;
    bank  : bank_t;
    first : frame_t;
    last  : frame_t;
  end;

  data_t : record
    full   : boolean;
    word   : word_t;
    counts : counts_t;
  end;

var
  -- SRAM and its owners
  memory : array [bank_t] of array [word_t] of counts_t;
  owner  : array [bank_t] of owner_t;

  -- source
  source_frame     : frame_t;
  source_records   : 0..FRAME_RECORDS;
  source_total     : 0..RECORD_LIMIT;
  source_electrons : frame_sum_t;
  stream_full      : boolean;
  stream           : stream_word_t;

  -- channels
  adds          : array [0..ADD_QUEUE - 1] of add_t;
  add_count     : 0..ADD_QUEUE;
  retires       : array [0..ADD_QUEUE - 1] of exact_t;
  retire_count  : 0..ADD_QUEUE;
  sweep_read    : record full : boolean; bank : bank_t; word : word_t; end;
  sweep_data    : data_t;
  start         : start_t;
  done          : boolean;
  link          : array [0..LINK_QUEUE - 1] of link_t;
  link_count    : 0..LINK_QUEUE;

  -- accumulator
  mode            : mode_t;
  clear_bank      : bank_t;
  clear_word      : word_t;
  clear_sent      : boolean;
  adds_in_flight  : 0..ADD_QUEUE * 2;
  clears_in_flight: 0..ADD_QUEUE * 2;
  bank            : bank_t;
  fraction_first  : frame_t;
  frames_in       : 0..FRAMES;
  sweep_busy      : boolean;
  held            : boolean;
  end_pending     : boolean;
  marker_frame    : frame_t;
  marker_electrons: frame_sum_t;
  frame_added     : frame_sum_t;
  frame_dropped   : frame_sum_t;
  frame_lost      : exact_t;
  partial_frame   : boolean;

  -- sweep
  sweep_active : boolean;
  sweep_bank   : bank_t;
  sweep_first  : frame_t;
  sweep_last   : frame_t;
  sweep_next   : 0..WORDS;
  sweep_sent   : 0..WORDS;
  sweep_sum    : 0..WORDS * LANES * COUNT_MAX;

  -- link order
  link_last_marker   : frame_t;
  link_any_marker    : boolean;
  link_any_fraction  : boolean;
  link_fraction_last : frame_t;
  link_next_word     : 0..WORDS;

  -- expected contents, exact sums per bank
  expected      : array [bank_t] of array [word_t] of array [lane_t] of exact_t;
  expected_sum  : array [bank_t] of exact_t;
  reported_lost : array [bank_t] of exact_t;

  resets_left : 0..RESETS;
  reset_in_sweep : boolean;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function saturate(value : wide_t) : count_t;
begin
  if value > COUNT_MAX then return COUNT_MAX; else return value; end;
end;

procedure clear_expected(b : bank_t);
begin
  for w : word_t do for l : lane_t do expected[b][w][l] := 0; end; end;
  expected_sum[b] := 0;
  reported_lost[b] := 0;
end;

procedure link_push(is_marker : boolean; frame, first, last : frame_t; word : word_t);
begin
  assert link_count < LINK_QUEUE "link queue overrun";
  link[link_count].is_marker := is_marker;
  if is_marker then
    link[link_count].frame := frame;
  else
    link[link_count].first := first;
    link[link_count].last  := last;
    link[link_count].word  := word;
  end;
  link_count := link_count + 1;
end;

procedure reset_core();
begin
  mode := MODE_CLEAR;
  clear_bank := 0;
  clear_word := 0;
  clear_sent := false;
  adds_in_flight := 0;
  clears_in_flight := 0;
  undefine bank;
  undefine fraction_first;
  frames_in := 0;
  sweep_busy := false;
  held := false;
  end_pending := false;
  undefine marker_frame;
  undefine marker_electrons;
  frame_added := 0;
  frame_dropped := 0;
  frame_lost := 0;

  sweep_active := false;
  undefine sweep_bank;
  undefine sweep_first;
  undefine sweep_last;
  sweep_next := 0;
  sweep_sent := 0;
  sweep_sum := 0;

  undefine adds;
  add_count := 0;
  undefine retires;
  retire_count := 0;
  undefine sweep_read;
  sweep_read.full := false;
  undefine sweep_data;
  sweep_data.full := false;
  undefine start;
  start.full := false;
  done := false;
  undefine link;
  link_count := 0;

  owner[0] := OWNER_CLEAR;
  owner[1] := OWNER_CLEAR;
  clear_expected(0);
  clear_expected(1);

  link_any_fraction := false;
  undefine link_fraction_last;
  link_next_word := 0;
end;

-- ---------------------------------------------------------------------------
-- Start state, SRAM holds stale counts
-- ---------------------------------------------------------------------------

ruleset stale : 1..COUNT_MAX do
  startstate "power up"
    for b : bank_t do for w : word_t do for l : lane_t do
      memory[b][w][l] := stale;
    end; end; end;
    source_frame := 0;
    source_records := 0;
    source_total := 0;
    source_electrons := 0;
    stream_full := false;
    undefine stream;
    partial_frame := false;
    link_any_marker := false;
    undefine link_last_marker;
    resets_left := RESETS;
    reset_in_sweep := false;
    reset_core();
  end;
end;

-- ---------------------------------------------------------------------------
-- Source, records then the marker of each frame
-- ---------------------------------------------------------------------------

ruleset w : word_t; l : lane_t; k : k_t do
  rule "source record"
    source_frame < FRAMES & !stream_full
    & source_records < FRAME_RECORDS & source_total < RECORD_LIMIT
  ==>
  begin
    stream_full := true;
    stream.is_marker := false;
    stream.word := w;
    stream.lane := l;
    stream.k := k;
    undefine stream.frame;
    undefine stream.electrons;
    source_records := source_records + 1;
    source_total := source_total + 1;
    source_electrons := source_electrons + k;
  end;
end;

rule "source marker"
  source_frame < FRAMES & !stream_full
==>
begin
  stream_full := true;
  stream.is_marker := true;
  undefine stream.word;
  undefine stream.lane;
  undefine stream.k;
  stream.frame := source_frame;
  stream.electrons := source_electrons;
  source_frame := source_frame + 1;
  source_records := 0;
  source_electrons := 0;
end;

-- ---------------------------------------------------------------------------
-- Accumulator
-- ---------------------------------------------------------------------------

rule "take record"
  stream_full & !stream.is_marker & !end_pending
  & (mode != MODE_ACCUMULATE | add_count < ADD_QUEUE)
==>
begin
  if mode = MODE_ACCUMULATE then
    adds[add_count].is_clear := false;
    adds[add_count].bank := bank;
    adds[add_count].word := stream.word;
    adds[add_count].lane := stream.lane;
    adds[add_count].k := stream.k;
    add_count := add_count + 1;
    adds_in_flight := adds_in_flight + 1;
    expected[bank][stream.word][stream.lane] :=
      expected[bank][stream.word][stream.lane] + stream.k;
    expected_sum[bank] := expected_sum[bank] + stream.k;
    frame_added := frame_added + stream.k;
  else
    frame_dropped := frame_dropped + stream.k;
  end;
  stream_full := false;
  undefine stream;
end;

rule "take marker"
  stream_full & stream.is_marker & !end_pending
==>
begin
  end_pending := true;
  marker_frame := stream.frame;
  marker_electrons := stream.electrons;
  stream_full := false;
  undefine stream;
end;

rule "clear write"
  mode = MODE_CLEAR & !clear_sent & add_count < ADD_QUEUE
==>
begin
  adds[add_count].is_clear := true;
  adds[add_count].bank := clear_bank;
  adds[add_count].word := clear_word;
  undefine adds[add_count].lane;
  undefine adds[add_count].k;
  add_count := add_count + 1;
  clears_in_flight := clears_in_flight + 1;
  if clear_word < WORDS - 1 then
    clear_word := clear_word + 1;
  elsif clear_bank = 0 & !FAULT_CLEAR_ONE_BANK then
    clear_bank := 1;
    clear_word := 0;
  else
    clear_sent := true;
  end;
end;

rule "clear finished"
  mode = MODE_CLEAR & clear_sent & clears_in_flight = 0
==>
begin
  mode := MODE_WAIT;
  owner[0] := OWNER_FREE;
  owner[1] := OWNER_FREE;
  clear_bank := 0;
  clear_word := 0;
  clear_sent := false;
end;

rule "retire"
  retire_count > 0
==>
begin
  if adds_in_flight = 0 then
    error "retire without an increment in flight";
  end;
  adds_in_flight := adds_in_flight - 1;
  frame_lost := frame_lost + retires[0];
  for i : 0..ADD_QUEUE - 2 do
    if i + 1 < retire_count then retires[i] := retires[i + 1]; else undefine retires[i]; end;
  end;
  undefine retires[ADD_QUEUE - 1];
  retire_count := retire_count - 1;
end;

rule "frame end"
  end_pending & (adds_in_flight = 0 | FAULT_NO_DRAIN) & link_count < LINK_QUEUE
==>
begin
  if !partial_frame then
    assert frame_added + frame_dropped = marker_electrons
      "every electron of a frame is added or dropped";
  end;
  partial_frame := false;
  link_push(true, marker_frame, 0, 0, 0);

  if mode = MODE_ACCUMULATE then
    reported_lost[bank] := reported_lost[bank] + frame_lost;
    if frames_in + 1 >= FRAMES_PER_FRACTION & (!sweep_busy | FAULT_NO_HOLD) then
      if start.full then error "start while a start is pending"; end;
      owner[bank] := OWNER_SWEEP;
      start.full := true;
      start.bank := bank;
      start.first := fraction_first;
      start.last := marker_frame;
      sweep_busy := true;
      held := false;
      bank := 1 - bank;
      if owner[bank] != OWNER_FREE then error "new fraction bank is not free"; end;
      owner[bank] := OWNER_ACCUMULATE;
      clear_expected(bank);
      fraction_first := marker_frame + 1;
      frames_in := 0;
    else
      held := frames_in + 1 >= FRAMES_PER_FRACTION;
      if frames_in < FRAMES then frames_in := frames_in + 1; end;
    end;
  elsif mode = MODE_WAIT then
    mode := MODE_ACCUMULATE;
    bank := 0;
    owner[0] := OWNER_ACCUMULATE;
    clear_expected(0);
    fraction_first := marker_frame + 1;
    frames_in := 0;
  end;

  end_pending := false;
  undefine marker_frame;
  undefine marker_electrons;
  frame_added := 0;
  frame_dropped := 0;
  frame_lost := 0;
end;

rule "sweep finished"
  done
==>
begin
  if !sweep_busy then error "sweep done without a sweep"; end;
  done := false;
  sweep_busy := false;
  owner[sweep_bank] := OWNER_FREE;
end;

-- ---------------------------------------------------------------------------
-- SRAM, increments and sweep reads served in any interleaving
-- ---------------------------------------------------------------------------

rule "sram increment"
  add_count > 0 & (adds[0].is_clear | retire_count < ADD_QUEUE)
==>
var old : count_t;
    sum : wide_t;
begin
  alias a : adds[0] do
    if a.is_clear then
      if owner[a.bank] != OWNER_CLEAR then error "clear write to a bank it does not own"; end;
      for l : lane_t do memory[a.bank][a.word][l] := 0; end;
      clears_in_flight := clears_in_flight - 1;
    else
      if owner[a.bank] != OWNER_ACCUMULATE then error "increment to a bank it does not own"; end;
      old := memory[a.bank][a.word][a.lane];
      sum := old + a.k;
      memory[a.bank][a.word][a.lane] := saturate(sum);
      retires[retire_count] := sum - saturate(sum);
      retire_count := retire_count + 1;
    end;
  end;
  for i : 0..ADD_QUEUE - 2 do
    if i + 1 < add_count then adds[i] := adds[i + 1]; else undefine adds[i]; end;
  end;
  undefine adds[ADD_QUEUE - 1];
  add_count := add_count - 1;
end;

rule "sram sweep read"
  sweep_read.full & !sweep_data.full
==>
begin
  if owner[sweep_read.bank] != OWNER_SWEEP then error "sweep read of a bank it does not own"; end;
  sweep_data.full := true;
  sweep_data.word := sweep_read.word;
  sweep_data.counts := memory[sweep_read.bank][sweep_read.word];
  for l : lane_t do memory[sweep_read.bank][sweep_read.word][l] := 0; end;
  undefine sweep_read;
  sweep_read.full := false;
end;

-- ---------------------------------------------------------------------------
-- Sweep
-- ---------------------------------------------------------------------------

rule "sweep start"
  start.full
==>
begin
  if sweep_active then error "start while sweeping"; end;
  sweep_active := true;
  sweep_bank := start.bank;
  sweep_first := start.first;
  sweep_last := start.last;
  sweep_next := 0;
  sweep_sent := 0;
  sweep_sum := 0;
  undefine start;
  start.full := false;
end;

rule "sweep read"
  sweep_active & sweep_next < WORDS & !sweep_read.full
==>
begin
  sweep_read.full := true;
  sweep_read.bank := sweep_bank;
  sweep_read.word := sweep_next;
  sweep_next := sweep_next + 1;
end;

rule "sweep send"
  sweep_data.full & link_count < LINK_QUEUE
==>
begin
  if !sweep_active then error "sweep data without a sweep"; end;
  if sweep_data.word != sweep_sent then error "sweep data out of order"; end;
  for l : lane_t do
    if sweep_data.counts[l] != saturate(expected[sweep_bank][sweep_data.word][l]) then
      error "fraction count differs from the electrons added";
    end;
    sweep_sum := sweep_sum + sweep_data.counts[l];
  end;
  link_push(false, 0, sweep_first, sweep_last, sweep_data.word);
  sweep_sent := sweep_sent + 1;
  undefine sweep_data;
  sweep_data.full := false;

  if sweep_sent = WORDS then
    assert sweep_sum + reported_lost[sweep_bank] = expected_sum[sweep_bank]
      "counts sent and saturations reported equal the electrons added";
    if done then error "done while a done is pending"; end;
    done := true;
    sweep_active := false;
    sweep_next := 0;
    sweep_sent := 0;
    sweep_sum := 0;
    undefine sweep_first;
    undefine sweep_last;
  end;
end;

-- ---------------------------------------------------------------------------
-- Host link, checks the order of markers and fraction packets
-- ---------------------------------------------------------------------------

rule "link receive"
  link_count > 0
==>
begin
  alias p : link[0] do
    if p.is_marker then
      if link_any_marker & p.frame <= link_last_marker then error "marker out of order"; end;
      link_any_marker := true;
      link_last_marker := p.frame;
    else
      if p.word != link_next_word then error "fraction word out of order"; end;
      if p.word = 0 then
        if !link_any_marker | link_last_marker < p.last then
          error "fraction sent before the marker of its last frame";
        end;
        if link_any_fraction & p.first != link_fraction_last + 1 then
          error "fractions do not follow frame by frame";
        end;
        if p.last < p.first | p.last + 1 - p.first < FRAMES_PER_FRACTION then
          error "fraction shorter than set";
        end;
        link_any_fraction := true;
        link_fraction_last := p.last;
      end;
      if p.word = WORDS - 1 then link_next_word := 0; else link_next_word := p.word + 1; end;
    end;
  end;
  for i : 0..LINK_QUEUE - 2 do
    if i + 1 < link_count then link[i] := link[i + 1]; else undefine link[i]; end;
  end;
  undefine link[LINK_QUEUE - 1];
  link_count := link_count - 1;
end;

-- ---------------------------------------------------------------------------
-- sys reset, once, at any point
-- ---------------------------------------------------------------------------

rule "sys reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_in_sweep := sweep_active;
  stream_full := false;
  undefine stream;
  partial_frame := true;
  reset_core();
end;

-- ---------------------------------------------------------------------------
-- End of the run
-- ---------------------------------------------------------------------------

rule "quiescent"
  source_frame = FRAMES & !stream_full & !end_pending & add_count = 0
  & retire_count = 0 & !sweep_read.full & !sweep_data.full & !start.full
  & !done & link_count = 0 & !sweep_active & mode != MODE_CLEAR
==>
begin
end;

invariant "one owner per bank"
  owner[0] != OWNER_ACCUMULATE | owner[1] != OWNER_ACCUMULATE;

invariant "sweep bank owned"
  sweep_active -> owner[sweep_bank] = OWNER_SWEEP;

invariant "accumulating bank owned"
  mode = MODE_ACCUMULATE -> owner[bank] = OWNER_ACCUMULATE;

-- ---------------------------------------------------------------------------
-- Reachability of the collisions the model is sized for
-- ---------------------------------------------------------------------------

cover "swap held" held;
cover "count saturated" frame_lost > 0;
cover "second fraction swept" sweep_active & sweep_first >= 3;
cover "held fraction swept" sweep_active & sweep_last + 1 - sweep_first > FRAMES_PER_FRACTION;
cover "fraction swept after a reset in a sweep" reset_in_sweep & sweep_active;
