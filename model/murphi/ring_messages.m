-- Ring marking protocol

const
  TICKS : 6;
  RING : 5;
  CHANNELS : 2;
  BACK : 2;
  AHEAD : 0;
  LANES : 2;
  TABLE_SIZE : 4;
  CELLS : TICKS * CHANNELS;

  -- Known-bad variants, each false in the design
  BAD_NO_WAIT : false;
  BAD_EARLY_FREE : false;
  BAD_SEED_UNMASKED : false;
  BAD_EARLY_RELEASE : false;
  BAD_INGEST_FIRST : false;

type
  tick_t : 0..TICKS-1;
  written_t : 0..TICKS;
  slot_t : 0..RING-1;
  channel_t : 0..CHANNELS-1;
  cell_t : 0..CELLS-1;
  pick_t : 0..CELLS;
  lane_t : 0..LANES-1;
  charge_t : enum { EMPTY, HIT };
  bytes_t : array [channel_t] of charge_t;
  mask_t : array [channel_t] of boolean;

  entry_t : record
    mask : mask_t;
    tick : tick_t;
    start : tick_t;
  end;

  table_t : record
    entry : array [0..TABLE_SIZE-1] of entry_t;
    count : 0..TABLE_SIZE;
  end;

  word_t : record
    tick : tick_t;
    byte : bytes_t;
  end;

  check_t : enum { CHECK_IDLE, CHECK_READ, CHECK_PUSH };

var
  ring : array [slot_t] of word_t;
  bank_data : array [slot_t] of bytes_t;
  table : array [slot_t] of table_t;

  written : written_t;
  assembled : boolean;
  assembly : bytes_t;

  growing : boolean;
  seed : cell_t;
  window_start : tick_t;
  window_end : tick_t;
  frontier : array [cell_t] of boolean;
  read_stage : array [lane_t] of pick_t;
  push_stage : array [lane_t] of pick_t;

  seed_head : pick_t;
  check : check_t;
  check_cell : cell_t;
  held : pick_t;

  -- reference state, never read by the design
  hit : array [cell_t] of charge_t;
  claimed : array [cell_t] of boolean;
  mine : array [cell_t] of boolean;

function tick_of(cell : cell_t) : tick_t;
begin
  return cell / CHANNELS;
end;

function channel_of(cell : cell_t) : channel_t;
begin
  return cell % CHANNELS;
end;

function slot_of(tick : tick_t) : slot_t;
begin
  return tick % RING;
end;

function in_window(tick : tick_t) : boolean;
begin
  return growing & tick >= window_start & tick <= window_end;
end;

function near(a : tick_t; b : tick_t) : boolean;
begin
  return a + 1 >= b & b + 1 >= a;
end;

-- Word-column of a request, clipped to the window
function in_column(cell : cell_t; tick : tick_t) : boolean;
begin
  return in_window(tick) & near(tick_of(cell), tick);
end;

function neighbors(a : cell_t; b : cell_t) : boolean;
begin
  return a != b & near(tick_of(a), tick_of(b));
end;

-- Oldest seed in the list, CELLS when empty
function head_seed() : pick_t;
begin
  for i : cell_t do
    if i >= seed_head & tick_of(i) < written & hit[i] = HIT then
      return i;
    end;
  end;
  return CELLS;
end;

-- Table lookup by address, the bank holding one word
function covered(slot : slot_t; channel : channel_t; skip_head : boolean) : boolean;
begin
  for i : 0..TABLE_SIZE-1 do
    if i < table[slot].count & !(skip_head & i = 0) then
      if table[slot].entry[i].mask[channel] then
        return true;
      end;
    end;
  end;
  return false;
end;

function inflight(slot : slot_t) : 0..2;
var
  reading : boolean;
  pushing : boolean;
begin
  reading := false;
  pushing := false;
  for l : lane_t do
    for t : tick_t do
      if read_stage[l] != CELLS & slot_of(t) = slot & in_column(read_stage[l], t) then
        reading := true;
      end;
      if push_stage[l] != CELLS & slot_of(t) = slot & in_column(push_stage[l], t) then
        pushing := true;
      end;
    end;
  end;
  if check = CHECK_READ & slot_of(tick_of(check_cell)) = slot then
    reading := true;
  end;
  if check = CHECK_PUSH & slot_of(tick_of(check_cell)) = slot then
    pushing := true;
  end;
  return (reading ? 1 : 0) + (pushing ? 1 : 0);
end;

function table_room() : boolean;
begin
  for s : slot_t do
    if table[s].count + inflight(s) + 1 > TABLE_SIZE then
      return false;
    end;
  end;
  return true;
end;

-- Ingest hold for the tick that would reuse a window slot
function may_open(tick : written_t) : boolean;
begin
  if growing & tick >= window_start + RING then
    return false;
  end;
  if !BAD_EARLY_RELEASE then
    for s : slot_t do
      for i : 0..TABLE_SIZE-1 do
        if i < table[s].count then
          if tick >= table[s].entry[i].start + RING then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function seed_aged(cell : cell_t) : boolean;
begin
  return tick_of(cell) + RING - 1 <= written + BACK;
end;

function done() : boolean;
begin
  return written = TICKS & !assembled & !growing & head_seed() = CELLS & check = CHECK_IDLE & held = CELLS & forall s : slot_t do table[s].count = 0 end;
end;

procedure append_entry(slot : slot_t; mask : mask_t; tick : tick_t; start : tick_t);
begin
  if table[slot].count = TABLE_SIZE then
    error "claim into a full table";
  end;
  table[slot].entry[table[slot].count].mask := mask;
  table[slot].entry[table[slot].count].tick := tick;
  table[slot].entry[table[slot].count].start := start;
  table[slot].count := table[slot].count + 1;
end;

procedure pop_entry(slot : slot_t);
begin
  for i : 0..TABLE_SIZE-2 do
    if i + 1 < table[slot].count then
      table[slot].entry[i] := table[slot].entry[i + 1];
    end;
  end;
  table[slot].count := table[slot].count - 1;
  undefine table[slot].entry[table[slot].count];
end;

-- Hits of the open tick arrive
ruleset first : charge_t; second : charge_t do
  rule "assemble word"
    !assembled & written < TICKS
  ==>
  begin
    assembly[0] := first;
    assembly[1] := second;
    assembled := true;
  end;
end;

-- One clock cycle, with the cells that REQUEST takes
ruleset first : pick_t; second : pick_t do
  rule "clock"
    (first = CELLS -> second = CELLS)
    & (second != CELLS -> first < second)
    & (first != CELLS -> frontier[first])
    & (second != CELLS -> frontier[second])
    & (first != CELLS -> table_room())
    & !done()
  ==>
  var
    read_bank : array [slot_t] of boolean;
    read_tick : array [slot_t] of tick_t;
    mark_go : array [slot_t] of boolean;
    ingest_go : boolean;
    ingest_slot : slot_t;
    claim : array [slot_t] of mask_t;
    claim_tick : array [slot_t] of tick_t;
    any_claim : boolean;
    cell : cell_t;
    next : cell_t;
    slot : slot_t;
    alive : boolean;
    head : pick_t;
    start_region : boolean;
  begin
    -- age the seed at the head
    head := head_seed();
    if head != CELLS then
      if seed_aged(head) then
        seed_head := head + 1;
        if held = head then
          held := CELLS;
        end;
      end;
    end;

    -- collect this cycle's bank reads
    for s : slot_t do
      read_bank[s] := false;
    end;
    for l : lane_t do
      if read_stage[l] != CELLS then
        for t : tick_t do
          if in_column(read_stage[l], t) then
            read_bank[slot_of(t)] := true;
            read_tick[slot_of(t)] := t;
          end;
        end;
      end;
    end;
    if check = CHECK_READ then
      read_bank[slot_of(tick_of(check_cell))] := true;
      read_tick[slot_of(tick_of(check_cell))] := tick_of(check_cell);
    end;
    for s : slot_t do
      if read_bank[s] then
        assert ring[s].tick = read_tick[s] "read of a reused slot";
      end;
    end;

    -- arbitrate port 0, marks ahead of the ingest
    for s : slot_t do
      mark_go[s] := table[s].count > 0 & (!read_bank[s] | BAD_NO_WAIT);
    end;
    ingest_slot := written % RING;
    ingest_go := false;
    if assembled & written < TICKS then
      if may_open(written) & (!mark_go[ingest_slot] | BAD_INGEST_FIRST) then
        ingest_go := true;
        mark_go[ingest_slot] := false;
      end;
    end;
    for s : slot_t do
      if read_bank[s] & (mark_go[s] | ingest_go & s = ingest_slot) then
        error "read meets write on one word";
      end;
    end;

    -- PUSH: masks and claims in age order
    any_claim := false;
    for s : slot_t do
      for c : channel_t do
        claim[s][c] := false;
      end;
    end;
    for l : lane_t do
      if push_stage[l] != CELLS then
        cell := push_stage[l];
        for t : tick_t do
          if in_column(cell, t) then
            slot := slot_of(t);
            claim_tick[slot] := t;
            for c : channel_t do
              next := t * CHANNELS + c;
              if next != cell & bank_data[slot][c] != EMPTY & !claim[slot][c] & !covered(slot, c, BAD_EARLY_FREE & mark_go[slot]) then
                if claimed[next] then
                  error "cell pushed twice";
                end;
                claimed[next] := true;
                mine[next] := true;
                frontier[next] := true;
                claim[slot][c] := true;
                any_claim := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- drop a held seed when the region pushes again
    if any_claim then
      held := CELLS;
    end;

    -- PUSH of the seed check
    if check = CHECK_PUSH then
      assert !any_claim "seed check meets a region push";
      slot := slot_of(tick_of(check_cell));
      alive := bank_data[slot][channel_of(check_cell)] != EMPTY & (BAD_SEED_UNMASKED | !covered(slot, channel_of(check_cell), BAD_EARLY_FREE & mark_go[slot]));
      if check_cell >= seed_head then
        if alive then
          held := check_cell;
        else
          seed_head := check_cell + 1;
        end;
      end;
      check := CHECK_IDLE;
      undefine check_cell;
    end;

    -- register read data at the banks
    for s : slot_t do
      if read_bank[s] then
        bank_data[s] := ring[s].byte;
      else
        undefine bank_data[s];
      end;
    end;

    -- write marks and retire their entries
    for s : slot_t do
      if mark_go[s] then
        if ring[s].tick != table[s].entry[0].tick then
          error "mark lands on a newer tick";
        end;
        for c : channel_t do
          if table[s].entry[0].mask[c] then
            ring[s].byte[c] := EMPTY;
          end;
        end;
        pop_entry(s);
      end;
    end;

    -- enter this cycle's claims
    for s : slot_t do
      if exists c : channel_t do claim[s][c] end then
        append_entry(s, claim[s], claim_tick[s], window_start);
      end;
    end;

    -- write the open tick
    if ingest_go then
      if growing & written >= RING then
        if in_window(written - RING) then
          error "ingest overwrites the window";
        end;
      end;
      ring[ingest_slot].tick := written;
      ring[ingest_slot].byte := assembly;
      for c : channel_t do
        hit[written * CHANNELS + c] := assembly[c];
      end;
      written := written + 1;
      assembled := false;
      undefine assembly;
    end;

    -- advance the pipeline
    push_stage := read_stage;
    read_stage[0] := first;
    read_stage[1] := second;
    if first != CELLS then
      frontier[first] := false;
    end;
    if second != CELLS then
      frontier[second] := false;
    end;

    -- close the region when growth has ended
    if growing & first = CELLS & forall i : cell_t do !frontier[i] end & forall l : lane_t do read_stage[l] = CELLS & push_stage[l] = CELLS end then
      for i : cell_t do
        if in_window(tick_of(i)) & hit[i] != EMPTY & !claimed[i] then
          if exists j : cell_t do mine[j] & neighbors(i, j) end then
            error "cell lost";
          end;
        end;
      end;
      growing := false;
      undefine seed;
      undefine window_start;
      undefine window_end;
      for i : cell_t do
        mine[i] := false;
      end;
    end;

    -- start the next region from the held seed
    start_region := false;
    if !growing & held != CELLS then
      if table[slot_of(tick_of(held))].count + inflight(slot_of(tick_of(held))) < TABLE_SIZE then
        start_region := true;
      end;
    end;
    if start_region then
      seed := held;
      if claimed[seed] then
        error "cell pushed twice";
      end;
      claimed[seed] := true;
      mine[seed] := true;
      frontier[seed] := true;
      growing := true;
      if tick_of(seed) >= BACK then
        window_start := tick_of(seed) - BACK;
      else
        window_start := 0;
      end;
      window_end := tick_of(seed) + AHEAD;
      for c : channel_t do
        claim[0][c] := c = channel_of(seed);
      end;
      append_entry(slot_of(tick_of(seed)), claim[0], tick_of(seed), window_start);
      seed_head := seed + 1;
      held := CELLS;
    end;

    -- issue a seed check when no region request is left
    head := head_seed();
    if check = CHECK_READ then
      check := CHECK_PUSH;
    elsif check = CHECK_IDLE & held = CELLS & head != CELLS & first = CELLS & !start_region then
      if tick_of(head) + AHEAD < written & forall i : cell_t do !frontier[i] end & table_room() then
        check := CHECK_READ;
        check_cell := head;
      end;
    end;
  end;
end;

procedure restart();
begin
  undefine ring;
  undefine bank_data;
  for s : slot_t do
    table[s].count := 0;
    undefine table[s].entry;
  end;
  written := 0;
  assembled := false;
  undefine assembly;
  growing := false;
  undefine seed;
  undefine window_start;
  undefine window_end;
  for i : cell_t do
    frontier[i] := false;
    hit[i] := EMPTY;
    claimed[i] := false;
    mine[i] := false;
  end;
  for l : lane_t do
    read_stage[l] := CELLS;
    push_stage[l] := CELLS;
  end;
  seed_head := 0;
  check := CHECK_IDLE;
  undefine check_cell;
  held := CELLS;
end;

-- Start a new stream after the last one, so that only a state that cannot move is a deadlock
rule "end of stream"
  done()
==>
begin
  restart();
end;

startstate
begin
  restart();
end;
