-- host link: jobs, results, acknowledgements, register requests and answers,
-- clock loss and return, a requested bridge reset, link restart with its
-- acknowledgement, core reset, and trace readback with its SDRAM reset

const
  NCTX: 2;
  NTAG: 2;
  NJOB: 3;
  NREG: 1;
  WIRE: 20;
  DQ: 3;
  RBUF: 2;
  FIFO: 2;
  RQ: 1;
  LOSSES: 1;
  CORE_RESETS: 1;
  TRACE_READS: 0;      -- 1 in the trace configuration
  CHUNKS: 2;
  SDRAM_RESETS: 0;     -- 1 in the trace configuration

type
  ctx_t: 0..NCTX-1;
  job_t: 0..NJOB-1;
  jobx_t: -1..NJOB-1;
  reg_t: 0..NREG-1;
  restart_t: 0..3;
  host_state_t: enum { H_NEW, H_OUT, H_DONE };
  chunk_t: 0..CHUNKS-1;
  read_t: 0..3;
  wire_kind_t: enum { W_JOB, W_REG, W_RESET, W_ACK, W_TRACE };
  wire_t: record kind: wire_kind_t; job: job_t; reg: reg_t; restart: restart_t;
                  read: read_t; chunk: chunk_t; end;
  dq_kind_t: enum { D_RESULT, D_REG, D_RESTART, D_ERROR, D_TRACE };
  dq_t: record kind: dq_kind_t; job: job_t; replay: boolean; failed: boolean;
                reg: reg_t; lost: boolean; restart: restart_t; last: jobx_t;
                reason: 2..4; read: read_t; chunk: chunk_t; end;
  slot_t: record valid: boolean; job: job_t; sent: boolean; replay: boolean; end;
  ctx_state_t: record busy: boolean; job: job_t; end;
  -- the frame the builder is sending, which reaches the pins whole or not at all
  frame_t: record busy: boolean; kind: dq_kind_t; job: job_t; replay: boolean; failed: boolean;
                  reg: reg_t; lost: boolean; reason: 2..4; read: read_t; chunk: chunk_t;
                  restart: restart_t; last: jobx_t; end;

var
  -- host
  host: array [job_t] of host_state_t;
  next_job: 0..NJOB;
  host_reg: array [reg_t] of host_state_t;
  next_reg: 0..NREG;
  reg_resent: array [reg_t] of boolean;
  reset_sent: boolean;
  host_paused: boolean;
  pause_used: boolean;
  host_read: host_state_t;      -- the host's one trace read
  host_read_number: read_t;     -- counts the TRACE_READ frames the host has sent
  host_chunks: 0..CHUNKS;       -- chunks received in order

  -- host to bridge chip and pins, in order
  wire: array [0..WIRE-1] of wire_t;
  wire_count: 0..WIRE;

  -- bridge domain
  clock_up: boolean;
  synchronized: boolean;
  restart: restart_t;
  last_committed: jobx_t;
  unanswered: array [job_t] of boolean;   -- cleared by power-on only
  losses: 0..LOSSES;
  quiescing: boolean;
  builder: frame_t;
  recorded: array [reg_t] of boolean;     -- core-bound requests not yet answered, lost with the link
  reg_lost: array [reg_t] of boolean;
  error_queued: boolean;
  error_reason: 2..4;
  error_read: read_t;

  -- trace reader, readback buffer and the SDRAM side
  read_active: boolean;
  read_number: read_t;
  read_next: chunk_t;           -- next chunk to fetch
  read_fetch_left: 0..CHUNKS;
  read_send_left: 0..CHUNKS;
  read_cut: boolean;
  cut_read: read_t;
  readback_valid: boolean;      -- one whole chunk in the readback buffer
  readback_sending: boolean;    -- the builder is sending it
  readback_chunk: chunk_t;
  readback_closed: boolean;     -- the SDRAM side is in reset
  sdram_ready: boolean;
  sdram_resets: 0..SDRAM_RESETS;

  -- bridge to core job fifo, whole frames only
  jobs: array [0..FIFO-1] of job_t;
  job_count: 0..FIFO;

  -- bridge to core register requests, kept through bridge resets
  requests: array [0..RQ-1] of reg_t;
  request_count: 0..RQ;

  -- core domain
  context: array [ctx_t] of ctx_state_t;
  buffer: array [0..RBUF-1] of slot_t;
  core_resets: 0..CORE_RESETS;
  core_event: boolean;
  error_pending: array [job_t] of boolean;

  -- core to bridge result fifo and acknowledgements back
  results: array [0..FIFO-1] of job_t;
  result_count: 0..FIFO;
  acks: array [0..FIFO-1] of job_t;
  ack_count: 0..FIFO;

  -- core to bridge register answers, lost with the link
  answers: array [0..RQ-1] of reg_t;
  answer_count: 0..RQ;

  -- bridge chip and pins to host, in order
  dq: array [0..DQ-1] of dq_t;
  dq_count: 0..DQ;

function tag(j: job_t): 0..NTAG-1;
begin
  return j % NTAG;
end;

-- the host uses tags as a sequence that does not repeat within 32,768 jobs,
-- which here means no copy of an older job with the same tag is still held
function tag_in_use(t: 0..NTAG-1): boolean;
begin
  for j: job_t do
    if tag(j) = t & host[j] = H_OUT then return true; endif;
  endfor;
  for i := 0 to WIRE-1 do
    if i < wire_count & wire[i].kind = W_JOB then
      if tag(wire[i].job) = t then return true; endif;
    endif;
  endfor;
  for i := 0 to FIFO-1 do
    if i < job_count then if tag(jobs[i]) = t then return true; endif; endif;
    if i < result_count then if tag(results[i]) = t then return true; endif; endif;
    if i < ack_count then if tag(acks[i]) = t then return true; endif; endif;
  endfor;
  for c: ctx_t do
    if context[c].busy then if tag(context[c].job) = t then return true; endif; endif;
  endfor;
  for i := 0 to RBUF-1 do
    if buffer[i].valid then if tag(buffer[i].job) = t then return true; endif; endif;
  endfor;
  if builder.busy & builder.kind = D_RESULT then
    if tag(builder.job) = t then return true; endif;
  endif;
  for i := 0 to DQ-1 do
    if i < dq_count & dq[i].kind = D_RESULT then
      if tag(dq[i].job) = t then return true; endif;
    endif;
  endfor;
  for j: job_t do
    if tag(j) = t & (unanswered[j] | error_pending[j]) then return true; endif;
  endfor;
  return false;
end;

-- while a core reset is handled the parser holds back job headers
function record_hold(): boolean;
begin
  return core_event | exists j: job_t do error_pending[j] endexists;
end;

procedure wire_push(kind: wire_kind_t; j: job_t; r: reg_t; n: restart_t);
begin
  if wire_count = WIRE then error "wire overflow"; endif;
  wire[wire_count].kind := kind;
  if kind = W_JOB then wire[wire_count].job := j; endif;
  if kind = W_REG then wire[wire_count].reg := r; endif;
  if kind = W_ACK then wire[wire_count].restart := n; endif;
  wire_count := wire_count + 1;
end;

procedure wire_push_read(n: read_t; first: chunk_t);
begin
  if wire_count = WIRE then error "wire overflow"; endif;
  wire[wire_count].kind := W_TRACE;
  wire[wire_count].read := n;
  wire[wire_count].chunk := first;
  wire_count := wire_count + 1;
end;

-- a TRACE_READ is taken while the trace side is ready and no read is outstanding
function read_accepted(): boolean;
begin
  return sdram_ready & !readback_closed & !read_active & !read_cut;
end;

procedure read_drop();
begin
  read_active := false;
  undefine read_number; undefine read_next; undefine read_fetch_left; undefine read_send_left;
end;

procedure wire_pop();
begin
  for i := 0 to WIRE-2 do
    if i + 1 < wire_count then wire[i] := wire[i+1]; endif;
  endfor;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
end;

procedure dq_pop();
begin
  for i := 0 to DQ-2 do
    if i + 1 < dq_count then dq[i] := dq[i+1]; endif;
  endfor;
  dq_count := dq_count - 1;
  undefine dq[dq_count];
end;

procedure builder_clear();
begin
  builder.busy := false;
  undefine builder.kind; undefine builder.job; undefine builder.replay; undefine builder.failed;
  undefine builder.reg; undefine builder.lost; undefine builder.reason; undefine builder.read;
  undefine builder.chunk; undefine builder.restart; undefine builder.last;
end;

procedure builder_result(j: job_t; replay: boolean; failed: boolean);
begin
  builder.busy := true;
  builder.kind := D_RESULT;
  builder.job := j;
  builder.replay := replay;
  builder.failed := failed;
end;

procedure builder_reg(r: reg_t; lost: boolean);
begin
  builder.busy := true;
  builder.kind := D_REG;
  builder.reg := r;
  builder.lost := lost;
end;

procedure reset_result_crossings();
begin
  for i := 0 to FIFO-1 do undefine results[i]; undefine acks[i]; endfor;
  result_count := 0;
  ack_count := 0;
end;

-- bridge reset, from clock loss or from RESET_REQUEST: the frame being sent is cut, the
-- answers and the record of core-bound requests are lost, and the requests survive
procedure bridge_reset();
begin
  clock_up := false;
  synchronized := false;
  quiescing := false;
  builder_clear();
  reset_result_crossings();
  for i := 0 to RQ-1 do undefine answers[i]; endfor;
  answer_count := 0;
  for r: reg_t do recorded[r] := false; reg_lost[r] := false; endfor;
  error_queued := false;
  undefine error_reason; undefine error_read;
  read_drop();
  read_cut := false;
  undefine cut_read;
  readback_valid := false;
  readback_sending := false;
  undefine readback_chunk;
end;

startstate
begin
  for j: job_t do host[j] := H_NEW; unanswered[j] := false; error_pending[j] := false; endfor;
  next_job := 0;
  for r: reg_t do
    host_reg[r] := H_NEW; reg_resent[r] := false; recorded[r] := false; reg_lost[r] := false;
  endfor;
  next_reg := 0;
  reset_sent := false;
  host_paused := false;
  pause_used := false;
  if TRACE_READS = 0 then host_read := H_DONE; else host_read := H_NEW; endif;
  host_read_number := 0;
  host_chunks := 0;
  undefine wire;
  wire_count := 0;
  clock_up := true;
  synchronized := true;
  restart := 0;
  last_committed := -1;
  losses := 0;
  quiescing := false;
  undefine builder;
  builder.busy := false;
  undefine jobs;
  job_count := 0;
  undefine requests;
  request_count := 0;
  for c: ctx_t do context[c].busy := false; undefine context[c].job; endfor;
  for i := 0 to RBUF-1 do
    buffer[i].valid := false;
    undefine buffer[i].job; undefine buffer[i].sent; undefine buffer[i].replay;
  endfor;
  core_resets := 0;
  core_event := false;
  undefine results;
  undefine acks;
  result_count := 0;
  ack_count := 0;
  undefine answers;
  answer_count := 0;
  undefine dq;
  dq_count := 0;
  error_queued := false;
  undefine error_reason;
  undefine error_read;
  read_active := false;
  undefine read_number; undefine read_next; undefine read_fetch_left; undefine read_send_left;
  read_cut := false;
  undefine cut_read;
  readback_valid := false;
  readback_sending := false;
  undefine readback_chunk;
  readback_closed := false;
  sdram_ready := true;
  sdram_resets := 0;
end;

-- host

rule "host sends a job"
  next_job < NJOB & wire_count < 2 & !tag_in_use(tag(next_job))
==>
begin
  host[next_job] := H_OUT;
  wire_push(W_JOB, next_job, 0, 0);
  next_job := next_job + 1;
end;

rule "host sends a register request"
  next_reg < NREG & wire_count < 2
==>
begin
  host_reg[next_reg] := H_OUT;
  wire_push(W_REG, 0, next_reg, 0);
  next_reg := next_reg + 1;
end;

rule "host sends a trace read"
  host_read = H_NEW & wire_count < 2
==>
begin
  host_read := H_OUT;
  wire_push_read(host_read_number, 0);
end;

-- RESET_REQUEST is not sent again after a restart, and its own answer is not awaited
rule "host requests a bridge reset"
  !reset_sent & wire_count < 2
==>
begin
  reset_sent := true;
  wire_push(W_RESET, 0, 0, 0);
end;

-- a host that stops reading once the bridge is quiescing reads again only after the reset
rule "host stops reading"
  quiescing & !pause_used
==>
begin
  host_paused := true;
  pause_used := true;
end;

rule "host reads again"
  host_paused & !quiescing
==>
begin
  host_paused := false;
end;

rule "host receives"
  dq_count > 0 & !host_paused
==>
var t: 0..NTAG-1; owner: jobx_t;
begin
  if dq[0].kind = D_RESTART | dq[0].kind = D_ERROR then
    -- idle run, acknowledgement, then every outstanding job after the last committed one
    -- and every register request not yet answered
    wire_push(W_ACK, 0, 0, dq[0].restart);
    for j: job_t do
      if host[j] = H_OUT & j > dq[0].last then wire_push(W_JOB, j, 0, 0); endif;
    endfor;
    for r: reg_t do
      if host_reg[r] = H_OUT then wire_push(W_REG, 0, r, 0); reg_resent[r] := true; endif;
    endfor;
    if dq[0].kind = D_ERROR then
      -- reason 2 refuses the read and reason 4 ends it, also after its last chunk
      if host_read = H_NEW | dq[0].read != host_read_number then
        error "ERROR for a trace read that the host did not send";
      endif;
      host_read := H_DONE;
    elsif host_read = H_OUT then
      -- a read cut by the link is sent again for the chunks not received
      host_read_number := (host_read_number + 1) % 4;
      wire_push_read(host_read_number, host_chunks);
    endif;
  elsif dq[0].kind = D_TRACE then
    if host_read != H_OUT | dq[0].read != host_read_number then
      error "trace chunk for a read that is not outstanding";
    endif;
    if dq[0].chunk != host_chunks then error "trace chunk out of order"; endif;
    host_chunks := host_chunks + 1;
    if host_chunks = CHUNKS then host_read := H_DONE; endif;
  elsif dq[0].kind = D_REG then
    if host_reg[dq[0].reg] = H_NEW then error "answer to a register request never sent"; endif;
    if host_reg[dq[0].reg] = H_DONE & !reg_resent[dq[0].reg] then
      error "register request answered twice";
    endif;
    host_reg[dq[0].reg] := H_DONE;
  else
    t := tag(dq[0].job);
    owner := -1;
    for j: job_t do
      if host[j] = H_OUT & tag(j) = t then owner := j; endif;
    endfor;
    if owner = -1 then
      if !dq[0].replay then error "result for a tag that is not outstanding"; endif;
    else
      if owner != dq[0].job then error "result taken as the answer of another job"; endif;
      host[owner] := H_DONE;
    endif;
  endif;
  dq_pop();
end;

-- bridge parser

rule "bridge takes a word"
  clock_up & !quiescing & wire_count > 0 &
  (wire[0].kind = W_ACK | !synchronized |
   (wire[0].kind = W_JOB & job_count < FIFO & !record_hold()) | (wire[0].kind = W_REG & request_count < RQ) |
   wire[0].kind = W_RESET | (wire[0].kind = W_TRACE & (read_accepted() | !error_queued)))
==>
begin
  if wire[0].kind = W_ACK then
    if synchronized then error "acknowledgement while synchronized"; endif;
    if wire[0].restart = restart then synchronized := true; endif;
  elsif synchronized then
    if wire[0].kind = W_JOB then
      jobs[job_count] := wire[0].job;
      job_count := job_count + 1;
      last_committed := wire[0].job;
      unanswered[wire[0].job] := true;
    elsif wire[0].kind = W_REG then
      requests[request_count] := wire[0].reg;
      request_count := request_count + 1;
      recorded[wire[0].reg] := true;
    elsif wire[0].kind = W_TRACE then
      if read_accepted() then
        read_active := true;
        read_number := wire[0].read;
        read_next := wire[0].chunk;
        read_fetch_left := CHUNKS - wire[0].chunk;
        read_send_left := CHUNKS - wire[0].chunk;
      else
        -- refused with ERROR reason 2, which the host acknowledges like any ERROR
        error_queued := true;
        error_reason := 2;
        error_read := wire[0].read;
        restart := (restart + 1) % 4;
        synchronized := false;
      endif;
    else
      quiescing := true;
    endif;
  endif;
  wire_pop();
end;

rule "bridge clock stops"
  clock_up & losses < LOSSES
==>
begin
  losses := losses + 1;
  bridge_reset();
end;

-- the sequencer asserts a requested reset once the builder has finished its frame
rule "requested bridge reset asserts"
  clock_up & quiescing & !builder.busy
==>
begin
  bridge_reset();
end;

-- after the time-out the frame in progress is cut as a clock loss would cut it
rule "requested bridge reset times out"
  clock_up & quiescing & builder.busy
==>
begin
  bridge_reset();
end;

rule "bridge clock returns"
  !clock_up & dq_count < DQ
==>
begin
  clock_up := true;
  restart := (restart + 1) % 4;
  dq[dq_count].kind := D_RESTART;
  dq[dq_count].restart := restart;
  dq[dq_count].last := last_committed;
  dq_count := dq_count + 1;
  for i := 0 to RBUF-1 do
    if buffer[i].valid then buffer[i].sent := false; buffer[i].replay := true; endif;
  endfor;
end;

-- frame builder: a frame is started from one source and later reaches the pins whole

rule "builder starts a result"
  clock_up & !quiescing & !builder.busy & result_count > 0
==>
var j: job_t; replay: boolean;
begin
  j := results[0];
  replay := false;
  for i := 0 to RBUF-1 do
    if buffer[i].valid then if buffer[i].job = j then replay := buffer[i].replay; endif; endif;
  endfor;
  builder_result(j, replay, false);
  for i := 0 to FIFO-2 do
    if i + 1 < result_count then results[i] := results[i+1]; endif;
  endfor;
  result_count := result_count - 1;
  undefine results[result_count];
end;

ruleset j: job_t do
  rule "builder starts the answer of a job lost in a core reset"
    clock_up & !quiescing & !builder.busy & error_pending[j]
  ==>
  begin
    builder_result(j, false, true);
  end;
endruleset;

ruleset r: reg_t do
  rule "builder starts the answer of a register request lost in a core reset"
    clock_up & !quiescing & !builder.busy & reg_lost[r]
  ==>
  begin
    builder_reg(r, true);
    reg_lost[r] := false;
    recorded[r] := false;
  end;
endruleset;

rule "builder starts a register answer"
  clock_up & !quiescing & !builder.busy & answer_count > 0
==>
begin
  builder_reg(answers[0], false);
  recorded[answers[0]] := false;
  for i: 0..RQ-1 do
    if i + 1 < answer_count then answers[i] := answers[i+1]; endif;
  endfor;
  answer_count := answer_count - 1;
  undefine answers[answer_count];
end;

rule "builder starts an ERROR"
  clock_up & !quiescing & !builder.busy & error_queued
==>
begin
  builder.busy := true;
  builder.kind := D_ERROR;
  builder.reason := error_reason;
  builder.read := error_read;
  builder.restart := restart;
  builder.last := last_committed;
  error_queued := false;
  undefine error_reason;
  undefine error_read;
end;

-- TRACE_DATA goes last, and only from a whole chunk
rule "builder starts a trace chunk"
  clock_up & !quiescing & !builder.busy & read_active & readback_valid & !readback_sending &
  result_count = 0 & answer_count = 0 & !error_queued &
  !exists j: job_t do error_pending[j] endexists & !exists r: reg_t do reg_lost[r] endexists
==>
begin
  if result_count > 0 | answer_count > 0 then error "trace chunk started ahead of a waiting answer"; endif;
  builder.busy := true;
  builder.kind := D_TRACE;
  builder.read := read_number;
  builder.chunk := readback_chunk;
  readback_sending := true;
  read_send_left := read_send_left - 1;
  if read_send_left = 0 then read_drop(); endif;
end;

-- a result is released and its tag leaves the record only when its last word is on the pins
rule "builder finishes its frame"
  clock_up & builder.busy & dq_count < DQ & (builder.kind != D_RESULT | builder.failed | ack_count < FIFO) &
  (builder.kind != D_TRACE | readback_valid)
==>
begin
  dq[dq_count].kind := builder.kind;
  if builder.kind = D_ERROR then
    dq[dq_count].reason := builder.reason;
    dq[dq_count].read := builder.read;
    dq[dq_count].restart := builder.restart;
    dq[dq_count].last := builder.last;
  elsif builder.kind = D_TRACE then
    dq[dq_count].read := builder.read;
    dq[dq_count].chunk := builder.chunk;
    readback_valid := false;
    readback_sending := false;
    undefine readback_chunk;
  elsif builder.kind = D_RESULT then
    dq[dq_count].job := builder.job;
    dq[dq_count].replay := builder.replay;
    dq[dq_count].failed := builder.failed;
    unanswered[builder.job] := false;
    if builder.failed then
      error_pending[builder.job] := false;
    else
      acks[ack_count] := builder.job;
      ack_count := ack_count + 1;
    endif;
  else
    dq[dq_count].reg := builder.reg;
    dq[dq_count].lost := builder.lost;
  endif;
  dq_count := dq_count + 1;
  builder_clear();
end;

-- trace reader and the SDRAM side

rule "trace store fills the readback buffer"
  read_active & read_fetch_left > 0 & !readback_valid & !readback_closed & sdram_ready
==>
begin
  readback_valid := true;
  readback_chunk := read_next;
  read_fetch_left := read_fetch_left - 1;
  if read_fetch_left > 0 then read_next := read_next + 1; endif;
end;

-- the readback buffer holds its reset acknowledge until the frame it is sending is complete
rule "SDRAM reset alone"
  sdram_resets < SDRAM_RESETS
==>
begin
  sdram_resets := sdram_resets + 1;
  sdram_ready := false;
  readback_closed := true;
  if !readback_sending then
    readback_valid := false;
    undefine readback_chunk;
  endif;
end;

-- the SDRAM reset lasts 64 oscillator cycles, so the reader sees the buffers closed before they
-- reopen, or the bridge clock has been lost and the read dropped with the bridge reset
rule "readback buffers reopen"
  readback_closed & !readback_sending & !read_active
==>
begin
  readback_closed := false;
  readback_valid := false;
  undefine readback_chunk;
end;

rule "SDRAM initialized"
  !readback_closed & !sdram_ready
==>
begin
  sdram_ready := true;
end;

rule "reader sees the readback buffers close"
  clock_up & read_active & readback_closed
==>
begin
  read_cut := true;
  cut_read := read_number;
  read_drop();
end;

rule "parser queues the ERROR of a cut read"
  clock_up & read_cut & !error_queued & !quiescing
==>
begin
  read_cut := false;
  error_queued := true;
  error_reason := 4;
  error_read := cut_read;
  undefine cut_read;
  restart := (restart + 1) % 4;
  synchronized := false;
end;

-- core

ruleset c: ctx_t do
  rule "intake allocates a context"
    job_count > 0 & !context[c].busy
  ==>
  begin
    for d: ctx_t do
      if context[d].busy then if context[d].job = jobs[0] then error "job owned twice"; endif; endif;
    endfor;
    context[c].busy := true;
    context[c].job := jobs[0];
    for i := 0 to FIFO-2 do
      if i + 1 < job_count then jobs[i] := jobs[i+1]; endif;
    endfor;
    job_count := job_count - 1;
    undefine jobs[job_count];
  end;

  ruleset i: 0..RBUF-1 do
    rule "context finishes into the result buffer"
      context[c].busy & !buffer[i].valid
    ==>
    begin
      buffer[i].valid := true;
      buffer[i].job := context[c].job;
      buffer[i].sent := false;
      buffer[i].replay := false;
      context[c].busy := false;
      undefine context[c].job;
    end;
  endruleset;
endruleset;

ruleset i: 0..RBUF-1 do
  rule "result buffer offers a result"
    clock_up & buffer[i].valid & !buffer[i].sent & result_count < FIFO
  ==>
  begin
    results[result_count] := buffer[i].job;
    result_count := result_count + 1;
    buffer[i].sent := true;
  end;
endruleset;

rule "acknowledgement releases a result"
  ack_count > 0
==>
begin
  for i := 0 to RBUF-1 do
    if buffer[i].valid then
      if buffer[i].job = acks[0] then
        buffer[i].valid := false;
        undefine buffer[i].job; undefine buffer[i].sent; undefine buffer[i].replay;
      endif;
    endif;
  endfor;
  for i := 0 to FIFO-2 do
    if i + 1 < ack_count then acks[i] := acks[i+1]; endif;
  endfor;
  ack_count := ack_count - 1;
  undefine acks[ack_count];
end;

-- the register master takes a request only when the answer buffer has room
rule "register master carries out a request"
  request_count > 0 & answer_count < RQ & clock_up
==>
begin
  answers[answer_count] := requests[0];
  answer_count := answer_count + 1;
  for i: 0..RQ-1 do
    if i + 1 < request_count then requests[i] := requests[i+1]; endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

rule "core reset alone"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  core_event := true;
  undefine jobs;
  job_count := 0;
  for c: ctx_t do context[c].busy := false; undefine context[c].job; endfor;
  for i := 0 to RBUF-1 do
    buffer[i].valid := false;
    undefine buffer[i].job; undefine buffer[i].sent; undefine buffer[i].replay;
  endfor;
  reset_result_crossings();
  -- the register requests in flight are lost with the crossings and answered by the bridge
  for r: reg_t do if recorded[r] then reg_lost[r] := true; endif; endfor;
  undefine requests;
  request_count := 0;
  undefine answers;
  answer_count := 0;
end;

-- the record marks its jobs once the result being sent has reached the pins, so that no
-- result already on its way follows an error answer for the same tag
rule "record marks the jobs lost in a core reset"
  core_event & clock_up & !(builder.busy & builder.kind = D_RESULT & !builder.failed)
==>
begin
  core_event := false;
  for j: job_t do
    if unanswered[j] then error_pending[j] := true; endif;
  endfor;
end;

rule "finished"
  next_job = NJOB & forall j: job_t do host[j] = H_DONE endforall &
  next_reg = NREG & forall r: reg_t do host_reg[r] = H_DONE endforall & host_read = H_DONE
==>
begin
end;

invariant "a job is held in one place"
  forall j: job_t do
    (exists c: ctx_t do context[c].busy & context[c].job = j endexists ->
       !exists i: 0..RBUF-1 do buffer[i].valid & buffer[i].job = j endexists)
  endforall;

invariant "one answer per job"
  forall j: job_t do host[j] = H_DONE -> !(unanswered[j] & error_pending[j]) endforall;

invariant "an answer never waits behind a trace chunk that cannot finish"
  (builder.busy & builder.kind = D_TRACE) -> (readback_sending & readback_valid);
