import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eq_model as eq
import gen_readings

BLOCKS = gen_readings.BLOCKS
READINGS = gen_readings.READINGS


def load(folder, name):
    return eq.read_hex(os.path.join(folder, name + ".hex"))


class VarianceReadings(unittest.TestCase):

    def test_file_is_reproduced(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_readings.write_readings(directory)
            with open(os.path.join(directory, "variances.hex"), "rb") as fresh:
                with open(os.path.join(READINGS, "variances.hex"), "rb") as kept:
                    self.assertEqual(fresh.read(), kept.read())

    def test_line_format(self):
        with open(os.path.join(READINGS, "variances.hex")) as handle:
            lines = handle.readlines()
        self.assertEqual(len(lines), 24)
        for line in lines:
            self.assertEqual(len(line), gen_readings.DIGITS + 1)
            self.assertEqual(line.strip(), line.strip().lower())

    def test_pass_zero_and_range(self):
        variances = load(READINGS, "variances")
        for b in range(8):
            self.assertEqual(variances[3 * b], eq.PASS0_VARIANCE)
            for p in (1, 2):
                self.assertLessEqual(variances[3 * b + p], 8191)

    def test_sets_follow_from_variance(self):
        variances = load(READINGS, "variances")
        metas = load(BLOCKS, "meta")
        sets = load(BLOCKS, "sets")
        for b, word in enumerate(metas):
            thresholds = eq.unpack_meta(word)[1]
            for p in range(3):
                chosen = sum(1 for threshold in thresholds if variances[3 * b + p] < threshold)
                for k in range(2):
                    self.assertEqual(sets[(3 * b + p) * 2 + k], chosen, (b, p, k))

    def test_turbo_readings_are_spread(self):
        variances = load(READINGS, "variances")
        sets = load(BLOCKS, "sets")
        turbo = [3 * b + p for b in range(8) for p in (1, 2)]
        self.assertEqual({sets[2 * line] for line in turbo}, set(range(eq.SETS)))
        self.assertEqual(len({variances[line] for line in turbo}), len(turbo))


if __name__ == "__main__":
    unittest.main()
