-- kemnay-sbd sequencer, one rule per clock cycle

const
  ENTRIES: 4;
  UNIT_FRAGMENTS: 4;

  -- The values below are the chosen design. The other value of each switch
  -- is a rejected rule that fails (see README.rst).
  FREE_TAG_FROM_REGISTERS: false;
  RELEASE_ON_NEW_CLOSE: false;

type
  unit_t: 0..3;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  fragments_t: 0..UNIT_FRAGMENTS;
  update_t: enum { IDLE, FRAGMENT, FRAGMENT_CLOSE, CLOSE };

var
  -- sequencer registers
  valid: array [entry_t] of boolean;
  owner: array [entry_t] of unit_t;
  count: array [unit_t] of count_t;
  closed: array [unit_t] of boolean;
  head: unit_t;
  free_valid: boolean;
  free_tag: entry_t;

  -- cutter: the unit it cuts and the fragments it has sent for it
  cut_unit: unit_t;
  cut_fragments: fragments_t;

  -- MC fetch and pred_write: tags in acceptance order
  flight: array [0..ENTRIES-1] of entry_t;
  flight_unit: array [0..ENTRIES-1] of unit_t;
  flight_count: 0..ENTRIES;

  -- checking state
  close_sent: array [unit_t] of boolean;

function next_unit(u: unit_t): unit_t;
begin
  return (u + 1) % 4;
end;

function admitted(u: unit_t): boolean;
begin
  return (u + 4 - head) % 4 <= 1;
end;

function outstanding(u: unit_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: 0..ENTRIES-1 do
    if k < flight_count then
      if flight_unit[k] = u then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- one clock cycle

-- Inputs: the cutter's update, a retire from pred_write, and hold, which is
-- high while the drain or the packer has not finished unit head-2.

ruleset update: update_t; retire: boolean; hold: boolean do
  rule "cycle"
    (update != IDLE -> admitted(cut_unit)) &
    ((update = FRAGMENT | update = FRAGMENT_CLOSE) -> (free_valid & cut_fragments < UNIT_FRAGMENTS)) &
    (retire -> flight_count > 0)
  ==>
  var
    next_valid: array [entry_t] of boolean;
    next_count: array [unit_t] of 0..ENTRIES+1;
    next_closed: array [unit_t] of boolean;
    release: boolean;
    tag: entry_t;
    u: unit_t;
    found: boolean;
  begin
    -- release decision on the registered state
    if RELEASE_ON_NEW_CLOSE then
      release := (closed[head] | ((update = CLOSE | update = FRAGMENT_CLOSE) & cut_unit = head))
                 & count[head] = 0 & !hold;
    else
      release := closed[head] & count[head] = 0 & !hold;
    endif;

    for e: entry_t do
      next_valid[e] := valid[e];
    endfor;
    for k: unit_t do
      next_count[k] := count[k];
      next_closed[k] := closed[k];
    endfor;

    -- retire: last beat of the oldest fragment written
    if retire then
      tag := flight[0];
      if !valid[tag] then
        error "retire of an entry that is not outstanding";
      endif;
      u := owner[tag];
      if next_count[u] = 0 then
        error "fragment count underflow";
      endif;
      next_count[u] := next_count[u] - 1;
      next_valid[tag] := false;

      for k: 0..ENTRIES-2 do
        if k + 1 < flight_count then
          flight[k] := flight[k + 1];
          flight_unit[k] := flight_unit[k + 1];
        else
          undefine flight[k];
          undefine flight_unit[k];
        endif;
      endfor;
      undefine flight[ENTRIES - 1];
      undefine flight_unit[ENTRIES - 1];
      flight_count := flight_count - 1;
    endif;

    -- update from the cutter
    if update = FRAGMENT | update = FRAGMENT_CLOSE then
      tag := free_tag;
      if next_valid[tag] | valid[tag] then
        error "entry allocated while it is outstanding";
      endif;
      if closed[cut_unit] then
        error "fragment counted for a closed unit";
      endif;
      next_valid[tag] := true;
      owner[tag] := cut_unit;
      next_count[cut_unit] := next_count[cut_unit] + 1;
      if next_count[cut_unit] > ENTRIES then
        error "fragment count overflow";
      endif;
      flight[flight_count] := tag;
      flight_unit[flight_count] := cut_unit;
      flight_count := flight_count + 1;
      cut_fragments := cut_fragments + 1;
    endif;

    if update = FRAGMENT_CLOSE | update = CLOSE then
      next_closed[cut_unit] := true;
      close_sent[cut_unit] := true;
      cut_unit := next_unit(cut_unit);
      cut_fragments := 0;
    endif;

    -- release clears the head unit
    if release then
      if !close_sent[head] then
        error "unit released before its close";
      endif;
      if outstanding(head) != 0 then
        error "unit released with an outstanding fragment";
      endif;
      if next_count[head] != 0 then
        error "released unit still counted";
      endif;
      next_closed[head] := false;
      close_sent[head] := false;
      head := next_unit(head);
    endif;

    -- The free tag register loads from the next-state valid bits, so the
    -- entry allocated in this cycle is not offered again, and an entry
    -- retired in this cycle can be allocated in the next.
    found := false;
    for e: entry_t do
      if !found then
        if FREE_TAG_FROM_REGISTERS then
          if !valid[e] then
            found := true;
            free_tag := e;
          endif;
        elsif !next_valid[e] then
          found := true;
          free_tag := e;
        endif;
      endif;
    endfor;
    free_valid := found;
    if !found then
      undefine free_tag;
    endif;

    -- registers
    for e: entry_t do
      valid[e] := next_valid[e];
      if !valid[e] then
        undefine owner[e];
      endif;
    endfor;
    for k: unit_t do
      count[k] := next_count[k];
      closed[k] := next_closed[k];
    endfor;
  endrule;
endruleset;

startstate "reset"
begin
  for e: entry_t do
    valid[e] := false;
  endfor;
  for k: unit_t do
    count[k] := 0;
    closed[k] := false;
    close_sent[k] := false;
  endfor;
  head := 0;
  free_valid := true;
  free_tag := 0;
  cut_unit := 0;
  cut_fragments := 0;
  flight_count := 0;
end;

invariant "count matches outstanding fragments"
  forall k: unit_t do
    count[k] = outstanding(k)
  endforall;

invariant "only admitted units have fragments"
  forall k: unit_t do
    count[k] > 0 -> admitted(k)
  endforall;

liveness "every unit is released"
  flight_count = 0 & cut_unit = head & cut_fragments = 0;
