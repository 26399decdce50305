import math

LLR_LIMIT = 31
VECTORS = 256
STREAMS = 4
BANK_WORDS = 64
SETS = 8
PASS0_VARIANCE = 4096

N_KB = {2: 209715, 3: 49932, 4: 12336}


# number formats

def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def satllr(value):
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def bits_per_dimension(mod):
    return (2, 3, 4, 4)[mod & 3]


# soft mapper

TANH = {}
for _llr in range(-32, 32):
    _magnitude = math.floor(127 * math.tanh(abs(_llr) / 8) + 0.5)
    TANH[_llr] = -_magnitude if _llr < 0 else _magnitude


def pam_moments(soft_bits, kb):
    gain = 128
    square = 128
    for j in range(kb - 1, 0, -1):
        e = kb - j
        tg = (soft_bits[j] * gain) >> 7
        square = (1 << (2 * e + 7)) + (tg << (e + 1)) + square
        gain = (1 << (e + 7)) + tg
    mean = (soft_bits[0] * gain) >> 7
    var = max(0, square - ((mean * mean) >> 7))
    return mean, var


def pam_point(bits, kb):
    level = 1
    for j in range(kb - 1, 0, -1):
        level = (1 << (kb - j)) + (1 - 2 * bits[j]) * level
    return (1 - 2 * bits[0]) * level


def map_symbol(llrs, kb):
    mean = []
    variance = 0
    for d in range(2):
        soft_bits = [TANH[llrs[kb * d + j]] for j in range(kb)]
        dim_mean, dim_var = pam_moments(soft_bits, kb)
        mean.append(dim_mean << (6 - kb))
        variance += dim_var
    return tuple(mean), variance


def soft_map(vector, mod):
    kb = bits_per_dimension(mod)
    means = []
    variance = 0
    for k in range(STREAMS):
        mean, var = map_symbol(vector[k], kb)
        means.append(mean)
        variance += var
    return means, variance


def block_variance(prior_block, mod):
    total = 0
    for vector in prior_block:
        total += soft_map(vector, mod)[1]
    assert total < 1 << 26
    kb = bits_per_dimension(mod)
    return min(8191, ((total >> 10) * N_KB[kb]) >> 16)


def choose_set(variance, thresholds):
    return sum(1 for threshold in thresholds if variance < threshold)


# llr vectors

def unpack_llr_vector(word):
    return [[to_signed(field(word, 48 * k + 6 * b, 6), 6) for b in range(8)]
            for k in range(STREAMS)]


def pack_llr_vector(vector):
    word = 0
    for k in range(STREAMS):
        for b in range(8):
            word |= (vector[k][b] & 0x3F) << (48 * k + 6 * b)
    return word


def unpack_samples(word):
    return [(to_signed(field(word, 24 * k, 12), 12), to_signed(field(word, 24 * k + 12, 12), 12))
            for k in range(STREAMS)]


def pack_samples(vector):
    word = 0
    for k in range(STREAMS):
        word |= (vector[k][0] & 0xFFF) << (24 * k)
        word |= (vector[k][1] & 0xFFF) << (24 * k + 12)
    return word


# filter sets

class FilterSet:
    def __init__(self, h0_negated, h1_negated, taps, gain, edge_gain, scale):
        self.h0_negated = h0_negated
        self.h1_negated = h1_negated
        self.taps = taps
        self.gain = gain
        self.edge_gain = edge_gain
        self.scale = scale

    def parameters(self, k):
        return self.gain[k] | (self.edge_gain[k] << 12) | (self.scale[k] << 24)

    def __eq__(self, other):
        return (self.h0_negated == other.h0_negated and self.h1_negated == other.h1_negated
                and self.taps == other.taps and self.gain == other.gain
                and self.edge_gain == other.edge_gain and self.scale == other.scale)


def zero_matrix():
    return [[(0, 0)] * STREAMS for _ in range(STREAMS)]


# coefficient bank layout

def ceil_div(a, b):
    return -(-a // b)


def shared_layout(lanes):
    channel = ceil_div(32, lanes)
    per_set = ceil_div(48, lanes)
    return channel + per_set, channel + SETS * per_set


def packed_layout(lanes):
    per_set = ceil_div(80, lanes)
    return per_set, SETS * per_set


SUPPORTED_LANES = {7: shared_layout, 8: shared_layout, 10: packed_layout}


def cycles_per_vector(lanes):
    return SUPPORTED_LANES[lanes](lanes)[0]


def coefficient_words(lanes):
    return SUPPORTED_LANES[lanes](lanes)[1]


def rebuild_slot(slot):
    row = slot // 8
    column = slot % 8
    if column < 4:
        return ("h0", row, column)
    return ("h1", row, column - 4)


def filter_slot(slot):
    row = slot // 12
    tap = (slot % 12) // 4
    return ("w", tap, row, slot % 4)


def word_map(lanes):
    # entries are (address, set, lane, slot), with set None for channel words shared by all sets
    entries = []
    if SUPPORTED_LANES[lanes] is shared_layout:
        channel = ceil_div(32, lanes)
        per_set = ceil_div(48, lanes)
        for address in range(channel):
            for lane in range(lanes):
                slot = lanes * address + lane
                if slot < 32:
                    entries.append((address, None, lane, rebuild_slot(slot)))
        for set_index in range(SETS):
            for b in range(per_set):
                for lane in range(lanes):
                    slot = lanes * b + lane
                    if slot < 48:
                        entries.append((channel + set_index * per_set + b, set_index, lane,
                                        filter_slot(slot)))
    else:
        per_set = ceil_div(80, lanes)
        for set_index in range(SETS):
            for b in range(per_set):
                for lane in range(lanes):
                    slot = lanes * b + lane
                    if slot < 32:
                        entry = rebuild_slot(slot)
                    elif slot < 80:
                        entry = filter_slot(slot - 32)
                    else:
                        continue
                    entries.append((per_set * set_index + b, set_index, lane, entry))
    return entries


def set_base(lanes, set_index):
    if SUPPORTED_LANES[lanes] is shared_layout:
        return ceil_div(32, lanes) + set_index * ceil_div(48, lanes)
    return ceil_div(80, lanes) * set_index


def coefficient_of(filter_set, entry):
    if entry[0] == "h0":
        return filter_set.h0_negated[entry[1]][entry[2]]
    if entry[0] == "h1":
        return filter_set.h1_negated[entry[1]][entry[2]]
    return filter_set.taps[entry[1]][entry[2]][entry[3]]


def pack_bank(sets, lanes):
    words = [0] * BANK_WORDS
    for address, set_index, lane, entry in word_map(lanes):
        coefficient = coefficient_of(sets[0 if set_index is None else set_index], entry)
        lane_field = (coefficient[0] & 0xFFF) | ((coefficient[1] & 0xFFF) << 12)
        words[address] |= lane_field << (24 * lane)

    for set_index, filter_set in enumerate(sets):
        base = set_base(lanes, set_index)
        for k in range(STREAMS):
            parameters = filter_set.parameters(k)
            if SUPPORTED_LANES[lanes] is shared_layout:
                words[base + k] |= parameters << (24 * lanes)
            else:
                words[base + 2 * k] |= (parameters & 0xFFFF) << 240
                words[base + 2 * k + 1] |= (parameters >> 16) << 240
    return words


def unpack_bank(words, lanes):
    sets = []
    for set_index in range(SETS):
        base = set_base(lanes, set_index)
        gain = []
        edge_gain = []
        scale = []
        for k in range(STREAMS):
            if SUPPORTED_LANES[lanes] is shared_layout:
                parameters = field(words[base + k], 24 * lanes, 32)
            else:
                parameters = field(words[base + 2 * k], 240, 16)
                parameters |= field(words[base + 2 * k + 1], 240, 16) << 16
            gain.append(field(parameters, 0, 12))
            edge_gain.append(field(parameters, 12, 12))
            scale.append(field(parameters, 24, 8))
        taps = [zero_matrix() for _ in range(3)]
        sets.append(FilterSet(zero_matrix(), zero_matrix(), taps, gain, edge_gain, scale))

    for address, set_index, lane, entry in word_map(lanes):
        lane_field = field(words[address], 24 * lane, 24)
        coefficient = (to_signed(lane_field, 12), to_signed(lane_field >> 12, 12))
        targets = sets if set_index is None else [sets[set_index]]
        for filter_set in targets:
            if entry[0] == "h0":
                filter_set.h0_negated[entry[1]][entry[2]] = coefficient
            elif entry[0] == "h1":
                filter_set.h1_negated[entry[1]][entry[2]] = coefficient
            else:
                filter_set.taps[entry[1]][entry[2]][entry[3]] = coefficient
    return sets


# pass arithmetic

def residuals(samples, means, filter_set):
    zero = [(0, 0)] * STREAMS
    result = []
    for n in range(VECTORS):
        current = means[n]
        previous = means[n - 1] if n > 0 else zero
        row_values = []
        for i in range(STREAMS):
            acc_i = samples[n][i][0] << 12
            acc_q = samples[n][i][1] << 12
            for j in range(STREAMS):
                p = cmul(filter_set.h0_negated[i][j], current[j])
                acc_i += p[0]
                acc_q += p[1]
                p = cmul(filter_set.h1_negated[i][j], previous[j])
                acc_i += p[0]
                acc_q += p[1]
            row_values.append((sat(acc_i >> 10, 14), sat(acc_q >> 10, 14)))
        result.append(row_values)
    return result


def filter_outputs(residual, means, filter_set):
    zero = [(0, 0)] * STREAMS
    result = []
    for n in range(VECTORS):
        window = [residual[n - 1] if n > 0 else zero,
                  residual[n],
                  residual[n + 1] if n + 1 < VECTORS else zero]
        row_values = []
        for k in range(STREAMS):
            gain = filter_set.edge_gain[k] if n == VECTORS - 1 else filter_set.gain[k]
            acc_i = gain * means[n][k][0]
            acc_q = gain * means[n][k][1]
            for tap in range(3):
                for j in range(STREAMS):
                    p = cmul(filter_set.taps[tap][k][j], window[tap][j])
                    acc_i += p[0]
                    acc_q += p[1]
            row_values.append((sat(acc_i >> 10, 16), sat(acc_q >> 10, 16)))
        result.append(row_values)
    return result


# demapper

def demap_stream(z, gain, scale, kb):
    llrs = [0] * 8
    for d in range(2):
        distance = z[d]
        for j in range(kb):
            if j > 0:
                distance = abs(distance) - (gain << (3 - j))
            llrs[kb * d + j] = satllr((distance * scale) >> 10)
    return llrs


def demap(z_vector, filter_set, mod, last):
    kb = bits_per_dimension(mod)
    gains = filter_set.edge_gain if last else filter_set.gain
    return [demap_stream(z_vector[k], gains[k], filter_set.scale[k], kb) for k in range(STREAMS)]


# one pass

def run_pass(samples, priors, sets, set_index, mod):
    if priors is None:
        means = [[(0, 0)] * STREAMS for _ in range(VECTORS)]
    else:
        means = [soft_map(vector, mod)[0] for vector in priors]
    filter_set = sets[set_index]
    residual = residuals(samples, means, filter_set)
    z = filter_outputs(residual, means, filter_set)
    return [demap(z[n], filter_set, mod, n == VECTORS - 1) for n in range(VECTORS)]


def pass_variance(priors, mod):
    return PASS0_VARIANCE if priors is None else block_variance(priors, mod)


# block meta word

def pack_meta(mod, thresholds):
    word = 0
    for i, threshold in enumerate(thresholds):
        word |= (threshold & 0x1FFF) << (13 * i)
    return word | ((mod & 3) << 92)


def unpack_meta(word):
    return field(word, 92, 2), [field(word, 13 * i, 13) for i in range(7)]


# hex files

def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write(format(value, "0%dx" % digits) + "\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]
