-- host link: jobs, results, acknowledgements, clock loss and return,
-- link restart with its acknowledgement, and core reset

const
  NCTX: 2;
  NTAG: 2;
  NJOB: 3;
  WIRE: 10;
  DQ: 3;
  RBUF: 2;
  FIFO: 2;
  LOSSES: 2;
  CORE_RESETS: 1;

type
  ctx_t: 0..NCTX-1;
  job_t: 0..NJOB-1;
  jobx_t: -1..NJOB-1;
  restart_t: 0..3;
  host_state_t: enum { H_NEW, H_OUT, H_DONE };
  wire_kind_t: enum { W_JOB, W_ACK };
  wire_t: record kind: wire_kind_t; job: job_t; restart: restart_t; end;
  dq_kind_t: enum { D_RESULT, D_RESTART };
  dq_t: record kind: dq_kind_t; job: job_t; replay: boolean; failed: boolean;
                restart: restart_t; last: jobx_t; end;
  slot_t: record valid: boolean; job: job_t; sent: boolean; replay: boolean; end;
  ctx_state_t: record busy: boolean; job: job_t; end;

var
  -- host
  host: array [job_t] of host_state_t;
  next_job: 0..NJOB;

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

  -- bridge to core job fifo, whole frames only
  jobs: array [0..FIFO-1] of job_t;
  job_count: 0..FIFO;

  -- core domain
  context: array [ctx_t] of ctx_state_t;
  buffer: array [0..RBUF-1] of slot_t;
  core_resets: 0..CORE_RESETS;
  error_pending: array [job_t] of boolean;

  -- core to bridge result fifo and acknowledgements back
  results: array [0..FIFO-1] of job_t;
  result_count: 0..FIFO;
  acks: array [0..FIFO-1] of job_t;
  ack_count: 0..FIFO;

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

procedure wire_push(kind: wire_kind_t; j: job_t; n: restart_t);
begin
  if wire_count = WIRE then error "wire overflow"; endif;
  wire[wire_count].kind := kind;
  wire[wire_count].job := j;
  wire[wire_count].restart := n;
  wire_count := wire_count + 1;
end;

procedure wire_pop();
begin
  for i := 0 to WIRE-2 do
    if i + 1 < wire_count then wire[i] := wire[i+1]; endif;
  endfor;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
end;

procedure dq_push(kind: dq_kind_t; j: job_t; replay: boolean; err: boolean; n: restart_t; last: jobx_t);
begin
  if dq_count = DQ then error "pin queue overflow"; endif;
  dq[dq_count].kind := kind;
  if kind = D_RESULT then
    dq[dq_count].job := j;
    dq[dq_count].replay := replay;
    dq[dq_count].failed := err;
  else
    dq[dq_count].restart := n;
    dq[dq_count].last := last;
  endif;
  dq_count := dq_count + 1;
end;

procedure dq_pop();
begin
  for i := 0 to DQ-2 do
    if i + 1 < dq_count then dq[i] := dq[i+1]; endif;
  endfor;
  dq_count := dq_count - 1;
  undefine dq[dq_count];
end;

procedure reset_result_crossings();
begin
  for i := 0 to FIFO-1 do undefine results[i]; undefine acks[i]; endfor;
  result_count := 0;
  ack_count := 0;
end;

startstate
begin
  for j: job_t do host[j] := H_NEW; unanswered[j] := false; error_pending[j] := false; endfor;
  next_job := 0;
  undefine wire;
  wire_count := 0;
  clock_up := true;
  synchronized := true;
  restart := 0;
  last_committed := -1;
  losses := 0;
  undefine jobs;
  job_count := 0;
  for c: ctx_t do context[c].busy := false; undefine context[c].job; endfor;
  for i := 0 to RBUF-1 do
    buffer[i].valid := false;
    undefine buffer[i].job; undefine buffer[i].sent; undefine buffer[i].replay;
  endfor;
  core_resets := 0;
  undefine results;
  undefine acks;
  result_count := 0;
  ack_count := 0;
  undefine dq;
  dq_count := 0;
end;

-- host

rule "host sends a job"
  next_job < NJOB & wire_count < 2 & !tag_in_use(tag(next_job))
==>
begin
  host[next_job] := H_OUT;
  wire_push(W_JOB, next_job, 0);
  next_job := next_job + 1;
end;

rule "host receives"
  dq_count > 0
==>
var t: 0..NTAG-1; owner: jobx_t;
begin
  if dq[0].kind = D_RESTART then
    -- idle run, acknowledgement, then every outstanding job after the last committed one
    wire_push(W_ACK, 0, dq[0].restart);
    for j: job_t do
      if host[j] = H_OUT & j > dq[0].last then wire_push(W_JOB, j, 0); endif;
    endfor;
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
  clock_up & wire_count > 0 & (wire[0].kind = W_ACK | !synchronized | job_count < FIFO)
==>
begin
  if wire[0].kind = W_ACK then
    if synchronized then error "acknowledgement while synchronized"; endif;
    if wire[0].restart = restart then synchronized := true; endif;
  elsif synchronized then
    jobs[job_count] := wire[0].job;
    job_count := job_count + 1;
    last_committed := wire[0].job;
    unanswered[wire[0].job] := true;
  endif;
  wire_pop();
end;

rule "bridge clock stops"
  clock_up & losses < LOSSES
==>
begin
  clock_up := false;
  losses := losses + 1;
  synchronized := false;
  reset_result_crossings();
end;

rule "bridge clock returns"
  !clock_up & dq_count < DQ
==>
begin
  clock_up := true;
  restart := (restart + 1) % 4;
  dq_push(D_RESTART, 0, false, false, restart, last_committed);
  for i := 0 to RBUF-1 do
    if buffer[i].valid then buffer[i].sent := false; buffer[i].replay := true; endif;
  endfor;
end;

rule "bridge sends a result"
  clock_up & result_count > 0 & dq_count < DQ & ack_count < FIFO
==>
var j: job_t; replay: boolean;
begin
  j := results[0];
  replay := false;
  for i := 0 to RBUF-1 do
    if buffer[i].valid then if buffer[i].job = j then replay := buffer[i].replay; endif; endif;
  endfor;
  dq_push(D_RESULT, j, replay, false, 0, -1);
  unanswered[j] := false;
  acks[ack_count] := j;
  ack_count := ack_count + 1;
  for i := 0 to FIFO-2 do
    if i + 1 < result_count then results[i] := results[i+1]; endif;
  endfor;
  result_count := result_count - 1;
  undefine results[result_count];
end;

ruleset j: job_t do
  rule "bridge answers a job lost in a core reset"
    clock_up & error_pending[j] & dq_count < DQ
  ==>
  begin
    dq_push(D_RESULT, j, false, true, 0, -1);
    error_pending[j] := false;
    unanswered[j] := false;
  end;
endruleset;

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

rule "core reset alone"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  -- the bridge takes its list before the job fifo lets it commit again
  for j: job_t do
    if unanswered[j] then error_pending[j] := true; endif;
  endfor;
  undefine jobs;
  job_count := 0;
  for c: ctx_t do context[c].busy := false; undefine context[c].job; endfor;
  for i := 0 to RBUF-1 do
    buffer[i].valid := false;
    undefine buffer[i].job; undefine buffer[i].sent; undefine buffer[i].replay;
  endfor;
  reset_result_crossings();
end;

rule "finished"
  next_job = NJOB & forall j: job_t do host[j] = H_DONE endforall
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
