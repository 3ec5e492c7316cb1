-- result release pipeline of the bridge, one rule firing per bridge cycle

const
  NJOB: 3;
  NTAG: 2;
  ENTRIES: 2;
  SLOTS: 2;
  COUNT: 4;              -- frame counts are one bit wider than the slot number
  LAST_BEAT: 1;          -- two beats per result (73 in the design)
  LAST_RESULT_WORD: 4;   -- header, status, cycle count, one beat of two words (146)
  LAST_TRACE_WORD: 1;    -- header and one trace word (257)
  TRACE_PAUSE: 1;        -- pause after TRACE_DATA (31)
  BRIDGE_RESETS: 1;
  OTHER_FRAMES: 1;       -- ERROR or REG_DATA frames offered to the builder
  TRACE_FRAMES: 1;       -- whole chunks in the readback buffer
  CORE_RESETS: 1;
  EVENT_LATE: 0;         -- 1: the core event reaches the record any number of edges after the closure

type
  job_t: 0..NJOB-1;
  jobx_t: -1..NJOB-1;
  tag_t: 0..NTAG-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..COUNT-1;
  beat_t: 0..LAST_BEAT;
  word_t: 0..LAST_RESULT_WORD;
  kind_t: enum { NONE, RESTART, REGISTER, CORE_RESET, RESULT, TRACE };
  select_t: enum { S_HEADER, S_FIRST, S_SECOND, S_LOW, S_HIGH, S_TRACE, S_ZERO };
  state_t: enum { IDLE, WAIT, ANSWER, ACK };
  -- where a job is: in the core, in the result buffer, lost in a core reset, or answered
  phase_t: enum { P_NEW, P_CORE, P_BUFFER, P_LOST, P_RESULT, P_RESET };
  -- a buffer word stands for the job whose result it belongs to and its beat
  word_data_t: record job: jobx_t; beat: beat_t; end;
  tx_data_t: record source: select_t; job: jobx_t; beat: beat_t; end;

var
  -- frame builder
  kind: kind_t;
  word: word_t;
  frame_tag: tag_t;
  frame_job: jobx_t;          -- job named by the header of a RESULT
  frame_replay: boolean;
  restart_pending: boolean;
  advance: boolean;
  advanced: boolean;
  recent: boolean;
  changed: boolean;
  settle: boolean;
  trace_turn: boolean;
  trace_pause: 0..TRACE_PAUSE;
  select: select_t;
  tx_data: tx_data_t;
  result_word: word_data_t;

  -- pins: a word on the pins, and a word whose outcome is seen in this cycle
  on_pins: boolean;
  outcome_due: boolean;

  -- result buffer, read side
  rd_send: count_t;
  rd_beat: beat_t;
  rd_frames: count_t;
  replay_count: count_t;
  rd_written: count_t;
  rd_data: word_data_t;
  rd_ack: boolean;
  written_stages: array [0..1] of count_t;
  request_stage: boolean;
  sees_request: boolean;

  -- result buffer, write side and memory
  wr_frames: count_t;
  wr_released: count_t;
  wr_request: boolean;
  memory: array [slot_t] of jobx_t;

  -- tag record
  valid: array [entry_t] of boolean;
  marked: array [entry_t] of boolean;
  tags: array [entry_t] of tag_t;
  room: boolean;
  free_slot: entry_t;
  answer_pending: boolean;
  answer_slot: entry_t;
  removing: boolean;
  removing_tag: tag_t;
  removed: boolean;
  answer_valid: boolean;
  answer_tag: tag_t;
  state: state_t;
  hold: boolean;
  event_stage: boolean;
  event_sync: boolean;
  closure_seen: boolean;
  last_add: boolean;

  -- resets
  core_event: boolean;
  event_owed: boolean;       -- the sequencer has yet to raise the event of a core reset
  core_resets: 0..CORE_RESETS;
  quiesce_request: boolean;
  quiesce_stage: boolean;
  quiesce: boolean;
  cut: boolean;
  freeze: boolean;
  in_reset: boolean;
  reset_held: boolean;       -- the reset has lasted a cycle without freeze
  bridge_resets: 0..BRIDGE_RESETS;

  -- other sources of the builder
  other: boolean;
  others_left: 0..OTHER_FRAMES;
  trace: boolean;
  traces_left: 0..TRACE_FRAMES;
  finished: boolean;

  -- jobs
  phase: array [job_t] of phase_t;
  host_answered: array [job_t] of boolean;
  next_job: 0..NJOB;
  queue: array [slot_t] of jobx_t;     -- committed results not yet released, oldest first
  queue_count: 0..SLOTS;

function tag(j: job_t): tag_t;
begin
  return j % NTAG;
end;

function distance(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT - b) % COUNT;
end;

function last_word(k: kind_t): word_t;
begin
  switch k
    case REGISTER: return 2;
    case CORE_RESET, RESULT: return LAST_RESULT_WORD;
    case TRACE: return LAST_TRACE_WORD;
  else
    return 1;
  endswitch;
end;

function results_closed(): boolean;
begin
  return rd_ack | sees_request;
end;

-- the host reuses a tag only when no older job with that tag is held anywhere
function tag_in_use(t: tag_t): boolean;
begin
  for j: job_t do
    if tag(j) = t & phase[j] != P_NEW & !host_answered[j] then return true; endif;
    if tag(j) = t & phase[j] = P_BUFFER then return true; endif;
  endfor;
  for i: entry_t do
    if valid[i] & tags[i] = t then return true; endif;
  endfor;
  return false;
end;

procedure builder_reset();
begin
  kind := NONE;
  word := 0;
  frame_tag := 0;
  frame_job := -1;
  frame_replay := false;
  restart_pending := true;
  advance := false;
  advanced := false;
  recent := false;
  changed := true;
  settle := false;
  trace_turn := false;
  trace_pause := 0;
  select := S_HEADER;
  tx_data.source := S_ZERO;
  tx_data.job := -1;
  tx_data.beat := 0;
  on_pins := false;
  outcome_due := false;
end;

procedure queue_pop();
begin
  for i: slot_t do
    if i + 1 < queue_count then queue[i] := queue[i+1]; endif;
  endfor;
  queue_count := queue_count - 1;
  queue[queue_count] := -1;
end;

-- what the pins must carry as this word of the frame
procedure check_word(data: tx_data_t);
begin
  if word = 0 then
    if data.source != S_HEADER then error "header word from the wrong source"; endif;
  elsif kind = TRACE then
    if data.source != S_TRACE then error "trace word from the wrong source"; endif;
  elsif word = 1 then
    if data.source != S_FIRST then error "first payload word from the wrong source"; endif;
  elsif word = 2 & kind != CORE_RESET then
    if data.source != S_SECOND then error "second payload word from the wrong source"; endif;
  elsif kind = RESULT then
    if (word % 2 = 1 & data.source != S_LOW) | (word % 2 = 0 & data.source != S_HIGH) then
      error "result word from the wrong source";
    endif;
    if data.job != frame_job | data.beat != (word - 1) / 2 then
      error "result word of another result or beat";
    endif;
  elsif data.source != S_ZERO then
    error "padding word from the wrong source";
  endif;
end;

-- the host takes a whole frame: a RESULT is the answer of its job unless the host has it
-- already, in which case it must carry the replay flag
procedure host_takes_frame();
var j: jobx_t;
begin
  if kind = RESULT then
    if phase[frame_job] != P_BUFFER then error "result sent for a job that is not held"; endif;
    if host_answered[frame_job] & !frame_replay then
      error "second answer without the replay flag";
    endif;
    host_answered[frame_job] := true;
  elsif kind = CORE_RESET then
    j := -1;
    for k: job_t do
      if tag(k) = frame_tag & (phase[k] = P_CORE | phase[k] = P_BUFFER | phase[k] = P_LOST) then
        j := k;
      endif;
    endfor;
    if j = -1 then
      -- a CORE_RESET whose last word reached the pins unseen by the bridge is sent again
      for k: job_t do
        if tag(k) = frame_tag & phase[k] = P_RESET then j := k; endif;
      endfor;
      if j = -1 then error "CORE_RESET for a tag that is not outstanding"; endif;
    else
      if phase[j] != P_LOST then error "CORE_RESET for a job whose result can still be sent"; endif;
      -- a RESULT whose last word reached the pins unseen by the bridge, and which a core reset
      -- then cleared from the buffer, is answered again with CORE_RESET
      phase[j] := P_RESET;
      host_answered[j] := true;
    endif;
  endif;
end;

startstate
begin
  builder_reset();
  result_word.job := -1; result_word.beat := 0;
  rd_data.job := -1; rd_data.beat := 0;
  rd_send := 0; rd_beat := 0; rd_frames := 0; replay_count := 0; rd_written := 0;
  rd_ack := false; request_stage := false; sees_request := false;
  written_stages[0] := 0; written_stages[1] := 0;
  wr_frames := 0; wr_released := 0; wr_request := false;
  for s: slot_t do memory[s] := -1; queue[s] := -1; endfor;
  queue_count := 0;
  for i: entry_t do valid[i] := false; marked[i] := false; tags[i] := 0; endfor;
  room := true; free_slot := 0; answer_pending := false; answer_slot := 0;
  removing := false; removing_tag := 0; removed := false; answer_valid := false; answer_tag := 0;
  state := IDLE; hold := false; event_stage := false; event_sync := false; last_add := false;
  closure_seen := false; event_owed := false;
  core_event := false; core_resets := 0;
  quiesce_request := false; quiesce_stage := false; quiesce := false; cut := false;
  freeze := false; in_reset := false; reset_held := false; bridge_resets := 0;
  for j: job_t do phase[j] := P_NEW; host_answered[j] := false; endfor;
  next_job := 0;
  other := false; others_left := OTHER_FRAMES;
  trace := false; traces_left := TRACE_FRAMES;
  finished := false;
end;

-- one bridge clock cycle: the inputs are the chip's ready and a job frame committed
ruleset ready: boolean; add: boolean do
rule "bridge cycle"
  (!add | (next_job < NJOB & room & !hold & !last_add & !quiesce & !in_reset &
           !wr_request & !sees_request & !rd_ack & !tag_in_use(tag(next_job))))
==>
var
  tx_valid, present, taken, done, answer_ok, result_valid, start_result, start_trace: boolean;
  result_next, release, remove, mark_all, any_free, any_marked, rd_clear: boolean;
  word_next: word_t;
  free_index, answer_index: entry_t;
  send_next, release_next, replay_next: count_t;
  beat_next: beat_t;
  n_kind: kind_t; n_word: word_t; n_tag: tag_t; n_job: jobx_t; n_replay: boolean;
  n_restart, n_advance, n_changed, n_settle, n_recent, n_trace_turn: boolean;
  n_pause: 0..TRACE_PAUSE;
  n_select: select_t;
  n_tx: tx_data_t;
  n_on_pins, n_outcome_due, n_freeze, n_hold, n_answer_valid, ack_was: boolean;
  n_answer_tag: tag_t;
  n_state: state_t;
begin
  -- builder and pins
  result_valid := !(rd_ack | sees_request) & !in_reset & rd_send != rd_written;
  if in_reset then
    tx_valid := false; present := false; taken := false; done := false;
    start_result := false; start_trace := false; answer_ok := false;
  else
    tx_valid := kind != NONE & !advance & !changed & !settle & !freeze;
    present := tx_valid & ready & !on_pins & !outcome_due;
    taken := outcome_due & ready;
    done := taken & word = last_word(kind);
    answer_ok := answer_valid & !recent;
    start_result := !restart_pending & !other & !answer_ok & result_valid & !quiesce &
                    !advance & !advanced;
    start_trace := !restart_pending & !other & !answer_valid & !result_valid & trace & !quiesce &
                   !advance & trace_pause = 0;
  endif;

  if present then check_word(tx_data); endif;
  n_on_pins := !in_reset & present;
  n_outcome_due := !in_reset & on_pins;

  result_next := advance & !trace_turn;
  release := done & kind = RESULT;
  remove := done & (kind = RESULT | kind = CORE_RESET);

  if done then host_takes_frame(); endif;

  -- builder registers
  if in_reset then
    word_next := 0;
  elsif kind = NONE | done then
    word_next := 0;
  elsif taken then
    word_next := word + 1;
  else
    word_next := word;
  endif;

  n_select := S_ZERO;
  if word_next = 0 then n_select := S_HEADER;
  elsif kind = TRACE then n_select := S_TRACE;
  elsif word_next = 1 then n_select := S_FIRST;
  elsif word_next = 2 & kind != CORE_RESET then n_select := S_SECOND;
  elsif word_next % 2 = 1 & kind = RESULT then n_select := S_LOW;
  elsif word_next % 2 = 0 & kind = RESULT then n_select := S_HIGH;
  endif;

  n_tx.source := select;
  n_tx.job := -1;
  n_tx.beat := 0;
  if select = S_LOW | select = S_HIGH then
    n_tx.job := result_word.job;
    n_tx.beat := result_word.beat;
  endif;

  n_changed := kind = NONE | taken | advance;
  n_settle := changed & (kind = TRACE | kind = RESULT);
  n_recent := done;
  n_advance := (kind = RESULT & taken & word >= 4 & word % 2 = 0) |
               (kind = TRACE & taken & word != 0) |
               (kind = NONE & start_result);
  n_trace_turn := kind = TRACE;
  if done & kind = TRACE then n_pause := TRACE_PAUSE;
  elsif trace_pause != 0 then n_pause := trace_pause - 1;
  else n_pause := 0;
  endif;

  n_kind := kind; n_word := word; n_tag := frame_tag; n_job := frame_job; n_replay := frame_replay;
  n_restart := restart_pending;
  if kind = NONE then
    n_word := 0;
    if quiesce then
      n_kind := NONE;
    elsif restart_pending then
      n_kind := RESTART;
      n_restart := false;
    elsif other then
      n_kind := REGISTER;
      other := false;
    elsif answer_ok then
      n_kind := CORE_RESET;
      n_tag := answer_tag;
      n_job := -1;
    elsif result_valid & !advance & !advanced then
      n_kind := RESULT;
      n_job := result_word.job;
      if result_word.job = -1 then error "result started from an empty word"; endif;
      n_tag := tag(result_word.job);
      n_replay := replay_count != 0;
    elsif start_trace then
      n_kind := TRACE;
      trace := false;
    endif;
  elsif taken then
    if word = last_word(kind) then
      n_kind := NONE;
      n_word := 0;
    else
      n_word := word + 1;
    endif;
  endif;

  -- result buffer, read side
  rd_clear := rd_ack;
  send_next := rd_send; beat_next := rd_beat; release_next := rd_frames; replay_next := replay_count;
  if rd_clear then
    send_next := 0; beat_next := 0; release_next := 0; replay_next := 0;
  elsif !freeze then
    if in_reset then
      send_next := rd_frames;
      beat_next := 0;
      if rd_beat != 0 & replay_count = 0 then
        replay_next := (distance(rd_send, rd_frames) + 1) % COUNT;
      else
        replay_next := (distance(rd_send, rd_frames) + replay_count) % COUNT;
      endif;
    else
      if result_next then
        if rd_beat = LAST_BEAT then
          send_next := (rd_send + 1) % COUNT;
          beat_next := 0;
          if replay_count != 0 then replay_next := replay_count - 1; endif;
        else
          beat_next := rd_beat + 1;
        endif;
      endif;
      if release then
        release_next := (rd_frames + 1) % COUNT;
        if queue_count = 0 then error "release with no result held"; endif;
        if queue[0] != frame_job then error "release out of completion order"; endif;
        if memory[rd_frames % SLOTS] != frame_job then
          error "released slot holds another result";
        endif;
        phase[frame_job] := P_RESULT;
        queue_pop();
      endif;
    endif;
  endif;

  -- tag record
  any_free := false; free_index := 0;
  any_marked := false; answer_index := 0;
  for i := ENTRIES-1 to 0 by -1 do
    if !valid[i] then any_free := true; free_index := i; endif;
    if valid[i] & marked[i] then any_marked := true; answer_index := i; endif;
  endfor;
  mark_all := state = WAIT & (results_closed() | closure_seen);

  n_answer_valid := answer_pending & !remove & !removing & !removed;
  n_answer_tag := tags[answer_slot];
  if state = IDLE then n_hold := event_sync; else n_hold := !(state = ACK & !event_sync); endif;

  n_state := state;
  switch state
    case IDLE: if event_sync then n_state := WAIT; endif;
    case WAIT: if results_closed() | closure_seen then n_state := ANSWER; endif;
    case ANSWER: if !any_marked then n_state := ACK; endif;
    case ACK: if !event_sync then n_state := IDLE; endif;
  endswitch;

  for i: entry_t do
    if removing & valid[i] & tags[i] = removing_tag then
      valid[i] := false;
      marked[i] := false;
    elsif mark_all & valid[i] & !freeze then
      marked[i] := true;
    endif;
  endfor;
  closure_seen := (state = WAIT | (state = IDLE & event_sync)) & (closure_seen | results_closed());
  if !freeze then
    hold := n_hold;
    state := n_state;
    if add & room then
      valid[free_slot] := true;
      marked[free_slot] := false;
      tags[free_slot] := tag(next_job);
    endif;
  endif;
  answer_tag := n_answer_tag;
  answer_valid := n_answer_valid;
  removed := removing;
  removing := remove & !freeze;
  removing_tag := frame_tag;
  room := any_free;
  free_slot := free_index;
  answer_pending := any_marked;
  answer_slot := answer_index;
  last_add := add;

  if add then
    if !room then error "job added to a full record"; endif;
    phase[next_job] := P_CORE;
    next_job := next_job + 1;
  endif;

  -- bridge side of the handshake and the quiesce
  n_freeze := quiesce & (freeze | kind = NONE | cut);
  ack_was := rd_ack;
  if !freeze then
    rd_ack := sees_request & (rd_ack | kind != RESULT);
  endif;
  if ack_was then
    for k: job_t do if phase[k] = P_BUFFER then phase[k] := P_LOST; endif; endfor;
    for s: slot_t do queue[s] := -1; endfor;
    queue_count := 0;
    written_stages[0] := 0; written_stages[1] := 0; rd_written := 0;
  else
    rd_written := written_stages[1];
    written_stages[1] := written_stages[0];
    written_stages[0] := wr_frames;
  endif;

  -- synchronizers, each two stages
  sees_request := request_stage;
  request_stage := wr_request;
  event_sync := event_stage;
  event_stage := core_event;
  quiesce := quiesce_stage;
  quiesce_stage := quiesce_request;

  -- registers
  result_word := rd_data;
  rd_data.job := memory[send_next % SLOTS];
  rd_data.beat := beat_next;
  rd_send := send_next; rd_beat := beat_next; rd_frames := release_next; replay_count := replay_next;
  reset_held := in_reset & (reset_held | !freeze);
  freeze := n_freeze;
  if in_reset then
    builder_reset();
  else
    kind := n_kind; word := n_word; frame_tag := n_tag; frame_job := n_job; frame_replay := n_replay;
    restart_pending := n_restart;
    advanced := advance; advance := n_advance; recent := n_recent; changed := n_changed;
    settle := n_settle; trace_turn := n_trace_turn; trace_pause := n_pause;
    select := n_select; tx_data := n_tx;
    on_pins := n_on_pins;
    outcome_due := n_outcome_due;
  endif;
end;
endruleset;

rule "a higher-priority frame waits"
  !other & others_left > 0
==>
begin
  other := true;
  others_left := others_left - 1;
end;

rule "a trace chunk waits"
  !trace & traces_left > 0
==>
begin
  trace := true;
  traces_left := traces_left - 1;
end;

-- every job answered and released: the toggle keeps the final state from reading as a deadlock
rule "finished"
  next_job = NJOB &
  forall k: job_t do phase[k] = P_RESULT | phase[k] = P_RESET endforall &
  forall i: entry_t do !valid[i] endforall
==>
begin
  finished := !finished;
end;

-- core side

ruleset j: job_t do
  rule "core writes a result"
    phase[j] = P_CORE & !wr_request & !sees_request & !rd_ack &
    distance(wr_frames, wr_released) != SLOTS
  ==>
  begin
    if distance(wr_frames, rd_frames) >= SLOTS then error "slot written before its release"; endif;
    memory[wr_frames % SLOTS] := j;
    wr_frames := (wr_frames + 1) % COUNT;
    phase[j] := P_BUFFER;
    queue[queue_count] := j;
    queue_count := queue_count + 1;
  end;
endruleset;

-- the writer's view of the released count is older than the reader's
rule "writer sees the released count"
  !wr_request & !sees_request & !rd_ack & wr_released != rd_frames
==>
begin
  wr_released := rd_frames;
end;

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  core_event := EVENT_LATE = 0;
  event_owed := EVENT_LATE = 1;
  wr_request := true;
  wr_frames := 0;
  wr_released := 0;
  for k: job_t do if phase[k] = P_CORE then phase[k] := P_LOST; endif; endfor;
end;


-- the sequencer raises the event an oscillator cycle after the reset, and either
-- synchronizer can resolve an edge late, so the event may reach the record after the closure
-- has started, but never after the core reset ends
rule "sequencer raises the core event"
  event_owed
==>
begin
  core_event := true;
  event_owed := false;
end;

-- the writer leaves its reset once it has seen the acknowledge
rule "writer sees the acknowledge"
  wr_request & rd_ack & !event_owed
==>
begin
  wr_request := false;
end;

rule "sequencer takes the event acknowledge"
  state = ACK & core_event
==>
begin
  core_event := false;
end;

-- bridge resets, asserted by the sequencer. A requested reset asserts about 20 bridge cycles
-- after the freeze, when the outcome of the last word presented is known.

rule "bridge reset requested"
  !quiesce_request & !in_reset & bridge_resets < BRIDGE_RESETS
==>
begin
  bridge_resets := bridge_resets + 1;
  quiesce_request := true;
end;

rule "quiesce times out"
  quiesce_request & quiesce & !freeze & !cut & !in_reset
==>
begin
  cut := true;
end;

rule "requested bridge reset asserts"
  quiesce_request & freeze & !in_reset & !on_pins & !outcome_due
==>
begin
  in_reset := true;
  builder_reset();
end;

rule "sequencer drops the quiesce request"
  quiesce_request & in_reset
==>
begin
  quiesce_request := false;
  cut := false;
end;

-- the chip may have taken the word whose outcome the bridge has not yet seen
ruleset took: boolean do
rule "bridge clock lost"
  !in_reset & bridge_resets < BRIDGE_RESETS & (outcome_due | !took)
==>
begin
  if took & word = last_word(kind) then host_takes_frame(); endif;
  bridge_resets := bridge_resets + 1;
  in_reset := true;
  quiesce_request := false;
  cut := false;
  builder_reset();
end;
endruleset;

-- the reset is held for 64 oscillator cycles, long after the freeze has fallen
rule "bridge reset ends"
  in_reset & reset_held & !quiesce_request & !quiesce_stage & !quiesce & !freeze
==>
begin
  in_reset := false;
end;

invariant "a tag has at most one record entry"
  forall a: entry_t do forall b: entry_t do
    (a != b & valid[a] & valid[b]) -> tags[a] != tags[b]
  endforall endforall;

invariant "every outstanding job has a record entry"
  forall k: job_t do
    (phase[k] = P_CORE | phase[k] = P_BUFFER | phase[k] = P_LOST) ->
      exists i: entry_t do valid[i] & tags[i] = tag(k) endexists
  endforall;

-- an entry whose RESULT is released leaves in the next cycle; a CORE_RESET that reached the
-- pins while frozen keeps its marked entry
invariant "every record entry belongs to an outstanding job"
  forall i: entry_t do
    valid[i] ->
      (exists k: job_t do
         tag(k) = tags[i] &
         (phase[k] = P_CORE | phase[k] = P_BUFFER | phase[k] = P_LOST | (phase[k] = P_RESET & marked[i]))
       endexists |
       (removing & removing_tag = tags[i]))
  endforall;

invariant "a slot holds one unreleased result"
  distance(wr_frames, rd_frames) <= SLOTS | rd_ack | wr_request;
