"""Bit-exact receive chain of pscch_dec, written from the specification's numeric rules."""

from dataclasses import dataclass, field

import numpy as np

LLR_LIMIT = 31
METRIC_LIMIT = 1023
INFO_BITS = 88
PAYLOAD_BITS = 64
CRC_BITS = 24
CRC24C_POLY = 0xB2B117
CODE_LENGTHS = (128, 256, 512)
DMRS_SUBCARRIERS = (1, 5, 9)

# TS 38.212, Table 5.4.1.1-1
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

# TS 38.212, Table 5.3.1.1-1
INTERLEAVER_MAX = (
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53, 54, 56, 58, 59, 61, 62, 65, 66,
    67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87, 88, 89, 91, 93, 95, 98, 101, 104, 106, 108, 110, 111, 113, 115,
    118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138, 139, 140, 1, 3, 5, 8, 10, 15, 21, 27, 29, 32, 35, 43,
    46, 47, 52, 55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94, 96, 99, 102, 105, 107, 109, 112, 114, 116, 121, 124,
    128, 130, 133, 135, 141, 6, 11, 16, 22, 30, 33, 36, 44, 48, 64, 74, 79, 85, 97, 100, 103, 117, 125, 131, 136,
    142, 12, 17, 23, 37, 75, 80, 86, 137, 143, 13, 18, 38, 144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151,
    152, 153, 154, 155, 156, 157, 158, 159, 160, 161, 162, 163,
)

INTERLEAVER = tuple(value - (len(INTERLEAVER_MAX) - INFO_BITS)
                    for value in INTERLEAVER_MAX if value >= len(INTERLEAVER_MAX) - INFO_BITS)

# cover factors scaled by 1024, per i and k'
COVER_FACTORS = (
    ((1024, 0), (1024, 0), (1024, 0)),
    ((1024, 0), (-512, 887), (-512, -887)),
    ((1024, 0), (-512, -887), (-512, 887)),
)

ESTIMATE_SCALE = 21845


def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def sat31(value):
    return min(max(value, -LLR_LIMIT), LLR_LIMIT)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class Settings:
    prb_count: int = 12
    symbol_count: int = 3
    first_symbol: int = 1
    n_select: int = 2
    max_passes: int = 3
    llr_offset: int = 0
    scramble_id: int = 0
    frozen_mask: int = 0

    @property
    def beats(self):
        return 12 * self.prb_count * self.symbol_count

    @property
    def coded_bits(self):
        return 18 * self.prb_count * self.symbol_count

    @property
    def code_length(self):
        return CODE_LENGTHS[self.n_select]

    def check(self):
        assert 1 <= self.prb_count <= 12
        assert 1 <= self.symbol_count <= 3
        assert 0 <= self.first_symbol and self.first_symbol + self.symbol_count <= 14
        assert self.n_select in (0, 1, 2)
        assert 1 <= self.max_passes <= 3
        assert -8 <= self.llr_offset <= 7
        assert 0 <= self.scramble_id < 1 << 16
        assert 0 <= self.frozen_mask < 1 << 512

    def register_words(self):
        geometry = (self.prb_count | self.symbol_count << 8 | self.first_symbol << 16 | self.n_select << 24)
        decode = self.max_passes | (self.llr_offset & 0xF) << 4
        mask_words = [(self.frozen_mask >> (32 * w)) & 0xFFFFFFFF for w in range(16)]
        return [geometry, decode, self.scramble_id] + mask_words


# sequences

def gold_sequence(c_init, length):
    total = 1600 + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def dmrs_c_init(slot, symbol, scramble_id):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * scramble_id + 1) + 2 * scramble_id) % (1 << 31)


def dmrs_pilots(settings, slot, symbol_position):
    count = 3 * settings.prb_count
    symbol = settings.first_symbol + symbol_position
    c = gold_sequence(dmrs_c_init(slot, symbol, settings.scramble_id), 2 * count)
    return [(1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1]) for m in range(count)]


def scrambling_sequence(settings):
    return gold_sequence(settings.scramble_id, settings.coded_bits)


# code construction helpers

def subblock_index(n, code_length):
    part = code_length // 32
    return SUBBLOCK_PATTERN[(32 * n) // code_length] * part + n % part


def rate_matching_case(coded_bits, code_length):
    if coded_bits >= code_length:
        return "repetition"
    if 16 * INFO_BITS <= 7 * coded_bits:
        return "puncturing"
    return "shortening"


def info_positions(frozen_mask, code_length):
    positions = [i for i in range(code_length) if (frozen_mask >> i) & 1]
    return positions[:INFO_BITS]


def crc24c(bits):
    register = 0
    for bit in bits:
        register = (register << 1) | bit
        if register >> CRC_BITS:
            register ^= (1 << CRC_BITS) | CRC24C_POLY
    for _ in range(CRC_BITS):
        register <<= 1
        if register >> CRC_BITS:
            register ^= (1 << CRC_BITS) | CRC24C_POLY
    return [(register >> (CRC_BITS - 1 - j)) & 1 for j in range(CRC_BITS)]


def payload_crc(payload_bits):
    return crc24c([1] * CRC_BITS + list(payload_bits))


def interleave(code_bits):
    return [code_bits[INTERLEAVER[k]] for k in range(INFO_BITS)]


def deinterleave(decided_bits):
    code_bits = [0] * INFO_BITS
    for k in range(INFO_BITS):
        code_bits[INTERLEAVER[k]] = decided_bits[k]
    return code_bits


def polar_transform(u):
    x = list(u)
    half = 1
    while half < len(x):
        for start in range(0, len(x), 2 * half):
            for j in range(start, start + half):
                x[j] ^= x[j + half]
        half *= 2
    return x


def rate_match(code_bits, coded_bits):
    code_length = len(code_bits)
    interleaved = [code_bits[subblock_index(n, code_length)] for n in range(code_length)]
    case = rate_matching_case(coded_bits, code_length)
    if case == "repetition":
        return [interleaved[k % code_length] for k in range(coded_bits)]
    if case == "puncturing":
        return [interleaved[k + code_length - coded_bits] for k in range(coded_bits)]
    return interleaved[:coded_bits]


def rate_recover(llrs, code_length):
    coded_bits = len(llrs)
    case = rate_matching_case(coded_bits, code_length)
    positions = [None] * code_length
    for k, llr in enumerate(llrs):
        if case == "repetition":
            n = k % code_length
        elif case == "puncturing":
            n = k + code_length - coded_bits
        else:
            n = k
        positions[n] = llr if positions[n] is None else sat31(positions[n] + llr)
    fill = LLR_LIMIT if case == "shortening" else 0
    channel = [0] * code_length
    for n in range(code_length):
        channel[subblock_index(n, code_length)] = fill if positions[n] is None else positions[n]
    return channel


def payload_word(payload_bits):
    word = 0
    for i, bit in enumerate(payload_bits):
        word |= bit << (63 - i)
    return word


# SCL decoder

@dataclass
class DecodedPaths:
    bits: np.ndarray
    metric: np.ndarray
    valid: np.ndarray
    ties: int = 0
    boundary_ties: int = 0


def _f(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) ^ (b < 0), -magnitude, magnitude)


def _g(a, b, u):
    return np.clip(np.where(u == 0, b + a, b - a), -LLR_LIMIT, LLR_LIMIT)


def scl_decode(channel_llr, info, list_size, trace=None):
    """All paths run the same tree; a split permutes every stored stage, the equivalent of copying paths."""
    code_length = len(channel_llr)
    stages = code_length.bit_length() - 1
    info_index = {position: k for k, position in enumerate(info)}
    alpha = [None] * (stages + 1)
    left_sums = [None] * (stages + 1)
    alpha[stages] = np.tile(np.asarray(channel_llr, dtype=np.int64), (list_size, 1))
    state = {
        "metric": np.zeros(list_size, dtype=np.int64),
        "valid": np.zeros(list_size, dtype=bool),
        "bits": np.zeros((list_size, INFO_BITS), dtype=np.int64),
        "ties": 0,
        "boundary_ties": 0,
    }
    state["valid"][0] = True

    def leaf(index):
        x = alpha[0][:, 0]
        cost_zero = np.where(x < 0, -x, 0)
        cost_one = np.where(x < 0, 0, x)
        metric = state["metric"]
        valid = state["valid"]
        if index not in info_index:
            state["metric"] = np.minimum(metric + cost_zero, METRIC_LIMIT)
            return np.zeros((list_size, 1), dtype=np.int64)

        candidate_metric = np.empty(2 * list_size, dtype=np.int64)
        candidate_metric[0::2] = np.minimum(metric + cost_zero, METRIC_LIMIT)
        candidate_metric[1::2] = np.minimum(metric + cost_one, METRIC_LIMIT)
        candidate_valid = np.repeat(valid, 2)
        keys = [(not candidate_valid[c], int(candidate_metric[c]), c) for c in range(2 * list_size)]
        order = sorted(range(2 * list_size), key=lambda c: keys[c])
        for position in range(2 * list_size - 1):
            first, second = order[position], order[position + 1]
            if candidate_valid[first] and candidate_valid[second] and keys[first][1] == keys[second][1]:
                state["ties"] += 1
                if position == list_size - 1:
                    state["boundary_ties"] += 1
        survivors = np.array(order[:list_size])
        parents = survivors // 2
        decisions = survivors % 2

        for s in range(stages + 1):
            if alpha[s] is not None:
                alpha[s] = alpha[s][parents]
            if left_sums[s] is not None:
                left_sums[s] = left_sums[s][parents]
        state["bits"] = state["bits"][parents]
        state["bits"][:, info_index[index]] = decisions
        new_metric = candidate_metric[survivors]
        state["metric"] = np.maximum(new_metric - new_metric[0], 0)
        state["valid"] = candidate_valid[survivors]

        if trace is not None:
            trace.append({
                "leaf": index,
                "info": info_index[index],
                "llr": [int(v) for v in x],
                "candidates": [(int(candidate_metric[c]), bool(candidate_valid[c])) for c in range(2 * list_size)],
                "survivors": [(int(survivors[k]), int(state["metric"][k]), bool(state["valid"][k]))
                              for k in range(list_size)],
            })
        return decisions.reshape(list_size, 1)

    def node(s, first_leaf):
        if s == 0:
            return leaf(first_leaf)
        half = 1 << (s - 1)
        alpha[s - 1] = _f(alpha[s][:, :half], alpha[s][:, half:])
        left_sums[s - 1] = node(s - 1, first_leaf)
        alpha[s - 1] = _g(alpha[s][:, :half], alpha[s][:, half:], left_sums[s - 1])
        right = node(s - 1, first_leaf + half)
        return np.concatenate((left_sums[s - 1] ^ right, right), axis=1)

    node(stages, 0)
    return DecodedPaths(state["bits"], state["metric"], state["valid"], state["ties"], state["boundary_ties"])


def check_path(decided_bits):
    code_bits = deinterleave(decided_bits)
    payload = code_bits[:PAYLOAD_BITS]
    return code_bits[PAYLOAD_BITS:] == payload_crc(payload), payload


def select_path(paths):
    list_size = len(paths.metric)
    rank = sorted(range(list_size), key=lambda p: (not paths.valid[p], int(paths.metric[p]), p))
    crc_ok = []
    payloads = []
    for p in range(list_size):
        ok, payload = check_path([int(b) for b in paths.bits[p]])
        crc_ok.append(ok)
        payloads.append(payload)
    valid_rank = [p for p in rank if paths.valid[p]]
    passing = [p for p in valid_rank if crc_ok[p]]
    chosen = passing[0] if passing else valid_rank[0]
    return chosen, crc_ok, payloads


# receive chain

@dataclass
class Result:
    passes: int
    crc_ok: bool
    payload: int
    frame_error: bool = False
    exponent: int = 0
    cover: int = 0
    metrics: tuple = ()
    first_pass_ok: bool = False
    ties: int = 0
    boundary_ties: int = 0
    pass_crc: list = field(default_factory=list)

    @property
    def word(self):
        return self.passes << 65 | int(self.crc_ok) << 64 | self.payload


def split_sample(tdata):
    return [
        (signed(tdata, 16), signed(tdata >> 16, 16)),
        (signed(tdata >> 32, 16), signed(tdata >> 48, 16)),
    ]


def exponent(samples):
    combined = 0
    for antennas in samples:
        for i, q in antennas:
            for x in (i, q):
                combined |= x if x >= 0 else -x - 1
    return max(combined.bit_length() - 1, 0)


def re_position(t, prb_count):
    per_symbol = 12 * prb_count
    return t // per_symbol, (t % per_symbol) // 12, t % 12


def ls_product(y, p):
    yi, yq = y
    pi, pq = p
    return yi * pi + yq * pq, yq * pi - yi * pq


def remove_cover(q, factor):
    qi, qq = q
    wr, wi = factor
    return wr * qi + wi * qq, wr * qq - wi * qi


class Receiver:
    def __init__(self, settings, list_size=8):
        settings.check()
        assert list_size % 2 == 0 and 4 <= list_size <= 8
        self.settings = settings
        self.list_size = list_size
        self.info = info_positions(settings.frozen_mask, settings.code_length)
        self.scrambling = scrambling_sequence(settings)

    def decode(self, tdata_words, slot, trace=None):
        cfg = self.settings
        prb_count = cfg.prb_count
        samples = [split_sample(word) for word in tdata_words]
        e = exponent(samples)
        pilots = [dmrs_pilots(cfg, slot, s) for s in range(cfg.symbol_count)]

        dmrs = {}
        data = []
        for t in range(cfg.beats):
            s, n, k = re_position(t, prb_count)
            if k in DMRS_SUBCARRIERS:
                k_prime = DMRS_SUBCARRIERS.index(k)
                dmrs.setdefault((s, n), []).append((t, k_prime, pilots[s][3 * n + k_prime]))
            else:
                data.append(t)
        data_of_block = {}
        for j, t in enumerate(data):
            s, n, _ = re_position(t, prb_count)
            data_of_block.setdefault((s, n), []).append((t, j))

        blocks = [(s, n) for s in range(cfg.symbol_count) for n in range(prb_count)]

        def dmrs_sum(s, n, a, cover):
            total_i = total_q = 0
            for t, k_prime, p in dmrs[(s, n)]:
                vi, vq = remove_cover(ls_product(samples[t][a], p), COVER_FACTORS[cover][k_prime])
                total_i += vi
                total_q += vq
            return total_i, total_q

        cover_metrics = []
        for cover in range(3):
            metric = 0
            for s, n in blocks:
                for a in range(2):
                    si, sq = dmrs_sum(s, n, a, cover)
                    metric += abs(si) + abs(sq)
            cover_metrics.append(metric)
        cover = max(range(3), key=lambda i: (cover_metrics[i], -i))

        if trace is not None:
            trace.update(exponent=e, slot=slot, cover=cover, cover_metrics=cover_metrics, pilots=pilots,
                         scrambling=self.scrambling, info=self.info, passes=[])

        pilot_bits = None
        pass_crc = []
        ties = boundary_ties = 0
        first_pass_ok = False
        for pass_number in range(1, cfg.max_passes + 1):
            estimates = {}
            for s, n in blocks:
                for a in range(2):
                    si, sq = dmrs_sum(s, n, a, cover)
                    if pilot_bits is None:
                        shift = 17 + e
                    else:
                        shift = 19 + e
                        for t, j in data_of_block[(s, n)]:
                            p = (1 - 2 * pilot_bits[2 * j], 1 - 2 * pilot_bits[2 * j + 1])
                            qi, qq = ls_product(samples[t][a], p)
                            si += 1024 * qi
                            sq += 1024 * qq
                    estimates[(s, n, a)] = (sat(rnd(ESTIMATE_SCALE * si, shift), 12),
                                            sat(rnd(ESTIMATE_SCALE * sq, shift), 12))

            llr_shift = e + 6 - cfg.llr_offset
            raw = []
            for t in data:
                s, n, _ = re_position(t, prb_count)
                zi = zq = 0
                for a in range(2):
                    hi, hq = estimates[(s, n, a)]
                    yi, yq = samples[t][a]
                    zi += hi * yi + hq * yq
                    zq += hi * yq - hq * yi
                raw.append(sat31(rnd(zi, llr_shift)))
                raw.append(sat31(rnd(zq, llr_shift)))
            descrambled = [-llr if c else llr for llr, c in zip(raw, self.scrambling)]
            channel = rate_recover(descrambled, cfg.code_length)

            leaf_trace = [] if trace is not None else None
            paths = scl_decode(channel, self.info, self.list_size, leaf_trace)
            ties += paths.ties
            boundary_ties += paths.boundary_ties
            chosen, crc_ok, payloads = select_path(paths)
            pass_crc.append(crc_ok[chosen])
            if pass_number == 1:
                first_pass_ok = crc_ok[chosen]

            done = crc_ok[chosen] or pass_number == cfg.max_passes
            coded = scrambled = None
            if not done:
                u = [0] * cfg.code_length
                for k, position in enumerate(self.info):
                    u[position] = int(paths.bits[chosen][k])
                coded = rate_match(polar_transform(u), cfg.coded_bits)
                scrambled = [b ^ c for b, c in zip(coded, self.scrambling)]

            if trace is not None:
                trace["passes"].append({
                    "estimates": estimates, "raw": raw, "descrambled": descrambled, "channel": channel,
                    "leaves": leaf_trace, "bits": paths.bits.copy(), "metric": paths.metric.copy(),
                    "valid": paths.valid.copy(), "crc_ok": crc_ok, "payloads": payloads, "chosen": chosen,
                    "coded": coded, "scrambled": scrambled,
                })

            if done:
                return Result(pass_number, bool(crc_ok[chosen]), payload_word(payloads[chosen]),
                              exponent=e, cover=cover, metrics=tuple(cover_metrics),
                              first_pass_ok=bool(first_pass_ok), ties=ties, boundary_ties=boundary_ties,
                              pass_crc=pass_crc)
            pilot_bits = scrambled


def split_stream(beats):
    """Beats are (tdata, tlast, tuser); yields (tdata words, slot, count) per tlast."""
    words = []
    slot = None
    for tdata, tlast, tuser in beats:
        if slot is None:
            slot = tuser
        words.append(tdata)
        if tlast:
            yield words, slot
            words = []
            slot = None


def decode_stream(settings, beats, list_size=8):
    receiver = Receiver(settings, list_size)
    results = []
    for words, slot in split_stream(beats):
        if len(words) != settings.beats:
            results.append(Result(0, False, 0, frame_error=True))
        else:
            results.append(receiver.decode(words, slot))
    return results
