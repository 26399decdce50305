import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eq_model as eq

QUARTER_TURNS = [(-256, 0), (0, -256), (256, 0), (0, 256)]


def cancelling_set(rng):
    """A set whose restore cancels the rebuilt own stream exactly.

    The channel entries are multiples of 256 along an axis and every mean is a
    multiple of 4, so each rebuilt term is an exact multiple of 1024 and passes
    the shift unchanged. The centre and late taps on the own receive antenna
    are then solved so that the own-stream factor of z is zero.
    """
    h0_negated = eq.zero_matrix()
    h1_negated = eq.zero_matrix()
    for i in range(4):
        h0_negated[i][i] = (-256, 0)
        h0_negated[i][(i + 1) % 4] = rng.choice(QUARTER_TURNS)
        h1_negated[i][i] = (-256, 0)

    taps = [[[(rng.randint(-60, 60), rng.randint(-60, 60)) for _ in range(4)] for _ in range(4)]
            for _ in range(3)]
    gain = []
    edge_gain = []
    for k in range(4):
        edge_gain.append(rng.randint(150, 250))
        gain.append(edge_gain[k] + rng.randint(-40, 40))
        for tap, channel, target in ((1, h0_negated, edge_gain[k]), (2, h1_negated, gain[k] - edge_gain[k])):
            rest = [0, 0]
            for j in range(4):
                if j != k:
                    p = eq.cmul(taps[tap][k][j], channel[j][k])
                    rest[0] += p[0]
                    rest[1] += p[1]
            # own entry is -256, so solve rest - 256 w = -1024 target
            taps[tap][k][k] = ((rest[0] + 1024 * target) // 256, rest[1] // 256)
            assert rest[0] % 256 == 0 and rest[1] % 256 == 0
    scale = [rng.randint(20, 200) for _ in range(4)]
    return eq.FilterSet(h0_negated, h1_negated, taps, gain, edge_gain, scale)


def random_priors(rng):
    return [[[rng.randint(-32, 31) for _ in range(8)] for _ in range(4)] for _ in range(256)]


def pass_values(samples, priors, filter_set, mod):
    means = [eq.soft_map(vector, mod)[0] for vector in priors]
    residual = eq.residuals(samples, means, filter_set)
    z = eq.filter_outputs(residual, means, filter_set)
    llrs = eq.run_pass(samples, priors, [filter_set] * eq.SETS, 0, mod)
    return residual, z, llrs


class OwnPriorIndependence(unittest.TestCase):
    vectors = (0, 1, 128, 254, 255)

    def check_set(self, filter_set, rng, mod):
        """Change the own priors of each stream of the listed vectors, return (changed, unsaturated)."""
        samples = [[(rng.randint(-200, 200), rng.randint(-200, 200)) for _ in range(4)] for _ in range(256)]
        priors = random_priors(rng)
        residual, z, llrs = pass_values(samples, priors, filter_set, mod)
        changed = set()
        moved = 0
        for n in self.vectors:
            for k in range(4):
                for trial in range(3):
                    altered = [[list(stream) for stream in vector] for vector in priors]
                    altered[n][k] = [rng.choice((-32, 31, rng.randint(-32, 31))) for _ in range(8)]
                    new_residual, new_z, new_llrs = pass_values(samples, altered, filter_set, mod)
                    moved += eq.soft_map(altered[n], mod)[0][k] != eq.soft_map(priors[n], mod)[0][k]
                    for values in (residual, new_residual):
                        self.assertTrue(all(abs(c) < 8191 for v in values for x in v for c in x))
                    for values in (z, new_z):
                        self.assertTrue(all(abs(c) < 32767 for v in values for x in v for c in x))
                    if new_z[n][k] != z[n][k] or new_llrs[n][k] != llrs[n][k]:
                        changed.add((n, k))
        self.assertGreater(moved, 2 * len(self.vectors) * 4)
        return changed

    def test_own_prior_cancelled(self):
        rng = random.Random(11)
        for mod in (0, 1, 2):
            filter_set = cancelling_set(rng)
            self.assertEqual(self.check_set(filter_set, rng, mod), set(), mod)

    def test_check_detects_wrong_edge_gain(self):
        rng = random.Random(12)
        filter_set = cancelling_set(rng)
        for k in range(4):
            filter_set.edge_gain[k] = filter_set.gain[k] + 16
        changed = self.check_set(filter_set, rng, 2)
        self.assertEqual({n for n, _ in changed}, {255})

    def test_only_own_stream_is_restored(self):
        rng = random.Random(13)
        filter_set = cancelling_set(rng)
        samples = [[(0, 0)] * 4 for _ in range(256)]
        priors = random_priors(rng)
        _, z, _ = pass_values(samples, priors, filter_set, 1)
        altered = [[list(stream) for stream in vector] for vector in priors]
        altered[100][1] = [31] * 8 if priors[100][1][0] < 0 else [-32] * 8
        _, new_z, _ = pass_values(samples, altered, filter_set, 1)
        self.assertEqual(new_z[100][1], z[100][1])
        self.assertNotEqual([new_z[100][k] for k in (0, 2, 3)], [z[100][k] for k in (0, 2, 3)])


if __name__ == "__main__":
    unittest.main()
