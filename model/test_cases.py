import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eq_model as eq
import gen_cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "blocks")


def load(name):
    return eq.read_hex(os.path.join(CASES, name + ".hex"))


class BlockCases(unittest.TestCase):

    def test_files_are_reproduced(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(directory, gen_cases.generate())
            for name in gen_cases.DIGITS:
                with open(os.path.join(directory, name + ".hex"), "rb") as fresh:
                    with open(os.path.join(CASES, name + ".hex"), "rb") as kept:
                        self.assertEqual(fresh.read(), kept.read(), name)

    def test_line_format(self):
        for name, digits in gen_cases.DIGITS.items():
            with open(os.path.join(CASES, name + ".hex")) as handle:
                for line in handle:
                    self.assertEqual(len(line), digits + 1, name)
                    self.assertEqual(line.strip(), line.strip().lower())

    def test_expected_llrs_from_files(self):
        metas = load("meta")
        banks = [eq.unpack_bank(load("bank%d" % k), 8) for k in range(2)]
        samples = load("samples")
        priors = load("priors")
        expect = load("expect")
        sets = load("sets")
        self.assertEqual((len(metas), len(samples), len(priors), len(expect), len(sets)),
                         (8, 2048, 4096, 12288, 48))

        for b in (0, 3, 5, 6):
            mod, thresholds = eq.unpack_meta(metas[b])
            block_samples = [eq.unpack_samples(word) for word in samples[256 * b:256 * b + 256]]
            for p in range(3):
                pass_priors = None
                if p:
                    first = (2 * b + p - 1) * 256
                    pass_priors = [eq.unpack_llr_vector(word) for word in priors[first:first + 256]]
                set_index = eq.choose_set(eq.pass_variance(pass_priors, mod), thresholds)
                for k in range(2):
                    line = (3 * b + p) * 2 + k
                    self.assertEqual(sets[line], set_index)
                    llrs = eq.run_pass(block_samples, pass_priors, banks[k], set_index, mod)
                    self.assertEqual([eq.pack_llr_vector(v) for v in llrs],
                                     expect[line * 256:line * 256 + 256], (b, p, k))

    def test_llrs_are_spread(self):
        metas = load("meta")
        expect = load("expect")
        saturated = 0
        zero = 0
        total = 0
        for line, word in enumerate(expect):
            mod, _ = eq.unpack_meta(metas[line // (6 * 256)])
            kb = eq.bits_per_dimension(mod)
            for stream in eq.unpack_llr_vector(word):
                self.assertEqual(stream[2 * kb:], [0] * (8 - 2 * kb))
                for value in stream[:2 * kb]:
                    total += 1
                    saturated += abs(value) == eq.LLR_LIMIT
                    zero += value == 0
        self.assertLess(saturated / total, 0.6)
        self.assertGreater(saturated / total, 0.1)
        self.assertLess(zero / total, 0.05)

    def test_block_settings(self):
        metas = load("meta")
        sets = load("sets")
        self.assertEqual([eq.unpack_meta(word)[0] for word in metas], gen_cases.BLOCK_MODS)
        for b, word in enumerate(metas):
            thresholds = eq.unpack_meta(word)[1]
            self.assertEqual(thresholds, sorted(thresholds, reverse=True))
            chosen = sets[6 * b:6 * b + 6:2]
            if b == 3:
                self.assertEqual(chosen, [0, 0, 0])
            else:
                self.assertNotEqual(chosen[1], chosen[2])
        self.assertEqual(set(sets), set(range(eq.SETS)))


if __name__ == "__main__":
    unittest.main()
