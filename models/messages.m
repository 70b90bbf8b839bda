-- kemnay-sbd unit protocol, message level

const
  ENTRIES: 2;
  PARK_DEPTH: 2;
  -- The second superblock is either VERT or a frame corner with only its
  -- first unit in the frame, where SPLIT is forced.
  SUPERBLOCKS: 2;

  -- The values below are the chosen design. The other value of each switch
  -- is a rejected rule that fails (see README.rst).
  PARK_FIFO: false;
  PARK_BY_ADMISSION_ONLY: false;
  CLOSE_AT_WALKER: false;
  COPIES_BEFORE_CUTTER: false;
  RELEASE_HOLD: true;

type
  unit_t: 0..3;
  slot_t: 0..1;
  region_t: 0..1;
  beats_t: 1..2;
  index_t: 0..1;
  records_t: 1..2;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  part_count_t: 0..4;
  park_count_t: 0..PARK_DEPTH;
  flight_count_t: 0..ENTRIES;
  backlog_t: 0..4;

  partition_t: enum { NONE, HORZ, VERT, SPLIT, HORZ_A, HORZ_B, VERT_A, VERT_B };
  life_t: enum { FREE, FILLING, OUTPUT };

  part_t: record
    unit: unit_t;
    inter: boolean;
    close: boolean;
    first: region_t;
    beats: beats_t;
    index: index_t;
  end;

  entry_state_t: record
    valid: boolean;
    unit: unit_t;
    first: region_t;
    beats: beats_t;
  end;

  -- store contents carry the writing unit so that stale reads show up
  cell_t: record
    valid: boolean;
    unit: unit_t;
    read: boolean;
  end;

var
  -- walker
  sb_open: boolean;
  sb_done: 0..SUPERBLOCKS;
  sb_partition: partition_t;
  sb_block: 0..3;
  split_unit: unit_t;
  split_block: 0..1;
  split_blocks: 1..2;
  rec_parts: array [0..3] of part_t;
  rec_count: part_count_t;
  rec_next: part_count_t;
  rec_copies: part_count_t;
  rec_index: array [unit_t] of index_t;
  park: array [0..PARK_DEPTH-1] of part_t;
  park_count: park_count_t;
  current: unit_t;

  -- walker to cutter
  cut_valid: boolean;
  cut_part: part_t;

  -- sequencer
  head: unit_t;
  count: array [unit_t] of count_t;
  closed: array [unit_t] of boolean;
  records: array [unit_t] of records_t;
  entries: array [entry_t] of entry_state_t;

  -- fragment queue and MC fetch, one FIFO in the model
  flight: array [0..ENTRIES-1] of entry_t;
  flight_count: flight_count_t;
  flight_beat: 0..1;

  -- stores
  samples: array [slot_t] of array [region_t] of cell_t;
  record_store: array [slot_t] of array [index_t] of cell_t;

  -- drain and packer
  drain_unit: unit_t;
  drain_region: region_t;
  drain_backlog: backlog_t;
  pack_unit: unit_t;
  pack_index: index_t;
  pack_backlog: backlog_t;
  released_records: array [unit_t] of records_t;

  -- checking state
  life: array [unit_t] of life_t;
  outputs_left: array [unit_t] of 0..2;
  expect_inter: array [unit_t] of array [region_t] of boolean;
  pending: array [unit_t] of 0..2;
  complete: array [unit_t] of boolean;

-- unit arithmetic

function next_unit(u: unit_t): unit_t;
begin
  return (u + 1) % 4;
end;

function distance(older: unit_t; newer: unit_t): unit_t;
begin
  return (newer + 4 - older) % 4;
end;

function admitted(u: unit_t): boolean;
begin
  return distance(head, u) <= 1;
end;

function record_write_ok(u: unit_t; i: index_t): boolean;
var d: unit_t;
begin
  d := distance((u + 2) % 4, pack_unit);
  return d = 1 | d = 2 | (d = 0 & pack_index > i);
end;

function sample_write_ok(u: unit_t; r: region_t): boolean;
var d: unit_t;
begin
  d := distance((u + 2) % 4, drain_unit);
  return d = 1 | d = 2 | (d = 0 & drain_region > r);
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !entries[e].valid endexists;
end;

-- 128x128 partitions at unit level

function block_count(p: partition_t): 1..3;
begin
  switch p
    case NONE: return 1;
    case HORZ, VERT: return 2;
    else return 3;
  endswitch;
end;

-- bit k set: the block covers unit k of the superblock
function block_units(p: partition_t; b: 0..3): 0..15;
begin
  switch p
    case NONE: return 15;
    case HORZ: if b = 0 then return 3; else return 12; endif;
    case VERT: if b = 0 then return 5; else return 10; endif;
    case HORZ_A: if b = 0 then return 1; elsif b = 1 then return 2; else return 12; endif;
    case HORZ_B: if b = 0 then return 3; elsif b = 1 then return 4; else return 8; endif;
    case VERT_A: if b = 0 then return 1; elsif b = 1 then return 4; else return 10; endif;
    case VERT_B: if b = 0 then return 5; elsif b = 1 then return 2; else return 8; endif;
  else
    error "no unit mask for SPLIT";
  endswitch;
end;

-- walker

procedure add_part(u: unit_t; inter: boolean; close: boolean; first: region_t; beats: beats_t);
begin
  rec_parts[rec_count].unit := u;
  rec_parts[rec_count].inter := inter;
  rec_parts[rec_count].close := close;
  rec_parts[rec_count].first := first;
  rec_parts[rec_count].beats := beats;
  rec_count := rec_count + 1;
end;

procedure clear_record();
begin
  for k: 0..3 do
    undefine rec_parts[k];
  endfor;
  rec_count := 0;
  rec_next := 0;
  rec_copies := 0;
end;

procedure write_copy(var p: part_t);
var
  s: slot_t;
  i: index_t;
begin
  s := p.unit % 2;
  i := rec_index[p.unit];
  p.index := i;

  if life[p.unit] = OUTPUT then
    error "unit number reused while its earlier unit is still being output";
  endif;
  life[p.unit] := FILLING;

  if record_store[s][i].valid & !record_store[s][i].read & record_store[s][i].unit != p.unit then
    error "record overwritten before the packer read it";
  endif;
  record_store[s][i].valid := true;
  record_store[s][i].unit := p.unit;
  record_store[s][i].read := false;

  if p.close then
    rec_index[p.unit] := 0;
  else
    rec_index[p.unit] := i + 1;
  endif;
end;

procedure pass_part(p: part_t);
begin
  if p.inter then
    pending[p.unit] := pending[p.unit] + 1;
    for r: region_t do
      if r >= p.first & r < p.first + p.beats then
        expect_inter[p.unit][r] := true;
      endif;
    endfor;
  endif;

  cut_part := p;
  if p.close then
    complete[p.unit] := true;
    current := next_unit(current);
    if CLOSE_AT_WALKER then
      closed[p.unit] := true;
      records[p.unit] := p.index + 1;
      cut_part.close := false;
    endif;
  endif;
  cut_valid := true;
end;

procedure emit(p: part_t);
var q: part_t;
begin
  q := p;
  write_copy(q);
  pass_part(q);
end;

function parked_of(u: unit_t): boolean;
begin
  return exists k: 0..PARK_DEPTH-1 do k < park_count & park[k].unit = u endexists;
end;

function goes_direct(p: part_t): boolean;
begin
  if PARK_BY_ADMISSION_ONLY then
    return admitted(p.unit) & !parked_of(p.unit);
  endif;
  return p.unit = current & admitted(p.unit) & !parked_of(p.unit);
end;

-- The oldest parked part of the current unit leaves first. A FIFO park
-- is not enough, because a part of the current unit can be parked behind a
-- later unit's part while the current unit waits for admission.
function parked_choice(): park_count_t;
begin
  for k: 0..PARK_DEPTH-1 do
    if k < park_count then
      if PARK_BY_ADMISSION_ONLY then
        if k = 0 & admitted(park[k].unit) then
          return k;
        endif;
      elsif PARK_FIFO then
        if k = 0 & park[k].unit = current & admitted(current) then
          return k;
        endif;
      elsif park[k].unit = current & admitted(current) then
        return k;
      endif;
    endif;
  endfor;
  return PARK_DEPTH;
end;

ruleset partition: partition_t; inter: boolean; blocks: 1..2 do
  rule "walker takes record"
    rec_count = 0 & (sb_open | sb_done < SUPERBLOCKS) &
    (sb_done > 0 & !sb_open -> (partition = SPLIT | partition = VERT))
  ==>
  var
    mask: 0..15;
  begin
    if !sb_open then
      sb_open := true;
      sb_partition := partition;
      sb_block := 0;
      split_unit := 0;
      split_block := 0;
      undefine split_blocks;
    endif;

    if sb_partition = SPLIT then
      if split_block = 0 then
        split_blocks := blocks;
      endif;
      if split_blocks = 1 then
        add_part(split_unit, inter, true, 0, 2);
      else
        add_part(split_unit, inter, split_block = 1, split_block, 1);
      endif;
      if split_block + 1 = split_blocks then
        split_block := 0;
        undefine split_blocks;
        if split_unit = 3 | sb_done > 0 then
          sb_open := false;
        else
          split_unit := split_unit + 1;
        endif;
      else
        split_block := split_block + 1;
      endif;
    else
      mask := block_units(sb_partition, sb_block);
      for k: unit_t do
        if (mask >> k) % 2 = 1 then
          add_part(k, inter, true, 0, 2);
        endif;
      endfor;
      if sb_block + 1 = block_count(sb_partition) then
        sb_open := false;
      else
        sb_block := sb_block + 1;
      endif;
    endif;

    if !sb_open then
      sb_done := sb_done + 1;
      undefine sb_partition;
      sb_block := 0;
      split_unit := 0;
    endif;
  endrule;
endruleset;

rule "walker places part"
  !COPIES_BEFORE_CUTTER & rec_next < rec_count &
  (goes_direct(rec_parts[rec_next])
   -> (!cut_valid & record_write_ok(rec_parts[rec_next].unit, rec_index[rec_parts[rec_next].unit])))
  & (!goes_direct(rec_parts[rec_next]) -> park_count < PARK_DEPTH)
==>
begin
  if goes_direct(rec_parts[rec_next]) then
    emit(rec_parts[rec_next]);
  else
    park[park_count] := rec_parts[rec_next];
    park_count := park_count + 1;
  endif;
  rec_next := rec_next + 1;
  if rec_next = rec_count then
    clear_record();
  endif;
end;

rule "walker takes parked part"
  !COPIES_BEFORE_CUTTER & parked_choice() < PARK_DEPTH & !cut_valid &
  record_write_ok(park[parked_choice()].unit, rec_index[park[parked_choice()].unit])
==>
var
  j: park_count_t;
begin
  j := parked_choice();
  emit(park[j]);
  for k: 0..PARK_DEPTH-2 do
    if k >= j then
      if k + 1 < park_count then
        park[k] := park[k + 1];
      else
        undefine park[k];
      endif;
    endif;
  endfor;
  undefine park[PARK_DEPTH - 1];
  park_count := park_count - 1;
end;

-- Rejected order: every record copy of a block is written before the
-- cutter gets the block, and nothing is parked.
rule "walker writes record copy"
  COPIES_BEFORE_CUTTER & rec_copies < rec_count &
  record_write_ok(rec_parts[rec_copies].unit, rec_index[rec_parts[rec_copies].unit])
==>
begin
  write_copy(rec_parts[rec_copies]);
  rec_copies := rec_copies + 1;
end;

rule "walker passes block part"
  COPIES_BEFORE_CUTTER & rec_count > 0 & rec_copies = rec_count & !cut_valid
==>
begin
  pass_part(rec_parts[rec_next]);
  rec_next := rec_next + 1;
  if rec_next = rec_count then
    clear_record();
  endif;
end;

-- cutter and sequencer update

procedure check_update(u: unit_t);
var v: unit_t;
begin
  if !admitted(u) then
    error "update for a unit that is not admitted";
  endif;
  if !CLOSE_AT_WALKER & closed[u] then
    error "update for a unit that is already closed";
  endif;
  v := head;
  while v != u do
    if !closed[v] then
      error "update ahead of an older unit's close (descriptors out of Z order)";
    endif;
    v := next_unit(v);
  endwhile;
end;

rule "cutter takes part"
  cut_valid & (cut_part.inter -> free_entry_exists())
==>
var
  u: unit_t;
  e: entry_t;
begin
  u := cut_part.unit;
  if cut_part.inter | cut_part.close then
    check_update(u);
  endif;

  if cut_part.inter then
    e := 0;
    while entries[e].valid do
      e := e + 1;
    endwhile;
    entries[e].valid := true;
    entries[e].unit := u;
    entries[e].first := cut_part.first;
    entries[e].beats := cut_part.beats;
    if count[u] = ENTRIES then
      error "fragment count overflow";
    endif;
    count[u] := count[u] + 1;
    flight[flight_count] := e;
    flight_count := flight_count + 1;
  endif;

  if cut_part.close then
    closed[u] := true;
    records[u] := cut_part.index + 1;
  endif;

  cut_valid := false;
  undefine cut_part;
end;

-- release

-- Release also waits until the drain and the packer have finished unit
-- u-2. Unit numbers are two bits wide and the hand-off tests compare them
-- modulo four, so a fifth live unit would alias the oldest one.
rule "sequencer releases unit"
  closed[head] & count[head] = 0 &
  (RELEASE_HOLD -> (drain_backlog <= 1 & pack_backlog <= 1))
==>
begin
  if !complete[head] | pending[head] != 0 then
    error "unit released before all its fragments were written";
  endif;
  if drain_backlog = 4 | pack_backlog = 4 then
    error "more released units than unit numbers";
  endif;

  life[head] := OUTPUT;
  outputs_left[head] := 2;
  complete[head] := false;
  released_records[head] := records[head];
  drain_backlog := drain_backlog + 1;
  pack_backlog := pack_backlog + 1;

  closed[head] := false;
  undefine records[head];
  head := next_unit(head);
end;

-- sample write and retire

function beat_may_write(): boolean;
begin
  if flight_count = 0 then
    return false;
  endif;
  if !entries[flight[0]].valid then
    return true;
  endif;
  return sample_write_ok(entries[flight[0]].unit, entries[flight[0]].first + flight_beat);
end;

-- MC fetch returns the oldest fragment's next beat, and it is written when
-- the region hand-off allows.
rule "MC returns beat"
  beat_may_write()
==>
var
  tag: entry_t;
  u: unit_t;
  r: region_t;
  s: slot_t;
  v: unit_t;
begin
  tag := flight[0];
  if !entries[tag].valid then
    error "beat for a tag with no outstanding fragment";
  endif;
  u := entries[tag].unit;
  r := entries[tag].first + flight_beat;
  s := u % 2;

  v := head;
  while v != u do
    if count[v] != 0 then
      error "beat written ahead of an older unit's fragment";
    endif;
    v := next_unit(v);
  endwhile;

  if samples[s][r].valid & !samples[s][r].read & samples[s][r].unit != u then
    error "store region overwritten while an older unit still needs it";
  endif;
  samples[s][r].valid := true;
  samples[s][r].unit := u;
  samples[s][r].read := false;

  if flight_beat + 1 = entries[tag].beats then
    if count[u] = 0 then
      error "fragment count underflow";
    endif;
    count[u] := count[u] - 1;
    pending[u] := pending[u] - 1;
    entries[tag].valid := false;
    undefine entries[tag].unit;
    undefine entries[tag].first;
    undefine entries[tag].beats;

    flight_beat := 0;
    for k: 0..ENTRIES-2 do
      if k + 1 < flight_count then
        flight[k] := flight[k + 1];
      else
        undefine flight[k];
      endif;
    endfor;
    undefine flight[ENTRIES - 1];
    flight_count := flight_count - 1;
  else
    flight_beat := flight_beat + 1;
  endif;
end;

-- drain and packer

procedure unit_output(u: unit_t);
begin
  outputs_left[u] := outputs_left[u] - 1;
  if outputs_left[u] = 0 then
    life[u] := FREE;
  endif;
end;

rule "drain reads region"
  drain_backlog > 0
==>
var
  s: slot_t;
  r: region_t;
begin
  s := drain_unit % 2;
  r := drain_region;
  if expect_inter[drain_unit][r] then
    if !samples[s][r].valid | samples[s][r].unit != drain_unit | samples[s][r].read then
      error "drain reads samples that its unit did not write";
    endif;
  endif;
  if samples[s][r].valid then
    samples[s][r].read := true;
  endif;

  if r = 1 then
    for k: region_t do
      expect_inter[drain_unit][k] := false;
    endfor;
    unit_output(drain_unit);
    drain_unit := next_unit(drain_unit);
    drain_region := 0;
    drain_backlog := drain_backlog - 1;
  else
    drain_region := 1;
  endif;
end;

rule "packer reads record"
  pack_backlog > 0
==>
var
  s: slot_t;
  i: index_t;
begin
  s := pack_unit % 2;
  i := pack_index;
  if !record_store[s][i].valid | record_store[s][i].unit != pack_unit | record_store[s][i].read then
    error "packer reads a record that its unit did not write";
  endif;
  record_store[s][i].read := true;

  if i + 1 = released_records[pack_unit] then
    unit_output(pack_unit);
    pack_unit := next_unit(pack_unit);
    pack_index := 0;
    pack_backlog := pack_backlog - 1;
  else
    pack_index := i + 1;
  endif;
end;

-- reset

startstate "reset"
begin
  sb_open := false;
  sb_block := 0;
  split_unit := 0;
  split_block := 0;
  clear_record();
  park_count := 0;
  current := 0;
  cut_valid := false;
  head := 0;
  sb_done := 0;
  flight_count := 0;
  flight_beat := 0;
  drain_unit := 0;
  drain_region := 0;
  drain_backlog := 0;
  pack_unit := 0;
  pack_index := 0;
  pack_backlog := 0;

  for u: unit_t do
    rec_index[u] := 0;
    count[u] := 0;
    closed[u] := false;
    life[u] := FREE;
    outputs_left[u] := 0;
    pending[u] := 0;
    complete[u] := false;
    for r: region_t do
      expect_inter[u][r] := false;
    endfor;
  endfor;

  for e: entry_t do
    entries[e].valid := false;
  endfor;

  for s: slot_t do
    for r: region_t do
      samples[s][r].valid := false;
      samples[s][r].read := false;
    endfor;
    for i: index_t do
      record_store[s][i].valid := false;
      record_store[s][i].read := false;
    endfor;
  endfor;
end;

-- properties

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function entries_of(u: unit_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].valid & entries[e].unit = u then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "count matches the unit's outstanding entries"
  forall u: unit_t do
    count[u] = entries_of(u)
  endforall;

invariant "fragments in flight hold outstanding entries"
  flight_count = (ENTRIES - free_entries());

function finished(): boolean;
begin
  return sb_done = SUPERBLOCKS & rec_count = 0 & park_count = 0 & !cut_valid &
    (forall u: unit_t do life[u] = FREE endforall);
end;

-- The finished state is the only one without a successor, so a stuck state
-- anywhere else is a deadlock.
rule "finished"
  finished()
==>
begin
end;
