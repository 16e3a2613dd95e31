-- SDRAM TIMING, MEMORY CYCLES

const
  CL : 2;
  T_RCD : 2;
  T_RP : 2;
  T_RAS : 3;
  T_RC : 5;
  T_WR : 2;
  T_RFC : 5;
  BURST : 8;
  READ_TO_WRITE : BURST + CL + 1;   -- read data ends, then one idle cycle
  WRITE_TO_PRECHARGE : BURST - 1 + T_WR;

-- ROUND

const
  BANKS : 3;                        -- bank 3 is unused
  OUTPUTS : 3;
  QUEUE : 8;                        -- the last burst of a round, a refresh and a new round
  ROUND_TARGET : 56;
  ROUND_WORST : 56;                 -- longest round without refresh, found by the model
  REFRESH_ROUND_WORST : 62;         -- longest round with a refresh after it, found by the model

  -- Refresh falls due this many cycles after the previous refresh command,
  -- and must be issued within 937.
  REFRESH_INTERVAL : 840;
  REFRESH_LIMIT : 937;

  -- A round without reads ends with a write to a bank that no output reads.
  -- With 0 any write order that meets the other rules is taken.
  UNREAD_BANK_LAST : 1;

  -- Three reads of one source in three rows: one waits a round. With 0 all
  -- three are granted.
  HOLD_BACK : 1;

type
  bank_t : 0..BANKS-1;
  output_t : 0..OUTPUTS-1;
  row_t : 0..3;                     -- 0 to 2 for reads, 3 for the bank's writer
  activate_age_t : 0..T_RC;         -- ages saturate at the longest rule that reads them
  precharge_age_t : 0..T_RP;
  column_age_t : 0..WRITE_TO_PRECHARGE;
  bus_age_t : 0..READ_TO_WRITE;
  refresh_age_t : 0..T_RFC;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  order_t : 0..5;                   -- permutation of three

  item_t : record
    refresh : boolean;
    bank : bank_t;
    row : row_t;
    write : boolean;
    first : boolean;                -- first burst of its round
  end;

  bank_state_t : record
    open : boolean;
    row : row_t;
    since_activate : activate_age_t;
    since_precharge : precharge_age_t;
    since_column : column_age_t;
    column_after_activate : boolean;
    last_write : boolean;
  end;

  boundary_t : enum { BOUNDARY_NONE, BOUNDARY_READY, BOUNDARY_OUTPUT, BOUNDARY_HOLD,
                      BOUNDARY_WRITE_ORDER, BOUNDARY_READ_ORDER, BOUNDARY_REFRESH };
  read_code_t : 0..3;               -- row of a read, or 3 for no read

var
  banks : array [bank_t] of bank_state_t;
  queue : array [queue_index_t] of item_t;
  queued : queue_count_t;
  since_column : bus_age_t;         -- any bank
  last_column_write : boolean;
  since_refresh : refresh_age_t;

  -- arbiter
  boundary : boundary_t;
  next_port : 0..2;
  next_output : output_t;
  last_code : read_code_t;
  level : 0..2;                     -- ordering rules that some order meets
  write_order : order_t;
  write_ready : array [bank_t] of boolean;
  read_ready : array [output_t] of boolean;
  output_source : array [output_t] of bank_t;
  output_row : array [output_t] of row_t;
  last_read_bank : bank_t;          -- last read of the previous round
  last_read_valid : boolean;
  read_row : array [bank_t] of row_t;   -- row of the last read planned in each bank

  -- ghosts
  round_cycles : 0..255;
  round_bursts : 0..6;
  round_refresh : boolean;
  round_writes : 0..6;
  writes_round_cycles : 0..255;     -- the round before, when it had only writes
  writes_round_bursts : 0..6;
  refresh_due : boolean;
  refresh_wait : 0..255;            -- cycles since refresh fell due

-- SDRAM RULES

procedure check_activate(b : bank_t);
begin
  assert !banks[b].open "activate to an open bank";
  assert banks[b].since_precharge >= T_RP "tRP";
  assert banks[b].since_activate >= T_RC "tRC";
  assert since_refresh >= T_RFC "tRFC";
end;

procedure check_precharge(b : bank_t);
begin
  if banks[b].open then
    assert banks[b].since_activate >= T_RAS "tRAS";
    if banks[b].column_after_activate then
      if banks[b].last_write then
        assert banks[b].since_column >= WRITE_TO_PRECHARGE "tWR";
      else
        assert banks[b].since_column >= BURST "precharge cuts a read burst";
      end;
    end;
  end;
end;

procedure check_column(b : bank_t; write : boolean);
begin
  assert banks[b].open "column command to a closed bank";
  assert banks[b].since_activate >= T_RCD "tRCD";
  assert since_column >= BURST "data bus overlap";
  if write & !last_column_write then
    assert since_column >= READ_TO_WRITE "read to write turnaround";
  end;
end;

-- CONTROLLER

function precharge_allowed(b : bank_t) : boolean;
begin
  alias bank : banks[b] do
    if !bank.open then
      return true;
    end;
    if bank.since_activate < T_RAS then
      return false;
    end;
    if bank.column_after_activate then
      return bank.since_column >= (bank.last_write ? WRITE_TO_PRECHARGE : BURST);
    end;
    return true;
  end;
end;

function activate_allowed(b : bank_t) : boolean;
begin
  return banks[b].since_precharge >= T_RP & banks[b].since_activate >= T_RC & since_refresh >= T_RFC;
end;

function column_allowed(item : item_t) : boolean;
begin
  if since_column < BURST then
    return false;
  end;
  if item.write & !last_column_write & since_column < READ_TO_WRITE then
    return false;
  end;
  return banks[item.bank].since_activate >= T_RCD;
end;

procedure pop();
begin
  for i : queue_index_t do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;


-- A round of writes alone and the round of reads after it are one round at
-- the pins. With six bursts and no refresh they must fit the target.
procedure end_of_round();
begin
  if round_refresh then
    assert round_cycles <= REFRESH_ROUND_WORST "round with refresh too long";
  else
    assert round_cycles <= ROUND_WORST "round too long";
  end;

  if !isundefined(writes_round_cycles) & round_writes = 0 & !round_refresh then
    if writes_round_bursts + round_bursts = 6 then
      assert writes_round_cycles + round_cycles <= ROUND_TARGET "writes round and reads round too long";
    end;
  end;
  undefine writes_round_cycles;
  undefine writes_round_bursts;
  if round_writes = round_bursts & !round_refresh then
    writes_round_cycles := round_cycles;
    writes_round_bursts := round_bursts;
  end;

  round_cycles := 0;
  round_bursts := 0;
  round_writes := 0;
  round_refresh := false;
end;

-- One command at most per cycle. The head of the queue is the next burst, so
-- its precharge and activate go out while the previous burst moves data.
rule "memory cycle"
  boundary = BOUNDARY_NONE & queued > 0
==>
var
  issued : boolean;
begin
  issued := false;
  alias head : queue[0] do
    if head.refresh then
      if exists b : bank_t do banks[b].open endexists then
        if forall b : bank_t do precharge_allowed(b) endforall then
          for b : bank_t do
            check_precharge(b);
            banks[b].open := false;
            undefine banks[b].row;
            banks[b].since_precharge := 0;
            undefine banks[b].since_column;
            undefine banks[b].column_after_activate;
            undefine banks[b].last_write;
          end;
        end;
      elsif forall b : bank_t do banks[b].since_precharge >= T_RP endforall then
        assert since_refresh >= T_RFC "tRFC";
        assert refresh_due "refresh that was not due";
        assert REFRESH_INTERVAL + refresh_wait <= REFRESH_LIMIT "refresh interval above 937 cycles";
        since_refresh := 0;
        refresh_due := false;
        undefine refresh_wait;
        pop();
      end;
    elsif banks[head.bank].open & banks[head.bank].row = head.row then
      if column_allowed(head) then
        check_column(head.bank, head.write);
        if head.first then
          if last_read_valid | round_bursts > 0 then
            end_of_round();
          else
            -- the first round after reset is measured from its first burst
            round_cycles := 0;
          end;
        end;
        banks[head.bank].since_column := 0;
        banks[head.bank].column_after_activate := true;
        banks[head.bank].last_write := head.write;
        since_column := 0;
        last_column_write := head.write;
        round_bursts := round_bursts + 1;
        if head.write then
          round_writes := round_writes + 1;
        end;
        issued := true;
        pop();
      end;
    elsif banks[head.bank].open then
      if precharge_allowed(head.bank) then
        check_precharge(head.bank);
        banks[head.bank].open := false;
        undefine banks[head.bank].row;
        banks[head.bank].since_precharge := 0;
        undefine banks[head.bank].since_column;
        undefine banks[head.bank].column_after_activate;
        undefine banks[head.bank].last_write;
      end;
    elsif activate_allowed(head.bank) then
      check_activate(head.bank);
      banks[head.bank].open := true;
      banks[head.bank].row := head.row;
      banks[head.bank].since_activate := 0;
      banks[head.bank].column_after_activate := false;
      undefine banks[head.bank].since_column;
      undefine banks[head.bank].last_write;
    end;
  end;

  for b : bank_t do
    alias bank : banks[b] do
      if bank.since_activate < T_RC then bank.since_activate := bank.since_activate + 1; end;
      if bank.since_precharge < T_RP then bank.since_precharge := bank.since_precharge + 1; end;
      if bank.open then
        if bank.column_after_activate then
          if bank.since_column < WRITE_TO_PRECHARGE then bank.since_column := bank.since_column + 1; end;
        end;
      end;
    end;
  end;
  if since_column < READ_TO_WRITE then since_column := since_column + 1; end;
  if since_refresh < T_RFC then since_refresh := since_refresh + 1; end;
  if round_cycles < 255 then
    round_cycles := round_cycles + 1;
  end;
  if refresh_due then
    refresh_wait := refresh_wait + 1;
  end;

  -- the arbiter plans the next round as the last burst of this one starts
  if issued & queued = 0 then
    next_port := 0;
    boundary := BOUNDARY_READY;
  end;
end;

-- ARBITER

function permuted(order : order_t; i : 0..2) : 0..2;
begin
  switch order
  case 0: return i;
  case 1: return i = 0 ? 0 : 3 - i;
  case 2: return i = 0 ? 1 : (i = 1 ? 0 : 2);
  case 3: return i = 0 ? 1 : (i = 1 ? 2 : 0);
  case 4: return i = 0 ? 2 : (i = 1 ? 0 : 1);
  else return 2 - i;
  end;
end;

function bank_read(b : bank_t) : boolean;
begin
  return exists j : output_t do read_ready[j] & output_source[j] = b endexists;
end;

function last_write_of(write_order : order_t) : 0..3;
var
  last_write : 0..3;
begin
  last_write := 3;
  for i : 0..2 do
    if write_ready[permuted(write_order, i)] then
      last_write := permuted(write_order, i);
    end;
  end;
  return last_write;
end;

-- The first burst avoids the previous round's last bank and the last write
-- avoids the first read's bank.
function order_fits(write_order : order_t; read_order : order_t) : boolean;
var
  first_write : 0..3;
  last_write : 0..3;
  first_read : 0..3;
begin
  first_write := 3;
  first_read := 3;
  for i : 0..2 do
    if write_ready[permuted(write_order, i)] & first_write = 3 then
      first_write := permuted(write_order, i);
    end;
    if bank_read(permuted(read_order, i)) & first_read = 3 then
      first_read := permuted(read_order, i);
    end;
  end;
  last_write := last_write_of(write_order);
  if first_write = 3 then
    return first_read = 3 | !last_read_valid | first_read != last_read_bank;
  end;
  if last_read_valid & first_write = last_read_bank then
    return false;
  end;
  return first_read = 3 | last_write != first_read;
end;

-- A round without reads ends in a bank that no output's fetch reads.
function unread_last(write_order : order_t) : boolean;
var
  last_write : 0..3;
begin
  if UNREAD_BANK_LAST = 0 | exists b : bank_t do bank_read(b) endexists then
    return true;
  end;
  last_write := last_write_of(write_order);
  return last_write = 3 | !exists j : output_t do output_source[j] = last_write endexists;
end;

-- The ordering rules have priority over the unread-bank rule, and the model
-- takes every order when none meets them.
function order_level() : 0..2;
begin
  if exists w : order_t do exists r : order_t do order_fits(w, r) & unread_last(w) endexists endexists then
    return 2;
  end;
  if exists w : order_t do exists r : order_t do order_fits(w, r) endexists endexists then
    return 1;
  end;
  return 0;
end;

function order_allowed(write_order : order_t; read_order : order_t) : boolean;
begin
  switch level
  case 2: return order_fits(write_order, read_order) & unread_last(write_order);
  case 1: return order_fits(write_order, read_order);
  else return true;
  end;
end;

ruleset ready : boolean do
  rule "round boundary: write ready"
    boundary = BOUNDARY_READY
  ==>
  begin
    write_ready[next_port] := ready;
    if next_port < 2 then
      next_port := next_port + 1;
    else
      undefine next_port;
      next_output := 0;
      boundary := BOUNDARY_OUTPUT;
    end;
  end;
end;

function three_rows() : boolean;
begin
  return forall j : output_t do read_ready[j] & output_source[j] = output_source[0] endforall &
         output_row[0] != output_row[1] & output_row[1] != output_row[2] & output_row[0] != output_row[2];
end;

-- Each output's read as a code (row, or none). Outputs on one source are
-- interchangeable, so their codes are taken in rising order. A write never
-- uses a read's row.
ruleset code : read_code_t do
  rule "round boundary: output read"
    boundary = BOUNDARY_OUTPUT &
    (next_output = 0 | output_source[next_output] != output_source[next_output - 1] | code >= last_code)
  ==>
  begin
    read_ready[next_output] := code < 3;
    if code < 3 then
      output_row[next_output] := code;
    else
      undefine output_row[next_output];
    end;
    last_code := code;
    if next_output < OUTPUTS - 1 then
      next_output := next_output + 1;
    else
      undefine next_output;
      undefine last_code;
      if !exists j : output_t do read_ready[j] endexists & !exists b : bank_t do write_ready[b] endexists then
        -- nothing ready: the arbiter looks again
        undefine write_ready;
        undefine read_ready;
        next_port := 0;
        boundary := BOUNDARY_READY;
      elsif HOLD_BACK = 1 & three_rows() then
        boundary := BOUNDARY_HOLD;
      else
        level := order_level();
        boundary := BOUNDARY_WRITE_ORDER;
      end;
    end;
  end;
end;

-- Which of three reads in three rows waits depends on buffer levels that the
-- model does not keep, so any of them may.
ruleset held : output_t do
  rule "round boundary: read held back"
    boundary = BOUNDARY_HOLD
  ==>
  begin
    read_ready[held] := false;
    undefine output_row[held];
    level := order_level();
    boundary := BOUNDARY_WRITE_ORDER;
  end;
end;

procedure append(bank : bank_t; row : row_t; write : boolean; first : boolean);
begin
  queue[queued].refresh := false;
  queue[queued].bank := bank;
  queue[queued].row := row;
  queue[queued].write := write;
  queue[queued].first := first;
  queued := queued + 1;
end;

-- Orders that give the same sequence of bursts are taken once.
function write_sequence(order : order_t) : 0..63;
var
  key : 0..63;
begin
  key := 0;
  for i : 0..2 do
    if write_ready[permuted(order, i)] then
      key := key * 4 + permuted(order, i) + 1;
    end;
  end;
  return key;
end;

function read_sequence(order : order_t) : 0..63;
var
  key : 0..63;
begin
  key := 0;
  for i : 0..2 do
    if bank_read(permuted(order, i)) then
      key := key * 4 + permuted(order, i) + 1;
    end;
  end;
  return key;
end;

-- Writes, then reads grouped by source. Within a source the reads of the row
-- that its last read used go first.
ruleset order : order_t do
  rule "round boundary: write order"
    boundary = BOUNDARY_WRITE_ORDER &
    exists r : order_t do order_allowed(order, r) endexists &
    !exists other : order_t do other < order & write_sequence(other) = write_sequence(order) endexists
  ==>
  begin
    write_order := order;
    boundary := BOUNDARY_READ_ORDER;
  end;

  rule "round boundary: read order"
    boundary = BOUNDARY_READ_ORDER & order_allowed(write_order, order) &
    !exists other : order_t do other < order & read_sequence(other) = read_sequence(order) endexists
  ==>
  var
    first : boolean;
    bank : bank_t;
    first_row : row_t;
  begin
    if refresh_due then
      queue[queued].refresh := true;
      undefine queue[queued].bank;
      undefine queue[queued].row;
      undefine queue[queued].write;
      undefine queue[queued].first;
      queued := queued + 1;
      round_refresh := true;
    end;
    first := true;
    for i : 0..2 do
      bank := permuted(write_order, i);
      if write_ready[bank] then
        append(bank, 3, true, first);
        first := false;
      end;
    end;
    for i : 0..2 do
      bank := permuted(order, i);
      if bank_read(bank) then
        if isundefined(read_row[bank]) then
          first_row := 2;
          for j : output_t do
            if read_ready[j] & output_source[j] = bank & output_row[j] < first_row then
              first_row := output_row[j];
            end;
          end;
        else
          first_row := read_row[bank];
        end;
        for pass : 0..1 do
          for j : output_t do
            if read_ready[j] & output_source[j] = bank & (output_row[j] = first_row) = (pass = 0) then
              append(bank, output_row[j], false, first);
              first := false;
              last_read_bank := bank;
              last_read_valid := true;
              read_row[bank] := output_row[j];
            end;
          end;
        end;
      end;
    end;
    undefine write_ready;
    undefine read_ready;
    undefine output_row;
    undefine level;
    undefine write_order;
    boundary := BOUNDARY_REFRESH;
  end;
end;

-- A refresh that falls due just after a round is planned waits longest, so
-- the timer expires there. Its frequency does not change any round's length.
ruleset falls_due : boolean do
  rule "round boundary: refresh timer"
    boundary = BOUNDARY_REFRESH & (!falls_due | !refresh_due)
  ==>
  begin
    if falls_due then
      refresh_due := true;
      refresh_wait := 0;
    end;
    boundary := BOUNDARY_NONE;
  end;
end;

-- RESET STATE

-- Output sources change only by a switch, far more rarely than rounds, so
-- each run keeps one assignment. Banks are interchangeable, which leaves
-- three: one source on every output, two outputs on one source, and three
-- sources.
function assigned_source(assignment : 0..2; j : output_t) : bank_t;
begin
  switch assignment
  case 0: return 0;
  case 1: return j < 2 ? 0 : 1;
  else return j;
  end;
end;

ruleset assignment : 0..0 do
startstate "controller ready"
begin
  for b : bank_t do
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].since_activate := T_RC;
    banks[b].since_precharge := T_RP;
    undefine banks[b].since_column;
    undefine banks[b].column_after_activate;
    undefine banks[b].last_write;
  end;
  undefine queue;
  queued := 0;
  since_column := READ_TO_WRITE;
  last_column_write := false;
  since_refresh := T_RFC;
  boundary := BOUNDARY_READY;
  next_port := 0;
  undefine next_output;
  undefine last_code;
  undefine write_order;
  undefine level;
  undefine write_ready;
  undefine read_ready;
  for j : output_t do
    output_source[j] := assigned_source(assignment, j);
  end;
  undefine output_row;
  undefine last_read_bank;
  last_read_valid := false;
  undefine read_row;
  round_cycles := 0;
  round_bursts := 0;
  round_refresh := false;
  round_writes := 0;
  undefine writes_round_cycles;
  undefine writes_round_bursts;
  refresh_due := false;
  undefine refresh_wait;
end;
end;
