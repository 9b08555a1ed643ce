# Reference model self-checks

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bisque_model as bm

IDENTITY = [bm.table_entry(1024, 0)] * bm.TABLE_ENTRIES
INVALID = (0, 0, 0, 0, 0, 0, 0)


def blank():
    return [[[(0, 0)] * bm.COLUMNS for _ in range(bm.ROWS)] for _ in range(bm.TILES)]


def put(towers, r, g, em, had=0):
    towers[g // bm.COLUMNS][r][g % bm.COLUMNS] = (em, had)


def seed_map(towers):
    return {(seed.row, seed.column): seed for seed in bm.find_seeds(towers)}


class SeedTest(unittest.TestCase):

    def test_equal_north_and_east_keep_the_seed(self):
        for r, g in ((6, 20), (5, 21)):
            towers = blank()
            put(towers, 5, 20, 10)
            put(towers, r, g, 10)
            self.assertEqual(list(seed_map(towers)), [(5, 20)])

    def test_equal_south_and_west_move_the_seed(self):
        for r, g in ((4, 20), (5, 19)):
            towers = blank()
            put(towers, 5, 20, 10)
            put(towers, r, g, 10)
            self.assertEqual(list(seed_map(towers)), [(r, g)])

    def test_equal_diagonals_leave_no_seed(self):
        for r, g in ((6, 21), (6, 19), (4, 21), (4, 19)):
            towers = blank()
            put(towers, 5, 20, 10)
            put(towers, r, g, 10)
            self.assertEqual(list(seed_map(towers)), [])

    def test_flat_crossings_have_no_seed(self):
        for value in (0, 255):
            towers = [[[(value, value)] * 8 for _ in range(12)] for _ in range(8)]
            self.assertEqual(bm.find_seeds(towers), [])

    def test_border_rows_hold_no_seed(self):
        towers = blank()
        put(towers, 1, 12, 30)
        put(towers, 10, 40, 30)
        self.assertEqual(list(seed_map(towers)), [])


class PairTest(unittest.TestCase):
    NEIGHBOURS = {bm.NORTH: (6, 20, 20, 0), bm.EAST: (5, 21, 15, 5),
                  bm.SOUTH: (4, 20, 10, 10), bm.WEST: (5, 19, 5, 15)}

    def pair_of(self, directions, lift=None):
        towers = blank()
        put(towers, 5, 20, 40)
        for direction in directions:
            r, g, em, had = self.NEIGHBOURS[direction]
            put(towers, r, g, em + (1 if direction == lift else 0), had)
        seed = seed_map(towers)[(5, 20)]
        return seed.pair, seed.em_core, seed.had_core

    def test_ties_follow_north_east_south_west(self):
        N, E, S, W = bm.NORTH, bm.EAST, bm.SOUTH, bm.WEST
        cases = {(N, E): (N, 60, 0), (N, S): (N, 60, 0), (N, W): (N, 60, 0),
                 (E, S): (E, 55, 5), (E, W): (E, 55, 5), (S, W): (S, 50, 10),
                 (E, S, W): (E, 55, 5), (N, E, S, W): (N, 60, 0)}
        for directions, expected in cases.items():
            self.assertEqual(self.pair_of(directions), expected, directions)

    def test_highest_neighbour_wins(self):
        N, E, S, W = bm.NORTH, bm.EAST, bm.SOUTH, bm.WEST
        self.assertEqual(self.pair_of((N, E, S, W), lift=W), (W, 46, 15))
        self.assertEqual(self.pair_of((N, E, S, W), lift=S), (S, 51, 10))


class CoreRingTest(unittest.TestCase):

    def cluster(self, corner):
        towers = blank()
        put(towers, 5, 20, 40)
        put(towers, 6, 20, 20)
        for r, g in ((3, 18), (3, 22), (7, 18)):
            put(towers, r, g, 30)
        put(towers, 7, 22, corner)
        put(towers, 4, 19, 9)
        return towers

    def test_ring_and_isolation_equality(self):
        seed = seed_map(self.cluster(30))[(5, 20)]
        self.assertEqual((seed.em_core, seed.had_core, seed.core, seed.ring), (60, 0, 60, 120))
        self.assertEqual(bm.isolation(seed, 64), 1)
        self.assertEqual(bm.isolation(seed, 65), 0)
        seed = seed_map(self.cluster(31))[(5, 20)]
        self.assertEqual(seed.ring, 121)
        self.assertEqual(bm.isolation(seed, 64), 0)

    def test_ring_wraps_and_uses_border_rows(self):
        towers = blank()
        put(towers, 2, 0, 30, 7)
        put(towers, 3, 0, 3, 4)
        put(towers, 0, 62, 4, 5)
        put(towers, 4, 2, 1, 3)
        put(towers, 1, 63, 2)
        seed = seed_map(towers)[(2, 0)]
        self.assertEqual((seed.em_core, seed.had_core, seed.ring), (33, 11, 13))

    def test_maximum_ring(self):
        towers = [[[(255, 255)] * 8 for _ in range(12)] for _ in range(8)]
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                put(towers, 5 + dr, 20 + dc, 254, 255)
        put(towers, 5, 20, 255, 255)
        put(towers, 6, 20, 255, 255)
        seed = seed_map(towers)[(5, 20)]
        self.assertEqual((seed.core, seed.ring), (1020, 8160))
        self.assertEqual((bm.isolation(seed, 0), bm.isolation(seed, 16), bm.isolation(seed, 17),
                          bm.isolation(seed, 255)), (1, 1, 0, 0))


class ConflictTest(unittest.TestCase):

    def cands(self, first, second, pair, first_em, second_em, pair_em=15, second_had=0):
        towers = blank()
        put(towers, *first, first_em)
        put(towers, *second, second_em, second_had)
        put(towers, *pair, pair_em)
        return bm.tile_candidates(towers, 0, 0)

    def test_row_conflicts(self):
        cands = self.cands((5, 10), (5, 12), (5, 11), 20, 30)
        self.assertEqual(cands[1], [(1, 45, 0, 3, 4, 1, 1)] + [INVALID] * 3)
        cands = self.cands((5, 10), (5, 12), (5, 11), 31, 30)
        self.assertEqual(cands[1], [(1, 46, 0, 3, 2, 1, 1)] + [INVALID] * 3)
        cands = self.cands((5, 10), (5, 12), (5, 11), 20, 20)
        self.assertEqual(cands[1], [(1, 35, 0, 3, 2, 1, 1)] + [INVALID] * 3)
        cands = self.cands((5, 10), (5, 12), (5, 11), 20, 10, second_had=10)
        self.assertEqual(cands[1], [(1, 35, 0, 3, 2, 1, 1)] + [INVALID] * 3)

    def test_column_conflicts(self):
        cands = self.cands((4, 10), (6, 10), (5, 10), 20, 20)
        self.assertEqual(cands[1], [(1, 35, 0, 2, 2, 1, 1)] + [INVALID] * 3)
        cands = self.cands((4, 10), (6, 10), (5, 10), 20, 21)
        self.assertEqual(cands[1], [(1, 36, 0, 4, 2, 1, 1)] + [INVALID] * 3)

    def test_conflicts_across_tiles_and_the_wrap(self):
        cands = self.cands((5, 23), (5, 25), (5, 24), 20, 20)
        self.assertEqual(cands[2][0], (1, 35, 0, 3, 7, 1, 1))
        self.assertEqual(cands[3][0], INVALID)
        cands = self.cands((5, 63), (5, 1), (5, 0), 20, 20)
        self.assertEqual(cands[7][0], (1, 35, 0, 3, 7, 1, 1))
        self.assertEqual(cands[0][0], INVALID)
        cands = self.cands((5, 62), (5, 0), (5, 63), 20, 21)
        self.assertEqual(cands[0][0], (1, 36, 0, 3, 0, 1, 1))
        self.assertEqual(cands[7][0], INVALID)

    def test_edge_rows_have_no_competitor(self):
        towers = blank()
        put(towers, 2, 30, 20)
        put(towers, 1, 30, 15)
        put(towers, 0, 30, 20)
        put(towers, 9, 40, 20)
        put(towers, 10, 40, 15)
        put(towers, 11, 40, 20)
        cands = bm.tile_candidates(towers, 0, 0)
        self.assertEqual(cands[3][0], (1, 35, 0, 0, 6, 1, 1))
        self.assertEqual(cands[5][0], (1, 35, 0, 7, 0, 1, 1))


class TopFourTest(unittest.TestCase):

    def test_equal_cores_go_to_the_lower_position(self):
        towers = blank()
        for r, c, em, had in ((8, 6, 10, 0), (6, 3, 4, 6), (3, 3, 0, 10), (3, 0, 10, 0),
                              (6, 0, 6, 4)):
            put(towers, r, 16 + c, em, had)
        cands = bm.tile_candidates(towers, 0, 0)
        self.assertEqual([cand[1:5] for cand in cands[2]],
                         [(10, 0, 1, 0), (0, 10, 1, 3), (6, 4, 4, 0), (4, 6, 4, 3)])

    def test_higher_core_first(self):
        towers = blank()
        for r, c, em in ((3, 0, 10), (3, 3, 11), (6, 0, 12), (6, 3, 13), (8, 6, 9)):
            put(towers, r, 16 + c, em)
        cands = bm.tile_candidates(towers, 0, 0)
        self.assertEqual([cand[1] for cand in cands[2]], [13, 12, 11, 10])
        valid, data = bm.tile_bus(cands[2])
        self.assertEqual(valid, 0xF)
        self.assertEqual(data & ((1 << 26) - 1), 13 | (4 << 18) | (3 << 21) | (3 << 24))


class CalibrationTest(unittest.TestCase):

    def table(self, index, gain, offset):
        table = list(IDENTITY)
        table[index] = bm.table_entry(gain, offset)
        return table

    def test_layer_truncates_and_clamps(self):
        self.assertEqual(bm.calibrate_layer(100, 3, self.table(3 * 32 + 6, 1000, -3)), 94)
        self.assertEqual(bm.calibrate_layer(1, 0, self.table(0, 1023, 0)), 0)
        self.assertEqual(bm.calibrate_layer(0, 5, self.table(5 * 32, 1024, 7)), 7)
        self.assertEqual(bm.calibrate_layer(40, 2, self.table(2 * 32 + 2, 1024, -41)), 0)
        self.assertEqual(bm.calibrate_layer(510, 7, self.table(7 * 32 + 31, 0xFFFF, 0)), 4095)
        self.assertEqual(bm.calibrate_layer(300, 1, self.table(32 + 18, 1024, 0x7FFF)), 4095)
        self.assertEqual(bm.split_entry(0xFFFF0400), (1024, -1))

    def test_frame_word(self):
        em_table = self.table(4 * 32 + 31, 12 * 1024, 0)
        had_table = self.table(4 * 32 + 31, 1024, 3000)
        cands = [[INVALID] * 4 for _ in range(8)]
        cands[5][1] = (1, 500, 500, 4, 6, 1, 0)
        words = bm.frame_words(cands, em_table, had_table)
        self.assertEqual(words[0], 4095 | (4 << 12) | (46 << 15) | (1 << 21) | (1 << 23)
                         | (0xFF << 24))
        self.assertEqual(words[1:], [0] * 5)
        em_table = self.table(4 * 32 + 31, 3 * 1024, 0)
        words = bm.frame_words(cands, em_table, IDENTITY)
        self.assertEqual(words[0], 2000 | (4 << 12) | (46 << 15) | (1 << 21) | (1 << 23)
                         | ((1500 >> 4) << 24))


class SorterTest(unittest.TestCase):

    def test_valid_before_invalid_and_ties_to_position(self):
        em_table = list(IDENTITY)
        em_table[32] = bm.table_entry(1024, -100)
        cands = [[INVALID] * 4 for _ in range(8)]
        cands[0] = [(1, 30, 0, 0, 1, 0, 0), (1, 20, 0, 0, 2, 0, 0), (1, 10, 0, 0, 3, 0, 0),
                    INVALID]
        cands[1][0] = (1, 10, 0, 0, 4, 0, 0)
        cands[3][0] = (1, 25, 0, 0, 5, 0, 0)
        cands[6][2] = (1, 5, 0, 1, 0, 0, 0)
        words = bm.frame_words(cands, em_table, IDENTITY)
        fields = [(w & 0xFFF, (w >> 15) & 0x3F, (w >> 23) & 1) for w in words]
        self.assertEqual(fields, [(30, 1, 1), (25, 29, 1), (20, 2, 1), (10, 3, 1), (10, 12, 1),
                                  (0, 48, 1)])

    def test_more_than_six_valid(self):
        cands = [[(1, 50 - t, 0, 0, t, 0, 0), INVALID, INVALID, (1, 60, 0, 0, 0, 0, 0)][:4]
                 for t in range(8)]
        words = bm.frame_words(cands, IDENTITY, IDENTITY)
        self.assertEqual([(w >> 15) & 0x3F for w in words], [0, 8, 16, 24, 32, 40])


class WrapTest(unittest.TestCase):

    def test_rotation_by_one_tile(self):
        rng = random.Random(5)
        for _ in range(10):
            towers = [[[(rng.randrange(40), rng.randrange(40)) for _ in range(8)]
                       for _ in range(12)] for _ in range(8)]
            rotated = towers[1:] + towers[:1]
            self.assertEqual(bm.tile_candidates(rotated, 30, 90),
                             [bm.tile_candidates(towers, 30, 90)[(t + 1) % 8] for t in range(8)])


def counter_settings(starts, latency, crossings):
    """OFFSET and SELECT for a stream whose marker trails the stream-0 marker
    by latency cycles, worked out from the start cycles alone."""
    for select in (0, 1):
        steps = [s + 13 * select for s in starts]
        offsets = set()
        clean = True
        for x in range(crossings):
            marker = starts[x] + latency
            if any(abs(marker - step) <= 1 for step in steps):
                clean = False
            value = (sum(1 for step in steps if step <= marker) - 1) % bm.SLOTS
            offsets.add((value - x) % bm.SLOTS)
        if clean and len(offsets) == 1:
            return offsets.pop(), select
    raise AssertionError(f"no setting for latency {latency}")


class AlignmentTest(unittest.TestCase):
    FIRST = 40

    def crossings(self, count):
        rng = random.Random(11)
        return [[[[(rng.randrange(60), rng.randrange(60)) for _ in range(8)]
                  for _ in range(12)] for _ in range(8)] for _ in range(count)]

    def run_streams(self, crossings, latencies, delay, phase, dropped=(), markers=None,
                    patterns=None, settings=None):
        count = len(crossings)
        starts = [bm.start_cycle(x, self.FIRST) for x in range(count + 30)]
        if markers is None:
            markers = [[starts[x] + latencies[s] for x in range(count)] for s in range(16)]
        if patterns is None:
            patterns = [[("tight", "spread", "late")[(s + x) % 3] for x in range(3)]
                        for s in range(16)]
        model = bm.AlignmentModel(delay=delay, phase=phase)
        for s in range(16):
            if settings:
                model.offset[s], model.select[s] = settings[s]
            else:
                model.offset[s], model.select[s] = counter_settings(starts, latencies[s], count)
        model.run = 1
        end = starts[count - 1] + max(latencies) + 30
        for n, inputs in enumerate(bm.stream_inputs(crossings, markers, patterns, end, dropped)):
            model.step(*inputs)
            if n == starts[count - 1] + 20:
                timer = model.error_timer
        errors = (timer, model.error_marker, model.error_words)
        model.idle(starts[count + delay] + phase + 20 - end)
        return model, errors

    def test_streams_at_different_latencies(self):
        crossings = self.crossings(26)
        latencies = [0, 3, 9, 14, 22, 27, 31, 40, 45, 52, 57, 61, 66, 70, 5, 35]
        model, errors = self.run_streams(crossings, latencies, delay=4, phase=6)
        self.assertEqual(errors, (0, 0, 0))
        reads = {model.starts.index((read.start, read.timer, read.counter)) - 4: read
                 for read in model.reads}
        for x, towers in enumerate(crossings):
            read = reads[x]
            self.assertEqual(read.slot, x % 21)
            self.assertEqual(read.first_cycle, read.start + 9)
            self.assertTrue(read.sent)
            self.assertEqual(read.towers(), towers)
        self.assertFalse(reads[len(crossings)].sent)
        self.assertEqual([model.phase_value[s] for s in (0, 1, 2)], [0, 3, 9])
        frame = bm.crossing_frame(reads[7].towers(), 40, 100, IDENTITY, IDENTITY)
        self.assertEqual(frame, bm.crossing_frame(crossings[7], 40, 100, IDENTITY, IDENTITY))

    def test_missing_marker_suppresses_one_frame(self):
        crossings = self.crossings(16)
        latencies = [0, 3, 9, 14, 22, 27, 31, 40, 45, 52, 57, 61, 66, 70, 5, 35]
        model, errors = self.run_streams(crossings, latencies, delay=4, phase=0,
                                         dropped=[(5, 10)])
        self.assertEqual(errors, (0, 0, 1 << 5))
        sent = [read.sent for read in model.reads][:16]
        self.assertEqual(sent, [True] * 10 + [False] + [True] * 5)

    def test_timer_and_marker_distances(self):
        model = bm.AlignmentModel(delay=1)
        model.run = 1
        markers = {10, 36, 63, 115, 140, 168, 200}
        for n in range(230):
            model.step(1 if n in markers else 0, 1 if n in markers else 0, [0] * 16)
        self.assertEqual([(n, timer) for n, timer, _ in model.starts],
                         [(10, False), (36, False), (63, False), (90, True), (115, False),
                          (142, True), (168, False), (195, True), (222, True)])
        self.assertEqual(model.error_timer, 1)

    def test_displaced_stream0_marker_opens_no_slot(self):
        model = bm.AlignmentModel(delay=1)
        model.run = 1
        for n in range(60):
            marker = 1 if n in (10, 36, 50) else 0
            model.step(marker, marker, [0] * 16)
        self.assertEqual(model.error_timer, 1)
        self.assertEqual([n for n, _, _ in model.starts], [10, 36])
        self.assertEqual(model.streams[0].count, bm.WORDS)
        self.assertEqual(model.slot_bits[1] & 1, 1)
        self.assertEqual(sum(bits & 1 for bits in model.slot_bits), 1)

    def test_words_after_a_displaced_stream0_marker_set_error_words(self):
        # Crossing at 36 whole and then words after a marker at 70, or cut short by a marker at 50
        for words, displaced_at in ((12, 70), (6, 50)):
            model = bm.AlignmentModel(delay=1)
            model.run = 1
            markers = {10, 36, displaced_at}
            valid = markers | {10 + 2 * k for k in range(12)} | {36 + 2 * k for k in range(words)}
            valid |= {displaced_at + 2, displaced_at + 4}
            for n in range(90):
                model.step(1 if n in valid else 0, 1 if n in markers else 0, [0] * 16)
                if n == displaced_at - 1:
                    self.assertEqual(model.error_words, 0, displaced_at)
            self.assertEqual([n for n, _, _ in model.starts][:3], [10, 36, 63], displaced_at)
            self.assertEqual(model.error_words, 1, displaced_at)

    def test_marker_near_a_counter_step(self):
        crossings = self.crossings(6)
        for latency, select, flagged in ((0, 0, 1), (1, 0, 1), (26, 0, 1), (2, 0, 0),
                                         (0, 1, 0), (12, 1, 1), (14, 1, 1), (11, 1, 0)):
            latencies = [0] * 16
            latencies[3] = latency
            settings = [(20, 1)] * 16
            settings[0] = (0, 0)
            settings[3] = (0, select)
            _, errors = self.run_streams(crossings, latencies, delay=2, phase=0,
                                         settings=settings)
            self.assertEqual(errors[1], flagged << 3, (latency, select))

    def test_marker_in_the_read_cycle_is_lost(self):
        # Stream 1 sends crossings 0 to 7 only, each marker lead edges after the start
        # that reads the crossing. With P = 0 the buffers sample that read 3 edges after it.
        crossings = self.crossings(30)
        starts = [bm.start_cycle(x, self.FIRST) for x in range(60)]
        settings = [(0, 0)] * 16
        settings[1] = (1, 0)
        for lead, now, next_time in ((2, True, False), (3, False, False), (4, False, True)):
            markers = [[starts[x] for x in range(30)] for _ in range(16)]
            markers[1] = [starts[x + 1] + lead for x in range(8)]
            model, _ = self.run_streams(crossings, [0] * 15 + [30], delay=1, phase=0,
                                        markers=markers, settings=settings)
            sent = [read.sent for read in model.reads]
            self.assertGreaterEqual(len(sent), 29, lead)
            self.assertEqual([read.first_cycle - read.start for read in model.reads[:8]],
                             [3] * 8, lead)
            self.assertEqual(sent[:8], [now] * 8, lead)
            self.assertEqual(sent[8:21], [False] * 13, lead)
            self.assertEqual(sent[21:29], [next_time] * 8, lead)

    def test_nothing_counts_before_run(self):
        model = bm.AlignmentModel()
        for n in range(100):
            model.step(0xFFFF if n % 27 == 0 else 0, 0xFFFF if n % 27 == 0 else 0, [0] * 16)
        self.assertEqual((model.starts, model.reads, model.counter_a), ([], [], 20))


if __name__ == "__main__":
    unittest.main()
