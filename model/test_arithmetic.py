import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eq_model as eq


def flat_set(gain=1024, edge_gain=1024, scale=64):
    taps = [eq.zero_matrix() for _ in range(3)]
    return eq.FilterSet(eq.zero_matrix(), eq.zero_matrix(), taps,
                        [gain] * 4, [edge_gain] * 4, [scale] * 4)


def block_of(value):
    return [[value] * 4 for _ in range(eq.VECTORS)]


class TanhTable(unittest.TestCase):

    def test_known_entries(self):
        known = {0: 0, 1: 16, 4: 59, 8: 97, 16: 122, 31: 127, -1: -16, -8: -97, -32: -127}
        for llr, soft_bit in known.items():
            self.assertEqual(eq.TANH[llr], soft_bit, llr)

    def test_odd_and_monotonic(self):
        for llr in range(-31, 32):
            self.assertEqual(eq.TANH[-llr], -eq.TANH[llr])
        for llr in range(-32, 31):
            self.assertLessEqual(eq.TANH[llr], eq.TANH[llr + 1])
        self.assertEqual(len(eq.TANH), 64)


class GrayLabels(unittest.TestCase):

    def test_points_and_neighbours(self):
        for kb in (2, 3, 4):
            points = {}
            for label in range(1 << kb):
                bits = [(label >> j) & 1 for j in range(kb)]
                points[eq.pam_point(bits, kb)] = bits
            self.assertEqual(sorted(points), list(range(-(1 << kb) + 1, 1 << kb, 2)))
            ordered = [points[x] for x in sorted(points)]
            for left, right in zip(ordered, ordered[1:]):
                self.assertEqual(sum(a != b for a, b in zip(left, right)), 1)

    def test_corner_labels(self):
        self.assertEqual(eq.pam_point([0, 0], 2), 3)
        self.assertEqual(eq.pam_point([0, 1], 2), 1)
        self.assertEqual(eq.pam_point([1, 0, 0, 0], 4), -15)


class SoftMapper(unittest.TestCase):

    def test_zero_llrs_give_zero_mean_and_full_variance(self):
        for mod, var in ((0, 5 * 128), (1, 21 * 128), (2, 85 * 128), (3, 85 * 128)):
            kb = eq.bits_per_dimension(mod)
            self.assertEqual(eq.pam_moments([0] * kb, kb), (0, var))
            means, total = eq.soft_map([[0] * 8] * 4, mod)
            self.assertEqual(means, [(0, 0)] * 4)
            self.assertEqual(total, 8 * var)

    def test_saturated_llrs_give_corner_point(self):
        self.assertEqual(eq.pam_moments([127, 127], 2), (380, 20))
        self.assertEqual(eq.pam_moments([-127, 127], 2), (-381, 14))
        self.assertEqual(eq.pam_moments([127] * 4, 4), (1894, 563))

        for mod in (0, 1, 2):
            kb = eq.bits_per_dimension(mod)
            corner = ((1 << kb) - 1) << (13 - kb)
            llrs = [31] * kb + [-32] + [31] * (kb - 1) + [0] * (8 - 2 * kb)
            mean, _ = eq.map_symbol(llrs, kb)
            self.assertGreater(mean[0], 0.98 * corner)
            self.assertLessEqual(mean[0], corner)
            self.assertLess(mean[1], -0.98 * corner)
            self.assertGreaterEqual(mean[1], -corner)
        self.assertEqual(eq.map_symbol([31] * 4 + [0] * 4, 2)[0], (6080, 6080))
        self.assertEqual(eq.map_symbol([31] * 8, 4)[0], (7576, 7576))

    def test_positions_follow_modulation(self):
        llrs = [31, 31, 31, -32, -32, -32, 17, -9]
        other = llrs[:6] + [-20, 5]
        for mod in (1, 0):
            self.assertEqual(eq.map_symbol(llrs, eq.bits_per_dimension(mod)),
                             eq.map_symbol(other, eq.bits_per_dimension(mod)))
        self.assertNotEqual(eq.map_symbol(llrs, 4), eq.map_symbol(other, 4))
        mean, _ = eq.map_symbol(llrs, 3)
        self.assertGreater(mean[0], 0)
        self.assertLess(mean[1], 0)

    def test_stream_fields(self):
        vector = [[0] * 8 for _ in range(4)]
        vector[2] = [31, 31, 0, 0, 0, 0, 0, 0]
        means, _ = eq.soft_map(eq.unpack_llr_vector(eq.pack_llr_vector(vector)), 0)
        self.assertEqual(means, [(0, 0), (0, 0), (6080, 0), (0, 0)])
        self.assertEqual(eq.pack_llr_vector(vector), ((31 << 6) | 31) << 96)


class SetChoice(unittest.TestCase):

    def test_zero_priors_give_unit_variance(self):
        for mod in (0, 1, 2, 3):
            self.assertEqual(eq.block_variance([[[0] * 8] * 4] * 256, mod), 4095)

    def test_saturated_priors(self):
        self.assertEqual(eq.block_variance([[[31] * 8] * 4] * 256, 0), 127)

    def test_count_below(self):
        descending = [2896, 1448, 724, 362, 181, 90, 45]
        self.assertEqual(eq.choose_set(127, descending), 5)
        self.assertEqual(eq.choose_set(4096, descending), 0)
        self.assertEqual(eq.choose_set(44, descending), 7)
        self.assertEqual(eq.choose_set(45, descending), 6)
        self.assertEqual(eq.choose_set(4096, [4096] + descending[1:]), 0)
        self.assertEqual(eq.choose_set(4096, [4097] + descending[1:]), 1)
        self.assertEqual(eq.pass_variance(None, 2), 4096)

    def test_meta_fields(self):
        word = eq.pack_meta(1, [8191, 1, 2, 3, 4, 5, 6])
        self.assertEqual(word >> 92, 1)
        self.assertEqual(word & 0x1FFF, 8191)
        self.assertEqual((word >> 78) & 0x1FFF, 6)
        self.assertEqual(eq.unpack_meta(word), (1, [8191, 1, 2, 3, 4, 5, 6]))


class Demapper(unittest.TestCase):

    def test_sixteen_qam(self):
        self.assertEqual(eq.demap_stream((5000, -5000), 1024, 4, 2), [19, 3, -20, 3, 0, 0, 0, 0])

    def test_two_fifty_six_qam(self):
        self.assertEqual(eq.demap_stream((3000, 100), 512, 64, 4), [31, 31, -5, -28, 6, -31, 31, 25])

    def test_edge_gain_on_last_vector(self):
        filter_set = flat_set(gain=1024, edge_gain=512, scale=16)
        z = [(1500, 0)] * 4
        self.assertEqual(eq.demap(z, filter_set, 1, False)[3], [23, -31, 8, 0, -31, 31, 0, 0])
        self.assertEqual(eq.demap(z, filter_set, 1, True)[3], [23, -9, -8, 0, -31, 16, 0, 0])

    def test_limits(self):
        self.assertEqual(eq.demap_stream((32767, -32768), 0, 255, 2)[:4], [31, 31, -31, 31])
        self.assertEqual(eq.demap_stream((-1, 1), 1024, 1, 2)[:4], [-1, -4, 0, -4])


class PassArithmetic(unittest.TestCase):

    def test_pass0_residual_is_four_y(self):
        filter_set = flat_set()
        for k in range(4):
            filter_set.taps[1][k][k] = (1024, 0)
        samples = [[(n - 128, 7 - n), (2047, -2048), (0, 1), (-1, 0)] for n in range(256)]
        zero = block_of((0, 0))
        residual = eq.residuals(samples, zero, filter_set)
        self.assertEqual(residual, [[(4 * a, 4 * b) for a, b in v] for v in samples])
        self.assertEqual(eq.filter_outputs(residual, zero, filter_set), residual)

    def test_rebuild_rounds_down_and_rotates(self):
        filter_set = flat_set()
        filter_set.h0_negated[0][0] = (-1, 0)
        filter_set.h0_negated[1][1] = (0, -1024)
        filter_set.h1_negated[2][2] = (-1024, 0)
        means = [[(4, 0), (100, 40), (8 * n, -8 * n), (0, 0)] for n in range(256)]
        residual = eq.residuals(block_of((0, 0)), means, filter_set)
        self.assertEqual(residual[5][0], (-1, 0))
        self.assertEqual(residual[5][1], (40, -100))
        self.assertEqual(residual[0][2], (0, 0))
        self.assertEqual(residual[5][2], (-32, 32))

    def test_residual_saturates(self):
        filter_set = flat_set()
        filter_set.h0_negated[0][0] = (-2048, 0)
        means = block_of((-8192, 8191))
        residual = eq.residuals(block_of((2047, -2048)), means, filter_set)
        self.assertEqual(residual[3][0], (8191, -8192))

    def test_window_edges(self):
        filter_set = flat_set()
        filter_set.taps[0][0][0] = (1024, 0)
        filter_set.taps[2][1][1] = (1024, 0)
        residual = [[(n + 1, -n - 1)] * 4 for n in range(256)]
        z = eq.filter_outputs(residual, block_of((0, 0)), filter_set)
        self.assertEqual(z[0][0], (0, 0))
        self.assertEqual(z[7][0], (7, -7))
        self.assertEqual(z[7][1], (9, -9))
        self.assertEqual(z[255][1], (0, 0))

    def test_output_saturates(self):
        filter_set = flat_set()
        for j in range(4):
            filter_set.taps[1][0][j] = (2047, 0)
        residual = block_of((8191, -8192))
        z = eq.filter_outputs(residual, block_of((0, 0)), filter_set)
        self.assertEqual(z[10][0], (32767, -32768))

    def test_restore_gain_select(self):
        filter_set = flat_set(gain=2048, edge_gain=512)
        means = block_of((1000, -1001))
        z = eq.filter_outputs(block_of((0, 0)), means, filter_set)
        self.assertEqual(z[254][2], (2000, -2002))
        self.assertEqual(z[255][2], (500, -501))

    def test_pass0_ignores_means(self):
        filter_set = flat_set()
        filter_set.h0_negated[0][0] = (-1024, 0)
        for k in range(4):
            filter_set.taps[1][k][k] = (1024, 0)
        samples = block_of((100, -100))
        llrs = eq.run_pass(samples, None, [filter_set] * 8, 3, 2)
        self.assertEqual(llrs[0][0], eq.demap_stream((400, -400), 1024, 64, 4))


if __name__ == "__main__":
    unittest.main()
