#!/usr/bin/env python3
# Growth pipeline cycle estimate

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rge_model as rm

LANES = 4
POP_WIDTH = 4
QUEUE_WRITES = 4
MARK_TABLE = 4
SEED_BUFFER = 8
SEED_LIST = 512
FRONTIER_ENTRIES = 1536
CLASSIFY_CYCLES = 40
CLASSIFIER_BUFFER = 2
CHECK_PERIOD = 3
APB_CYCLES = 75
SKID_ENTRIES = 2
CYCLE_LIMIT = 5_000_000


class Cell:
    """One frontier cell of a region, with the children that its requests claim."""

    __slots__ = ('index', 'tick', 'channel', 'generation', 'edge', 'first_children', 'second_children',
                 'first_granted', 'second_granted')

    def __init__(self, index, tick, channel, generation, claimed, child_start):
        self.index = index
        self.tick = tick
        self.channel = channel
        self.generation = generation
        self.edge = (channel % 4 == 0 and channel > 0) or (channel % 4 == 3 and channel < rm.CHANNELS - 1)
        word = channel // 4
        own = sum(1 for _, c in claimed if c // 4 == word)
        self.first_children = list(range(child_start, child_start + own))
        self.second_children = list(range(child_start + own, child_start + len(claimed)))
        self.first_granted = None
        self.second_granted = None


class Request:
    __slots__ = ('cell', 'second', 'generation', 'children')

    def __init__(self, cell, second, generation, children):
        self.cell = cell
        self.second = second
        self.generation = generation
        self.children = children


def bank_reads(tick, word, low, high):
    reads = {}
    for k in (tick - 1, tick, tick + 1):
        if low <= k <= high:
            slot = k % rm.SLOTS
            reads[slot % 8] = (slot // 8) * 32 + word
    return reads


class RegionState:
    def __init__(self, region):
        self.region = region
        self.config = region.config
        ks = region.seed_tick_number
        self.low = max(ks - self.config.back, 0)
        self.high = ks + self.config.ahead
        self.cells = []
        child_start = 1
        for index, (tick, channel, generation, claimed) in enumerate(region.pops):
            self.cells.append(Cell(index, tick, channel, generation, claimed, child_start))
            child_start += len(claimed)
        self.hold_tick = self.low + rm.SLOTS
        self.last_push = None
        self.outstanding = 0


class Simulator:
    def __init__(self, items, model):
        self.items = items
        self.model = model
        self.cycle = 0

        # bench
        self.item_pointer = 0
        self.idle_left = 0
        self.records_out = 0
        self.records_base = 0
        self.markers = []
        self.last_transfers = 0

        # ingest
        self.skid = collections.deque()
        self.current = None
        self.open_tick = None
        self.write_tick = None
        self.word_pointer = 32
        self.ready_word = -1
        self.closed_upto = -1
        self.stall_cycles = 0
        self.ingest_busy = 0
        self.ingest_blocked = 0

        # seeds
        self.seed_buffer = collections.deque()
        self.seed_list = collections.deque()
        self.seed_peak = 0
        self.seed_drops_full = 0
        self.seed_drops_aged = 0
        self.live_seeds_lost = 0
        self.held_seed = None
        self.check_ready_at = 0
        self.checks_in_flight = []
        self.min_margin = None

        # growth
        self.region = None
        self.lanes = []
        self.arrivals = []
        self.push_fifo = collections.deque()
        self.queue = collections.deque()
        self.queue_peak = 0
        self.grants = {}
        self.marks = [[] for _ in range(8)]
        self.hold = None
        self.region_cycles = 0
        self.fence_stalls = 0
        self.conflict_stalls = 0

        # classifier
        self.class_buffer = collections.deque()
        self.class_busy_until = None
        self.close_waits = 0
        self.stuck = False

    # Bench side

    def bench_step(self):
        while self.item_pointer < len(self.items):
            item = self.items[self.item_pointer]
            kind = item[0]
            if kind == 'hit':
                if len(self.skid) < SKID_ENTRIES:
                    self.skid.append(self.item_pointer)
                    if item[4]:
                        self.last_transfers += 1
                    self.item_pointer += 1
                return
            if kind in ('idle', 'apb'):
                if self.idle_left == 0:
                    self.idle_left = item[1] if kind == 'idle' else APB_CYCLES
                self.idle_left -= 1
                if self.idle_left == 0:
                    self.item_pointer += 1
                return
            if kind == 'wait':
                if self.records_out - self.records_base >= item[1]:
                    self.item_pointer += 1
                    continue
                return
            if kind == 'marker':
                self.markers.append((item[1], self.cycle, self.last_transfers))
                if item[1] == 1:
                    self.records_base = self.records_out
                self.item_pointer += 1
                continue
            if kind == 'end':
                self.item_pointer = len(self.items)
                return

    # Ingest

    def ingest_step(self, mark_banks):
        """Write one word and work through the actions of the oldest transfer."""
        if self.write_tick is not None and self.word_pointer <= self.ready_word:
            bank = (self.write_tick % rm.SLOTS) % 8
            if bank in mark_banks:
                self.ingest_blocked += 1
            else:
                self.word_pointer += 1
            self.ingest_busy += 1

        if self.current is None and self.skid:
            index = self.skid.popleft()
            self.current = collections.deque(self.model.actions.get(index, []))
        if self.current is None:
            return
        while self.current:
            action = self.current[0]
            if action[0] == 'close':
                tick = action[1]
                if self.write_tick != tick:
                    if not self._may_open(tick):
                        return
                    self.write_tick = tick
                    self.word_pointer = 0
                self.ready_word = 31
                if self.word_pointer < 32:
                    return
                self.closed_upto = tick
                self.write_tick = None
            elif action[0] == 'open':
                tick = action[1]
                if not self._may_open(tick):
                    return
                self.open_tick = tick
                self.write_tick = tick
                self.word_pointer = 0
                self.ready_word = -1
            elif action[0] == 'store':
                self.ready_word = max(self.ready_word, action[1] // 4 - 1)
            elif action[0] == 'seed':
                self._seed_arrives(action[1])
            self.current.popleft()
        self.current = None

    def _may_open(self, tick):
        if self.hold is not None and tick >= self.hold:
            self.stall_cycles += 1
            return False
        return True

    def _seed_arrives(self, number):
        if len(self.seed_buffer) + len(self.seed_list) >= SEED_LIST + SEED_BUFFER:
            self.seed_drops_full += 1
            self._lost(number)
            return
        self.seed_buffer.append(number)

    def _lost(self, number):
        info = self.model.seed_info.get(number)
        if info is not None and info['region'] is not None:
            self.live_seeds_lost += 1

    # Seeds

    def seed_ready(self, number):
        info = self.model.seed_info.get(number)
        if info is None:
            return False
        return info['tick'] + info['config'].ahead <= self.closed_upto

    def age_seeds(self):
        while self.seed_list:
            number = self.seed_list[0]
            info = self.model.seed_info.get(number)
            if info is None or self.open_tick is None:
                return
            if info['tick'] - info['config'].back + 127 > self.open_tick:
                return
            self.seed_list.popleft()
            self.seed_drops_aged += 1
            self._lost(number)
            if self.held_seed == number:
                self.held_seed = None

    def region_quiet(self):
        if self.region is None:
            return True
        return not self.queue and not self.push_fifo and not self.lanes and not self.arrivals

    def seed_checks(self):
        # resolve checks that reach PUSH in this cycle
        for check in list(self.checks_in_flight):
            issued, numbers = check
            if issued + 2 != self.cycle:
                continue
            self.checks_in_flight.remove(check)
            for number in numbers:
                if not self.seed_list or self.seed_list[0] != number:
                    break
                if self.model.seed_info[number]['region'] is None:
                    self.seed_list.popleft()
                    continue
                self.held_seed = (number, self.cycle)
                break

        if self.held_seed is not None or self.checks_in_flight or self.cycle < self.check_ready_at:
            return
        if not self.region_quiet():
            return
        numbers = []
        banks = set()
        for number in list(self.seed_list)[:4]:
            if not self.seed_ready(number):
                break
            bank = self.model.seed_info[number]['tick'] % 8
            if bank in banks:
                break
            banks.add(bank)
            numbers.append(number)
        if numbers:
            self.checks_in_flight.append((self.cycle, numbers))
            self.check_ready_at = self.cycle + CHECK_PERIOD

    def write_seed_list(self, frontier_writes):
        """Seeds share queue port 0 with frontier writes; return whether seeds took the port."""
        if not self.seed_buffer:
            return False
        if frontier_writes and len(self.seed_buffer) < 6:
            return False
        for _ in range(2):
            if self.seed_buffer:
                self.seed_list.append(self.seed_buffer.popleft())
        return True

    # Growth

    def start_region(self):
        if self.region is not None or self.held_seed is None:
            return
        number, _ = self.held_seed
        if self.seed_list and self.seed_list[0] == number:
            self.seed_list.popleft()
        self.held_seed = None
        info = self.model.seed_info[number]
        region = self.model.regions[info['region']]
        state = RegionState(region)
        margin = info['tick'] - info['config'].back + 127 - (self.open_tick or 0)
        self.min_margin = margin if self.min_margin is None else min(self.min_margin, margin)
        self.region = state
        self.hold = state.hold_tick
        slot = info['tick'] % rm.SLOTS
        self.marks[slot % 8].append((slot // 8) * 32 + info['channel'] // 4)
        self.deliver([state.cells[0]])
        state.last_push = self.cycle

    def deliver(self, cells):
        state = self.region
        bypass = not state.config.bypass_off and not self.queue and not self.push_fifo
        if bypass:
            room = max(LANES - len(self.lanes) - len(self.arrivals), 0)
            self.arrivals.extend(cells[:room])
            cells = cells[room:]
        self.push_fifo.extend(cells)

    def push_stage(self):
        granted = self.grants.pop(self.cycle - 2, [])
        if not granted or self.region is None:
            return {}
        state = self.region
        pushed = []
        entries = {}
        for request in granted:
            state.outstanding -= 1
            for child in request.children:
                cell = state.cells[child]
                pushed.append(cell)
                slot = cell.tick % rm.SLOTS
                entries[slot % 8] = (slot // 8) * 32 + cell.channel // 4
        for bank, address in entries.items():
            self.marks[bank].append(address)
        if pushed:
            state.last_push = self.cycle
            self.deliver(pushed)
        return entries

    def write_stage(self):
        writes = min(QUEUE_WRITES, len(self.push_fifo))
        if self.write_seed_list(writes):
            return
        for _ in range(writes):
            self.queue.append((self.push_fifo.popleft(), self.cycle))
        self.queue_peak = max(self.queue_peak, len(self.queue) + len(self.push_fifo))

    def request_stage(self):
        state = self.region
        reads = {}
        if state is None or not self.lanes:
            return reads
        if any(len(entries) >= MARK_TABLE - 1 for entries in self.marks):
            return reads

        previous = self.grants.get(self.cycle - 1, [])
        previous_generations = {request.generation for request in previous}
        granted = []
        for cell in list(self.lanes):
            if cell.first_granted is None:
                second = False
            elif cell.edge and cell.second_granted is None:
                if cell.first_granted == self.cycle:
                    break
                second = True
            else:
                continue
            generation = cell.generation
            if any(g < generation for g in previous_generations) or any(
                    request.generation < generation for request in granted):
                self.fence_stalls += 1
                break
            if second:
                word = cell.channel // 4 + (1 if cell.channel % 4 == 3 else -1)
                children = [state.cells[i] for i in cell.second_children]
            else:
                word = cell.channel // 4
                children = [state.cells[i] for i in cell.first_children]
            banks = bank_reads(cell.tick, word, state.low, state.high)
            if any(bank in reads and reads[bank] != address for bank, address in banks.items()):
                self.conflict_stalls += 1
                break
            reads.update(banks)
            request = Request(cell, second, generation, [child.index for child in children])
            granted.append(request)
            if second:
                cell.second_granted = self.cycle
            else:
                cell.first_granted = self.cycle
                if cell.edge:
                    break

        for request in granted:
            state.outstanding += 1
        self.grants[self.cycle] = granted
        self.lanes = [cell for cell in self.lanes
                      if cell.first_granted is None or (cell.edge and cell.second_granted is None)]
        return reads

    def pop_stage(self):
        if self.region is None:
            return
        room = min(POP_WIDTH, LANES - len(self.lanes) - len(self.arrivals))
        for _ in range(max(room, 0)):
            if not self.queue or self.queue[0][1] >= self.cycle:
                break
            self.arrivals.append(self.queue.popleft()[0])

    def write_marks(self, reads):
        """Write one mark a bank, never to the word that port 1 reads; return the banks written."""
        written = set()
        for bank in range(8):
            for position, address in enumerate(self.marks[bank]):
                if reads.get(bank) != address:
                    del self.marks[bank][position]
                    written.add(bank)
                    break
        return written

    def close_region(self):
        state = self.region
        if state is None:
            return
        if self.queue or self.push_fifo or self.lanes or self.arrivals or state.outstanding:
            return
        if len(self.class_buffer) >= CLASSIFIER_BUFFER:
            self.close_waits += 1
            return
        self.class_buffer.append(state)
        self.region = None
        for check in list(self.checks_in_flight):
            if state.last_push is not None and state.last_push > check[0] + 2:
                self.checks_in_flight.remove(check)
        if self.held_seed is not None and state.last_push is not None and state.last_push > self.held_seed[1]:
            self.held_seed = None

    def release_hold(self):
        if self.hold is not None and self.region is None and not any(self.marks):
            self.hold = None

    def classifier_step(self):
        if self.class_busy_until is not None and self.cycle >= self.class_busy_until:
            self.class_busy_until = None
            self.records_out += 1
        if self.class_busy_until is None and self.class_buffer:
            self.class_buffer.popleft()
            self.class_busy_until = self.cycle + CLASSIFY_CYCLES

    # Main loop

    def idle_engine(self):
        return (not self.skid and self.current is None and self.region is None and self.held_seed is None
                and not self.checks_in_flight and self.class_busy_until is None and not self.class_buffer)

    def done(self):
        if self.item_pointer >= len(self.items) and self.idle_engine():
            return True
        if self.idle_engine() and not self.seed_buffer and all(
                not self.seed_ready(number) for number in list(self.seed_list)[:1]):
            item = self.items[self.item_pointer]
            if item[0] == 'wait' and self.records_out - self.records_base < item[1]:
                self.stuck = True
                return True
        return False

    def run(self):
        while not self.done():
            self.cycle += 1
            if self.cycle > CYCLE_LIMIT:
                raise RuntimeError('no progress after %d cycles' % CYCLE_LIMIT)
            self.bench_step()
            self.lanes.extend(self.arrivals)
            self.arrivals = []
            reads = self.request_stage()
            self.write_stage()
            self.push_stage()
            self.pop_stage()
            mark_banks = self.write_marks(reads)
            self.ingest_step(mark_banks)
            self.age_seeds()
            self.seed_checks()
            self.close_region()
            self.release_hold()
            self.start_region()
            self.classifier_step()
            if self.region is not None:
                self.region_cycles += 1
            fill = len(self.seed_list) + len(self.seed_buffer)
            self.seed_peak = max(self.seed_peak, fill)
        return self

    def figures(self):
        marks = {value: (cycle, transfers) for value, cycle, transfers in self.markers}
        tick_cycles = None
        if 2 in marks and 3 in marks:
            cycles = marks[3][0] - marks[2][0]
            ticks = marks[3][1] - marks[2][1]
            tick_cycles = cycles / ticks if ticks else None
        ticks = max(self.closed_upto + 1, 1)
        return {
            'cycles': self.cycle,
            'ticks': self.closed_upto + 1,
            'tick_cycles': tick_cycles,
            'region_cycles_per_tick': self.region_cycles / ticks,
            'ingest_write_cycles_per_tick': self.ingest_busy / ticks,
            'ingest_waits_for_marks': self.ingest_blocked,
            'records': self.records_out,
            'seed_peak': self.seed_peak,
            'stall_cycles': self.stall_cycles,
            'seed_drops': self.seed_drops_full + self.seed_drops_aged,
            'live_seeds_lost': self.live_seeds_lost,
            'frontier_peak': self.queue_peak,
            'fence_stalls': self.fence_stalls,
            'conflict_stalls': self.conflict_stalls,
            'close_waits': self.close_waits,
            'min_age_margin': self.min_margin,
            'stuck_at_wait': self.stuck,
        }


class WithoutGrowth(Simulator):
    """A live seed is counted as a record at once, leaving the ingest and the seed checks."""

    def start_region(self):
        if self.held_seed is None:
            return
        number, _ = self.held_seed
        if self.seed_list and self.seed_list[0] == number:
            self.seed_list.popleft()
        self.held_seed = None
        self.records_out += 1


def simulate(items, without_growth=False):
    model = rm.Model(keep_trace=True)
    model.run(items)
    simulator = WithoutGrowth if without_growth else Simulator
    return simulator(items, model).run().figures()


def tracks_map(ticks=200, spacing=5, count=25, seed=7):
    """Steep one-channel tracks a few channels apart, present in every tick."""
    import random
    rng = random.Random(seed)
    items = [rm.hit(0, 127, 0, True)]
    channels = [spacing * i for i in range(count)]
    for k in range(ticks):
        if k == 24:
            items.append(rm.marker(2))
        for index, channel in enumerate(channels):
            charge = min(255, int(18 + rng.expovariate(1 / 12.0)))
            items.append(rm.hit(channel, k % rm.SLOTS, charge, index == len(channels) - 1))
    return items


def print_figures(name, figures):
    print('%-12s tick_cycles %s' % (name, '%.1f' % figures['tick_cycles']
                                    if figures['tick_cycles'] is not None else 'n/a'))
    for key, value in figures.items():
        if key == 'tick_cycles':
            continue
        if isinstance(value, float):
            value = '%.1f' % value
        print('  %-30s %s' % (key, value))


def main():
    parser = argparse.ArgumentParser(description='Estimate the cycles a tick of the growth pipeline.')
    parser.add_argument('cases', nargs='*', default=['workload', 'stress', 'tracks25'])
    parser.add_argument('--without-growth', action='store_true',
                        help='give every region zero growth and classifier time')
    parser.add_argument('--folder', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..',
                                                         'tests', 'cases'))
    arguments = parser.parse_args()

    status = 0
    for name in arguments.cases:
        print('simulating %s' % name)
        if name == 'tracks25':
            import gen_cases
            case = gen_cases.Case('tracks25', 0)
            for item in tracks_map():
                case.add(item)
            case.flush()
            case.marker(3)
            case.add(rm.end())
            items = case.items
        else:
            items = rm.read_stim(os.path.join(arguments.folder, name + '.stim'))
        figures = simulate(items, arguments.without_growth)
        print_figures(name, figures)
        if figures['frontier_peak'] > FRONTIER_ENTRIES:
            print('  WARNING: the frontier would overflow')
            status = 1
        if figures['live_seeds_lost']:
            print('  WARNING: %d live seeds were dropped, so the records would differ from the model'
                  % figures['live_seeds_lost'])
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
