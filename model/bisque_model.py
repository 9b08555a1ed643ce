# Bisque-TF reference model

from collections import deque

TILES = 8
ROWS = 12
COLUMNS = 8
RING_COLUMNS = TILES * COLUMNS
STREAMS = 16
SLOTS = 21
WORDS = 12
FRAME_WORDS = 6
TABLE_ENTRIES = 256
ET_MAX = 4095

NORTH, EAST, SOUTH, WEST = 0, 1, 2, 3
STEPS = {NORTH: (1, 0), EAST: (0, 1), SOUTH: (-1, 0), WEST: (0, -1)}

# Seed test as (row, column) steps, at least the first two and above the rest
AT_LEAST_STEPS = ((1, 0), (0, 1))
ABOVE_STEPS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (1, -1), (1, 1))

# Pair ties go to the first direction listed
PAIR_ORDER = (NORTH, EAST, SOUTH, WEST)

# On equal core ET the seed pairing east (the western one) or north (the southern one) stays
TIE_KEEPS = (EAST, NORTH)

TIMER_LIMIT = 27
READ_LEAD = 3
B_LAG = 13


# Tower and row packing

def pack_tower(em, had):
    return (had << 8) | em


def pack_row(columns):
    value = 0
    for c, (em, had) in enumerate(columns):
        value |= pack_tower(em, had) << (16 * c)
    return value


def unpack_row(value):
    return [((value >> (16 * c)) & 0xFF, (value >> (16 * c + 8)) & 0xFF)
            for c in range(COLUMNS)]


def rows_to_towers(rows):
    return [[unpack_row(rows[t][r]) for r in range(ROWS)] for t in range(TILES)]


def towers_to_rows(towers):
    return [[pack_row(towers[t][r]) for r in range(ROWS)] for t in range(TILES)]


def stream_words(towers, s):
    t = s // 2
    words = []
    for j in range(WORDS):
        row = pack_row(towers[t][2 * (j // 2) + s % 2])
        words.append((row >> (64 * (j % 2))) & ((1 << 64) - 1))
    return words


# Candidate function

class Seed:
    __slots__ = ("row", "column", "et", "pair", "pair_ties", "em_core",
                 "had_core", "core", "ring", "kept", "conflict")

    @property
    def tile(self):
        return self.column // COLUMNS

    @property
    def position(self):
        return (self.row - 2) * COLUMNS + self.column % COLUMNS

    def pair_tower(self):
        dr, dc = STEPS[self.pair]
        return self.row + dr, (self.column + dc) % RING_COLUMNS


class Conflict:
    __slots__ = ("kind", "winner", "loser", "tie", "tower")


def ring_map(towers):
    return [[towers[g // COLUMNS][r][g % COLUMNS] for g in range(RING_COLUMNS)]
            for r in range(ROWS)]


def find_seeds(towers):
    grid = ring_map(towers)
    et = [[em + had for em, had in row] for row in grid]
    seeds = []

    for r in range(2, 10):
        for g in range(RING_COLUMNS):
            centre = et[r][g]

            # test the seed condition
            if any(centre < et[r + dr][(g + dc) % RING_COLUMNS]
                   for dr, dc in AT_LEAST_STEPS):
                continue
            if any(centre <= et[r + dr][(g + dc) % RING_COLUMNS]
                   for dr, dc in ABOVE_STEPS):
                continue

            # choose the pair
            values = {}
            for direction in PAIR_ORDER:
                dr, dc = STEPS[direction]
                values[direction] = et[r + dr][(g + dc) % RING_COLUMNS]
            best = max(values.values())
            seed = Seed()
            seed.row, seed.column, seed.et = r, g, centre
            seed.pair_ties = tuple(d for d in PAIR_ORDER if values[d] == best)
            seed.pair = seed.pair_ties[0]

            # sum the cores
            pr, pg = seed.pair_tower()
            seed.em_core = grid[r][g][0] + grid[pr][pg][0]
            seed.had_core = grid[r][g][1] + grid[pr][pg][1]
            seed.core = seed.em_core + seed.had_core

            # sum the ring outside the 3 x 3
            ring = 0
            for dr in range(-2, 3):
                for dc in range(-2, 3):
                    if max(abs(dr), abs(dc)) == 2:
                        ring += et[r + dr][(g + dc) % RING_COLUMNS]
            seed.ring = ring
            seed.kept = True
            seed.conflict = None
            seeds.append(seed)

    return seeds


def resolve_claims(seeds):
    claims = {}
    for seed in seeds:
        claims.setdefault(seed.pair_tower(), []).append(seed)

    conflicts = []
    for tower, claimants in sorted(claims.items()):
        if len(claimants) < 2:
            continue
        first, second = claimants
        conflict = Conflict()
        conflict.kind = "column" if first.pair in (NORTH, SOUTH) else "row"
        conflict.tower = tower
        conflict.tie = first.core == second.core

        if conflict.tie:
            first_wins = first.pair in TIE_KEEPS
        else:
            first_wins = first.core > second.core
        conflict.winner, conflict.loser = (first, second) if first_wins else (second, first)
        conflict.loser.kept = False
        first.conflict = second.conflict = conflict
        conflicts.append(conflict)

    return conflicts


def isolation(seed, k):
    return int(seed.ring * k <= seed.core * 128)


def tile_top_four(seeds, t):
    kept = [seed for seed in seeds if seed.kept and seed.tile == t]
    kept.sort(key=lambda seed: (-seed.core, seed.position))
    return kept[:4]


def crossing_detail(towers):
    seeds = find_seeds(towers)
    conflicts = resolve_claims(seeds)
    tops = [tile_top_four(seeds, t) for t in range(TILES)]
    return seeds, conflicts, tops


def candidate_tuple(seed, k0, k1):
    return (1, seed.em_core, seed.had_core, seed.row - 2, seed.column % COLUMNS,
            isolation(seed, k0), isolation(seed, k1))


def tile_candidates(towers, k0, k1):
    _, _, tops = crossing_detail(towers)
    cands = []
    for t in range(TILES):
        tile = [candidate_tuple(seed, k0, k1) for seed in tops[t]]
        tile += [(0, 0, 0, 0, 0, 0, 0)] * (4 - len(tile))
        cands.append(tile)
    return cands


def tile_bus(cands_of_tile):
    valid = 0
    data = 0
    for i, (v, em, had, eta, phi, iso0, iso1) in enumerate(cands_of_tile):
        field = em | (had << 9) | (eta << 18) | (phi << 21) | (iso0 << 24) | (iso1 << 25)
        valid |= v << i
        data |= field << (26 * i)
    return valid, data


# Calibration and sorting

def table_entry(gain, offset):
    return ((offset & 0xFFFF) << 16) | (gain & 0xFFFF)


def split_entry(entry):
    gain = entry & 0xFFFF
    offset = (entry >> 16) & 0xFFFF
    if offset & 0x8000:
        offset -= 0x10000
    return gain, offset


def calibrate_layer(core, eta, table):
    gain, offset = split_entry(table[eta * 32 + (core >> 4)])
    return min(max(((core * gain) >> 10) + offset, 0), ET_MAX)


def calibrate(candidate, tile, em_table, had_table):
    valid, em_core, had_core, eta, phi, iso0, iso1 = candidate
    em_layer = calibrate_layer(em_core, eta, em_table)
    had_layer = calibrate_layer(had_core, eta, had_table)
    et = min(em_layer + had_layer, ET_MAX)
    word = (et | (eta << 12) | ((COLUMNS * tile + phi) << 15) | (iso0 << 21)
            | (iso1 << 22) | (1 << 23) | ((em_layer >> 4) << 24))
    return et, word


def sort_keys(cands, em_table, had_table):
    keys = []
    for t in range(TILES):
        for rank, candidate in enumerate(cands[t]):
            position = 4 * t + rank
            if candidate[0]:
                et, word = calibrate(candidate, t, em_table, had_table)
                keys.append((0, -et, position, word))
            else:
                keys.append((1, 0, position, 0))
    keys.sort()
    return keys


def frame_words(cands, em_table, had_table):
    return [key[3] for key in sort_keys(cands, em_table, had_table)[:FRAME_WORDS]]


def crossing_frame(towers, k0, k1, em_table, had_table):
    return frame_words(tile_candidates(towers, k0, k1), em_table, had_table)


# Crossing timing

def start_cycle(index, first=0):
    return first + (425 * index) // 16


# Port-level alignment

class Read:
    __slots__ = ("start", "timer", "counter", "slot", "first_cycle", "sent",
                 "bits", "rows")

    def towers(self):
        return rows_to_towers(self.rows)


class Stream:
    __slots__ = ("started", "count", "slot", "low")

    def __init__(self):
        self.started = False
        self.count = 0
        self.slot = 0
        self.low = 0


class AlignmentModel:
    """Fed one call of step() per core cycle. Cycle n is the cycle whose
    stream inputs the port registers sample at edge n; a read whose rows are
    sampled by the buffers at edges n + P + 3 to n + P + 14 belongs to a
    crossing start at n."""

    def __init__(self, delay=3, phase=0):
        self.run = 0
        self.delay = delay
        self.phase = phase
        self.offset = [0] * STREAMS
        self.select = [0] * STREAMS
        self.buffer = [[[0] * ROWS for _ in range(SLOTS)] for _ in range(TILES)]
        self.cycle = -1
        self.error_timer = 0
        self.error_marker = 0
        self.error_words = 0
        self.phase_value = [0] * STREAMS
        self.reads = []
        self.starts = []
        self.running = 0
        self.active = []
        self._restart()

    def _restart(self):
        self.counter_a = SLOTS - 1
        self.history_a = deque([SLOTS - 1] * (B_LAG + 1), maxlen=B_LAG + 1)
        self.steps_a = deque(maxlen=4)
        self.start_count = 0
        self.last_start = None
        self.last_by_timer = False
        self.slot_bits = [0] * SLOTS
        self.streams = [Stream() for _ in range(STREAMS)]
        self.pending = []
        self.marker_checks = []
        self.phase_seen = [0] * STREAMS

    def counter_b(self):
        return self.history_a[0]

    def _stepped_a(self, cycle):
        return cycle in self.steps_a

    def _stepped_b(self, cycle):
        return (cycle - B_LAG) in self.steps_a

    def step(self, valid, first, words):
        """valid and first are 16-bit masks, words a list of 16 64-bit words.
        Returns the reads whose twelfth row was read in this cycle."""
        self.cycle += 1
        n = self.cycle
        finished = []
        writes = []

        # restart on the rising run bit
        if self.run and not self.running:
            self._restart()
        self.running = self.run

        if self.run:
            # find the crossing start
            marker0 = (valid & first) & 1
            start = False
            timer = False
            displaced = False
            if self.last_start is None:
                start = bool(marker0)
            else:
                distance = n - self.last_start
                lowest = 25 if self.last_by_timer else 26
                if marker0 and lowest <= distance <= TIMER_LIMIT:
                    start = True
                elif distance == TIMER_LIMIT:
                    start = True
                    timer = True
                    self.error_timer = 1
                elif marker0:
                    self.error_timer = 1
                    displaced = True

            # step counter A and schedule the read
            if start:
                self.counter_a = (self.counter_a + 1) % SLOTS
                self.steps_a.append(n)
                self.last_start = n
                self.last_by_timer = timer
                self.starts.append((n, timer, self.counter_a))
                if self.start_count >= self.delay:
                    read = Read()
                    read.start = n
                    read.timer = timer
                    read.counter = self.counter_a
                    read.slot = (self.counter_a - self.delay) % SLOTS
                    read.first_cycle = n + self.phase + READ_LEAD
                    self.pending.append(read)
                self.start_count += 1
            self.history_a.append(self.counter_a)

            # begin reads
            # A marker sampled at the edge at which the buffers sample the first read
            # is lost, not kept for the next read of the slot, because the scheduler
            # clears the slot's bits in the cycle in which it would set that bit.
            beginning = set()
            waiting = []
            for read in self.pending:
                if read.first_cycle == n:
                    read.bits = self.slot_bits[read.slot]
                    read.sent = read.bits == (1 << STREAMS) - 1
                    self.slot_bits[read.slot] = 0
                    beginning.add(read.slot)
                    read.rows = [[None] * ROWS for _ in range(TILES)]
                    self.active.append(read)
                else:
                    waiting.append(read)
            self.pending = waiting

            # check markers of the previous cycle against counter steps
            for s, cycle, use_b in self.marker_checks:
                stepped = self._stepped_b if use_b else self._stepped_a
                if any(stepped(c) for c in (cycle - 1, cycle, cycle + 1)):
                    self.error_marker |= 1 << s
            self.marker_checks = []

            # take the stream words
            for s in range(STREAMS):
                if not (valid >> s) & 1:
                    continue
                stream = self.streams[s]
                if s == 0 and displaced:
                    # drop the rest of the crossing as words beyond the twelfth
                    if stream.started and 0 < stream.count < WORDS:
                        self.error_words |= 1 << s
                    stream.count = WORDS
                    continue
                if (first >> s) & 1:
                    if stream.started and 0 < stream.count < WORDS:
                        self.error_words |= 1 << s
                    use_b = bool(self.select[s])
                    counter = self.counter_b() if use_b else self.counter_a
                    stream.started = True
                    stream.count = 0
                    stream.slot = (counter - self.offset[s]) % SLOTS
                    if stream.slot not in beginning:
                        self.slot_bits[stream.slot] |= 1 << s
                    if self.last_start is not None:
                        self.phase_value[s] = (n - self.last_start) & 0x1F
                    self.phase_seen[s] = 1
                    if s != 0 or use_b:
                        self.marker_checks.append((s, n, use_b))
                elif not stream.started:
                    continue
                if stream.count == WORDS:
                    self.error_words |= 1 << s
                    continue
                j = stream.count
                stream.count += 1
                if j % 2 == 0:
                    stream.low = words[s]
                else:
                    row = 2 * (j // 2) + s % 2
                    writes.append((s // 2, stream.slot, row, (words[s] << 64) | stream.low))

        else:
            self.pending = []
            self.marker_checks = []

        # read rows before this cycle's writes
        still = []
        for read in self.active:
            r = n - read.first_cycle
            for t in range(TILES):
                read.rows[t][r] = self.buffer[t][read.slot][r]
            if r == ROWS - 1:
                finished.append(read)
                self.reads.append(read)
            else:
                still.append(read)
        self.active = still

        for t, slot, row, value in writes:
            self.buffer[t][slot][row] = value

        return finished

    def idle(self, cycles):
        done = []
        for _ in range(cycles):
            done += self.step(0, 0, [0] * STREAMS)
        return done


# Stream timing for drivers

def word_offsets(gap, pattern):
    """Cycles after the marker of the 12 words of one crossing, for a stream
    whose next marker follows after gap cycles."""
    span = gap - 2
    if pattern == "tight":
        return [2 * j for j in range(WORDS)]
    if pattern == "spread":
        return [(j * span) // (WORDS - 1) for j in range(WORDS)]
    if pattern == "late":
        return [0] + [span - 2 * (WORDS - 1 - j) for j in range(1, WORDS)]
    if pattern == "burst":
        return list(range(WORDS))
    raise ValueError(pattern)


def stream_schedule(markers, patterns):
    """Maps cycle -> word index for a stream with the given marker cycles.
    patterns gives one word pattern for each crossing."""
    schedule = {}
    for x, marker in enumerate(markers):
        gap = markers[x + 1] - marker if x + 1 < len(markers) else 27
        for j, offset in enumerate(word_offsets(gap, patterns[x % len(patterns)])):
            schedule[marker + offset] = (x, j)
    return schedule


def stream_inputs(crossings, markers, patterns, cycles, dropped=()):
    """Yields (valid, first, words) for each cycle. markers[s][x] is the
    marker cycle of crossing x on stream s, patterns[s] the word patterns
    used in turn, and dropped holds (s, x) whose marker bit is left low."""
    schedules = [stream_schedule(markers[s], patterns[s]) for s in range(STREAMS)]
    cache = {}
    for n in range(cycles):
        valid = first = 0
        words = [0] * STREAMS
        for s in range(STREAMS):
            hit = schedules[s].get(n)
            if hit is None:
                continue
            x, j = hit
            if (x, s) not in cache:
                cache[(x, s)] = stream_words(crossings[x], s)
            valid |= 1 << s
            if j == 0 and (s, x) not in dropped:
                first |= 1 << s
            words[s] = cache[(x, s)][j]
        yield valid, first, words
