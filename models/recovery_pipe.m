-- ----------------------------------------------------------------------------
-- recovery_pipe.m  -  recovery state engine, word by word, per cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and switches
-- ============================================================================
const
  HANDLES    : 1;
  SEQ_MOD    : 8;
  HIST       : 4;
  WORD_SLOTS : 2;      -- slots per history word, 32 in the design
  WORDS      : 2;      -- HIST / WORD_SLOTS, 8 in the design
  PAIRS      : 1;      -- WORDS / 2, word pairs read at once
  QUEUE      : 1;      -- looked-up frames waiting for their end
  MS_MOD     : 1;      -- millisecond count seen by the stamp
  TIMEOUT    : 0;      -- reset timeout in milliseconds

  -- Every switch set true is a seeded fault: the decision taken as the
  -- last pair is read rather than once it has arrived, a word written back
  -- in the cycle after its read before it is held, the slot of RecovSeqNum
  -- cleared with the run above it, and the engine released before its
  -- counter write.
  EARLY_DECIDE  : false;
  EARLY_WRITE   : false;
  WIDE_CLEAR    : false;
  NO_COUNT_WAIT : false;

type
  handle_t : scalarset(HANDLES);
  seq_t    : 0 .. SEQ_MOD - 1;
  delta_t  : -SEQ_MOD .. SEQ_MOD;
  slot_t   : 0 .. HIST - 1;
  word_t   : 0 .. WORDS - 1;
  bit_t    : 0 .. WORD_SLOTS - 1;
  pair_t   : 0 .. PAIRS - 1;
  step_t   : 0 .. WORDS;
  half_t   : 0 .. 1;
  ms_t     : 0 .. MS_MOD - 1;
  qidx_t   : 0 .. QUEUE - 1;

  op_e       : enum { OP_FRAME, OP_TAGLESS, OP_SWEEP, OP_RESET };
  decision_e : enum { D_PASS, D_LATE, D_DUPLICATE, D_ROGUE, D_NONE };
  engine_e   : enum { E_IDLE, E_GATHER, E_DECIDE, E_ACT, E_WRITE, E_WAIT };
  count_e    : enum { K_IDLE, K_READ, K_DATA, K_WRITE };

  slots_t : array [bit_t] of boolean;

  -- short state, held in the nibbles of the history words, and the
  -- reference parities of the two counters, which the table does not hold
  short_t : record
    take_any     : boolean;
    recov_seq    : seq_t;
    stamp        : ms_t;
    counted      : boolean;
    out_of_order : boolean;
  end;

  -- RecovSeqNum sits in word 0, the other fields in the last word
  ram_word_t : record
    slots : slots_t;
    short : short_t;
  end;

  state_t : record
    short   : short_t;
    history : array [slot_t] of boolean;
  end;

  op_t : record
    kind   : op_e;
    handle : handle_t;
    seq    : seq_t;
  end;

  -- engine registers
  engine_t : record
    phase         : engine_e;
    op            : op_t;
    step          : step_t;
    reading       : boolean;
    fetched       : boolean;
    fetched_word  : word_t;
    gathered      : short_t;
    held          : slots_t;
    held_collided : boolean;
    write_valid   : boolean;
    write_word    : word_t;
    in_history    : boolean;
    ahead         : boolean;
    consecutive   : boolean;
    seen          : boolean;
    expire_due    : boolean;
    ms            : ms_t;         -- millisecond count of the sweep's age check
    take          : boolean;
    advance       : boolean;
    late          : boolean;
    small         : boolean;
    old_newest    : slot_t;
    span          : word_t;
  end;

  -- counter engine registers
  count_t : record
    phase    : count_e;
    handle   : handle_t;
    index    : half_t;
    again    : boolean;
    value    : boolean;
    collided : boolean;
  end;

  pending_t : record
    tagged   : boolean;
    handle   : handle_t;
    seq      : seq_t;
    complete : boolean;
  end;

var
  -- history RAM of even and odd words, and its output registers
  ram          : array [handle_t] of array [word_t] of ram_word_t;
  out          : array [half_t] of ram_word_t;
  out_collided : array [half_t] of boolean;

  -- reference, the algorithm applied at each decision
  abstract : array [handle_t] of state_t;

  eng : engine_t;

  -- counter RAM, one parity per handle and counter
  counters : array [handle_t] of array [half_t] of boolean;
  cnt      : count_t;

  queue_count : 0 .. QUEUE;
  queue       : array [qidx_t] of pending_t;

  ms_now : ms_t;

-- ============================================================================
-- Algorithm, the reference
-- ============================================================================
function wrap(value : delta_t) : seq_t;
begin
  return (value + SEQ_MOD) % SEQ_MOD;
end;

function signed_delta(s : seq_t; r : seq_t) : delta_t;
var d : delta_t;
begin
  d := wrap(s - r);
  if d >= SEQ_MOD / 2 then d := d - SEQ_MOD; endif;
  return d;
end;

function decide(o : op_t; st : state_t) : decision_e;
var d : delta_t;
begin
  if o.kind != OP_FRAME then return D_NONE; endif;
  if st.short.take_any then return D_PASS; endif;
  d := signed_delta(o.seq, st.short.recov_seq);
  if d >= HIST | d <= -HIST then return D_ROGUE; endif;
  if d > 0 then return D_PASS; endif;
  if st.history[o.seq % HIST] then return D_DUPLICATE; endif;
  return D_LATE;
end;

procedure void(var st : state_t);
begin
  if st.short.take_any then
    undefine st.short.recov_seq;
    undefine st.short.stamp;
    undefine st.history;
  endif;
end;

function update(o : op_t; st : state_t; ms : ms_t) : state_t;
var n : state_t;
var d : delta_t;
begin
  n := st;
  switch o.kind
  case OP_FRAME:
    switch decide(o, st)
    case D_PASS:
      if st.short.take_any then
        for i : slot_t do n.history[i] := false; end;
      else
        d := signed_delta(o.seq, st.short.recov_seq);
        for k : 1 .. HIST - 1 do
          if k < d then n.history[(st.short.recov_seq + k) % HIST] := false; endif;
        end;
        if d > 1 then n.short.out_of_order := !st.short.out_of_order; endif;
      endif;
      n.history[o.seq % HIST] := true;
      n.short.recov_seq := o.seq;
      n.short.take_any := false;
      n.short.stamp := ms;
      n.short.counted := !st.short.counted;
    case D_LATE:
      n.history[o.seq % HIST] := true;
      n.short.stamp := ms;
      n.short.counted := !st.short.counted;
      n.short.out_of_order := !st.short.out_of_order;
    else
      n.short.counted := !st.short.counted;
    endswitch;
  case OP_TAGLESS:
    n.short.counted := !st.short.counted;
  case OP_SWEEP:
    if !st.short.take_any & wrap(ms - st.short.stamp) >= TIMEOUT then
      n.short.take_any := true;
      n.short.counted := !st.short.counted;
    endif;
  case OP_RESET:
    n.short.take_any := true;
    n.short.counted := !st.short.counted;
  endswitch;
  void(n);
  return n;
end;

-- Void fields hold whatever the RAM kept, which the model leaves
-- undefined, so they are copied only through these procedures.
procedure copy_seq(var target : seq_t; var source : seq_t);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;

procedure copy_ms(var target : ms_t; var source : ms_t);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;

procedure copy_bit(var target : boolean; var source : boolean);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;

-- the table as the algorithm sees it
function view(h : handle_t) : state_t;
var st : state_t;
begin
  st.short := ram[h][WORDS - 1].short;
  copy_seq(st.short.recov_seq, ram[h][0].short.recov_seq);
  st.short.counted := abstract[h].short.counted;
  st.short.out_of_order := abstract[h].short.out_of_order;
  for i : slot_t do
    copy_bit(st.history[i], ram[h][i / WORD_SLOTS].slots[i % WORD_SLOTS]);
  end;
  void(st);
  return st;
end;

-- ============================================================================
-- Word written back, as the RTL builds it
-- ============================================================================
function written(w : word_t) : ram_word_t;
var n : ram_word_t;
var offset : word_t;
var rw : word_t;
var rb : bit_t;
var sb : bit_t;
var newest_word, arrival_word, whole, wipe, above : boolean;
begin
  -- RecovSeqNum is defined only for an advance, the arrival only for a frame
  newest_word := false;
  arrival_word := false;
  offset := 0;
  rb := 0;
  sb := 0;
  if eng.advance then
    rw := eng.old_newest / WORD_SLOTS;
    rb := eng.old_newest % WORD_SLOTS;
    offset := (w - rw + WORDS) % WORDS;
    newest_word := offset = 0;
  endif;
  if eng.op.kind = OP_FRAME then
    sb := (eng.op.seq % HIST) % WORD_SLOTS;
    arrival_word := w = (eng.op.seq % HIST) / WORD_SLOTS;
  endif;
  whole := eng.take | (eng.advance & offset != 0
                       & (offset < eng.span | (eng.span = 0 & !eng.small)));
  for b : bit_t do
    above := b > rb | (WIDE_CLEAR & b = rb);
    if whole then
      wipe := true;
    elsif newest_word & eng.small then
      wipe := above & b < sb;
    else
      wipe := (newest_word & above) | (eng.advance & arrival_word & b < sb);
    endif;
    if (eng.take | eng.advance | eng.late) & arrival_word & b = sb then
      n.slots[b] := true;
    elsif wipe then
      n.slots[b] := false;
    else
      assert !eng.held_collided "word read during its write is used";
      copy_bit(n.slots[b], eng.held[b]);
    endif;
  end;
  undefine n.short;
  if w = 0 then copy_seq(n.short.recov_seq, eng.gathered.recov_seq); endif;
  if w = WORDS - 1 then
    n.short := eng.gathered;
    undefine n.short.recov_seq;
    undefine n.short.counted;
    undefine n.short.out_of_order;
  endif;
  return n;
end;

procedure forget(h : handle_t);
begin
  if ram[h][WORDS - 1].short.take_any then
    for w : word_t do
      undefine ram[h][w].slots;
    end;
    undefine ram[h][0].short.recov_seq;
    undefine ram[h][WORDS - 1].short.stamp;
  endif;
end;

-- ============================================================================
-- One core clock edge, with the operation issued in this cycle
-- ============================================================================
procedure clock(issue : boolean; o : op_t);
var n : engine_t;
var k : count_t;
var read_enable : boolean;
var read_pair : pair_t;
var write_now : boolean;
var write_target : word_t;
var write_data : ram_word_t;
var d : delta_t;
var take, advance, late, duplicate, rogue, expire, wipe, pass : boolean;
var decision : decision_e;
var count_start, count_twice : boolean;
var w : word_t;
begin
  n := eng;
  k := cnt;

  -- history RAM ports of this cycle
  read_enable := (eng.phase = E_GATHER & eng.step < PAIRS) | (eng.phase = E_WRITE & eng.reading);
  read_pair := 0;
  if read_enable then
    if eng.phase = E_GATHER then read_pair := eng.step; else read_pair := eng.step / 2; endif;
  endif;
  write_now := eng.write_valid;
  write_target := 0;
  undefine write_data;
  if write_now then
    write_target := eng.write_word;
    write_data := written(eng.write_word);
  endif;
  if EARLY_WRITE & eng.phase = E_WRITE & eng.fetched then
    write_now := true;
    write_target := eng.fetched_word;
    write_data := written(eng.fetched_word);
  endif;

  -- decision, checked against the algorithm, which is applied here
  take := false; advance := false; late := false; duplicate := false;
  rogue := false; expire := false; wipe := false;
  count_start := false; count_twice := false;
  if eng.phase = E_ACT then
    switch eng.op.kind
    case OP_FRAME:
      if eng.gathered.take_any then take := true;
      elsif !eng.in_history then rogue := true;
      elsif eng.ahead then advance := true;
      elsif eng.seen then duplicate := true;
      else late := true;
      endif;
      count_start := true;
      count_twice := late | (advance & !eng.consecutive);
    case OP_TAGLESS:
      count_start := true;
    case OP_SWEEP:
      expire := !eng.gathered.take_any & eng.expire_due;
      count_start := expire;
    case OP_RESET:
      wipe := true;
      count_start := true;
    endswitch;
    pass := take | advance | late;
    if pass & !late then decision := D_PASS;
    elsif late then decision := D_LATE;
    elsif duplicate then decision := D_DUPLICATE;
    elsif rogue then decision := D_ROGUE;
    else decision := D_NONE;
    endif;
    assert decision = decide(eng.op, abstract[eng.op.handle]) "decision differs from the algorithm";
    if eng.op.kind = OP_SWEEP & !eng.gathered.take_any then
      abstract[eng.op.handle] := update(eng.op, abstract[eng.op.handle], eng.ms);
    else
      abstract[eng.op.handle] := update(eng.op, abstract[eng.op.handle], ms_now);
    endif;
  endif;

  -- counter engine: read, register, write back incremented
  if cnt.phase = K_WRITE then
    assert !cnt.collided "counter read during its write is used";
    counters[cnt.handle][cnt.index] := !cnt.value;
  endif;
  switch cnt.phase
  case K_IDLE:
    if count_start then
      k.phase := K_READ;
      k.handle := eng.op.handle;
      k.index := 0;
      k.again := count_twice;
    endif;
  case K_READ:
    k.value := counters[cnt.handle][cnt.index];
    k.collided := false;
    k.phase := K_DATA;
  case K_DATA:
    k.phase := K_WRITE;
  case K_WRITE:
    if cnt.again then
      k.index := 1;
      k.again := false;
      k.phase := K_READ;
    else
      undefine k;
      k.phase := K_IDLE;
    endif;
  endswitch;

  -- engine
  n.fetched := read_enable;
  undefine n.fetched_word;
  if read_enable then
    if eng.phase = E_GATHER then n.fetched_word := read_pair * 2; else n.fetched_word := eng.step; endif;
  endif;
  n.write_valid := eng.fetched & eng.phase = E_WRITE & !EARLY_WRITE;
  undefine n.write_word;
  if eng.fetched & eng.phase = E_WRITE then n.write_word := eng.fetched_word; endif;

  switch eng.phase
  case E_IDLE:
    if issue then
      n.op := o;
      n.step := 0;
      undefine n.gathered;
      undefine n.held;
      undefine n.held_collided;
      if o.kind = OP_TAGLESS then n.phase := E_ACT; else n.phase := E_GATHER; endif;
    endif;

  case E_GATHER:
    if eng.step < PAIRS then n.step := eng.step + 1; endif;
    if EARLY_DECIDE & eng.step = PAIRS - 1 then n.phase := E_DECIDE; endif;
    if eng.fetched then
      for half : half_t do
        w := eng.fetched_word + half;
        if w = 0 then copy_seq(n.gathered.recov_seq, out[half].short.recov_seq); endif;
        if w = WORDS - 1 then
          copy_bit(n.gathered.take_any, out[half].short.take_any);
          copy_ms(n.gathered.stamp, out[half].short.stamp);
        endif;
        if eng.op.kind = OP_FRAME & w = (eng.op.seq % HIST) / WORD_SLOTS then
          n.held := out[half].slots;
          n.held_collided := out_collided[half];
        endif;
      end;
      if eng.fetched_word / 2 = PAIRS - 1 then n.phase := E_DECIDE; endif;
    endif;

  case E_DECIDE:
    -- RecovSeqNum and the stamp are read only while tracking
    assert !isundefined(eng.gathered.take_any) "short state used before it is gathered";
    undefine n.in_history;
    undefine n.ahead;
    undefine n.consecutive;
    undefine n.seen;
    undefine n.expire_due;
    if !eng.gathered.take_any then
      if eng.op.kind = OP_FRAME then
        d := signed_delta(eng.op.seq, eng.gathered.recov_seq);
        n.in_history := d > -HIST & d < HIST;
        n.ahead := d > 0;
        n.consecutive := d = 1;
        if n.in_history & !n.ahead then
          assert !eng.held_collided "word read during its write is used";
          n.seen := eng.held[(eng.op.seq % HIST) % WORD_SLOTS];
        endif;
      endif;
      if eng.op.kind = OP_SWEEP then
        n.expire_due := wrap(ms_now - eng.gathered.stamp) >= TIMEOUT;
        n.ms := ms_now;
      endif;
    endif;
    n.phase := E_ACT;

  case E_ACT:
    n.take := take;
    n.advance := advance;
    n.late := late;
    undefine n.old_newest;
    undefine n.span;
    undefine n.small;
    if advance then
      n.old_newest := eng.gathered.recov_seq % HIST;
      n.span := ((eng.op.seq % HIST) / WORD_SLOTS - n.old_newest / WORD_SLOTS + WORDS) % WORDS;
      n.small := n.old_newest / WORD_SLOTS = (eng.op.seq % HIST) / WORD_SLOTS
                 & n.old_newest % WORD_SLOTS < (eng.op.seq % HIST) % WORD_SLOTS;
    endif;
    if take | advance then n.gathered.recov_seq := eng.op.seq; endif;
    if pass then
      n.gathered.stamp := ms_now;
      n.gathered.take_any := false;
    endif;
    if expire | wipe then n.gathered.take_any := true; endif;
    undefine n.in_history;
    undefine n.ahead;
    undefine n.consecutive;
    undefine n.seen;
    undefine n.expire_due;
    undefine n.ms;
    undefine n.held;
    undefine n.held_collided;
    n.step := 0;
    n.reading := pass | expire | wipe;
    if pass | expire | wipe then n.phase := E_WRITE; else n.phase := E_WAIT; endif;

  case E_WRITE:
    if eng.reading then
      if eng.step = WORDS - 1 then n.reading := false; endif;
      n.step := eng.step + 1;
    endif;
    if eng.fetched then
      n.held := out[eng.fetched_word % 2].slots;
      n.held_collided := out_collided[eng.fetched_word % 2];
    endif;
    if eng.write_valid & eng.write_word = WORDS - 1 then n.phase := E_WAIT; endif;

  case E_WAIT:
    if NO_COUNT_WAIT | cnt.phase = K_IDLE then
      n.phase := E_IDLE;
      undefine n.op;
      undefine n.gathered;
      undefine n.held;
      undefine n.held_collided;
      undefine n.in_history;
      undefine n.ahead;
      undefine n.consecutive;
      undefine n.seen;
      undefine n.expire_due;
      undefine n.take;
      undefine n.advance;
      undefine n.late;
      undefine n.small;
      undefine n.old_newest;
      undefine n.span;
      n.step := 0;
      n.reading := false;
      undefine n.write_word;
    endif;
  endswitch;

  -- EBR ports: a read that meets a write of its word returns an undefined
  -- word. The output registers are used only in the cycle after a read.
  undefine out;
  undefine out_collided;
  if read_enable then
    for half : half_t do
      out[half] := ram[eng.op.handle][read_pair * 2 + half];
      out_collided[half] := write_now & write_target = read_pair * 2 + half;
    end;
  endif;
  if write_now then
    ram[eng.op.handle][write_target] := write_data;
  endif;

  -- With TakeAny set, RecovSeqNum, the stamp and the history are void.
  -- The model forgets them once the operation is over, so that any later
  -- use of them is a read of an undefined value.
  if n.phase = E_IDLE & eng.phase != E_IDLE then
    forget(eng.op.handle);
  endif;

  eng := n;
  cnt := k;
end;

function agrees(h : handle_t) : boolean;
var st : state_t;
begin
  st := view(h);
  return st = abstract[h];
end;

function issue_allowed() : boolean;
begin
  return eng.phase = E_IDLE;
end;

procedure make_op(var o : op_t; kind : op_e; h : handle_t; s : seq_t);
begin
  o.kind := kind;
  o.handle := h;
  if kind = OP_FRAME then o.seq := s; else undefine o.seq; endif;
end;

procedure pop_queue();
begin
  for i : qidx_t do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ============================================================================
-- Clock rules
-- ============================================================================
rule "cycle, nothing issued"
  true
==>
var o : op_t;
begin
  undefine o;
  clock(false, o);
end;

rule "cycle, frame issued at its end"
  issue_allowed() & queue_count > 0 & queue[0].complete
==>
var o : op_t;
begin
  if queue[0].tagged then
    make_op(o, OP_FRAME, queue[0].handle, queue[0].seq);
  else
    make_op(o, OP_TAGLESS, queue[0].handle, 0);
  endif;
  pop_queue();
  clock(true, o);
end;

ruleset h : handle_t do
  rule "cycle, sweep issued"
    issue_allowed()
  ==>
  var o : op_t;
  begin
    make_op(o, OP_SWEEP, h, 0);
    clock(true, o);
  end;

  rule "cycle, MCU reset issued"
    issue_allowed()
  ==>
  var o : op_t;
  begin
    make_op(o, OP_RESET, h, 0);
    clock(true, o);
  end;
endruleset;

-- ============================================================================
-- Frames and time
-- ============================================================================
ruleset h : handle_t; s : seq_t; t : boolean do
  rule "header looked up"
    queue_count < QUEUE
  ==>
  begin
    queue[queue_count].tagged := t;
    queue[queue_count].handle := h;
    if t then queue[queue_count].seq := s; else undefine queue[queue_count].seq; endif;
    queue[queue_count].complete := false;
    queue_count := queue_count + 1;
  end;
endruleset;

ruleset i : qidx_t do
  rule "frame ends"
    i < queue_count & !queue[i].complete & (i = 0 | queue[i - 1].complete)
  ==>
  begin
    queue[i].complete := true;
  end;
endruleset;

rule "frame aborted before its end"
  queue_count > 0 & !queue[0].complete
==>
begin
  pop_queue();
end;

rule "millisecond passes"
  true
==>
begin
  ms_now := (ms_now + 1) % MS_MOD;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================
startstate "after initialization"
begin
  for h : handle_t do
    for w : word_t do
      undefine ram[h][w];
    end;
    ram[h][0].short.recov_seq := 0;
    ram[h][WORDS - 1].short.take_any := true;
    abstract[h].short.counted := false;
    abstract[h].short.out_of_order := false;
    abstract[h] := view(h);
    counters[h][0] := false;
    counters[h][1] := false;
  end;
  undefine out;
  undefine out_collided;
  undefine eng;
  eng.phase := E_IDLE;
  eng.step := 0;
  eng.reading := false;
  eng.fetched := false;
  eng.write_valid := false;
  undefine cnt;
  cnt.phase := K_IDLE;
  queue_count := 0;
  undefine queue;
  ms_now := 0;
end;

invariant "table agrees with the algorithm when idle"
  eng.phase != E_IDLE | forall h : handle_t do agrees(h) end;

invariant "counters agree with the algorithm when idle"
  eng.phase != E_IDLE | cnt.phase != K_IDLE
  | forall h : handle_t do
      counters[h][0] = abstract[h].short.counted & counters[h][1] = abstract[h].short.out_of_order
    end;

liveness "engine drains"
  eng.phase = E_IDLE & cnt.phase = K_IDLE & queue_count = 0;

-- An advance that leaves RecovSeqNum's word for every other word and comes
-- back into it needs more than one slot per word.
cover "advance through every word"
  WORD_SLOTS = 1 | (eng.phase = E_WRITE & eng.advance & eng.span = 0 & !eng.small);
