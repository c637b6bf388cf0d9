-- flaws: 0 none, 1 fill_free only at a last cache read, 2 updates in job
-- order only within a partition, 3 no window hold at the top, 4 updates in
-- any order, 5 results collected as they finish, 6 two pending updates
const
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
  last_x: array [part_t] of column_t;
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
    return c = job[k].x;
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

procedure clear_all();
begin
  scripted := 0;
  dispatched := 0;
  collected := 0;
  delivered := 0;
  undefine job;
  undefine begun;
  undefine last_x;
  undefine stage_job;
  undefine stage_beat;
  undefine held;
  undefine result;
  for p: part_t do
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
-- each partition's first job is a whole window at column 0, and the first job
-- goes to partition 0; the ring and the partitions are symmetric
ruleset p: part_t; kind: kind_t; x: column_t; reads: reads_t do
  rule "source scripts a job"
    scripted < JOBS
    & (scripted = dispatched | scripted = begun_count() | FLAW = 2 | FLAW = 4)
    & (scripted = 0 -> p = 0)
    & (isundefined(last_x[p]) -> kind = WHOLE & x = 0)
    & (!isundefined(last_x[p]) & kind = STRIP -> x = (last_x[p] + 1) % COLUMNS)
    & (!isundefined(last_x[p]) & kind = SINGLE -> x = last_x[p])
  ==>
  begin
    job[scripted].part := p;
    job[scripted].x := x;
    job[scripted].kind := kind;
    job[scripted].reads := reads;
    begun[scripted] := false;
    last_x[p] := x;
    scripted := scripted + 1;
  end;
end;

-- dispatcher
rule "dispatcher sends a packet"
  dispatched < scripted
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
    isundefined(stage_job) & may_begin(k)
  ==>
  begin
    begun[k] := true;
    stage_job := k;
    stage_beat := 0;
  end;
end;

rule "beat leaves the input stage"
  !isundefined(stage_job)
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
    !isundefined(partition[p].head)
    & partition[p].phase = WAITING
    & partition[p].update = WRITTEN
  ==>
  var k: job_t;
  begin
    k := partition[p].head;
    partition[p].update := NONE;
    if job[k].reads > 0 then
      partition[p].phase := READING;
      partition[p].reads_left := job[k].reads;
    elsif FLAW = 1 then
      partition[p].phase := DONE;
    else
      partition[p].phase := FREEING;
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
  end;

  rule "partition reads its cache"
    !isundefined(partition[p].head) & partition[p].phase = READING
  ==>
  begin
    check_data(p, partition[p].head);
    partition[p].reads_left := partition[p].reads_left - 1;
    if partition[p].reads_left = 0 then
      undefine partition[p].reads_left;
      partition[p].phase := FREEING;
    end;
  end;

  rule "partition pulses fill_free"
    !isundefined(partition[p].head) & partition[p].phase = FREEING
  ==>
  begin
    partition[p].phase := DONE;

    -- top takes fill_free
    if isundefined(held[p]) then
      error "fill_free without a held window";
    end;
    undefine held[p];
  end;

  -- collector, following the order fifo
  rule "collector takes a result"
    isundefined(result)
    & collected < dispatched
    & (FLAW = 5 | job[collected].part = p)
    & !isundefined(partition[p].head)
    & partition[p].phase = DONE
  ==>
  begin
    result := partition[p].head;
    collected := collected + 1;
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
  !isundefined(result)
==>
begin
  assert "results leave in job order" result = delivered;

  -- pixels of a finished job's update are all alike to the later jobs
  for p: part_t do
    for c: column_t do
      if !isundefined(partition[p].tag[c]) & partition[p].tag[c] = result then
        partition[p].tag[c] := -1;
      end;
    end;
  end;
  undefine job[result];
  undefine result;
  delivered := delivered + 1;
end;

-- a finished run starts over, so that only a run that cannot finish ends in
-- a state without an enabled rule
rule "run finished"
  scripted > 0 & delivered = scripted & isundefined(stage_job)
==>
begin
  clear_all();
end;

liveness "every run can finish"
  scripted > 0 & delivered = scripted & isundefined(stage_job);
