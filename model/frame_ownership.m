-- SIZES

const
  FRAME_UNITS : 10;                 -- a unit is a tenth of a frame
  RING_UNITS : 31;                  -- 2^20 words hold 3.1 frames of 337,504 words
  SWITCH_UNIT : 1;                  -- unit that holds the switch word
  CLOSING_UNIT : FRAME_UNITS - 1;   -- holds the closing line
  READERS : 2;
  SOURCES : 2;                      -- source 0 has a ring, source 1 only a record flag
  BLACK : SOURCES;                  -- output source code for black
  OLDEST : 4;                       -- a frame this many marks old is overwritten

  -- A port with no fetch under way asks for its decision in the closing
  -- line. With 0 it asks at the output frame start, one frame early.
  CLOSING_LINE_DECISIONS : 1;

  -- The offset in use is loaded from OFFSET_TWO at each complete mark.
  -- With 0 a write to OFFSET_TWO applies at the next decision.
  OFFSET_AT_MARK : 1;

  -- A switch at the switch word is applied only when the new source has a
  -- frame. With 0 the fetch stops there and playout underflows.
  SWITCH_NEEDS_FRAME : 1;

  -- A port that sends a black frame for want of a record takes a new source
  -- at the next frame decision. With 0 it fetches data from the switch word
  -- on while playout sends black.
  SWITCH_NEEDS_DATA : 1;

  -- Clear a source's decision at the output frame start that makes it stale.
  CLEAR_STALE_DECISIONS : 1;

type
  selection_t : 0..SOURCES;
  reader_t : 0..READERS-1;
  address_t : 0..RING_UNITS-1;
  unit_t : 0..FRAME_UNITS-1;
  count_t : 0..FRAME_UNITS;
  age_t : 0..OLDEST;                -- complete marks since the frame was recorded
  ahead_t : -1..1;                  -- output frames ahead of the output timing, ghost

  -- Every complete frame is FRAME_UNITS long and rejected frames are written
  -- over, so a frame's ring place follows from its age. The writer's frame
  -- starts at address 0.
  decision_t : record
    valid : boolean;
    parity : boolean;
    has_frame : boolean;
    age : age_t;
    written : boolean;              -- a unit written since the choice, ghost
    written_late : boolean;         -- the same from the switch unit on, ghost
    ahead : ahead_t;
  end;

  ingest_state_t : enum { INGEST_RESET, INGEST_WAIT, INGEST_FRAME };

  source_state_t : record
    ingest : ingest_state_t;
    sent : count_t;                 -- units of the frame put into the buffer
    bad : boolean;                  -- words beyond the frame
    lead : 0..1;                    -- input units minus output units

    buffered : boolean;             -- one message in the ingest buffer
    is_mark : boolean;
    complete : boolean;

    draining : boolean;             -- receive reset seen by the arbiter
    written : count_t;              -- write address from the frame start
    records : 0..2;                 -- valid entries of complete[0..1]
    offset_in_use : boolean;
    decision : decision_t;
  end;

  other_state_t : record
    recorded : boolean;             -- a valid record for the output's offset
    decision : decision_t;
  end;

  reader_state_t : enum { READER_OFF, READER_WAIT, READER_PRIMED, READER_FETCH };

  reader_record_t : record
    state : reader_state_t;
    source : selection_t;
    parity : boolean;
    fetched : boolean;              -- the unit of the output timing is fetched
    has_frame : boolean;
    age : age_t;
    played_age : age_t;             -- age of the newest frame played from source 0, ghost
  end;

var
  source : source_state_t;
  other : other_state_t;
  readers : array [reader_t] of reader_record_t;
  out_unit : unit_t;
  out_parity : boolean;
  tx_reset : boolean;

-- RING PLACES

function frame_unit(age : age_t; address : address_t) : 0..RING_UNITS-1;
var
  start : address_t;
begin
  start := (RING_UNITS * OLDEST - FRAME_UNITS * (age + 1)) % RING_UNITS;
  return (address - start + RING_UNITS) % RING_UNITS;
end;

procedure check_write(address : address_t);
var
  unit : 0..RING_UNITS-1;
begin
  for r : reader_t do
    alias rd : readers[r] do
      if (rd.state = READER_PRIMED | rd.state = READER_FETCH) & rd.source = 0 then
        if rd.has_frame & rd.age < OLDEST then
          unit := frame_unit(rd.age, address);
          if unit < FRAME_UNITS then
            assert rd.state = READER_FETCH & (unit < out_unit | (unit = out_unit & rd.fetched))
              "unit written since its frame was chosen";
          end;
        end;
      end;
    end;
  end;

  alias d : source.decision do
    if d.valid then
      if d.has_frame & d.age < OLDEST then
        unit := frame_unit(d.age, address);
        if unit < FRAME_UNITS then
          d.written := true;
          if unit >= SWITCH_UNIT then
            d.written_late := true;
          end;
        end;
      end;
    end;
  end;
end;

function older(age : age_t) : age_t;
begin
  return age < OLDEST ? age + 1 : OLDEST;
end;

procedure age_frames();
begin
  alias d : source.decision do
    if d.valid then
      if d.has_frame then
        d.age := older(d.age);
      end;
    end;
  end;
  for r : reader_t do
    alias rd : readers[r] do
      if rd.state != READER_OFF then
        rd.played_age := older(rd.played_age);
        if (rd.state = READER_PRIMED | rd.state = READER_FETCH) & rd.source = 0 & rd.has_frame then
          rd.age := older(rd.age);
        end;
      end;
    end;
  end;
end;

procedure clear_decision(var d : decision_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_reader(r : reader_t; state : reader_state_t);
begin
  alias rd : readers[r] do
    undefine rd;
    rd.state := state;
    if state != READER_OFF then
      rd.played_age := OLDEST;
    end;
  end;
end;

-- FRAME SELECTION

-- The source's decision for the output frame of the given parity, made now
-- if no output has made it. The unit is where the reader joins the frame.
procedure decide(var d : decision_t; s : selection_t; parity : boolean; ahead : ahead_t; unit : unit_t;
                 offset_two : boolean);
var
  second : boolean;
begin
  if d.valid & d.parity = parity then
    assert d.ahead = ahead "decision reused from another output frame";
    if s = 0 & d.has_frame then
      assert unit = 0 ? !d.written : !d.written_late "chosen frame is no longer whole";
    end;
  else
    undefine d;
    d.valid := true;
    d.parity := parity;
    d.ahead := ahead;
    if s = 0 then
      second := OFFSET_AT_MARK = 1 ? source.offset_in_use : offset_two;
      d.has_frame := source.records > (second ? 1 : 0);
      if d.has_frame then
        d.age := second ? 1 : 0;
        d.written := false;
        d.written_late := false;
      end;
    else
      d.has_frame := other.recorded;
    end;
  end;
end;

procedure adopt(r : reader_t; s : selection_t; parity : boolean; ahead : ahead_t; unit : unit_t;
                offset_two : boolean);
begin
  alias rd : readers[r] do
    if isundefined(rd.source) | s != rd.source then
      rd.played_age := OLDEST;
    end;
    rd.source := s;
    rd.parity := parity;
    undefine rd.age;
    if s = BLACK then
      rd.has_frame := false;
    elsif s = 0 then
      decide(source.decision, s, parity, ahead, unit, offset_two);
      rd.has_frame := source.decision.has_frame;
      if rd.has_frame then
        rd.age := source.decision.age;
        assert rd.age <= rd.played_age "frame order went backwards";
        rd.played_age := rd.age;
      end;
    else
      decide(other.decision, s, parity, ahead, unit, offset_two);
      rd.has_frame := other.decision.has_frame;
    end;
  end;
end;

-- INPUT AND INGEST PORT

rule "input unit"
  source.lead = 0 &
  !(source.ingest = INGEST_FRAME & source.sent < FRAME_UNITS & source.buffered)
==>
begin
  if !tx_reset then
    source.lead := 1;
  end;
  if source.ingest = INGEST_FRAME then
    if source.sent < FRAME_UNITS then
      source.buffered := true;
      source.is_mark := false;
      source.sent := source.sent + 1;
    else
      -- words beyond FRAME_WORDS are not written
      source.bad := true;
    end;
  end;
end;

rule "input frame start"
  source.ingest = INGEST_WAIT |
  (source.ingest = INGEST_FRAME & (source.sent > 0 | source.bad) & !source.buffered)
==>
begin
  if source.ingest = INGEST_FRAME then
    source.buffered := true;
    source.is_mark := true;
    source.complete := source.sent = FRAME_UNITS & !source.bad;
  end;
  source.ingest := INGEST_FRAME;
  source.sent := 0;
  source.bad := false;
end;

-- ARBITER RECORDS

-- The offset in use takes OFFSET_TWO as it is at the mark. The register may
-- be written at any time, so each mark may find either value.
ruleset offset_two : boolean do
  rule "arbiter takes a buffer message"
    source.buffered & !source.draining &
    (!offset_two | (source.is_mark & source.complete & OFFSET_AT_MARK = 1))
  ==>
  begin
    alias src : source do
      if !src.is_mark then
        assert src.written < FRAME_UNITS "data beyond the frame length";
        check_write(src.written);
        src.written := src.written + 1;
      elsif src.complete then
        assert src.written = FRAME_UNITS "complete mark after a frame of wrong length";
        if src.records < 2 then
          src.records := src.records + 1;
        end;
        src.written := 0;
        if OFFSET_AT_MARK = 1 then
          src.offset_in_use := offset_two;
        end;
        age_frames();
      else
        src.written := 0;
      end;
      src.buffered := false;
      undefine src.is_mark;
      undefine src.complete;
    end;
  end;
end;

rule "source 1 records a frame"
  !other.recorded
==>
begin
  other.recorded := true;
end;

-- RECEIVE RESET

rule "receive reset asserted"
  source.ingest != INGEST_RESET
==>
begin
  source.ingest := INGEST_RESET;
  undefine source.sent;
  undefine source.bad;
end;

-- The buffer's core side is reset only after the port's bursts have ended,
-- so a message may still be taken before this rule.
rule "arbiter abandons the frame"
  source.ingest = INGEST_RESET & !source.draining
==>
begin
  source.draining := true;
  source.written := 0;
  source.buffered := false;
  undefine source.is_mark;
  undefine source.complete;
end;

rule "receive reset released"
  source.ingest = INGEST_RESET & source.draining
==>
begin
  source.draining := false;
  source.ingest := INGEST_WAIT;
end;

-- OUTPUT TIMING

rule "output unit"
  !tx_reset & source.lead = 1 &
  forall r : reader_t do readers[r].state != READER_FETCH | readers[r].fetched endforall
==>
begin
  source.lead := 0;

  if out_unit < FRAME_UNITS - 1 then
    out_unit := out_unit + 1;
    for r : reader_t do
      if readers[r].state = READER_FETCH then
        readers[r].fetched := false;
      end;
    end;
  else
    out_unit := 0;
    out_parity := !out_parity;
    for d_index : 0..1 do
      if d_index = 0 then
        if source.decision.valid then
          if source.decision.ahead > -1 then
            source.decision.ahead := source.decision.ahead - 1;
          end;
          if CLEAR_STALE_DECISIONS = 1 & source.decision.parity != out_parity then
            clear_decision(source.decision);
          end;
        end;
      else
        if other.decision.valid then
          if other.decision.ahead > -1 then
            other.decision.ahead := other.decision.ahead - 1;
          end;
          if CLEAR_STALE_DECISIONS = 1 & other.decision.parity != out_parity then
            clear_decision(other.decision);
          end;
        end;
      end;
    end;
    for r : reader_t do
      if readers[r].state = READER_PRIMED then
        readers[r].state := READER_FETCH;
        readers[r].fetched := false;
      end;
    end;
  end;
end;

-- FETCH

-- OUTPUT_SRC and OFFSET_TWO may be written at any time, so each rule that
-- reads them takes their values as parameters.

-- The closing line ends the closing unit, so a decision there comes after
-- the unit's input and after the arbiter has taken what it buffered. A
-- decision earlier in the unit would see the writer up to a tenth of a
-- frame further on than the chip ever does.
function decision_time() : boolean;
begin
  return source.lead = 1 & !source.buffered;
end;

ruleset r : reader_t; selected : selection_t; offset_two : boolean do
  rule "port asks for its first frame"
    readers[r].state = READER_WAIT & !tx_reset &
    out_unit = (CLOSING_LINE_DECISIONS = 1 ? CLOSING_UNIT : 0) & decision_time() &
    (!offset_two | OFFSET_AT_MARK = 0)
  ==>
  begin
    readers[r].state := READER_PRIMED;
    adopt(r, selected, !out_parity, 1, 0, offset_two);
  end;

  -- The fetch runs less than a line ahead of playout, so a unit is fetched
  -- in its own output unit and the end of a frame is reached in the closing
  -- line.
  rule "fetch unit"
    readers[r].state = READER_FETCH & !readers[r].fetched &
    (selected = 0 | out_unit = SWITCH_UNIT | out_unit = CLOSING_UNIT) &
    (out_unit != CLOSING_UNIT | decision_time()) &
    (!offset_two | OFFSET_AT_MARK = 0)
  ==>
  var
    was_data : boolean;
  begin
    alias rd : readers[r] do
      if out_unit = SWITCH_UNIT & selected != rd.source & selected != BLACK & rd.source != BLACK then
        was_data := rd.has_frame;
        if SWITCH_NEEDS_DATA = 0 | was_data then
          if selected = 0 then
            decide(source.decision, 0, out_parity, 0, SWITCH_UNIT, offset_two);
            if SWITCH_NEEDS_FRAME = 0 | source.decision.has_frame then
              adopt(r, 0, out_parity, 0, SWITCH_UNIT, offset_two);
            end;
          else
            decide(other.decision, 1, out_parity, 0, SWITCH_UNIT, offset_two);
            if SWITCH_NEEDS_FRAME = 0 | other.decision.has_frame then
              adopt(r, 1, out_parity, 0, SWITCH_UNIT, offset_two);
            end;
          end;
          assert !was_data | rd.has_frame "fetch stopped in mid-frame";
          assert was_data | !rd.has_frame "data fetched in a black frame";
        end;
      end;

      rd.fetched := true;
      if out_unit = CLOSING_UNIT then
        rd.state := READER_PRIMED;
        adopt(r, selected, !out_parity, 1, 0, offset_two);
      end;
    end;
  end;
end;

ruleset r : reader_t do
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
  clear_decision(source.decision);
  clear_decision(other.decision);
  source.lead := 0;
  undefine out_unit;
  undefine out_parity;
end;

rule "transmit reset released"
  tx_reset
==>
begin
  tx_reset := false;
  out_unit := CLOSING_UNIT;
  out_parity := false;
end;

-- RESET STATE

startstate "rst_n released"
begin
  undefine source;
  source.ingest := INGEST_WAIT;
  source.lead := 0;
  source.buffered := false;
  source.draining := false;
  source.written := 0;
  source.records := 0;
  source.offset_in_use := false;
  clear_decision(source.decision);
  other.recorded := false;
  clear_decision(other.decision);
  for r : reader_t do
    clear_reader(r, READER_WAIT);
  end;
  out_unit := CLOSING_UNIT;
  out_parity := false;
  tx_reset := false;
end;
