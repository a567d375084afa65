-- CONSTANTS

const
  DESIGN : 0;
  FORWARD_ROW_ONLY : 1;      -- forwarding ignores the parity
  SHARED_TOUCHED : 2;        -- one set of touched flags for both parities
  READ_TO_WINDOW : 3;        -- stage 0 reads every rank of the window
  EARLY_COUNT_COPY : 4;      -- counts copied at window clock WINDOW + 1
  SINGLE_VERDICT : 5;        -- one set of link verdicts for both parities
  VERDICT_TOO_EARLY : 6;     -- verdict may land one clock before the legal range
  VERDICT_TOO_LATE : 7;      -- verdict may land one clock after the legal range
  VARIANT : DESIGN;

  WINDOW : 3;                -- clocks per event window (36 in the design), at least 3
  DEPTH : 2;                 -- cells kept per list (4 in the design)
  ROWS : 2;
  ENERGIES : 3;
  LINKS : 2;                 -- only link 1 can fail its CRC

  -- The verdicts of event N+1 may be latched in any clock from VERDICT_FIRST
  -- to VERDICT_LAST, counted from clock 0 of window N, and are seen from the
  -- clock after. N-1 shares the register set and is judged for the last time
  -- in clock 1, and N+1 is judged for the first time in clock WINDOW + 2.
  VERDICT_FIRST : (VARIANT = VERDICT_TOO_EARLY) ? 0 : 1;
  VERDICT_LAST : (VARIANT = VERDICT_TOO_LATE) ? WINDOW + 2 : WINDOW + 1;

  COPY_CLOCK : (VARIANT = EARLY_COUNT_COPY) ? WINDOW + 1 : WINDOW + 2;  -- bin count copy
  HOLD_CLOCK : 2 * WINDOW - 1;  -- last clock before the parity's flags clear

  -- The design never reads an idle rank, list or verdict, so each is undefined
  -- after its last use. That keeps the state count down and turns any read of
  -- one into an error. The faults that do read them keep the stale values.
  KEEP_STALE_RANKS : VARIANT = READ_TO_WINDOW;
  KEEP_IDLE_LISTS : VARIANT = SHARED_TOUCHED;
  KEEP_STALE_VERDICTS : VARIANT = SINGLE_VERDICT | VARIANT = VERDICT_TOO_EARLY
                        | VARIANT = VERDICT_TOO_LATE;

-- TYPES

type
  Clock : 0..WINDOW - 1;
  Offset : 0..2 * WINDOW;
  Rank : 0..WINDOW - 1;
  Accepted : 0..WINDOW;
  Parity : 0..1;
  Slot : scalarset(3);       -- block-RAM slot, event number mod 3
  Row : scalarset(ROWS);
  Energy : 1..ENERGIES;
  Link : 0..LINKS - 1;
  Fill : 0..DEPTH;
  Position : 0..DEPTH - 1;

  Cell : record
    row : Row;
    energy : Energy;
    link : Link;
  end;

  Entry : record
    energy : Energy;
    rank : Rank;             -- stands in for the cell address
  end;

  List : record
    count : Fill;
    entry : array [Position] of Entry;
  end;

  Stage : record
    valid : boolean;
    parity : Parity;
    slot : Slot;
    rank : Rank;
    cell : Cell;
    list : List;             -- stage 2 only
  end;

-- STATE

var
  window_parity : Parity;
  window_slot : Slot;
  previous_slot : Slot;
  clock : Clock;

  lane : array [Parity] of array [Rank] of Cell;
  accepted : array [Parity] of Accepted;
  link_good : array [Parity] of array [Link] of boolean;

  stage1 : Stage;
  stage2 : Stage;
  touched : array [Parity] of array [Row] of boolean;
  working : array [Parity] of array [Row] of List;
  block_ram : array [Slot] of array [Row] of List;

  -- GHOST

  expected : array [Parity] of array [Row] of List;
  link_bad : array [Parity] of boolean;    -- link 1 of the event of that parity
  latched : array [Parity] of boolean;

-- INDEXING

function other(parity : Parity) : Parity;
begin
  return 1 - parity;
end;

function touched_set(parity : Parity) : Parity;
begin
  if VARIANT = SHARED_TOUCHED then
    return 0;
  endif;
  return parity;
end;

function verdict_set(parity : Parity) : Parity;
begin
  if VARIANT = SINGLE_VERDICT then
    return 0;
  endif;
  return parity;
end;

-- LISTS

function empty_list() : List;
var list : List;
begin
  undefine list;
  list.count := 0;
  return list;
end;

-- Compare and shift per position, as the bank does it. Position 0 has no
-- neighbour, and every other position picks its own entry, the new one or its
-- neighbour's by the same rule from its own compare and the one before. A list
-- of two therefore has every kind of position that a list of four has.
function shift_insert(old : List; new : Entry) : List;
var
  result : List;
  keep : array [Position] of boolean;
begin
  undefine result;

  for i : Position do
    keep[i] := i < old.count & old.entry[i].energy >= new.energy;
  endfor;

  for i : Position do
    if keep[i] then
      result.entry[i] := old.entry[i];
    elsif i = 0 then
      result.entry[i] := new;
    elsif keep[i - 1] then
      result.entry[i] := new;
    elsif i <= old.count then
      result.entry[i] := old.entry[i - 1];
    endif;
  endfor;

  if old.count < DEPTH then
    result.count := old.count + 1;
  else
    result.count := DEPTH;
  endif;
  return result;
end;

-- Reference insertion: place the cell behind the last entry that is not
-- lower, then move the rest down.
function reference_insert(old : List; new : Entry) : List;
var
  result : List;
  place : Fill;
begin
  place := 0;
  for i : Position do
    if i < old.count then
      if old.entry[i].energy >= new.energy then
        place := i + 1;
      endif;
    endif;
  endfor;

  if place = DEPTH then
    return old;
  endif;

  undefine result;
  for i : Position do
    if i < place then
      result.entry[i] := old.entry[i];
    elsif i = place then
      result.entry[i] := new;
    elsif i <= old.count then
      result.entry[i] := old.entry[i - 1];
    endif;
  endfor;

  if old.count < DEPTH then
    result.count := old.count + 1;
  else
    result.count := DEPTH;
  endif;
  return result;
end;

function same_list(actual : List; expected : List) : boolean;
begin
  if isundefined(actual.count) then
    return false;
  endif;
  if actual.count != expected.count then
    return false;
  endif;
  for i : Position do
    if i < expected.count then
      if isundefined(actual.entry[i].energy) | isundefined(actual.entry[i].rank) then
        return false;
      endif;
      if actual.entry[i] != expected.entry[i] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- CHECKS

procedure check_counts(parity : Parity);
var copied : Fill;
begin
  for row : Row do
    copied := 0;
    if touched[touched_set(parity)][row] then
      copied := working[parity][row].count;
    endif;
    assert copied = expected[parity][row].count "bin count differs from the reference";
  endfor;
end;

procedure check_block_ram(parity : Parity; slot : Slot);
begin
  for row : Row do
    if expected[parity][row].count > 0 then
      assert same_list(block_ram[slot][row], expected[parity][row])
        "block-RAM list differs from the reference";
    endif;
  endfor;
end;

procedure retire(parity : Parity; slot : Slot);
begin
  undefine expected[parity];
  undefine block_ram[slot];
  if !KEEP_IDLE_LISTS then
    undefine working[parity];
    undefine touched[touched_set(parity)];
  endif;
end;

-- VERDICT TIMING

function latch_allowed(latch : boolean; offset : Offset; done : boolean) : boolean;
begin
  if done then
    return !latch;
  endif;
  if latch then
    return VERDICT_FIRST <= offset & offset <= VERDICT_LAST;
  endif;
  return offset < VERDICT_LAST;
end;

-- The next event's verdicts are drawn at clock 0 of this window.
function choices_allowed(bad : boolean; latch_next : boolean; latch_current : boolean) : boolean;
var next_done : boolean;
begin
  if clock != 0 & bad then
    return false;
  endif;

  if clock = 0 then
    next_done := false;
  else
    next_done := latched[other(window_parity)];
  endif;

  return latch_allowed(latch_next, clock, next_done)
       & latch_allowed(latch_current, clock + WINDOW, latched[window_parity]);
end;

procedure latch_verdict(parity : Parity);
begin
  link_good[verdict_set(parity)][0] := true;
  link_good[verdict_set(parity)][1] := !link_bad[parity];
  latched[parity] := true;
end;

-- ONE BANK CLOCK

procedure tick(write : boolean; cell : Cell; bad : boolean;
               latch_next : boolean; latch_current : boolean);
var
  parity : Parity;
  stage1_next : Stage;
  stage2_next : Stage;
  writing : boolean;
  result : List;
  read : List;
  new_entry : Entry;
  next_slot : Slot;
begin
  parity := window_parity;

  -- previous event, from the state at the start of the clock
  if clock + WINDOW = COPY_CLOCK then
    check_counts(other(parity));
  endif;

  if clock + WINDOW = HOLD_CLOCK then
    check_counts(other(parity));
    check_block_ram(other(parity), previous_slot);
    retire(other(parity), previous_slot);
  endif;

  -- stage 2
  writing := false;
  undefine result;
  if stage2.valid then
    if link_good[verdict_set(stage2.parity)][stage2.cell.link] then
      new_entry.energy := stage2.cell.energy;
      new_entry.rank := stage2.rank;
      result := shift_insert(stage2.list, new_entry);
      writing := true;
      cover "insert into a full list" stage2.list.count = DEPTH;
      cover "insert behind an equal energy" stage2.list.count > 0
        & stage2.list.entry[0].energy = new_entry.energy;
      cover "insert in clock 1 of the next window" clock = 1 & stage2.parity != parity;
    else
      cover "cell skipped" true;
    endif;
  endif;

  -- stage 1
  undefine stage2_next;
  stage2_next.valid := false;
  if stage1.valid then
    cover "same row of the other parity written" writing
      & stage2.cell.row = stage1.cell.row & stage2.parity != stage1.parity;
    if writing
       & stage2.cell.row = stage1.cell.row
       & (VARIANT = FORWARD_ROW_ONLY | stage2.parity = stage1.parity) then
      read := result;
      cover "forward" true;
    elsif touched[touched_set(stage1.parity)][stage1.cell.row] then
      read := working[stage1.parity][stage1.cell.row];
    else
      read := empty_list();
    endif;
    stage2_next := stage1;
    stage2_next.list := read;
  endif;

  -- The merge writes rank k in the clock that reads it rather than in the
  -- window before. Nothing else reads or writes that half in between, and this
  -- keeps the cells of two events out of the state at the same time.
  if clock = 0 then
    accepted[parity] := 0;
    undefine accepted[other(parity)];
    for row : Row do
      expected[parity][row] := empty_list();
    endfor;
  endif;
  if write then
    lane[parity][clock] := cell;
    accepted[parity] := clock + 1;
    if !(cell.link = 1 & link_bad[parity]) then
      new_entry.energy := cell.energy;
      new_entry.rank := clock;
      expected[parity][cell.row] := reference_insert(expected[parity][cell.row], new_entry);
    endif;
  endif;

  -- stage 0
  undefine stage1_next;
  stage1_next.valid := false;
  if VARIANT = READ_TO_WINDOW then
    -- Power-up lane contents count as bubbles, so the trace shows a real
    -- event's leftover cell.
    stage1_next.valid := !isundefined(lane[parity][clock].row);
  else
    stage1_next.valid := clock < accepted[parity];
  endif;
  if stage1_next.valid then
    stage1_next.parity := parity;
    stage1_next.slot := window_slot;
    stage1_next.rank := clock;
    stage1_next.cell := lane[parity][clock];
    if !KEEP_STALE_RANKS then
      undefine lane[parity][clock];
    endif;
  endif;

  -- verdicts, the older event first
  if clock = 1 & !KEEP_STALE_VERDICTS then
    undefine link_good[other(parity)];
  endif;
  if clock = 0 then
    link_bad[other(parity)] := bad;
    latched[other(parity)] := false;
  endif;
  if latch_current then
    latch_verdict(parity);
    cover "verdict at the last allowed clock" clock + WINDOW = VERDICT_LAST;
  endif;
  if latch_next then
    latch_verdict(other(parity));
    cover "verdict at the first allowed clock" clock = VERDICT_FIRST;
  endif;

  -- stage 2 write
  if writing then
    working[stage2.parity][stage2.cell.row] := result;
    touched[touched_set(stage2.parity)][stage2.cell.row] := true;
    block_ram[stage2.slot][stage2.cell.row] := result;
  endif;

  -- Clear after the stage 2 set, so a clear wins when both hit one flag.
  if clock = 0 then
    for row : Row do
      touched[touched_set(parity)][row] := false;
    endfor;
  endif;

  stage1 := stage1_next;
  stage2 := stage2_next;

  -- next window
  if clock = WINDOW - 1 then
    clock := 0;
    window_parity := other(parity);
    for slot : Slot do
      if slot != window_slot & slot != previous_slot then
        next_slot := slot;
      endif;
    endfor;
    previous_slot := window_slot;
    window_slot := next_slot;
  else
    clock := clock + 1;
  endif;
end;

-- RULES

ruleset bad : boolean; latch_next : boolean; latch_current : boolean do

  rule "no rank"
    choices_allowed(bad, latch_next, latch_current)
  ==>
  var cell : Cell;
  begin
    undefine cell;
    tick(false, cell, bad, latch_next, latch_current);
  end;

  ruleset row : Row; energy : Energy; link : Link do
    rule "rank arrives"
      choices_allowed(bad, latch_next, latch_current)
      & (clock = 0 | accepted[window_parity] = clock)
    ==>
    var cell : Cell;
    begin
      cell.row := row;
      cell.energy := energy;
      cell.link := link;
      tick(true, cell, bad, latch_next, latch_current);
    end;
  endruleset;

endruleset;

-- START

-- Event 0 starts with its verdicts latched and all links good. The event
-- before it is empty.
startstate
var first : boolean;
begin
  window_parity := 0;
  clock := 0;
  first := true;
  for slot : Slot do
    if first then
      window_slot := slot;
      first := false;
    else
      previous_slot := slot;
    endif;
  endfor;

  undefine lane;
  undefine accepted;
  for parity : Parity do
    for link : Link do
      link_good[parity][link] := true;
    endfor;
  endfor;

  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;

  for parity : Parity do
    for row : Row do
      touched[parity][row] := false;
      working[parity][row] := empty_list();
      expected[parity][row] := empty_list();
    endfor;
  endfor;
  for slot : Slot do
    for row : Row do
      block_ram[slot][row] := empty_list();
    endfor;
  endfor;

  link_bad[0] := false;
  latched[0] := true;
  undefine link_bad[1];
  undefine latched[1];
end;
