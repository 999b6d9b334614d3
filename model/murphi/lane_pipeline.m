-- Growth pipeline, cycle by cycle

const
  CHANNELS : 3;
  WORD_CELLS : 2;
  WORDS : 2;
  TICKS : 4;
  CELLS : CHANNELS * TICKS;
  LANES : 2;
  TABLE_SIZE : 4;
  QUEUE_WRITES : 4;
  STEALS : 2;
  MAX_CYCLES : 80;

  -- The first plan's generation fence, which the RTL does not have
  WITH_FENCE : false;

  -- Known-bad variants, each false in the design
  BAD_OVERTAKE : false;
  BAD_EARLY_FREE : false;
  BAD_NO_TABLE : false;
  BAD_NO_WAIT : false;

type
  channel_t : 0..CHANNELS-1;
  word_t : 0..WORDS-1;
  byte_t : 0..WORD_CELLS-1;
  tick_t : 0..TICKS-1;
  cell_t : 0..CELLS-1;
  count_t : 0..CELLS;
  gen_t : 0..CELLS;
  lane_t : 0..LANES-1;
  lane_count_t : 0..LANES;
  bits_t : array [byte_t] of boolean;

  request_t : record
    cell : cell_t;
    gen : gen_t;
    word : word_t;
  end;

  lane_state_t : record
    cell : cell_t;
    gen : gen_t;
    first_done : boolean;
  end;

  entry_t : record
    word : word_t;
    mask : bits_t;
  end;

  table_t : record
    entry : array [0..TABLE_SIZE-1] of entry_t;
    count : 0..TABLE_SIZE;
  end;

  bank_register_t : record
    word : word_t;
    bits : bits_t;
  end;

  candidate_list_t : record
    cell : array [cell_t] of cell_t;
    gen : array [cell_t] of gen_t;
    count : count_t;
  end;

var
  ring : array [tick_t] of array [word_t] of bits_t;
  bank_register : array [tick_t] of bank_register_t;
  bank_valid : array [tick_t] of boolean;
  table : array [tick_t] of table_t;

  lane : array [lane_t] of lane_state_t;
  lanes : lane_count_t;
  read_stage : array [lane_t] of request_t;
  reads : lane_count_t;
  push_stage : array [lane_t] of request_t;
  pushes : lane_count_t;

  queue : array [cell_t] of cell_t;
  queue_parity : array [cell_t] of boolean;
  queue_count : count_t;
  queue_written : count_t;
  last_gen : gen_t;

  bypass_off : boolean;
  steals_left : 0..STEALS;
  cycle : 0..MAX_CYCLES;
  closed : boolean;

  -- reference state, never read by the design
  hit : array [cell_t] of boolean;
  distance : array [cell_t] of gen_t;
  claimed : array [cell_t] of boolean;
  claim_gen : array [cell_t] of gen_t;
  claim_order : array [cell_t] of count_t;
  claims : count_t;
  reference_order : array [cell_t] of count_t;

function cell_of(tick : tick_t; channel : channel_t) : cell_t;
begin
  return tick * CHANNELS + channel;
end;

function tick_of(cell : cell_t) : tick_t;
begin
  return cell / CHANNELS;
end;

function channel_of(cell : cell_t) : channel_t;
begin
  return cell % CHANNELS;
end;

function near(a : 0..CHANNELS; b : 0..CHANNELS) : boolean;
begin
  return a + 1 >= b & b + 1 >= a;
end;

function neighbors(a : cell_t; b : cell_t) : boolean;
begin
  return a != b & near(tick_of(a), tick_of(b)) & near(channel_of(a), channel_of(b));
end;

-- Word of the second request, or the own word for a cell with none
function edge_word(cell : cell_t) : word_t;
var
  channel : channel_t;
begin
  channel := channel_of(cell);
  if channel % WORD_CELLS = WORD_CELLS - 1 & channel + 1 < CHANNELS then
    return (channel + 1) / WORD_CELLS;
  elsif channel % WORD_CELLS = 0 & channel >= 1 then
    return (channel - 1) / WORD_CELLS;
  end;
  return channel / WORD_CELLS;
end;

function has_second(cell : cell_t) : boolean;
begin
  return edge_word(cell) != channel_of(cell) / WORD_CELLS;
end;

-- Request of a lane in this cycle
function lane_request(l : lane_t) : request_t;
var
  r : request_t;
begin
  r.cell := lane[l].cell;
  r.gen := lane[l].gen;
  if lane[l].first_done then
    r.word := edge_word(lane[l].cell);
  else
    r.word := channel_of(lane[l].cell) / WORD_CELLS;
  end;
  return r;
end;

function reads_bank(r : request_t; tick : tick_t) : boolean;
begin
  return near(tick_of(r.cell), tick);
end;

function conflict(a : request_t; b : request_t) : boolean;
begin
  return a.word != b.word & exists t : tick_t do reads_bank(a, t) & reads_bank(b, t) end;
end;

function covered(tick : tick_t; word : word_t; b : byte_t; skip_head : boolean) : boolean;
begin
  for i : 0..TABLE_SIZE-1 do
    if i < table[tick].count & !(skip_head & i = 0) then
      if table[tick].entry[i].word = word & table[tick].entry[i].mask[b] then
        return true;
      end;
    end;
  end;
  return false;
end;

function table_room() : boolean;
var
  inflight : 0..2;
begin
  for t : tick_t do
    inflight := 0;
    if exists i : lane_t do i < reads & reads_bank(read_stage[i], t) end then
      inflight := inflight + 1;
    end;
    if exists i : lane_t do i < pushes & reads_bank(push_stage[i], t) end then
      inflight := inflight + 1;
    end;
    if table[t].count + inflight + 1 > TABLE_SIZE then
      return false;
    end;
  end;
  return true;
end;

procedure claim(cell : cell_t; owner : request_t; var list : candidate_list_t);
begin
  if claimed[cell] then
    error "cell pushed twice";
  end;
  if owner.gen + 1 != distance[cell] then
    error "generation is not the breadth-first distance";
  end;
  if claims != reference_order[cell] then
    error "cell claimed out of sequential order";
  end;
  claimed[cell] := true;
  claim_gen[cell] := owner.gen + 1;
  claim_order[cell] := claims;
  claims := claims + 1;
  list.cell[list.count] := cell;
  list.gen[list.count] := owner.gen + 1;
  list.count := list.count + 1;
end;

-- Lane takes a cell, decoding its generation from the parity
procedure enter_lane(cell : cell_t; parity : boolean);
var
  gen : gen_t;
begin
  if parity = (last_gen % 2 = 1) then
    gen := last_gen;
  else
    gen := last_gen + 1;
  end;
  if gen != claim_gen[cell] then
    error "parity names the wrong generation";
  end;
  last_gen := gen;
  lane[lanes].cell := cell;
  lane[lanes].gen := gen;
  lane[lanes].first_done := false;
  lanes := lanes + 1;
end;

ruleset steal : boolean do
rule "clock"
  !closed & (steal -> steals_left > 0 & queue_written < queue_count)
==>
var
  read_word : array [tick_t] of word_t;
  reading : array [tick_t] of boolean;
  mark_go : array [tick_t] of boolean;
  same_cycle : array [tick_t] of bits_t;
  list : candidate_list_t;
  granted : array [lane_t] of request_t;
  grants : lane_count_t;
  ranked : request_t;
  blocked : boolean;
  oldest_open : gen_t;
  fence_gen : gen_t;
  leaving : array [lane_t] of boolean;
  kept : array [lane_t] of lane_state_t;
  kept_count : lane_count_t;
  cell : cell_t;
  b : byte_t;
  taken : count_t;
  free : lane_count_t;
  empty_before : boolean;
  poppable : count_t;
  stall : boolean;
  last : boolean;
  pending_second : boolean;
begin
  cycle := cycle + 1;

  -- READ: one address a bank
  for t : tick_t do
    reading[t] := false;
  end;
  for i : lane_t do
    if i < reads then
      for t : tick_t do
        if reads_bank(read_stage[i], t) then
          if reading[t] & read_word[t] != read_stage[i].word then
            error "two addresses on one bank";
          end;
          reading[t] := true;
          read_word[t] := read_stage[i].word;
        end;
      end;
    end;
  end;

  -- ring port 0: a mark waits while its word is read
  for t : tick_t do
    mark_go[t] := table[t].count > 0;
    if mark_go[t] & reading[t] then
      if read_word[t] = table[t].entry[0].word then
        mark_go[t] := BAD_NO_WAIT;
        if BAD_NO_WAIT then
          error "read meets write on one word";
        end;
      end;
    end;
  end;

  -- PUSH: masks and claims in age order
  list.count := 0;
  undefine list.cell;
  undefine list.gen;
  for t : tick_t do
    for b : byte_t do
      same_cycle[t][b] := false;
    end;
  end;
  for i : lane_t do
    if i < pushes then
      for t : tick_t do
        if reads_bank(push_stage[i], t) then
          if !bank_valid[t] | bank_register[t].word != push_stage[i].word then
            error "push without its read data";
          end;
          for c : channel_t do
            cell := cell_of(t, c);
            b := c % WORD_CELLS;
            if c / WORD_CELLS = push_stage[i].word & neighbors(push_stage[i].cell, cell) & bank_register[t].bits[b] & !same_cycle[t][b] then
              if BAD_NO_TABLE | !covered(t, push_stage[i].word, b, BAD_EARLY_FREE & mark_go[t]) then
                claim(cell, push_stage[i], list);
                same_cycle[t][b] := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- write marks and retire their entries
  for t : tick_t do
    if mark_go[t] then
      for b : byte_t do
        if table[t].entry[0].mask[b] then
          ring[t][table[t].entry[0].word][b] := false;
        end;
      end;
      for i : 0..TABLE_SIZE-2 do
        if i + 1 < table[t].count then
          table[t].entry[i] := table[t].entry[i + 1];
        end;
      end;
      table[t].count := table[t].count - 1;
      undefine table[t].entry[table[t].count];
    end;
  end;

  -- enter this cycle's claims, one entry a bank
  for t : tick_t do
    if exists b : byte_t do same_cycle[t][b] end then
      if table[t].count = TABLE_SIZE then
        error "claim into a full table";
      end;
      table[t].entry[table[t].count].word := bank_register[t].word;
      table[t].entry[table[t].count].mask := same_cycle[t];
      table[t].count := table[t].count + 1;
    end;
  end;

  -- register read data at the banks
  for t : tick_t do
    if reading[t] then
      bank_valid[t] := true;
      bank_register[t].word := read_word[t];
      bank_register[t].bits := ring[t][read_word[t]];
    else
      bank_valid[t] := false;
      undefine bank_register[t];
    end;
  end;

  -- REQUEST: longest prefix in age order
  oldest_open := CELLS;
  for i : lane_t do
    if i < reads & read_stage[i].gen < oldest_open then
      oldest_open := read_stage[i].gen;
    end;
  end;
  grants := 0;
  stall := !table_room();
  blocked := stall;
  fence_gen := CELLS;
  for l : lane_t do
    leaving[l] := false;
  end;
  for l : lane_t do
    if l < lanes then
      ranked := lane_request(l);
      last := lane[l].first_done | !has_second(lane[l].cell);
      pending_second := !last;
      if exists i : lane_t do i < grants & conflict(granted[i], ranked) end then
        blocked := true;
      end;
      if WITH_FENCE & (oldest_open < ranked.gen | fence_gen < ranked.gen) then
        blocked := true;
      end;
      if !blocked then
        granted[grants] := ranked;
        grants := grants + 1;
        if last then
          leaving[l] := true;
        else
          lane[l].first_done := true;
        end;
      end;

      -- The second request ranks next and needs the same banks at another word, so it ends the prefix.
      if blocked | pending_second then
        if fence_gen > ranked.gen then
          fence_gen := ranked.gen;
        end;
        blocked := !BAD_OVERTAKE | stall;
      end;
    end;
  end;

  -- advance READ and PUSH
  push_stage := read_stage;
  pushes := reads;
  undefine read_stage;
  for i : lane_t do
    if i < grants then
      read_stage[i] := granted[i];
    end;
  end;
  reads := grants;

  -- release lanes whose last request left, keeping age order
  kept_count := 0;
  undefine kept;
  for l : lane_t do
    if l < lanes & !leaving[l] then
      kept[kept_count] := lane[l];
      kept_count := kept_count + 1;
    end;
  end;
  lane := kept;
  lanes := kept_count;

  -- WRITE: queue port 0, unless a seed write takes it
  empty_before := queue_count = 0;
  poppable := queue_written;
  if queue_written < queue_count then
    if steal then
      steals_left := steals_left - 1;
    else
      if queue_count - queue_written > QUEUE_WRITES then
        queue_written := queue_written + QUEUE_WRITES;
      else
        queue_written := queue_count;
      end;
    end;
  end;

  -- POP: entries written in an earlier cycle
  free := LANES - lanes;
  taken := 0;
  while taken < free & taken < poppable do
    enter_lane(queue[taken], queue_parity[taken]);
    taken := taken + 1;
  end;
  if taken > 0 then
    for i : cell_t do
      if i + taken < queue_count then
        queue[i] := queue[i + taken];
        queue_parity[i] := queue_parity[i + taken];
      end;
    end;
    queue_count := queue_count - taken;
    queue_written := queue_written - taken;
    for i : cell_t do
      if i >= queue_count then
        undefine queue[i];
        undefine queue_parity[i];
      end;
    end;
  end;

  -- bypass to the lanes, the rest queued behind
  for i : cell_t do
    if i < list.count then
      if empty_before & !bypass_off & queue_count = 0 & lanes < LANES then
        enter_lane(list.cell[i], list.gen[i] % 2 = 1);
      else
        queue[queue_count] := list.cell[i];
        queue_parity[queue_count] := list.gen[i] % 2 = 1;
        queue_count := queue_count + 1;
      end;
    end;
  end;

  -- close the region when everything has drained
  if lanes = 0 & reads = 0 & pushes = 0 & queue_count = 0 then
    for i : cell_t do
      if hit[i] & distance[i] < CELLS & !claimed[i] then
        error "cell lost";
      end;
    end;
    if forall t : tick_t do table[t].count = 0 end then
      closed := true;
    end;
  end;

  if !closed & cycle = MAX_CYCLES then
    error "region does not close";
  end;
end;
end;

-- Every map of the grid and every seed on it
ruleset map : 0..4095; seed : cell_t; off : boolean do
  startstate "region"
  var
    bits : 0..4095;
    fifo : array [cell_t] of cell_t;
    head : count_t;
    tail : count_t;
    next : cell_t;
  begin
    bits := map;
    for i : cell_t do
      hit[i] := bits % 2 = 1;
      bits := bits / 2;
    end;
    hit[seed] := true;

    -- reference distances from the seed
    for i : cell_t do
      distance[i] := CELLS;
    end;
    distance[seed] := 0;
    for pass : cell_t do
      for i : cell_t do
        for j : cell_t do
          if hit[i] & hit[j] & distance[i] < CELLS & neighbors(i, j) & distance[i] + 1 < distance[j] then
            distance[j] := distance[i] + 1;
          end;
        end;
      end;
    end;

    -- reference order of sequential growth
    for i : cell_t do
      reference_order[i] := CELLS;
      undefine fifo[i];
    end;
    reference_order[seed] := 0;
    fifo[0] := seed;
    tail := 1;
    head := 0;
    while head < tail do
      for pass : 0..1 do
        for t : tick_t do
          for c : channel_t do
            next := cell_of(t, c);
            if neighbors(fifo[head], next) & hit[next] & reference_order[next] = CELLS then
              if pass = 0 & c / WORD_CELLS = channel_of(fifo[head]) / WORD_CELLS | pass = 1 & c / WORD_CELLS != channel_of(fifo[head]) / WORD_CELLS then
                reference_order[next] := tail;
                fifo[tail] := next;
                tail := tail + 1;
              end;
            end;
          end;
        end;
      end;
      head := head + 1;
    end;
    undefine fifo;

    -- ring holds the map, the seed marked
    for t : tick_t do
      for w : word_t do
        for b : byte_t do
          ring[t][w][b] := false;
        end;
      end;
      for c : channel_t do
        ring[t][c / WORD_CELLS][c % WORD_CELLS] := hit[cell_of(t, c)];
      end;
      bank_valid[t] := false;
      undefine bank_register[t];
      table[t].count := 0;
      undefine table[t].entry;
    end;
    table[tick_of(seed)].count := 1;
    table[tick_of(seed)].entry[0].word := channel_of(seed) / WORD_CELLS;
    for b : byte_t do
      table[tick_of(seed)].entry[0].mask[b] := channel_of(seed) % WORD_CELLS = b;
    end;

    for i : cell_t do
      claimed[i] := false;
      undefine claim_gen[i];
      undefine claim_order[i];
    end;
    claimed[seed] := true;
    claim_gen[seed] := 0;
    claim_order[seed] := 0;
    claims := 1;

    -- seed goes straight into the lanes
    undefine lane;
    lane[0].cell := seed;
    lane[0].gen := 0;
    lane[0].first_done := false;
    lanes := 1;
    undefine read_stage;
    reads := 0;
    undefine push_stage;
    pushes := 0;
    undefine queue;
    undefine queue_parity;
    queue_count := 0;
    queue_written := 0;
    last_gen := 0;

    bypass_off := off;
    steals_left := STEALS;
    cycle := 0;
    closed := false;
  end;
end;
