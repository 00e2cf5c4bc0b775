-- Tracker pipeline, cycle by cycle

const
  PORTS: 3;
  SPANS: 2;
  SEGMENTS: 6;
  REGIONS: 3;
  WINDOW: 2;
  CREDITS: 4;
  HORIZONTAL_PASSES: 1;
  STAGES: 6;
  HORIZON: 8;

  -- Credits that a pass reserves
  LOWER_CREDITS: 4;
  HORIZONTAL_CREDITS: 2;

  -- Set UPPER_FORWARD false to let a crossing pass read its upper half from
  -- the half buffer before the upper vertical result has landed there.
  -- Set LOWER_GUARD false to let two lower passes claim crossing slots that
  -- overlap. Set HALF_HOLD false to drop the hold on a half with pending
  -- crossing passes.
  UPPER_FORWARD: true;
  LOWER_GUARD: true;
  HALF_HOLD: true;

  P: 0;
  Q: 1;

type
  port_t: 0..PORTS-1;
  span_t: 0..SPANS-1;
  segment_t: 0..SEGMENTS-1;
  count_t: 0..SEGMENTS;
  region_t: 0..REGIONS-1;
  side_t: 0..1;
  entry_t: 0..WINDOW-1;
  half_t: 0..1;
  stage_t: 0..STAGES-1;
  ahead_t: 0..HORIZON-1;
  credit_t: 0..CREDITS;

  pass_kind_t: enum { PASS_UPPER, PASS_LOWER, PASS_LEFT, PASS_RIGHT, PASS_HORIZONTAL };
  choice_t: enum { CHOOSE_NONE, CHOOSE_SPAN0, CHOOSE_SPAN1, CHOOSE_HORIZONTAL };
  source_t: enum { SOURCE_NONE, SOURCE_BANK, SOURCE_WRITE_REGISTER, SOURCE_ASSEMBLER };

  -- Identity of a side, carried as its data
  side_data_t: record
    span: span_t;
    segment: segment_t;
    side: side_t;
  end;

  pass_t: record
    valid: boolean;
    kind: pass_kind_t;
    span: span_t;
    segment: segment_t;
  end;

  -- What the issued pass carries into the engine
  issue_data_t: record
    p_data: side_data_t;
    q_data: side_data_t;
  end;

  assembler_t: record
    valid: boolean;
    span: span_t;
    segment: segment_t;
    side: side_t;
  end;

  write_register_t: record
    valid: boolean;
    span: span_t;
    entry: entry_t;
    data: side_data_t;
  end;

var
  -- Ports
  sent: array[port_t] of array[span_t] of count_t;
  cooldown: array[port_t] of 0..2;
  assembler: array[port_t] of assembler_t;

  -- Tracker
  pointer: array[span_t] of array[side_t] of count_t;
  issued: array[span_t] of count_t;
  write_register: write_register_t;
  bank: array[span_t] of array[entry_t] of side_data_t;
  crossing_reserved: array[ahead_t] of boolean;
  credits: credit_t;
  horizontal_ready: boolean;
  horizontal_left: 0..HORIZONTAL_PASSES;

  -- Engine and back end
  pipe: array[stage_t] of pass_t;
  half: array[span_t] of array[half_t] of region_t;
  half_pending: array[span_t] of array[half_t] of boolean;
  beats_queued: credit_t;

  -- Observer
  regions_written: array[span_t] of 0..REGIONS;

-- Each span alternates upper and lower segments: segment 2j is the upper half
-- of region j and segment 2j+1 its lower half.

function span_port(span: span_t; side: side_t): port_t;
begin
  return span + side;
end;

function port_side(port: port_t; span: span_t): side_t;
begin
  if span_port(span, P) = port then
    return P;
  end;
  return Q;
end;

-- Span 0 has three regions, so that a half buffer is used twice; span 1 has
-- one, enough for its lower pass to meet span 0's.
function span_length(span: span_t): count_t;
begin
  if span = 0 then
    return SEGMENTS;
  end;
  return 2;
end;

function span_regions(span: span_t): count_t;
begin
  return span_length(span) / 2;
end;

function port_in_span(port: port_t; span: span_t): boolean;
begin
  return span_port(span, P) = port | span_port(span, Q) = port;
end;

function is_upper(segment: segment_t): boolean;
begin
  return segment % 2 = 0;
end;

function region_of(segment: segment_t): region_t;
begin
  return segment / 2;
end;

function half_of(segment: segment_t): half_t;
begin
  return (segment / 2) % 2;
end;

-- The port whose assembler holds the second side of a span's next segment
function second_port(span: span_t): 0..PORTS;
var
  segment: count_t;
  side: side_t;
begin
  segment := issued[span];
  if segment = span_length(span) then
    return PORTS;
  end;
  for port: port_t do
    if assembler[port].valid & assembler[port].span = span & assembler[port].segment = segment then
      side := assembler[port].side;
      if pointer[span][1 - side] > segment then
        return port;
      end;
    end;
  end;
  -- Both sides waiting in their assemblers
  for port: port_t do
    if assembler[port].valid & assembler[port].span = span & assembler[port].segment = segment then
      for other: port_t do
        if other != port & assembler[other].valid & assembler[other].span = span
           & assembler[other].segment = segment then
          return port;
        end;
      end;
    end;
  end;
  return PORTS;
end;

function vertical_ready(span: span_t): boolean;
var
  segment: count_t;
begin
  if second_port(span) = PORTS then
    return false;
  end;
  segment := issued[span];
  if is_upper(segment) then
    -- Hold while the half this region will fill has crossing passes pending
    return !(HALF_HOLD & half_pending[span][half_of(segment)]);
  end;
  return credits >= LOWER_CREDITS
         & !(LOWER_GUARD & (crossing_reserved[6] | crossing_reserved[7]));
end;

function choice_ready(choice: choice_t): boolean;
begin
  if choice != CHOOSE_NONE & crossing_reserved[2] then
    return false;
  end;
  switch choice
  case CHOOSE_SPAN0:
    return vertical_ready(0);
  case CHOOSE_SPAN1:
    return vertical_ready(1);
  case CHOOSE_HORIZONTAL:
    return horizontal_ready & credits >= HORIZONTAL_CREDITS;
  else
    return !crossing_reserved[2] -> !(vertical_ready(0) | vertical_ready(1)
                                      | (horizontal_ready & credits >= HORIZONTAL_CREDITS));
  end;
end;

function finished(): boolean;
begin
  for span: span_t do
    if issued[span] != span_length(span) then
      return false;
    end;
  end;
  for stage: stage_t do
    if pipe[stage].valid then
      return false;
    end;
  end;
  return horizontal_left = 0 & !horizontal_ready & beats_queued = 0;
end;

-- Arrivals are legal only into an empty assembler after the cooldown
function may_arrive(port: port_t; span: span_t): boolean;
begin
  return !assembler[port].valid & cooldown[port] = 0 & port_in_span(port, span)
         & sent[port][span] < span_length(span);
end;

procedure check_data(pass: pass_t; data: issue_data_t);
begin
  assert data.p_data.span = pass.span & data.p_data.segment = pass.segment & data.p_data.side = P
         "pass read the wrong P side";
  assert data.q_data.span = pass.span & data.q_data.segment = pass.segment & data.q_data.side = Q
         "pass read the wrong Q side";
end;

procedure clear_pass(var pass: pass_t);
begin
  undefine pass;
  pass.valid := false;
end;

-- One clock cycle. The inputs are the issue choice, the sides that complete in
-- the ports (port 1 chooses which of its spans), a horizontal pass becoming
-- ready and wb_ready.
ruleset choice: choice_t; arrive0: boolean; arrive1: 0..SPANS; arrive2: boolean;
        horizontal_arrives: boolean; wb_ready: boolean do
  rule "clock"
    (horizontal_arrives -> (horizontal_left > 0 & !horizontal_ready))
    & (arrive0 -> may_arrive(0, 0))
    & (arrive1 > 0 -> may_arrive(1, arrive1 - 1))
    & (arrive2 -> may_arrive(2, 1))
    & (wb_ready | beats_queued > 0)
    & !finished()
    & choice_ready(choice)
  ==>
  var
    issue: pass_t;
    data: issue_data_t;
    upper: region_t;
    port: 0..PORTS;
    other: 0..PORTS;
    segment: segment_t;
    side: side_t;
    span: span_t;
    source: source_t;
    bank_read: boolean;
    write_cancelled: boolean;
    write_free: boolean;
    taken: boolean;
    next_pipe: array[stage_t] of pass_t;
    crossing: pass_t;
    arrive: array[port_t] of 0..SPANS;
    lower_issued: boolean;
    idle_before: boolean;
    owed: boolean;
    wrote: boolean;
  begin
    idle_before := !pipe[0].valid & !pipe[1].valid & !pipe[2].valid & !pipe[3].valid
                   & !pipe[4].valid & !pipe[5].valid & beats_queued = 0;
    owed := second_port(0) != PORTS | second_port(1) != PORTS | horizontal_ready
            | write_register.valid;
    clear_pass(issue);
    bank_read := false;
    write_cancelled := false;
    lower_issued := false;

    -- Issue one pass
    if choice = CHOOSE_SPAN0 | choice = CHOOSE_SPAN1 then
      if choice = CHOOSE_SPAN0 then
        span := 0;
      else
        span := 1;
      end;
      segment := issued[span];
      port := second_port(span);
      side := assembler[port].side;
      issue.valid := true;
      issue.span := span;
      issue.segment := segment;
      if is_upper(segment) then
        issue.kind := PASS_UPPER;
      else
        issue.kind := PASS_LOWER;
        lower_issued := true;
        credits := credits - LOWER_CREDITS;
      end;

      -- Second side from its assembler
      if side = P then
        data.p_data.span := span;
        data.p_data.segment := segment;
        data.p_data.side := P;
      else
        data.q_data.span := span;
        data.q_data.segment := segment;
        data.q_data.side := Q;
      end;

      -- First side from the other assembler, the write register or the bank
      source := SOURCE_BANK;
      other := PORTS;
      for candidate: port_t do
        if candidate != port & assembler[candidate].valid & assembler[candidate].span = span
           & assembler[candidate].segment = segment then
          other := candidate;
        end;
      end;
      if other != PORTS then
        source := SOURCE_ASSEMBLER;
        pointer[span][1 - side] := segment + 1;
        if side = P then
          data.q_data.span := span;
          data.q_data.segment := segment;
          data.q_data.side := Q;
        else
          data.p_data.span := span;
          data.p_data.segment := segment;
          data.p_data.side := P;
        end;
        assembler[other].valid := false;
        undefine assembler[other].span;
        undefine assembler[other].segment;
        undefine assembler[other].side;
      elsif write_register.valid & write_register.span = span
            & write_register.entry = segment % WINDOW then
        source := SOURCE_WRITE_REGISTER;
        write_cancelled := true;
        if side = P then
          data.q_data := write_register.data;
        else
          data.p_data := write_register.data;
        end;
      else
        bank_read := true;
        if side = P then
          data.q_data := bank[span][segment % WINDOW];
        else
          data.p_data := bank[span][segment % WINDOW];
        end;
        undefine bank[span][segment % WINDOW];
      end;
      check_data(issue, data);

      pointer[span][side] := segment + 1;
      issued[span] := segment + 1;
      assembler[port].valid := false;
      undefine assembler[port].span;
      undefine assembler[port].segment;
      undefine assembler[port].side;
    elsif choice = CHOOSE_HORIZONTAL then
      issue.valid := true;
      issue.kind := PASS_HORIZONTAL;
      horizontal_ready := false;
      credits := credits - HORIZONTAL_CREDITS;
    end;

    -- Bank group: the read goes first, the write waits
    write_free := !write_register.valid | write_cancelled;
    wrote := false;
    if write_register.valid & !write_cancelled & !bank_read then
      assert isundefined(bank[write_register.span][write_register.entry].segment)
             "stored side overwritten before it was read";
      bank[write_register.span][write_register.entry] := write_register.data;
      write_free := true;
      wrote := true;
    end;
    if write_free then
      undefine write_register;
      write_register.valid := false;
    end;

    -- Take one first side into the write register, inside its window
    taken := false;
    for candidate: port_t do
      if !taken & write_free & assembler[candidate].valid then
        span := assembler[candidate].span;
        segment := assembler[candidate].segment;
        side := assembler[candidate].side;
        if pointer[span][1 - side] <= segment
           & segment < pointer[span][1 - side] + WINDOW then
          other := PORTS;
          for partner: port_t do
            if partner != candidate & assembler[partner].valid & assembler[partner].span = span
               & assembler[partner].segment = segment then
              other := partner;
            end;
          end;
          if other = PORTS then
            taken := true;
            write_register.valid := true;
            write_register.span := span;
            write_register.entry := segment % WINDOW;
            write_register.data.span := span;
            write_register.data.segment := segment;
            write_register.data.side := side;
            pointer[span][side] := segment + 1;
            assembler[candidate].valid := false;
            undefine assembler[candidate].span;
            undefine assembler[candidate].segment;
            undefine assembler[candidate].side;
          end;
        end;
      end;
    end;

    -- An idle block with work it owes must move at once
    assert !(idle_before & owed) | issue.valid | taken | wrote
           "tracker stalls with nothing in flight";

    -- Result register: upper halves into the half buffers, beats out
    if pipe[5].valid then
      switch pipe[5].kind
      case PASS_UPPER:
        assert !half_pending[pipe[5].span][half_of(pipe[5].segment)]
               "half overwritten while its crossing passes are pending";
        half[pipe[5].span][half_of(pipe[5].segment)] := region_of(pipe[5].segment);
        half_pending[pipe[5].span][half_of(pipe[5].segment)] := true;
      case PASS_LEFT:
        beats_queued := beats_queued + 2;
      case PASS_RIGHT:
        beats_queued := beats_queued + 2;
        regions_written[pipe[5].span] := regions_written[pipe[5].span] + 1;
        assert regions_written[pipe[5].span] = region_of(pipe[5].segment) + 1
               "regions written out of order";
      case PASS_HORIZONTAL:
        beats_queued := beats_queued + 2;
      end;
    end;

    -- Shift the engine
    for stage: stage_t do
      clear_pass(next_pipe[stage]);
    end;
    for stage := 2 to STAGES - 1 do
      next_pipe[stage] := pipe[stage - 1];
    end;
    next_pipe[1] := pipe[0];
    next_pipe[0] := issue;

    -- Crossing passes: left when the lower pass is in E4, right when it is in
    -- the result register
    clear_pass(crossing);
    if pipe[4].valid & pipe[4].kind = PASS_LOWER then
      crossing := pipe[4];
      crossing.kind := PASS_LEFT;
    end;
    if pipe[5].valid & pipe[5].kind = PASS_LOWER then
      assert !crossing.valid "two crossing passes for one engine slot";
      crossing := pipe[5];
      crossing.kind := PASS_RIGHT;
    end;
    if crossing.valid then
      assert !next_pipe[1].valid "crossing pass and issued pass in one E1 slot";
      if UPPER_FORWARD & pipe[5].valid & pipe[5].kind = PASS_UPPER
         & pipe[5].span = crossing.span
         & half_of(pipe[5].segment) = half_of(crossing.segment) then
        upper := region_of(pipe[5].segment);
      else
        assert half_pending[crossing.span][half_of(crossing.segment)]
               "crossing pass found no upper half";
        upper := half[crossing.span][half_of(crossing.segment)];
      end;
      assert upper = region_of(crossing.segment) "crossing pass read the wrong upper half";
      if crossing.kind = PASS_RIGHT then
        half_pending[crossing.span][half_of(crossing.segment)] := false;
        undefine half[crossing.span][half_of(crossing.segment)];
      end;
      next_pipe[1] := crossing;
    end;
    pipe := next_pipe;

    -- Write-back port
    if wb_ready & beats_queued > 0 then
      beats_queued := beats_queued - 1;
      credits := credits + 1;
    end;
    assert beats_queued + credits <= CREDITS "write-back queue beyond its credits";

    -- Crossing slots ahead
    for ahead := 0 to HORIZON - 2 do
      crossing_reserved[ahead] := crossing_reserved[ahead + 1];
    end;
    crossing_reserved[HORIZON - 1] := false;
    if lower_issued then
      crossing_reserved[5] := true;
      crossing_reserved[6] := true;
    end;

    -- Horizontal work
    if horizontal_arrives then
      horizontal_ready := true;
      horizontal_left := horizontal_left - 1;
    end;

    -- Sides completing in the ports, at most one every three cycles each
    arrive[0] := 0;
    arrive[2] := 0;
    if arrive0 then
      arrive[0] := 1;
    end;
    if arrive2 then
      arrive[2] := 1;
    end;
    arrive[1] := arrive1;
    for port_index: port_t do
      if cooldown[port_index] > 0 then
        cooldown[port_index] := cooldown[port_index] - 1;
      end;
    end;
    for port_index: port_t do
      if arrive[port_index] > 0 then
        span := arrive[port_index] - 1;
        if port_index = 0 then
          span := 0;
        elsif port_index = 2 then
          span := 1;
        end;
        assert !assembler[port_index].valid & cooldown[port_index] = 0
               & sent[port_index][span] < span_length(span) "arrival not allowed";
        assembler[port_index].valid := true;
        assembler[port_index].span := span;
        assembler[port_index].segment := sent[port_index][span];
        assembler[port_index].side := port_side(port_index, span);
        sent[port_index][span] := sent[port_index][span] + 1;
        cooldown[port_index] := 2;
      end;
    end;
  end;
end;

startstate
begin
  for port: port_t do
    for span: span_t do
      sent[port][span] := 0;
    end;
    cooldown[port] := 0;
    undefine assembler[port];
    assembler[port].valid := false;
  end;
  for span: span_t do
    for side: side_t do
      pointer[span][side] := 0;
    end;
    issued[span] := 0;
    undefine bank[span];
    undefine half[span];
    for half_index: half_t do
      half_pending[span][half_index] := false;
    end;
    regions_written[span] := 0;
  end;
  undefine write_register;
  write_register.valid := false;
  for ahead: ahead_t do
    crossing_reserved[ahead] := false;
  end;
  credits := CREDITS;
  horizontal_ready := false;
  horizontal_left := HORIZONTAL_PASSES;
  for stage: stage_t do
    undefine pipe[stage];
    pipe[stage].valid := false;
  end;
  beats_queued := 0;
end;

-- Deadlock: every port is either done or holds a side that the tracker will
-- not take, and nothing else is in flight.
function stuck(): boolean;
var
  span: span_t;
  segment: segment_t;
  side: side_t;
begin
  if finished() then
    return false;
  end;
  for stage: stage_t do
    if pipe[stage].valid then
      return false;
    end;
  end;
  if write_register.valid | horizontal_ready | horizontal_left > 0 | beats_queued > 0
     | second_port(0) != PORTS | second_port(1) != PORTS then
    return false;
  end;
  for port: port_t do
    if assembler[port].valid then
      span := assembler[port].span;
      segment := assembler[port].segment;
      side := assembler[port].side;
      if segment < pointer[span][1 - side] + WINDOW then
        return false;
      end;
    else
      for other: span_t do
        if port_in_span(port, other) & sent[port][other] < span_length(other) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "no deadlock" !stuck();

invariant "finished with every region written"
  finished() -> forall span: span_t do regions_written[span] = span_regions(span) end;
