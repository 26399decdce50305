import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eq_model as eq


def random_coefficient(rng):
    return (rng.randint(-2048, 2047), rng.randint(-2048, 2047))


def random_matrix(rng):
    return [[random_coefficient(rng) for _ in range(4)] for _ in range(4)]


def random_bank(rng, own_channel):
    h0_negated = random_matrix(rng)
    h1_negated = random_matrix(rng)
    sets = []
    for _ in range(eq.SETS):
        if own_channel:
            h0_negated = random_matrix(rng)
            h1_negated = random_matrix(rng)
        taps = [random_matrix(rng) for _ in range(3)]
        sets.append(eq.FilterSet(h0_negated, h1_negated, taps,
                                 [rng.randint(0, 4095) for _ in range(4)],
                                 [rng.randint(0, 4095) for _ in range(4)],
                                 [rng.randint(0, 255) for _ in range(4)]))
    return sets


def row_sums(filter_set, means_late, means_early, window):
    rebuild = []
    for i in range(4):
        acc = [0, 0]
        for j in range(4):
            for p in (eq.cmul(filter_set.h0_negated[i][j], means_late[j]),
                      eq.cmul(filter_set.h1_negated[i][j], means_early[j])):
                acc[0] += p[0]
                acc[1] += p[1]
        rebuild.append(tuple(acc))
    filtered = []
    for k in range(4):
        acc = [0, 0]
        for t in range(3):
            for j in range(4):
                p = eq.cmul(filter_set.taps[t][k][j], window[t][j])
                acc[0] += p[0]
                acc[1] += p[1]
        filtered.append(tuple(acc))
    return rebuild, filtered


class LaneCounts(unittest.TestCase):

    def test_supported_lanes(self):
        self.assertEqual((eq.cycles_per_vector(7), eq.coefficient_words(7)), (12, 61))
        self.assertEqual((eq.cycles_per_vector(8), eq.coefficient_words(8)), (10, 52))
        self.assertEqual((eq.cycles_per_vector(10), eq.coefficient_words(10)), (8, 64))

    def test_unsupported_lanes(self):
        self.assertEqual(eq.shared_layout(9)[0], eq.cycles_per_vector(8))
        self.assertGreater(eq.packed_layout(9)[1], eq.BANK_WORDS)
        self.assertEqual(eq.shared_layout(6)[1], 70)
        self.assertGreater(eq.packed_layout(6)[1], eq.BANK_WORDS)
        for lanes in (6, 9):
            with self.assertRaises(KeyError):
                eq.cycles_per_vector(lanes)

    def test_words_in_use(self):
        for lanes in eq.SUPPORTED_LANES:
            addresses = {entry[0] for entry in eq.word_map(lanes)}
            self.assertEqual(addresses, set(range(eq.coefficient_words(lanes))))


class BankPacking(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(3)
        for lanes in eq.SUPPORTED_LANES:
            sets = random_bank(rng, lanes == 10)
            words = eq.pack_bank(sets, lanes)
            self.assertEqual(len(words), eq.BANK_WORDS)
            self.assertTrue(all(0 <= word < 1 << 256 for word in words))
            self.assertTrue(all(word == 0 for word in words[eq.coefficient_words(lanes):]))
            self.assertEqual(eq.unpack_bank(words, lanes), sets, lanes)

    def test_every_slot_once_per_set(self):
        for lanes in eq.SUPPORTED_LANES:
            for set_index in range(eq.SETS):
                seen = [entry for address, owner, lane, entry in eq.word_map(lanes)
                        if owner in (None, set_index)]
                self.assertEqual(len(seen), 80)
                self.assertEqual(len(set(seen)), 80)

    def test_eight_lane_positions(self):
        rng = random.Random(5)
        sets = random_bank(rng, False)
        sets[1].gain[2] = 0x123
        sets[1].edge_gain[2] = 0x456
        sets[1].scale[2] = 0x78
        sets[7].taps[2][3][3] = (-1, 1)
        sets[0].h1_negated[3][3] = (5, -6)
        words = eq.pack_bank(sets, 8)
        self.assertEqual(eq.field(words[4 + 6 * 1 + 2], 192, 32), 0x78456123)
        self.assertEqual(eq.field(words[4 + 6 * 7 + 5], 24 * 7, 24), 0x001FFF)
        self.assertEqual(eq.field(words[3], 24 * 7, 24), 0xFFA005)
        self.assertEqual(words[51] >> 192, 0)

    def test_ten_lane_parameters(self):
        rng = random.Random(6)
        sets = random_bank(rng, True)
        sets[3].gain[1] = 0xABC
        sets[3].edge_gain[1] = 0xDEF
        sets[3].scale[1] = 0x9A
        words = eq.pack_bank(sets, 10)
        self.assertEqual(words[8 * 3 + 2] >> 240, 0xFABC)
        self.assertEqual(words[8 * 3 + 3] >> 240, 0x9ADE)

        def lane_field(coefficient):
            return (coefficient[0] & 0xFFF) | ((coefficient[1] & 0xFFF) << 12)

        self.assertEqual(eq.field(words[8 * 3 + 3], 0, 24), lane_field(sets[3].h1_negated[3][2]))
        self.assertEqual(eq.field(words[8 * 3 + 3], 48, 24), lane_field(sets[3].taps[0][0][0]))
        self.assertEqual(eq.field(words[8 * 3 + 7], 216, 24), lane_field(sets[3].taps[2][3][3]))

    def test_word_walk_matches_row_sums(self):
        rng = random.Random(7)
        for lanes in eq.SUPPORTED_LANES:
            sets = random_bank(rng, lanes == 10)
            words = eq.pack_bank(sets, lanes)
            late = [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(4)]
            early = [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(4)]
            window = [[(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(4)]
                      for _ in range(3)]

            by_address = {}
            for address, owner, lane, entry in eq.word_map(lanes):
                by_address.setdefault(address, []).append((owner, lane, entry))

            for set_index in range(eq.SETS):
                addresses = sorted(a for a, items in by_address.items()
                                   if any(owner in (None, set_index) for owner, _, _ in items))
                self.assertEqual(len(addresses), eq.cycles_per_vector(lanes))

                rebuild = [[0, 0] for _ in range(4)]
                filtered = [[0, 0] for _ in range(4)]
                for address in addresses:
                    rows = set()
                    for owner, lane, entry in by_address[address]:
                        if owner not in (None, set_index):
                            continue
                        lane_field = eq.field(words[address], 24 * lane, 24)
                        coefficient = (eq.to_signed(lane_field, 12), eq.to_signed(lane_field >> 12, 12))
                        if entry[0] == "h0":
                            operand, target = late[entry[2]], rebuild[entry[1]]
                        elif entry[0] == "h1":
                            operand, target = early[entry[2]], rebuild[entry[1]]
                        else:
                            operand, target = window[entry[1]][entry[3]], filtered[entry[2]]
                        rows.add((entry[0] == "w", entry[1] if entry[0] != "w" else entry[2]))
                        product = eq.cmul(coefficient, operand)
                        target[0] += product[0]
                        target[1] += product[1]
                    self.assertLessEqual(len(rows), 2, (lanes, address))

                expected = row_sums(sets[set_index], late, early, window)
                self.assertEqual([tuple(v) for v in rebuild], expected[0])
                self.assertEqual([tuple(v) for v in filtered], expected[1])


if __name__ == "__main__":
    unittest.main()
