const
  -- flaws: 0 none, 1 fill_free only at a last cache read, 3 no window hold at
  -- the top, 4 updates in any order, 5 results collected as they finish,
  -- 7 pending count raised at the sram write, 8 fill_free once the result has
  -- left the result port, 9 no update for a job on its partition's previous
  -- window, 10 fill_free in the cycle of fill_start for a job without cache
  -- reads
  FLAW: 0;
  PARTS: 2;
  COLUMNS: 3;
  JOBS: 4;
  READS: 1;
  SPINE: 1;
  STATUS_DELAY: 2;
  PICKS: (FLAW = 4 ? JOBS : 1);

type
  part_t: 0 .. PARTS - 1;
  column_t: 0 .. COLUMNS - 1;
  job_t: 0 .. JOBS - 1;
  count_t: 0 .. JOBS;
  beat_t: 0 .. COLUMNS - 2;
  reads_t: 0 .. READS;
  tag_t: -1 .. JOBS - 1;
  stage_t: 1 .. STATUS_DELAY;
  steps_t: 0 .. (1 << PARTS) - 1;
  pick_t: 0 .. PICKS - 1;
  kind_t: enum { WHOLE, STRIP, SINGLE };
  phase_t: enum { WAITING, READING, FREEING, DONE };
  update_t: enum { NONE, PARTIAL, WRITTEN };

  job_r: record
    part: part_t;
    x: column_t;
    kind: kind_t;
    reads: reads_t;
  end;

  position_r: record
    job: job_t;
    beat: beat_t;
  end;

  -- job names the update of the beat and serves only the checks
  beat_r: record
    job: job_t;
    part: part_t;
    column: column_t;
    first: boolean;
    last: boolean;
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
  source: position_r;

  -- top
  dispatched: count_t;
  input: beat_r;
  spine: array [1 .. SPINE] of beat_r;
  pending: array [part_t] of 0 .. 2;
  held: array [part_t] of column_t;
  window: array [part_t] of array [0 .. 1] of column_t;
  start_pulse: array [part_t] of array [stage_t] of boolean;
  free_pulse: array [part_t] of array [stage_t] of boolean;
  collected: count_t;
  result: job_t;
  delivered: count_t;

  -- partitions
  part_in: beat_r;
  write_reg: beat_r;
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

function first_unbegun(): count_t;
begin
  for k: job_t do
    if k < scripted & !begun[k] then
      return k;
    end;
  end;
  return scripted;
end;

-- the source's side of the update order rule
function may_begin(k: 0 .. 2 * JOBS): boolean;
begin
  if k >= scripted then
    return false;
  end;
  if begun[k] then
    return false;
  end;
  if FLAW = 4 then
    return true;
  end;
  for j: job_t do
    if j < k & !begun[j] then
      return false;
    end;
  end;
  return true;
end;

-- the source scripts a job as soon as a port needs it. Its choice does not
-- depend on the cluster, so it is made before the next edge
function script_due(): boolean;
begin
  return scripted < JOBS
         & (scripted = dispatched | scripted = begun_count() | FLAW = 4);
end;

function update_sent(k: job_t): boolean;
begin
  return begun[k] & (isundefined(source.job) | source.job != k);
end;

-- input stage decision, on this cycle's pending count and held window
function input_leaves(): boolean;
begin
  if isundefined(input.job) then
    return false;
  end;
  if input.first & pending[input.part] > 0 then
    return false;
  end;
  if FLAW != 3 & !isundefined(held[input.part]) then
    return !in_window(held[input.part], input.column);
  end;
  return true;
end;

function collector_source(): -1 .. PARTS - 1;
begin
  if isundefined(result) & collected < dispatched then
    for p: part_t do
      if (FLAW = 5 | job[collected].part = p)
         & !isundefined(partition[p].head)
         & partition[p].phase = DONE then
        return p;
      end;
    end;
  end;
  return -1;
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

procedure shift_column(var c: column_t; x: column_t);
begin
  if !isundefined(c) then
    c := (c + COLUMNS - x) % COLUMNS;
  end;
end;

procedure shift_beat(var b: beat_r; p: part_t; x: column_t);
begin
  if !isundefined(b.job) then
    if b.part = p then
      b.column := (b.column + COLUMNS - x) % COLUMNS;
    end;
  end;
end;

-- columns of a partition are kept relative to the source's last job there,
-- since the ring is alike under rotation
procedure rotate(p: part_t; x: column_t);
var tag: array [column_t] of tag_t;
begin
  for k: job_t do
    if !isundefined(job[k].part) then
      if job[k].part = p then
        shift_column(job[k].x, x);
      end;
    end;
  end;
  shift_column(held[p], x);
  shift_column(window[p][0], x);
  shift_column(window[p][1], x);
  shift_beat(input, p, x);
  for i: 1 .. SPINE do
    shift_beat(spine[i], p, x);
  end;
  shift_beat(part_in, p, x);
  shift_beat(write_reg, p, x);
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
  undefine source;
  undefine input;
  undefine spine;
  undefine part_in;
  undefine write_reg;
  undefine held;
  undefine window;
  undefine result;
  for p: part_t do
    used[p] := false;
    pending[p] := 0;
    for s: stage_t do
      start_pulse[p][s] := false;
      free_pulse[p][s] := false;
    end;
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

-- one edge of clk
-- fill_valid: the source offers a beat, pick: which waiting update it begins
-- job_valid: the dispatcher sends the next packet
-- res_ready: the result port takes the result
-- steps: partitions whose sequencer reads or pulses fill_free
ruleset fill_valid: boolean; pick: pick_t; job_valid: boolean;
        res_ready: boolean; steps: steps_t do
  rule "clock"
    !script_due()
    & (fill_valid -> (isundefined(input.job) | input_leaves())
                     & (!isundefined(source.job)
                        | may_begin(first_unbegun() + pick)))
    & ((!fill_valid | !isundefined(source.job)) -> pick = 0)
    & (job_valid -> dispatched < scripted
                    & isundefined(partition[job[dispatched].part].queued))
    & (res_ready -> !isundefined(result))
    & forall q: part_t do
        ((steps >> q) & 1) = 1
        -> !isundefined(partition[q].head)
           & (partition[q].phase = READING | partition[q].phase = FREEING)
      end
  ==>
  var
    go: boolean;
    taken: -1 .. PARTS - 1;
    start_now: array [part_t] of boolean;
    step_now: array [part_t] of boolean;
    p: part_t;
    k: job_t;
  begin
    -- decisions on the registers before the edge
    go := input_leaves();
    taken := collector_source();
    for q: part_t do
      start_now[q] := !isundefined(partition[q].head)
                      & partition[q].phase = WAITING
                      & (partition[q].update = WRITTEN
                         | !has_update(partition[q].head)
                           & partition[q].update = NONE);
      step_now[q] := ((steps >> q) & 1) = 1;
    end;

    -- top takes the pulses that reach it
    for q: part_t do
      if start_pulse[q][STATUS_DELAY] & free_pulse[q][STATUS_DELAY] then
        error "fill_start and fill_free of a partition in one cycle";
      end;
      if start_pulse[q][STATUS_DELAY] then
        if pending[q] = 0 then
          error "fill_start without a pending update";
        end;
        pending[q] := pending[q] - 1;
        if FLAW != 1 & !isundefined(held[q]) then
          error "fill_start while a window is held";
        end;
        held[q] := window[q][0];
        if isundefined(window[q][1]) then
          undefine window[q][0];
        else
          window[q][0] := window[q][1];
          undefine window[q][1];
        end;
      end;
      if free_pulse[q][STATUS_DELAY] then
        top_takes_free(q);
      end;
      for s: stage_t do
        if s < STATUS_DELAY then
          start_pulse[q][STATUS_DELAY + 1 - s] := start_pulse[q][STATUS_DELAY - s];
          free_pulse[q][STATUS_DELAY + 1 - s] := free_pulse[q][STATUS_DELAY - s];
        end;
      end;
      start_pulse[q][1] := false;
      free_pulse[q][1] := false;
    end;

    -- result port
    if res_ready then
      assert "results leave in job order" result = delivered;
      if FLAW = 8 then
        top_takes_free(job[result].part);
        release(result);
      end;
      undefine result;
      delivered := delivered + 1;
    end;

    -- sram write, ahead of a read in the same cycle
    if !isundefined(write_reg.job) then
      p := write_reg.part;
      if partition[p].update = WRITTEN then
        error "beat of a second update at a partition";
      end;
      if !isundefined(partition[p].head) & partition[p].phase = READING then
        assert "no write into the running window"
          !in_window(job[partition[p].head].x, write_reg.column);
      end;
      partition[p].tag[write_reg.column] := write_reg.job;
      if FLAW = 7 & write_reg.first then
        pending[p] := pending[p] + 1;
      end;
      partition[p].update := write_reg.last ? WRITTEN : PARTIAL;
    end;

    -- fill path
    write_reg := part_in;
    part_in := spine[SPINE];
    for i: 1 .. SPINE do
      if i < SPINE then
        spine[SPINE + 1 - i] := spine[SPINE - i];
      end;
    end;
    if go then
      spine[1] := input;
      if FLAW != 7 & input.first then
        pending[input.part] := pending[input.part] + 1;
      end;
      undefine input;
    else
      undefine spine[1];
    end;
    if fill_valid then
      if isundefined(source.job) then
        source.job := first_unbegun() + pick;
        source.beat := 0;
        begun[source.job] := true;
      end;
      k := source.job;
      input.job := k;
      input.part := job[k].part;
      input.column := beat_column(k, source.beat);
      input.first := source.beat = 0;
      input.last := source.beat + 1 = beats(k);
      if input.last then
        undefine source;
      else
        source.beat := source.beat + 1;
      end;
    end;

    -- partitions
    for q: part_t do
      if start_now[q] then
        k := partition[q].head;
        partition[q].update := NONE;
        start_pulse[q][1] := true;
        if job[k].reads > 0 then
          partition[q].phase := READING;
          partition[q].reads_left := job[k].reads;
        elsif FLAW = 1 | FLAW = 8 then
          partition[q].phase := DONE;
        elsif FLAW = 10 then
          partition[q].phase := DONE;
          free_pulse[q][1] := true;
        else
          partition[q].phase := FREEING;
        end;
        undefine job[k].reads;
        if partition[q].phase != READING then
          forget(q, k);
        end;
      elsif step_now[q] & partition[q].phase = READING then
        k := partition[q].head;
        check_data(q, k);
        partition[q].reads_left := partition[q].reads_left - 1;
        if partition[q].reads_left = 0 then
          undefine partition[q].reads_left;
          partition[q].phase := DONE;
          free_pulse[q][1] := FLAW != 8;
          forget(q, k);
        end;
      elsif step_now[q] & partition[q].phase = FREEING then
        partition[q].phase := DONE;
        free_pulse[q][1] := true;
      end;
    end;

    -- collector
    if taken >= 0 then
      k := partition[taken].head;
      result := k;
      collected := collected + 1;
      if FLAW != 8 then
        release(k);
      end;
      if isundefined(partition[taken].queued) then
        undefine partition[taken].head;
        undefine partition[taken].phase;
      else
        partition[taken].head := partition[taken].queued;
        partition[taken].phase := WAITING;
        undefine partition[taken].queued;
      end;
    end;

    -- dispatcher
    if job_valid then
      k := dispatched;
      p := job[k].part;
      if isundefined(partition[p].head) then
        partition[p].head := k;
        partition[p].phase := WAITING;
      else
        partition[p].queued := k;
      end;
      if isundefined(window[p][0]) then
        window[p][0] := job[k].x;
      else
        window[p][1] := job[k].x;
      end;
      dispatched := dispatched + 1;
    end;
  end;
end;

-- a finished run starts over, so that only a run that cannot finish stays in
-- one state
rule "run finished"
  delivered = JOBS
  & forall q: part_t do
      forall s: stage_t do
        !start_pulse[q][s] & !free_pulse[q][s]
      end
    end
==>
begin
  clear_all();
end;

-- collisions the runs must reach
cover "first beat waits for a pending update"
  !isundefined(input.job) & input.first & pending[input.part] > 0;

cover "first beat waits while fill_start is on its way"
  !isundefined(input.job) & input.first & pending[input.part] > 0
  & exists s: stage_t do start_pulse[input.part][s] end;

cover "beat waits for the running window"
  !isundefined(input.job)
  & !isundefined(held[input.part])
  & in_window(held[input.part], input.column);

cover "beat waits while fill_free is on its way"
  !isundefined(input.job)
  & !isundefined(held[input.part])
  & in_window(held[input.part], input.column)
  & exists s: stage_t do free_pulse[input.part][s] end;

cover "beat written beside a reading job"
  !isundefined(write_reg.job)
  & !isundefined(partition[write_reg.part].head)
  & partition[write_reg.part].phase = READING;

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
