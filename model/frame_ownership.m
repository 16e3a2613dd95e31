-- SIZES

const
  SOURCES : 1;                      -- switching is between this source and black
  READERS : 2;
  FRAME_SLOTS : 2;                  -- slots of a frame; a slot stands for many bursts
  SWITCH_SLOT : 1;                  -- first slot from the switch word on
  RING_SLOTS : 9;                   -- three frames and the model's own timing jitter
  BUFFER_DEPTH : 1;                 -- messages in an ingest buffer
  BLACK : SOURCES;                  -- output source code for black
  OLDEST : 3;                       -- frame age saturates here

  -- Clear a source's decision at the output frame start that makes it stale.
  -- With 0 the model follows the parity rule alone and fails.
  CLEAR_STALE_DECISIONS : 1;

  -- Allow OFFSET_TWO writes while outputs play. With 1 the order check fails.
  OFFSET_WRITES : 0;

type
  source_t : 0..SOURCES-1;
  selection_t : 0..SOURCES;
  reader_t : 0..READERS-1;
  address_t : 0..RING_SLOTS-1;
  slot_t : 0..FRAME_SLOTS-1;
  count_t : 0..FRAME_SLOTS;
  age_t : 0..OLDEST;
  ahead_t : -1..1;                  -- output frames ahead of the output timing, -1 for older, ghost

  frame_t : record
    valid : boolean;
    start : address_t;
    written : array [slot_t] of boolean;   -- slot written since the frame was recorded, ghost
  end;

  message_t : record
    is_mark : boolean;
    complete : boolean;
  end;

  decision_t : record
    valid : boolean;
    parity : boolean;
    frame : frame_t;
    ahead : ahead_t;
  end;

  ingest_state_t : enum { INGEST_RESET, INGEST_WAIT, INGEST_FRAME };

  source_state_t : record
    ingest : ingest_state_t;
    sent : count_t;                 -- slots of the frame put into the buffer
    bad : boolean;                  -- words beyond the frame
    lead : -1..1;                   -- input slots minus output slots

    buffer : array [0..BUFFER_DEPTH-1] of message_t;
    buffered : 0..BUFFER_DEPTH;

    draining : boolean;             -- receive reset seen by the arbiter
    write_address : address_t;
    frame_start : address_t;
    written : count_t;
    complete : array [0..1] of frame_t;
    offset_two : boolean;
    decision : decision_t;

    newest_age : age_t;             -- complete frames since the newest choice, ghost
  end;

  reader_state_t : enum { READER_OFF, READER_WAIT, READER_FETCH };

  reader_t_state : record
    state : reader_state_t;
    source : selection_t;
    parity : boolean;
    fetched : 0..2;                 -- slots fetched from the output's own slot on
    frame : frame_t;
  end;

var
  sources : array [source_t] of source_state_t;
  readers : array [reader_t] of reader_t_state;
  output_source : array [reader_t] of selection_t;
  out_slot : slot_t;
  out_parity : boolean;
  tx_reset : boolean;

-- HELPERS

function slot_address(frame : frame_t; slot : slot_t) : address_t;
begin
  return (frame.start + slot) % RING_SLOTS;
end;

procedure mark_written(var frame : frame_t; address : address_t);
begin
  if !isundefined(frame.valid) then
    if frame.valid then
      for slot : slot_t do
        if slot_address(frame, slot) = address then
          frame.written[slot] := true;
        end;
      end;
    end;
  end;
end;

-- The ring has no special address, so every address of a source is kept
-- relative to its frame start. This removes RING_SLOTS copies of each state.
procedure rotate(s : source_t; distance : address_t);
begin
  alias src : sources[s] do
    src.write_address := (src.write_address - distance + RING_SLOTS) % RING_SLOTS;
    src.frame_start := (src.frame_start - distance + RING_SLOTS) % RING_SLOTS;
    for k : 0..1 do
      if src.complete[k].valid then
        src.complete[k].start := (src.complete[k].start - distance + RING_SLOTS) % RING_SLOTS;
      end;
    end;
    if src.decision.valid then
      if src.decision.frame.valid then
        src.decision.frame.start := (src.decision.frame.start - distance + RING_SLOTS) % RING_SLOTS;
      end;
    end;
    for r : reader_t do
      if readers[r].state = READER_FETCH & readers[r].source = s then
        if readers[r].frame.valid then
          readers[r].frame.start := (readers[r].frame.start - distance + RING_SLOTS) % RING_SLOTS;
        end;
      end;
    end;
  end;
end;

function reader_ahead(r : reader_t) : ahead_t;
begin
  return readers[r].parity != out_parity ? 1 : 0;
end;

procedure push(s : source_t; is_mark : boolean; complete : boolean);
begin
  alias src : sources[s] do
    assert src.buffered < BUFFER_DEPTH "ingest buffer overflow";
    src.buffer[src.buffered].is_mark := is_mark;
    if is_mark then
      src.buffer[src.buffered].complete := complete;
    end;
    src.buffered := src.buffered + 1;
  end;
end;

procedure clear_reader(r : reader_t; state : reader_state_t);
begin
  alias rd : readers[r] do
    undefine rd;
    rd.state := state;
  end;
end;

-- FRAME SELECTION

procedure adopt(r : reader_t; s : selection_t);
var
  record_index : 0..1;
begin
  alias rd : readers[r] do
    rd.source := s;
    if s = BLACK then
      undefine rd.frame;
      rd.frame.valid := false;
    else
      alias src : sources[s] do
        alias d : src.decision do
          if d.valid & d.parity = rd.parity then
            assert d.ahead = reader_ahead(r) "decision reused from another output frame";
          else
            record_index := src.offset_two ? 1 : 0;
            undefine d;
            d.valid := true;
            d.parity := rd.parity;
            d.ahead := reader_ahead(r);
            d.frame := src.complete[record_index];
            if d.frame.valid then
              assert record_index <= src.newest_age "frame order went backwards";
              src.newest_age := record_index;
              for slot : slot_t do
                assert !d.frame.written[slot] "chosen frame is no longer whole";
              end;
            end;
          end;
          rd.frame := d.frame;
        end;
      end;
    end;
  end;
end;

-- INPUT AND INGEST PORT

ruleset s : source_t do
  rule "input slot"
    sources[s].lead < 1 &
    !(sources[s].ingest = INGEST_FRAME & sources[s].sent < FRAME_SLOTS & sources[s].buffered = BUFFER_DEPTH)
  ==>
  begin
    alias src : sources[s] do
      if !tx_reset then
        src.lead := src.lead + 1;
      end;
      if src.ingest = INGEST_FRAME then
        if src.sent < FRAME_SLOTS then
          push(s, false, false);
          src.sent := src.sent + 1;
        else
          -- words beyond FRAME_WORDS are not written
          src.bad := true;
        end;
      end;
    end;
  end;
end;

ruleset s : source_t do
  rule "input frame start"
    sources[s].ingest = INGEST_WAIT |
    (sources[s].ingest = INGEST_FRAME & (sources[s].sent > 0 | sources[s].bad) &
     sources[s].buffered < BUFFER_DEPTH)
  ==>
  begin
    alias src : sources[s] do
      if src.ingest = INGEST_FRAME then
        push(s, true, src.sent = FRAME_SLOTS & !src.bad);
      end;
      src.ingest := INGEST_FRAME;
      src.sent := 0;
      src.bad := false;
    end;
  end;
end;

-- ARBITER RECORDS

ruleset s : source_t do
  rule "arbiter takes a buffer message"
    sources[s].buffered > 0 & !sources[s].draining
  ==>
  var
    message : message_t;
  begin
    alias src : sources[s] do
      message := src.buffer[0];
      for i : 0..BUFFER_DEPTH-1 do
        if i < BUFFER_DEPTH - 1 then
          src.buffer[i] := src.buffer[i + 1];
        end;
      end;
      undefine src.buffer[BUFFER_DEPTH - 1];
      src.buffered := src.buffered - 1;

      if !message.is_mark then
        assert src.written < FRAME_SLOTS "data beyond the frame length";
        for k : 0..1 do
          mark_written(src.complete[k], src.write_address);
        end;
        mark_written(src.decision.frame, src.write_address);
        for r : reader_t do
          if readers[r].state = READER_FETCH & readers[r].source = s then
            mark_written(readers[r].frame, src.write_address);
          end;
        end;
        src.write_address := (src.write_address + 1) % RING_SLOTS;
        src.written := src.written + 1;
      elsif message.complete then
        assert src.written = FRAME_SLOTS "complete mark after a frame of wrong length";
        src.complete[1] := src.complete[0];
        src.complete[0].valid := true;
        src.complete[0].start := src.frame_start;
        for slot : slot_t do
          src.complete[0].written[slot] := false;
        end;
        src.frame_start := src.write_address;
        src.written := 0;
        rotate(s, src.frame_start);
        if src.newest_age < OLDEST then
          src.newest_age := src.newest_age + 1;
        end;
      else
        src.write_address := src.frame_start;
        src.written := 0;
      end;
    end;
  end;
end;

-- RECEIVE RESET

ruleset s : source_t do
  rule "receive reset asserted"
    sources[s].ingest != INGEST_RESET
  ==>
  begin
    sources[s].ingest := INGEST_RESET;
    undefine sources[s].sent;
    undefine sources[s].bad;
  end;

  -- The buffer's core side is reset only after the port's bursts have ended,
  -- so messages may still be taken before this rule.
  rule "arbiter abandons the frame"
    sources[s].ingest = INGEST_RESET & !sources[s].draining
  ==>
  begin
    alias src : sources[s] do
      src.draining := true;
      src.write_address := src.frame_start;
      src.written := 0;
      undefine src.buffer;
      src.buffered := 0;
    end;
  end;

  rule "receive reset released"
    sources[s].ingest = INGEST_RESET & sources[s].draining
  ==>
  begin
    sources[s].draining := false;
    sources[s].ingest := INGEST_WAIT;
  end;
end;

-- OUTPUT TIMING

rule "output slot"
  !tx_reset &
  forall r : reader_t do readers[r].state != READER_FETCH | readers[r].fetched > 0 endforall &
  forall s : source_t do sources[s].lead > -1 endforall
==>
begin
  for s : source_t do
    sources[s].lead := sources[s].lead - 1;
  end;

  if out_slot < FRAME_SLOTS - 1 then
    out_slot := out_slot + 1;
  else
    out_slot := 0;
    out_parity := !out_parity;
    for s : source_t do
      alias d : sources[s].decision do
        if d.valid then
          if d.ahead > -1 then
            d.ahead := d.ahead - 1;
          end;
          if CLEAR_STALE_DECISIONS = 1 & d.parity != out_parity then
            undefine d;
            d.valid := false;
          end;
        end;
      end;
    end;
  end;

  for r : reader_t do
    if readers[r].state = READER_FETCH then
      readers[r].fetched := readers[r].fetched - 1;
    end;
  end;
end;

-- FETCH

ruleset r : reader_t do
  rule "fetch starts after reset"
    readers[r].state = READER_WAIT & !tx_reset & out_slot = FRAME_SLOTS - 1
  ==>
  begin
    readers[r].state := READER_FETCH;
    readers[r].source := output_source[r];
    readers[r].fetched := 1;
    readers[r].frame.valid := false;
  end;

  -- The next frame is chosen as the fetch reaches the end of a frame, that is
  -- right before the first slot of the next one is fetched.
  rule "fetch slot"
    readers[r].state = READER_FETCH & readers[r].fetched < 2
  ==>
  var
    slot : slot_t;
  begin
    alias rd : readers[r] do
      slot := (out_slot + rd.fetched) % FRAME_SLOTS;
      if slot = 0 then
        rd.parity := rd.fetched = 0 ? out_parity : !out_parity;
        adopt(r, rd.source);
      elsif slot = SWITCH_SLOT & output_source[r] != rd.source then
        adopt(r, output_source[r]);
      end;

      if rd.frame.valid then
        assert !rd.frame.written[slot] "slot written since its frame was chosen";
      end;
      rd.fetched := rd.fetched + 1;
    end;
  end;

  rule "output disabled"
    readers[r].state != READER_OFF
  ==>
  begin
    clear_reader(r, READER_OFF);
  end;

  rule "output enabled"
    readers[r].state = READER_OFF
  ==>
  begin
    clear_reader(r, READER_WAIT);
  end;
end;

-- TRANSMIT RESET

rule "transmit reset asserted"
  !tx_reset
==>
begin
  tx_reset := true;
  for r : reader_t do
    if readers[r].state != READER_OFF then
      clear_reader(r, READER_WAIT);
    end;
  end;
  for s : source_t do
    undefine sources[s].decision;
    sources[s].decision.valid := false;
    sources[s].lead := 0;
  end;
  undefine out_slot;
  undefine out_parity;
end;

rule "transmit reset released"
  tx_reset
==>
begin
  tx_reset := false;
  out_slot := FRAME_SLOTS - 1;
  out_parity := false;
end;

-- REGISTER WRITES

ruleset r : reader_t; v : selection_t do
  rule "OUTPUT_SRC written"
    output_source[r] != v
  ==>
  begin
    output_source[r] := v;
  end;
end;

ruleset s : source_t do
  rule "OFFSET_TWO written"
    OFFSET_WRITES = 1
  ==>
  begin
    sources[s].offset_two := !sources[s].offset_two;
  end;
end;

-- RESET STATE

ruleset offset_two : boolean do
  startstate "rst_n released"
  begin
    for s : source_t do
      alias src : sources[s] do
        undefine src;
        src.ingest := INGEST_WAIT;
        src.lead := 0;
        src.buffered := 0;
        src.draining := false;
        src.write_address := 0;
        src.frame_start := 0;
        src.written := 0;
        src.complete[0].valid := false;
        src.complete[1].valid := false;
        src.offset_two := offset_two;
        src.decision.valid := false;
        src.newest_age := OLDEST;
      end;
    end;
    for r : reader_t do
      clear_reader(r, READER_WAIT);
      output_source[r] := r % (SOURCES + 1);
    end;
    out_slot := FRAME_SLOTS - 1;
    out_parity := false;
    tx_reset := false;
  end;
end;
