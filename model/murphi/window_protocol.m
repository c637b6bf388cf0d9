const
  -- flaws: 0 none, 1 fill_free only at a last cache read, 2 updates in job
  -- order only within a partition, 3 no window hold at the top, 4 updates in
  -- any order, 5 results collected as they finish, 6 two pending updates,
  -- 8 fill_free once the result has left the result port, 9 no update for a
  -- job on its partition's previous window, 10 fill_free with fill_start for a
  -- job without cache reads, taken first at the top
  FLAW: 0;
  PARTS: 2;
  COLUMNS: 3;
  JOBS: 5;
  READS: 1;

type
  part_t: 0 .. PARTS - 1;
  column_t: 0 .. COLUMNS - 1;
  job_t: 0 .. JOBS - 1;
  count_t: 0 .. JOBS;
  beat_t: 0 .. COLUMNS - 2;
  reads_t: 0 .. READS;
  tag_t: -1 .. JOBS - 1;
  kind_t: enum { WHOLE, STRIP, SINGLE };
  phase_t: enum { WAITING, READING, FREEING, DONE };
  update_t: enum { NONE, PARTIAL, WRITTEN };

  job_r: record
    part: part_t;
    x: column_t;
    kind: kind_t;
    reads: reads_t;
  end;

  partition_r: record
    head: job_t;
    phase: phase_t;
    reads_left: reads_t;
    queued: job_t;
    update: update_t;
    tag: array [column_t] of tag_t;
  end;

var
  -- source
  scripted: count_t;
  job: array [job_t] of job_r;
  used: array [part_t] of boolean;
  begun: array [job_t] of boolean;

  -- top
  dispatched: count_t;
  stage_job: job_t;
  stage_beat: beat_t;
  pending: array [part_t] of 0 .. 2;
  held: array [part_t] of column_t;
  collected: count_t;
  result: job_t;
  delivered: count_t;

  partition: array [part_t] of partition_r;

function in_window(x: column_t; c: column_t): boolean;
begin
  return (c + COLUMNS - x) % COLUMNS != COLUMNS - 1;
end;

function has_update(k: job_t): boolean;
begin
  return FLAW != 9 | job[k].kind != SINGLE;
end;

function beats(k: job_t): count_t;
begin
  if job[k].kind = WHOLE then
    return COLUMNS - 1;
  end;
  return 1;
end;

function beat_column(k: job_t; b: beat_t): column_t;
begin
  switch job[k].kind
  case WHOLE:
    return (job[k].x + b) % COLUMNS;
  case STRIP:
    return (job[k].x + COLUMNS - 2) % COLUMNS;
  else
    return job[k].x;
  end;
end;

function writes(k: job_t; c: column_t): boolean;
begin
  switch job[k].kind
  case WHOLE:
    return in_window(job[k].x, c);
  case STRIP:
    return c = (job[k].x + COLUMNS - 2) % COLUMNS;
  else
    return has_update(k) & c = job[k].x;
  end;
end;

function begun_count(): count_t;
var n: count_t;
begin
  n := 0;
  for k: job_t do
    if k < scripted & begun[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the source's side of the update order rule
function may_begin(k: job_t): boolean;
begin
  if k >= scripted | begun[k] then
    return false;
  end;
  for j: job_t do
    if j < k & !begun[j] then
      if FLAW = 2 & job[j].part != job[k].part then
      elsif FLAW = 4 then
      else
        return false;
      end;
    end;
  end;
  return true;
end;

-- the source scripts a job as soon as a port needs it. Its choice does not
-- depend on the cluster, so it is made before anything else moves
function script_due(): boolean;
begin
  return scripted < JOBS
         & (scripted = dispatched | scripted = begun_count()
            | FLAW = 2 | FLAW = 4);
end;

function update_sent(k: job_t): boolean;
begin
  return begun[k] & (isundefined(stage_job) | stage_job != k);
end;

procedure check_data(p: part_t; k: job_t);
begin
  for c: column_t do
    if in_window(job[k].x, c) then
      assert "job reads only its own update"
        !isundefined(partition[p].tag[c])
        & partition[p].tag[c] <= k
        & (writes(k, c) -> partition[p].tag[c] = k);
    end;
  end;
end;

-- once a job has read its window, its pixels are like any older ones to the
-- later jobs, and only its partition is still needed
procedure forget(p: part_t; k: job_t);
begin
  for c: column_t do
    if !isundefined(partition[p].tag[c]) & partition[p].tag[c] = k then
      partition[p].tag[c] := -1;
    end;
  end;
  if update_sent(k) then
    undefine job[k].x;
    undefine job[k].kind;
  end;
end;

procedure release(k: job_t);
begin
  if update_sent(k) then
    undefine job[k];
  end;
end;

-- columns of a partition are kept relative to the source's last job there,
-- since the ring is alike under rotation
procedure rotate(p: part_t; x: column_t);
var tag: array [column_t] of tag_t;
begin
  for k: job_t do
    if !isundefined(job[k].part) & !isundefined(job[k].x) then
      if job[k].part = p then
        job[k].x := (job[k].x + COLUMNS - x) % COLUMNS;
      end;
    end;
  end;
  if !isundefined(held[p]) then
    held[p] := (held[p] + COLUMNS - x) % COLUMNS;
  end;
  undefine tag;
  for c: column_t do
    if !isundefined(partition[p].tag[(c + x) % COLUMNS]) then
      tag[c] := partition[p].tag[(c + x) % COLUMNS];
    end;
  end;
  partition[p].tag := tag;
end;

procedure top_takes_free(p: part_t);
begin
  if isundefined(held[p]) then
    error "fill_free without a held window";
  end;
  undefine held[p];
end;

procedure clear_all();
begin
  scripted := 0;
  dispatched := 0;
  collected := 0;
  delivered := 0;
  undefine job;
  undefine begun;
  undefine stage_job;
  undefine stage_beat;
  undefine held;
  undefine result;
  for p: part_t do
    used[p] := false;
    pending[p] := 0;
    undefine partition[p];
    partition[p].update := NONE;
  end;
end;

startstate "reset"
begin
  clear_all();
end;

-- source: next job of the script
-- x is taken from the partition's previous job, and the first job goes to
-- partition 0, since the partitions are alike
ruleset p: part_t; kind: kind_t; x: column_t; reads: reads_t do
  rule "source scripts a job"
    script_due()
    & (scripted = 0 -> p = 0)
    & (!used[p] -> kind = WHOLE & x = 0)
    & (used[p] & kind = STRIP -> x = 1)
    & (used[p] & kind = SINGLE -> x = 0)
  ==>
  begin
    job[scripted].part := p;
    job[scripted].x := x;
    job[scripted].kind := kind;
    job[scripted].reads := reads;
    begun[scripted] := !has_update(scripted);
    rotate(p, x);
    used[p] := true;
    scripted := scripted + 1;
  end;
end;

-- dispatcher
rule "dispatcher sends a packet"
  !script_due()
  & dispatched < scripted
  & isundefined(partition[job[dispatched].part].queued)
==>
var p: part_t;
begin
  p := job[dispatched].part;
  if isundefined(partition[p].head) then
    partition[p].head := dispatched;
    partition[p].phase := WAITING;
  else
    partition[p].queued := dispatched;
  end;
  dispatched := dispatched + 1;
end;

-- fill port
ruleset k: job_t do
  rule "source begins an update"
    !script_due() & isundefined(stage_job) & may_begin(k)
  ==>
  begin
    begun[k] := true;
    stage_job := k;
    stage_beat := 0;
  end;
end;

rule "beat leaves the input stage"
  !script_due()
  & !isundefined(stage_job)
  & (stage_beat > 0 | pending[job[stage_job].part] < (FLAW = 6 ? 2 : 1))
  & (FLAW = 3
     | isundefined(held[job[stage_job].part])
     | !in_window(held[job[stage_job].part], beat_column(stage_job, stage_beat)))
==>
var p: part_t; c: column_t; last: boolean;
begin
  p := job[stage_job].part;
  c := beat_column(stage_job, stage_beat);
  last := stage_beat + 1 = beats(stage_job);
  if stage_beat = 0 then
    pending[p] := pending[p] + 1;
  end;

  -- partition takes the beat
  if partition[p].update = WRITTEN then
    error "beat of a second update at a partition";
  end;
  if !isundefined(partition[p].head) & partition[p].phase = READING then
    assert "no write into the running window"
      !in_window(job[partition[p].head].x, c);
  end;
  partition[p].tag[c] := stage_job;
  partition[p].update := last ? WRITTEN : PARTIAL;

  if last then
    undefine stage_job;
    undefine stage_beat;
  else
    stage_beat := stage_beat + 1;
  end;
end;

-- partitions
ruleset p: part_t do
  rule "partition starts a job"
    !script_due()
    & !isundefined(partition[p].head)
    & partition[p].phase = WAITING
    & (partition[p].update = WRITTEN
       | !has_update(partition[p].head) & partition[p].update = NONE)
  ==>
  var k: job_t;
  begin
    k := partition[p].head;
    if FLAW = 10 & job[k].reads = 0 then
      top_takes_free(p);
    end;

    -- top takes fill_start
    if pending[p] = 0 then
      error "fill_start without a pending update";
    end;
    pending[p] := pending[p] - 1;
    if FLAW != 1 & !isundefined(held[p]) then
      error "fill_start while a window is held";
    end;
    held[p] := job[k].x;

    partition[p].update := NONE;
    if job[k].reads > 0 then
      partition[p].phase := READING;
      partition[p].reads_left := job[k].reads;
    elsif FLAW = 1 | FLAW = 8 | FLAW = 10 then
      partition[p].phase := DONE;
    else
      partition[p].phase := FREEING;
    end;
    undefine job[k].reads;
    if partition[p].phase != READING then
      forget(p, k);
    end;
  end;

  rule "partition reads its cache"
    !script_due()
    & !isundefined(partition[p].head)
    & partition[p].phase = READING
  ==>
  begin
    check_data(p, partition[p].head);
    partition[p].reads_left := partition[p].reads_left - 1;
    if partition[p].reads_left = 0 then
      undefine partition[p].reads_left;
      partition[p].phase := FLAW = 8 ? DONE : FREEING;
      forget(p, partition[p].head);
    end;
  end;

  rule "partition pulses fill_free"
    !script_due()
    & !isundefined(partition[p].head)
    & partition[p].phase = FREEING
  ==>
  begin
    partition[p].phase := DONE;
    top_takes_free(p);
  end;

  -- collector, following the order fifo
  rule "collector takes a result"
    !script_due()
    & isundefined(result)
    & collected < dispatched
    & (FLAW = 5 | job[collected].part = p)
    & !isundefined(partition[p].head)
    & partition[p].phase = DONE
  ==>
  begin
    result := partition[p].head;
    collected := collected + 1;
    if FLAW != 8 then
      release(result);
    end;
    if isundefined(partition[p].queued) then
      undefine partition[p].head;
      undefine partition[p].phase;
    else
      partition[p].head := partition[p].queued;
      partition[p].phase := WAITING;
      undefine partition[p].queued;
    end;
  end;
end;

rule "result port takes a result"
  !script_due()
  & !isundefined(result)
==>
begin
  assert "results leave in job order" result = delivered;
  if FLAW = 8 then
    top_takes_free(job[result].part);
    release(result);
  end;
  undefine result;
  delivered := delivered + 1;
end;

-- a finished run starts over, so that only a run that cannot finish ends in
-- a state without an enabled rule
rule "run finished"
  delivered = JOBS
==>
begin
  clear_all();
end;

-- collisions the runs must reach
cover "first beat waits for a pending update"
  !isundefined(stage_job) & stage_beat = 0 & pending[job[stage_job].part] > 0;

cover "beat waits for the running window"
  !isundefined(stage_job)
  & !isundefined(held[job[stage_job].part])
  & in_window(held[job[stage_job].part], beat_column(stage_job, stage_beat));

cover "beat passes beside a reading job"
  !isundefined(stage_job)
  & !isundefined(partition[job[stage_job].part].head)
  & partition[job[stage_job].part].phase = READING
  & !isundefined(held[job[stage_job].part])
  & !in_window(held[job[stage_job].part], beat_column(stage_job, stage_beat));

cover "update written before its packet"
  exists p: part_t do
    partition[p].update = WRITTEN
    & (isundefined(partition[p].head) | partition[p].phase != WAITING)
  end;

cover "packet waits for a full partition"
  dispatched < scripted & !isundefined(partition[job[dispatched].part].queued);

cover "result waits for an earlier job"
  exists p: part_t do
    !isundefined(partition[p].head) & partition[p].phase = DONE
    & collected < dispatched & !isundefined(job[collected].part)
    & job[collected].part != p
  end;
