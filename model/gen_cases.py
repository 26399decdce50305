#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eq_model as eq

SEED = 1
LANES = 8
BLOCK_MODS = [2, 2, 1, 0, 2, 1, 0, 2]
SNR_DB = 20.0
SAMPLE_RMS_TARGET = 560
DESIGN_KB = 4
SET_VARIANCES = [2.0 ** -s for s in range(eq.SETS)]
BLOCK_THRESHOLDS = [
    [2896, 1448, 724, 362, 181, 90, 45],
    [4096, 1230, 615, 307, 153, 76, 38],
    [3620, 1810, 905, 452, 226, 113, 56],
    None,
    [2606, 1303, 651, 325, 200, 150, 100],
    [4097, 1665, 832, 416, 208, 104, 52],
    [2172, 1086, 543, 271, 135, 67, 33],
    [3041, 1520, 760, 380, 190, 150, 120],
]
WRONG_PRIORS = (7, 2, range(200, 216))
PRIOR_MEAN_NATS = [(2.0, 8.0), (1.0, 5.0), (3.0, 12.0), (2.0, 8.0), (1.5, 14.0), (2.5, 6.0), (1.0, 10.0), (3.0, 16.0)]


def symbol_energy(kb):
    levels = range(1, 1 << kb, 2)
    return 2 * sum(level * level for level in levels) / len(levels) / 4 ** kb


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                for c in range(column, size + 1):
                    rows[r][c] -= factor * rows[column][c]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def complex_gauss(rng, deviation):
    return complex(rng.gauss(0, deviation), rng.gauss(0, deviation)) / math.sqrt(2)


# channel

def make_channel(rng):
    h0 = [[cmath.exp(-1j * math.pi * (i - j) ** 2 / 4) / 2 for j in range(4)] for i in range(4)]
    column_phase = [cmath.exp(1j * rng.uniform(-math.pi, math.pi)) for _ in range(4)]
    h0 = [[h0[i][j] * column_phase[j] + complex_gauss(rng, 0.2) for j in range(4)]
          for i in range(4)]
    h1 = [[(0.2 * cmath.exp(1j * rng.uniform(-math.pi, math.pi)) if i == j else 0)
           + complex_gauss(rng, 0.03) for j in range(4)] for i in range(4)]
    return h0, h1


def perturb(rng, h, deviation):
    return [[h[i][j] + complex_gauss(rng, deviation) for j in range(4)] for i in range(4)]


# filter design

def window_matrix(h0, h1):
    # columns are x(n-2), x(n-1), x(n), x(n+1); rows are r(n-1), r(n), r(n+1)
    matrix = [[0j] * 16 for _ in range(12)]
    for t in range(3):
        for i in range(4):
            for j in range(4):
                matrix[4 * t + i][4 * t + j] = h1[i][j]
                matrix[4 * t + i][4 * t + 4 + j] = h0[i][j]
    return matrix


def mmse_filters(h0, h1, variance, noise, energy):
    # the own symbol keeps its full energy, so the filter leaves out its own prior
    window = window_matrix(h0, h1)
    result = []
    for k in range(4):
        own = 8 + k
        weights = [energy * (1.0 if c == own else variance) for c in range(16)]
        covariance = [[sum(window[a][c] * weights[c] * window[b][c].conjugate() for c in range(16))
                       + (noise if a == b else 0) for b in range(12)] for a in range(12)]
        column = [window[a][own] for a in range(12)]
        w = solve(covariance, [energy * value for value in column])
        mu = sum(w[a].conjugate() * column[a] for a in range(12)).real
        total = sum(w[a].conjugate() * covariance[a][b] * w[b]
                    for a in range(12) for b in range(12)).real
        result.append((w, mu, total - mu * mu * energy))
    return result


def quantize(value, width):
    rounded = (int(math.floor(value.real + 0.5)), int(math.floor(value.imag + 0.5)))
    limit = 1 << (width - 1)
    assert -limit <= rounded[0] < limit and -limit <= rounded[1] < limit, value
    return rounded


def make_bank(h0, h1, noise, sample_scale, output_scale):
    energy = symbol_energy(DESIGN_KB)
    h0_quantized = [[quantize(sample_scale * h0[i][j] / 2, 12) for j in range(4)] for i in range(4)]
    h1_quantized = [[quantize(sample_scale * h1[i][j] / 2, 12) for j in range(4)] for i in range(4)]
    h0_negated = [[(-c[0], -c[1]) for c in row] for row in h0_quantized]
    h1_negated = [[(-c[0], -c[1]) for c in row] for row in h1_quantized]
    tap_scale = output_scale * 256 / sample_scale

    sets = []
    for variance in SET_VARIANCES:
        taps = [eq.zero_matrix() for _ in range(3)]
        gain = []
        edge_gain = []
        scale = []
        for k, (w, mu, error) in enumerate(mmse_filters(h0, h1, variance, noise, energy)):
            for t in range(3):
                for j in range(4):
                    taps[t][k][j] = quantize(tap_scale * w[4 * t + j].conjugate(), 12)

            # gains from the quantized taps, so that the restore cancels the rebuilt own stream
            centre = sum(complex(*taps[1][k][j]) * complex(*h0_quantized[j][k]) for j in range(4))
            late = sum(complex(*taps[2][k][j]) * complex(*h1_quantized[j][k]) for j in range(4))
            gain.append(int(math.floor((centre + late).real / 1024 + 0.5)))
            edge_gain.append(int(math.floor(centre.real / 1024 + 0.5)))

            deviation = output_scale * output_scale * error / 2
            spacing = gain[k] * 2.0 ** (3 - DESIGN_KB)
            scale.append(max(1, min(255, int(math.floor(8192 * spacing / deviation + 0.5)))))
        assert max(gain) < 4096 and max(edge_gain) < 4096
        sets.append(eq.FilterSet(h0_negated, h1_negated, taps, gain, edge_gain, scale))
    return sets


def tap_peak(h0, h1, noise, sample_scale):
    energy = symbol_energy(DESIGN_KB)
    peak = 0.0
    for variance in SET_VARIANCES:
        for w, mu, error in mmse_filters(h0, h1, variance, noise, energy):
            peak = max(peak, max(max(abs(c.real), abs(c.imag)) for c in w))
    return peak * 256 / sample_scale


# traffic

def make_block(rng, h0, h1, noise, sample_scale, mod):
    kb = eq.bits_per_dimension(mod)
    bits = [[[rng.getrandbits(1) for _ in range(2 * kb)] for _ in range(4)] for _ in range(256)]
    symbols = []
    for vector in bits:
        symbols.append([complex(eq.pam_point(stream[:kb], kb), eq.pam_point(stream[kb:], kb))
                        / (1 << kb) for stream in vector])

    samples = []
    for n in range(256):
        vector = []
        for i in range(4):
            y = sum(h0[i][j] * symbols[n][j] for j in range(4))
            if n > 0:
                y += sum(h1[i][j] * symbols[n - 1][j] for j in range(4))
            y += complex_gauss(rng, math.sqrt(noise))
            y *= sample_scale
            vector.append((eq.sat(int(math.floor(y.real + 0.5)), 12),
                           eq.sat(int(math.floor(y.imag + 0.5)), 12)))
        samples.append(vector)
    return bits, samples


def make_priors(rng, bits, mod, mean_nats):
    kb = eq.bits_per_dimension(mod)
    deviation = math.sqrt(2 * mean_nats)
    block = []
    for vector in bits:
        llr_vector = []
        for stream in vector:
            llrs = []
            for position in range(8):
                if position < 2 * kb:
                    nats = mean_nats * (1 - 2 * stream[position]) + rng.gauss(0, deviation)
                    llrs.append(max(-32, min(31, int(math.floor(4 * nats + 0.5)))))
                else:
                    # unused positions carry junk, which both mappers must ignore
                    llrs.append(rng.randint(-32, 31))
            llr_vector.append(llrs)
        block.append(llr_vector)
    return block


def invert_priors(block, vectors, mod):
    # confidently wrong sign bits over a stretch, which drives some residuals into saturation
    kb = eq.bits_per_dimension(mod)
    for n in vectors:
        for stream in block[n]:
            for position in (0, kb):
                stream[position] = min(31, -stream[position])


def block_thresholds(index, variances):
    if BLOCK_THRESHOLDS[index] is None:
        # pass 1 or 2 sits exactly on T0, and v < T0 is then false, so set 0 every pass
        top = min(variances)
        return [top >> i for i in range(7)]
    return BLOCK_THRESHOLDS[index]


def generate(lanes=LANES):
    rng = random.Random(SEED)
    h0, h1 = make_channel(rng)
    energy = symbol_energy(DESIGN_KB)
    noise = energy * 10 ** (-SNR_DB / 10)

    received = sum(abs(h0[i][j]) ** 2 + abs(h1[i][j]) ** 2 for i in range(4) for j in range(4)) / 4
    sample_scale = SAMPLE_RMS_TARGET / math.sqrt((received * energy + noise) / 2)
    sample_scale = int(sample_scale)

    h0_estimate = perturb(rng, h0, 0.01)
    h1_estimate = perturb(rng, h1, 0.005)
    peak = max(tap_peak(h0, h1, noise, sample_scale), tap_peak(h0_estimate, h1_estimate, noise, sample_scale))
    output_scale = min(16384, int(1950 / peak) // 256 * 256)

    banks = [make_bank(h0, h1, noise, sample_scale, output_scale),
             make_bank(h0_estimate, h1_estimate, noise, sample_scale, output_scale)]
    bank_words = [eq.pack_bank(sets, lanes) for sets in banks]
    bank_views = [eq.unpack_bank(words, lanes) for words in bank_words]

    samples = []
    priors = []
    metas = []
    for b, mod in enumerate(BLOCK_MODS):
        bits, block_samples = make_block(rng, h0, h1, noise, sample_scale, mod)
        samples.append(block_samples)
        priors.append([make_priors(rng, bits, mod, nats) for nats in PRIOR_MEAN_NATS[b]])
        if b == WRONG_PRIORS[0]:
            invert_priors(priors[b][WRONG_PRIORS[1] - 1], WRONG_PRIORS[2], mod)
        variances = [eq.block_variance(priors[b][p], mod) for p in range(2)]
        metas.append((mod, block_thresholds(b, variances)))

    expect = []
    sets = []
    for b in range(len(BLOCK_MODS)):
        mod, thresholds = metas[b]
        for p in range(3):
            pass_priors = None if p == 0 else priors[b][p - 1]
            set_index = eq.choose_set(eq.pass_variance(pass_priors, mod), thresholds)
            for k in range(2):
                expect.append(eq.run_pass(samples[b], pass_priors, bank_views[k], set_index, mod))
                sets.append(set_index)

    for b in range(len(BLOCK_MODS)):
        chosen = sets[6 * b:6 * b + 6:2]
        if BLOCK_THRESHOLDS[b] is None:
            assert chosen == [0, 0, 0], chosen
        else:
            assert chosen[1] != chosen[2], chosen
    assert sorted(set(sets)) == list(range(eq.SETS)), sets

    return {
        "meta": [eq.pack_meta(mod, thresholds) for mod, thresholds in metas],
        "bank0": bank_words[0],
        "bank1": bank_words[1],
        "samples": [eq.pack_samples(v) for block in samples for v in block],
        "priors": [eq.pack_llr_vector(v) for block in priors for p in block for v in p],
        "expect": [eq.pack_llr_vector(v) for run in expect for v in run],
        "sets": sets,
        "scales": (sample_scale, output_scale, noise),
    }


DIGITS = {"meta": 24, "bank0": 64, "bank1": 64, "samples": 24, "priors": 48, "expect": 48, "sets": 2}


def write_cases(directory, cases):
    os.makedirs(directory, exist_ok=True)
    for name, digits in DIGITS.items():
        eq.write_hex(os.path.join(directory, name + ".hex"), cases[name], digits)


def main():
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "blocks")
    parser = argparse.ArgumentParser(description="write the block test vectors")
    parser.add_argument("--out", default=default)
    parser.add_argument("--lanes", type=int, default=LANES, choices=sorted(eq.SUPPORTED_LANES),
                        help="the LANES value whose bank layout bank0.hex and bank1.hex take")
    args = parser.parse_args()
    cases = generate(args.lanes)
    write_cases(args.out, cases)
    sample_scale, output_scale, noise = cases["scales"]
    print("sample scale %d, output scale %d, noise %.3g" % (sample_scale, output_scale, noise))


if __name__ == "__main__":
    main()
