-- Pairing of segment sides

const
  CORES: 3;
  PICTURES: 3;
  SPANS: 3;
  MAX_SEGMENTS: 3;
  WINDOW: 2;
  SLOTS: 2;
  COLUMNS: 2;
  MAX_RESETS: 1;

  -- Set both false to see the core that sits between two horizontal
  -- boundaries deadlock the block. COLUMN_ORDER makes that core send its
  -- upper side of a column first. HELD_PAIRING pairs two sides that are both
  -- held in their ports.
  COLUMN_ORDER: true;
  HELD_PAIRING: true;

  -- Side of a segment
  P: 0;
  Q: 1;

  NO_OWNER: 255;

type
  core_t: 0..CORES-1;
  picture_t: 0..PICTURES-1;
  span_t: 0..SPANS-1;
  segment_t: 0..MAX_SEGMENTS-1;
  count_t: 0..MAX_SEGMENTS;
  side_t: 0..1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..WINDOW-1;
  column_t: 0..COLUMNS-1;
  owner_t: 0..255;

  shape_t: enum { SHAPE_CORNER, SHAPE_SLICES };
  message_kind_t: enum { MESSAGE_CONFIG, MESSAGE_SIDE };
  picture_state_t: enum { PICTURE_NONE, PICTURE_LIVE, PICTURE_DONE, PICTURE_DROPPED };
  action_t: enum { ACTION_HOLD, ACTION_DISCARD, ACTION_CONFIG, ACTION_SECOND,
                   ACTION_FIRST, ACTION_CROSSING, ACTION_ERROR };

  message_t: record
    kind: message_kind_t;
    picture: picture_t;
    span: span_t;
    segment: segment_t;
    side: side_t;
  end;

  -- What a stored side holds, kept so that a read can be checked
  stored_t: record
    picture: picture_t;
    span: span_t;
    segment: segment_t;
    side: side_t;
  end;

  span_table_t: record
    pointer: array[side_t] of count_t;
    filtered: array[segment_t] of boolean;
    record_in: array[side_t] of boolean;
  end;

  picture_table_t: record
    state: picture_state_t;
    config_in: array[core_t] of boolean;
    span: array[span_t] of span_table_t;
    has_slot: boolean;
    slot: slot_t;
    region_done: array[0..1] of boolean;
  end;

var
  -- Cores
  core_picture: array[core_t] of 0..PICTURES;
  core_config_sent: array[core_t] of boolean;
  core_sent: array[core_t] of array[span_t] of count_t;
  port_full: array[core_t] of boolean;
  port: array[core_t] of message_t;

  -- Stitcher
  synced: array[core_t] of boolean;
  table: array[picture_t] of picture_table_t;
  slot_busy: array[slot_t] of boolean;
  slot_store: array[slot_t] of array[entry_t] of stored_t;
  column_store: array[column_t] of stored_t;
  tile_busy: array[0..1] of boolean;
  tile_picture: array[0..1] of picture_t;

  -- Observer
  filter_count: array[picture_t] of array[span_t] of array[segment_t] of 0..2;
  clean: array[picture_t] of boolean;
  resets: 0..MAX_RESETS;

-- Picture shapes
--
-- Corner: core 0 above left, core 1 above right, core 2 below across the
-- whole width. Span 0 is the vertical span (P core 0, Q core 1, three
-- segments). Span 1 is the horizontal span under core 0 (segment 0 in column 0,
-- segment 1 the left crossing segment). Span 2 is the horizontal span under
-- core 1 (segment 0 the right crossing segment, segment 1 in column 1).
-- Vertical segments 0 and 1 form an interior region; segment 2 is the upper
-- half of the crossing region, whose lower half comes from core 2.
--
-- Slices: cores 0, 1 and 2 stacked. Span 1 lies between cores 0 and 1 and span
-- 2 between cores 1 and 2, both over columns 0 and 1.

function picture_shape(picture: picture_t): shape_t;
begin
  if picture = 1 then
    return SHAPE_SLICES;
  end;
  return SHAPE_CORNER;
end;

function span_length(shape: shape_t; span: span_t): count_t;
begin
  if span = 0 then
    if shape = SHAPE_CORNER then
      return 3;
    end;
    return 0;
  end;
  return 2;
end;

function span_core(shape: shape_t; span: span_t; side: side_t): core_t;
begin
  if span = 0 then
    return side;
  end;
  if shape = SHAPE_CORNER then
    if side = Q then
      return 2;
    end;
    return span - 1;
  end;
  return span - 1 + side;
end;

function in_span(shape: shape_t; span: span_t; core: core_t): boolean;
begin
  return span_length(shape, span) > 0
       & (span_core(shape, span, P) = core | span_core(shape, span, Q) = core);
end;

function core_side(shape: shape_t; span: span_t; core: core_t): side_t;
begin
  if span_core(shape, span, P) = core then
    return P;
  end;
  return Q;
end;

function is_vertical(shape: shape_t; span: span_t): boolean;
begin
  return shape = SHAPE_CORNER & span = 0;
end;

function is_crossing(shape: shape_t; span: span_t; segment: segment_t): boolean;
begin
  return shape = SHAPE_CORNER & ((span = 1 & segment = 1) | (span = 2 & segment = 0));
end;

function segment_column(shape: shape_t; span: span_t; segment: segment_t): column_t;
begin
  if shape = SHAPE_CORNER then
    return span - 1;
  end;
  return segment;
end;

function over_column(shape: shape_t; span: span_t; segment: segment_t; column: column_t): boolean;
begin
  return span > 0 & segment < span_length(shape, span)
       & !is_crossing(shape, span, segment) & segment_column(shape, span, segment) = column;
end;

-- Tracker state

function configured(picture: picture_t): boolean;
begin
  for core: core_t do
    if !table[picture].config_in[core] then
      return false;
    end;
  end;
  return true;
end;

function current_picture(): owner_t;
begin
  for picture: picture_t do
    if table[picture].state = PICTURE_LIVE then
      return picture;
    end;
  end;
  return NO_OWNER;
end;

-- Find the span that a column serves now: the earliest live picture, then the
-- upper span, whose segment over the column is not yet complete.
function column_owner(column: column_t): owner_t;
begin
  for picture: picture_t do
    if table[picture].state = PICTURE_LIVE then
      for span: span_t do
        for segment: segment_t do
          if over_column(picture_shape(picture), span, segment, column)
             & (table[picture].span[span].pointer[P] <= segment
                | table[picture].span[span].pointer[Q] <= segment) then
            return picture * SPANS + span;
          end;
        end;
      end;
    end;
  end;
  return NO_OWNER;
end;

function free_slot_exists(): boolean;
begin
  for slot: slot_t do
    if !slot_busy[slot] then
      return true;
    end;
  end;
  return false;
end;

-- Decide what the tracker does with the message at the head of a port
function port_action(core: core_t): action_t;
var
  message: message_t;
  shape: shape_t;
  other: side_t;
  current: owner_t;
  entry: picture_table_t;
begin
  message := port[core];

  -- Discard until a configuration after reset
  if !synced[core] & message.kind != MESSAGE_CONFIG then
    return ACTION_DISCARD;
  end;

  -- Configuration copies
  if message.kind = MESSAGE_CONFIG then
    if table[message.picture].state = PICTURE_DONE
       | table[message.picture].config_in[core] then
      return ACTION_ERROR;
    end;
    current := current_picture();
    if current != NO_OWNER & message.picture > current + 1 then
      return ACTION_HOLD;
    end;
    return ACTION_CONFIG;
  end;

  -- Sides
  entry := table[message.picture];
  if entry.state = PICTURE_DROPPED then
    return ACTION_DISCARD;
  end;
  if entry.state != PICTURE_LIVE then
    return ACTION_ERROR;
  end;
  if !configured(message.picture) then
    return ACTION_HOLD;
  end;
  shape := picture_shape(message.picture);
  other := 1 - message.side;
  if !in_span(shape, message.span, core)
     | core_side(shape, message.span, core) != message.side
     | entry.span[message.span].pointer[message.side] != message.segment then
    return ACTION_ERROR;
  end;
  if is_crossing(shape, message.span, message.segment) then
    return ACTION_CROSSING;
  end;
  if entry.span[message.span].pointer[other] > message.segment then
    return ACTION_SECOND;
  end;

  -- First side of a vertical segment: slot and window
  if is_vertical(shape, message.span) then
    if !entry.has_slot & !free_slot_exists() then
      return ACTION_HOLD;
    end;
    if message.segment - entry.span[message.span].pointer[other] >= WINDOW then
      return ACTION_HOLD;
    end;
    return ACTION_FIRST;
  end;

  -- First side of a horizontal segment: its column must serve this span
  if column_owner(segment_column(shape, message.span, message.segment))
     != message.picture * SPANS + message.span then
    return ACTION_HOLD;
  end;
  return ACTION_FIRST;
end;

-- Filter passes and completion

procedure filter(picture: picture_t; span: span_t; segment: segment_t);
begin
  assert !table[picture].span[span].filtered[segment] "segment filtered twice";
  assert filter_count[picture][span][segment] = 0 "segment filtered again after reset";
  table[picture].span[span].filtered[segment] := true;
  filter_count[picture][span][segment] := filter_count[picture][span][segment] + 1;
end;

procedure clear_picture(picture: picture_t);
begin
  for core: core_t do
    table[picture].config_in[core] := false;
  end;
  for span: span_t do
    for side: side_t do
      table[picture].span[span].pointer[side] := 0;
      table[picture].span[span].record_in[side] := false;
    end;
    for segment: segment_t do
      table[picture].span[span].filtered[segment] := false;
    end;
  end;
  table[picture].has_slot := false;
  undefine table[picture].slot;
  table[picture].region_done[0] := false;
  table[picture].region_done[1] := false;
end;

procedure advance(picture: picture_t);
var
  shape: shape_t;
  complete: boolean;
  buffer: 0..1;
begin
  shape := picture_shape(picture);
  buffer := picture % 2;

  if shape = SHAPE_CORNER then
    -- Interior region: both vertical halves, then its two crossing passes
    if !table[picture].region_done[0]
       & table[picture].span[0].filtered[0] & table[picture].span[0].filtered[1] then
      table[picture].region_done[0] := true;
    end;

    -- Crossing region: upper half from the vertical span, lower half and four
    -- records from the horizontal sides
    if !table[picture].region_done[1]
       & table[picture].span[0].filtered[2]
       & table[picture].span[1].record_in[P] & table[picture].span[1].record_in[Q]
       & table[picture].span[2].record_in[P] & table[picture].span[2].record_in[Q] then
      assert tile_busy[buffer] & tile_picture[buffer] = picture "crossing region without its buffer";
      filter(picture, 1, 1);
      filter(picture, 2, 0);
      table[picture].region_done[1] := true;
      tile_busy[buffer] := false;
      undefine tile_picture[buffer];
    end;
  end;

  -- Picture done when every segment of every span is done
  complete := true;
  for span: span_t do
    for segment: segment_t do
      if segment < span_length(shape, span) & !table[picture].span[span].filtered[segment] then
        complete := false;
      end;
    end;
  end;
  if shape = SHAPE_CORNER & !(table[picture].region_done[0] & table[picture].region_done[1]) then
    complete := false;
  end;
  if complete then
    for span: span_t do
      for segment: segment_t do
        if segment < span_length(shape, span) then
          assert filter_count[picture][span][segment] = 1 "picture done with a segment not filtered once";
        end;
      end;
    end;
    if table[picture].has_slot then
      slot_busy[table[picture].slot] := false;
    end;
    clear_picture(picture);
    table[picture].state := PICTURE_DONE;
  end;
end;

-- Drop every live picture that an owner has skipped: its copy is missing while
-- that owner has already sent a later picture's configuration.
procedure drop_skipped();
var
  skipped: boolean;
begin
  for picture: picture_t do
    if table[picture].state = PICTURE_LIVE then
      skipped := false;
      for core: core_t do
        if !table[picture].config_in[core] then
          for later: picture_t do
            if later > picture & table[later].config_in[core] then
              skipped := true;
            end;
          end;
        end;
      end;
      if skipped then
        clear_picture(picture);
        table[picture].state := PICTURE_DROPPED;
      end;
    end;
  end;
end;

procedure pair(message: message_t; first: stored_t);
begin
  assert first.picture = message.picture & first.span = message.span
         & first.segment = message.segment & first.side != message.side
         "second side paired with the wrong stored side";
  filter(message.picture, message.span, message.segment);
end;

procedure accept_side(core: core_t; action: action_t);
var
  message: message_t;
  shape: shape_t;
  entry: entry_t;
  column: column_t;
  stored: stored_t;
  buffer: 0..1;
begin
  message := port[core];
  shape := picture_shape(message.picture);
  stored.picture := message.picture;
  stored.span := message.span;
  stored.segment := message.segment;
  stored.side := message.side;

  switch action
  case ACTION_CROSSING:
    -- Both sides accepted at once; records beside the tile buffer
    buffer := message.picture % 2;
    if tile_busy[buffer] then
      assert tile_picture[buffer] = message.picture "tile buffer held by another picture";
    else
      tile_busy[buffer] := true;
      tile_picture[buffer] := message.picture;
    end;
    table[message.picture].span[message.span].record_in[message.side] := true;

  case ACTION_SECOND:
    if is_vertical(shape, message.span) then
      assert table[message.picture].has_slot "second side with no slot";
      entry := message.segment % WINDOW;
      pair(message, slot_store[table[message.picture].slot][entry]);
      undefine slot_store[table[message.picture].slot][entry];
    else
      column := segment_column(shape, message.span, message.segment);
      pair(message, column_store[column]);
      undefine column_store[column];
    end;

  case ACTION_FIRST:
    if is_vertical(shape, message.span) then
      if !table[message.picture].has_slot then
        for slot: slot_t do
          if !table[message.picture].has_slot & !slot_busy[slot] then
            slot_busy[slot] := true;
            table[message.picture].has_slot := true;
            table[message.picture].slot := slot;
          end;
        end;
      end;
      entry := message.segment % WINDOW;
      assert isundefined(slot_store[table[message.picture].slot][entry].picture)
             "stored vertical side overwritten before it was read";
      slot_store[table[message.picture].slot][entry] := stored;
    else
      column := segment_column(shape, message.span, message.segment);
      assert isundefined(column_store[column].picture)
             "stored horizontal side overwritten before it was read";
      column_store[column] := stored;
    end;
  end;

  table[message.picture].span[message.span].pointer[message.side] := message.segment + 1;
  advance(message.picture);
end;

procedure empty_port(core: core_t);
begin
  port_full[core] := false;
  undefine port[core];
end;

-- Cores

procedure core_next(core: core_t);
var
  shape: shape_t;
  finished: boolean;
begin
  shape := picture_shape(core_picture[core]);
  finished := true;
  for span: span_t do
    if in_span(shape, span, core) & core_sent[core][span] < span_length(shape, span) then
      finished := false;
    end;
  end;
  if finished then
    core_picture[core] := core_picture[core] + 1;
    core_config_sent[core] := false;
    for span: span_t do
      core_sent[core][span] := 0;
    end;
  end;
end;

ruleset core: core_t do
  rule "core sends configuration"
    core_picture[core] < PICTURES & !core_config_sent[core] & !port_full[core]
  ==>
  begin
    port_full[core] := true;
    port[core].kind := MESSAGE_CONFIG;
    port[core].picture := core_picture[core];
    core_config_sent[core] := true;
  end;
end;

ruleset core: core_t; span: span_t do
  rule "core sends side"
    core_picture[core] < PICTURES & core_config_sent[core] & !port_full[core]
    & in_span(picture_shape(core_picture[core]), span, core)
    & core_sent[core][span] < span_length(picture_shape(core_picture[core]), span)
    -- The core between two slices sends its upper side of a column first
    & !(COLUMN_ORDER & picture_shape(core_picture[core]) = SHAPE_SLICES & core = 1 & span = 2
        & core_sent[core][1] <= core_sent[core][2])
  ==>
  var
    shape: shape_t;
  begin
    shape := picture_shape(core_picture[core]);
    port_full[core] := true;
    port[core].kind := MESSAGE_SIDE;
    port[core].picture := core_picture[core];
    port[core].span := span;
    port[core].segment := core_sent[core][span];
    port[core].side := core_side(shape, span, core);
    core_sent[core][span] := core_sent[core][span] + 1;
    core_next(core);
  end;
end;

-- Stitcher

ruleset core: core_t do
  rule "stitcher takes from port"
    port_full[core] & port_action(core) != ACTION_HOLD
  ==>
  var
    action: action_t;
    message: message_t;
  begin
    action := port_action(core);
    message := port[core];
    switch action
    case ACTION_ERROR:
      error "unexpected message";
    case ACTION_DISCARD:
    case ACTION_CONFIG:
      synced[core] := true;
      if table[message.picture].state != PICTURE_DROPPED then
        table[message.picture].state := PICTURE_LIVE;
        table[message.picture].config_in[core] := true;
        drop_skipped();
      end;
    else
      accept_side(core, action);
    end;
    empty_port(core);
  end;
end;

-- Both sides of one segment held in their ports are filtered together
ruleset first: core_t; second: core_t do
  rule "stitcher pairs two held sides"
    HELD_PAIRING & first < second & port_full[first] & port_full[second]
    & port[first].kind = MESSAGE_SIDE & port[second].kind = MESSAGE_SIDE
    & synced[first] & synced[second]
    & port[first].picture = port[second].picture
    & port[first].span = port[second].span
    & port[first].segment = port[second].segment
    & table[port[first].picture].state = PICTURE_LIVE
    & configured(port[first].picture)
    & !is_crossing(picture_shape(port[first].picture), port[first].span, port[first].segment)
    & port_action(first) = ACTION_HOLD & port_action(second) = ACTION_HOLD
  ==>
  var
    message: message_t;
  begin
    message := port[first];
    filter(message.picture, message.span, message.segment);
    table[message.picture].span[message.span].pointer[P] := message.segment + 1;
    table[message.picture].span[message.span].pointer[Q] := message.segment + 1;
    advance(message.picture);
    empty_port(first);
    empty_port(second);
  end;
end;

-- Reset of the stitcher alone; the cores carry on
rule "reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  for picture: picture_t do
    for core: core_t do
      if core_picture[core] > picture | (core_picture[core] = picture & core_config_sent[core]) then
        clean[picture] := false;
      end;
    end;
    clear_picture(picture);
    table[picture].state := PICTURE_NONE;
  end;
  for core: core_t do
    empty_port(core);
    synced[core] := false;
  end;
  for slot: slot_t do
    slot_busy[slot] := false;
    undefine slot_store[slot];
  end;
  undefine column_store;
  for buffer: 0..1 do
    tile_busy[buffer] := false;
  end;
  undefine tile_picture;
end;

startstate
begin
  for core: core_t do
    core_picture[core] := 0;
    core_config_sent[core] := false;
    for span: span_t do
      core_sent[core][span] := 0;
    end;
    port_full[core] := false;
    undefine port[core];
    synced[core] := false;
  end;
  for picture: picture_t do
    clear_picture(picture);
    table[picture].state := PICTURE_NONE;
    clean[picture] := true;
    for span: span_t do
      for segment: segment_t do
        filter_count[picture][span][segment] := 0;
      end;
    end;
  end;
  for slot: slot_t do
    slot_busy[slot] := false;
  end;
  undefine slot_store;
  undefine column_store;
  for buffer: 0..1 do
    tile_busy[buffer] := false;
  end;
  undefine tile_picture;
  resets := 0;
end;

-- Properties

invariant "a busy tile buffer belongs to a live picture"
  forall buffer: 0..1 do
    tile_busy[buffer] -> table[tile_picture[buffer]].state = PICTURE_LIVE
  end;

invariant "a busy slot belongs to a live picture"
  forall slot: slot_t do
    slot_busy[slot] -> exists picture: picture_t do
      table[picture].state = PICTURE_LIVE & table[picture].has_slot & table[picture].slot = slot
    end
  end;

invariant "stored vertical sides lie inside their window"
  forall slot: slot_t do
    forall entry: entry_t do
      !isundefined(slot_store[slot][entry].picture) ->
        slot_store[slot][entry].segment
          < table[slot_store[slot][entry].picture].span[0].pointer[1 - slot_store[slot][entry].side] + WINDOW
    end
  end;

-- A side of a picture that a core skipped at reset stays held at the end,
-- because only that core's next configuration drops the picture.
liveness "every picture sent after reset completes"
  (forall core: core_t do
     (core_picture[core] = PICTURES & !port_full[core])
     | (port_full[core] & !clean[port[core].picture])
   end)
  & (forall picture: picture_t do clean[picture] -> table[picture].state = PICTURE_DONE end);
