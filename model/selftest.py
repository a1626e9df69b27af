"""Self-checks of the reference model; exits non-zero on any failure."""

import sys

import numpy as np

from pscch_model import (
    CRC24C_POLY, INFO_BITS, INTERLEAVER, INTERLEAVER_MAX, LLR_LIMIT, METRIC_LIMIT, PAYLOAD_BITS, Receiver,
    Settings, check_path, crc24c, info_positions, payload_crc, payload_word, polar_transform, rate_matching_case,
    scl_decode, subblock_index,
)
from pscch_tx import (
    Channel, choose_code_length, encode, frozen_mask, modulate, n_select_of, random_channel, random_payload,
    receive,
)

# CRC24C of 24 ones followed by the payload 0x0123456789ABCDEF (a(0) is the MSB), from the serial register
KNOWN_PAYLOAD = 0x0123456789ABCDEF
KNOWN_CRC = 0x656BE6

failures = []


def check(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
    if not condition:
        failures.append(name)


def serial_crc24c(bits):
    """Shift register with the feedback taken at the output, independent of the model's long division."""
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24C_POLY
    return register


def bits_of(word, width):
    return [(word >> (width - 1 - i)) & 1 for i in range(width)]


def word_of(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    return value


def test_interleaver():
    check("interleaver table is a permutation of 0..163", sorted(INTERLEAVER_MAX) == list(range(164)))
    check("K = 88 interleaver is a permutation of 0..87", sorted(INTERLEAVER) == list(range(INFO_BITS)))

    # every CRC bit of the 140-bit table must follow the payload bits it depends on
    position = {value: m for m, value in enumerate(INTERLEAVER_MAX)}
    ordered = True
    for j in range(24):
        for i in range(140):
            unit = [0] * 140
            unit[i] = 1
            if (serial_crc24c(unit) >> (23 - j)) & 1 and position[i] > position[140 + j]:
                ordered = False
    check("each CRC bit follows the bits it covers", ordered)

    # the table places payload bits in increasing order between consecutive CRC bits
    rising = True
    previous = -1
    for value in INTERLEAVER_MAX:
        if value >= 140:
            previous = -1
        else:
            rising &= value > previous
            previous = value
    check("payload bits rise between CRC bits", rising)


def test_crc():
    prefixed = [1] * 24 + bits_of(KNOWN_PAYLOAD, 64)
    serial = serial_crc24c(prefixed)
    model = word_of(crc24c(prefixed))
    check("CRC24C known vector", serial == KNOWN_CRC and model == KNOWN_CRC,
          f"serial 0x{serial:06X} model 0x{model:06X} expected 0x{KNOWN_CRC:06X}")

    rng = np.random.default_rng(7)
    agree = True
    for _ in range(50):
        bits = [int(b) for b in rng.integers(0, 2, int(rng.integers(1, 160)))]
        agree &= serial_crc24c(bits) == word_of(crc24c(bits))
    check("CRC24C serial and model agree on random vectors", agree)

    ok, _ = check_path([0] * INFO_BITS)
    check("all-zero word fails the CRC", not ok)


def geometry(prb_count, symbol_count, code_length=None):
    coded_bits = 18 * prb_count * symbol_count
    if code_length is None:
        code_length = choose_code_length(coded_bits)
    return Settings(prb_count=prb_count, symbol_count=symbol_count, n_select=n_select_of(code_length),
                    scramble_id=0x2A5, frozen_mask=frozen_mask(code_length, coded_bits))


def test_noise_free():
    cases = [
        (3, 2, None), (12, 3, None), (4, 3, None), (5, 3, None), (5, 2, None), (6, 3, None), (10, 3, None),
        (4, 2, 128), (10, 1, 512),
    ]
    rng = np.random.default_rng(11)
    for prb_count, symbol_count, forced in cases:
        settings = geometry(prb_count, symbol_count, forced)
        code_length = settings.code_length
        case = rate_matching_case(settings.coded_bits, code_length)
        receiver = Receiver(settings)
        for cover in range(3):
            payload = random_payload(rng)
            slot = int(rng.integers(0, 80))
            channel = random_channel(rng, 3000, 0, slope=True)
            channel.noise = False
            words = receive(settings, modulate(settings, payload, slot, cover), channel, rng)
            result = receiver.decode(words, slot)
            check(f"noise-free {prb_count}x{symbol_count} N={code_length} {case} cover {cover}"
                  f"{' (N forced)' if forced else ''}",
                  result.passes == 1 and result.crc_ok and result.payload == payload_word(payload)
                  and result.cover == cover,
                  f"passes {result.passes} crc {int(result.crc_ok)} cover {result.cover}")


def test_shortened_bits_zero():
    rng = np.random.default_rng(3)
    for prb_count, symbol_count in ((3, 2), (5, 2)):
        settings = geometry(prb_count, symbol_count)
        code_length = settings.code_length
        positions = [i for i in range(code_length) if (settings.frozen_mask >> i) & 1]
        u = [0] * code_length
        for position in positions:
            u[position] = int(rng.integers(0, 2))
        x = polar_transform(u)
        shortened = [x[subblock_index(n, code_length)] for n in range(settings.coded_bits, code_length)]
        check(f"shortened code bits are zero at N={code_length}, E={settings.coded_bits}", not any(shortened))


def test_wrong_inputs():
    settings = geometry(12, 3)
    receiver = Receiver(settings)
    rng = np.random.default_rng(5)
    payload = random_payload(rng)
    channel = Channel(3000, 20, (0.8 + 0.3j, -0.5 + 0.6j))
    words = receive(settings, modulate(settings, payload, 12, 1), channel, rng)
    right = receiver.decode(words, 12)
    wrong_slot = receiver.decode(words, 13)
    check("candidate decodes with its own slot", right.crc_ok and right.payload == payload_word(payload))
    check("the same candidate fails with a wrong slot", not wrong_slot.crc_ok and wrong_slot.passes == 3)

    zero = receiver.decode([0] * settings.beats, 12)
    check("all-zero candidate fails the CRC", not zero.crc_ok and zero.payload == 0,
          f"passes {zero.passes} crc {int(zero.crc_ok)}")

    other = Settings(prb_count=12, symbol_count=3, n_select=2, scramble_id=settings.scramble_id + 1,
                     frozen_mask=settings.frozen_mask)
    check("the same candidate fails with a wrong scrambling identity",
          not Receiver(other).decode(words, 12).crc_ok)


def plain_scl(channel, info, list_size):
    """Second SCL decoder: leaf by leaf, every path a full copy, for comparison with scl_decode."""
    code_length = len(channel)
    stages = code_length.bit_length() - 1
    info_index = {position: k for k, position in enumerate(info)}

    def f(a, b):
        magnitude = min(abs(a), abs(b))
        return -magnitude if (a < 0) != (b < 0) else magnitude

    def g(a, b, u):
        return max(-LLR_LIMIT, min(LLR_LIMIT, b - a if u else b + a))

    def new_path(valid):
        return {"llr": [None] * stages + [list(channel)], "left": [None] * (stages + 1), "metric": 0,
                "valid": valid, "bits": [0] * INFO_BITS}

    def copy(path):
        return {"llr": [None if x is None else list(x) for x in path["llr"]],
                "left": [None if x is None else list(x) for x in path["left"]],
                "metric": path["metric"], "valid": path["valid"], "bits": list(path["bits"])}

    def settle(path, leaf, u):
        sums = [u]
        s = 0
        while s < stages and (leaf >> s) & 1:
            sums = [a ^ b for a, b in zip(path["left"][s], sums)] + sums
            s += 1
        path["left"][s] = sums

    paths = [new_path(p == 0) for p in range(list_size)]
    trace = []
    for leaf in range(code_length):
        for path in paths:
            llr = path["llr"]
            if leaf == 0:
                top = stages - 1
            else:
                t = (leaf & -leaf).bit_length() - 1
                parent = llr[t + 1]
                half = len(parent) // 2
                llr[t] = [g(parent[i], parent[i + half], path["left"][t][i]) for i in range(half)]
                top = t - 1
            for s in range(top, -1, -1):
                parent = llr[s + 1]
                half = len(parent) // 2
                llr[s] = [f(parent[i], parent[i + half]) for i in range(half)]

        costs = []
        for path in paths:
            x = path["llr"][0][0]
            costs.append((-x if x < 0 else 0, 0 if x < 0 else x))

        if leaf not in info_index:
            for path, cost in zip(paths, costs):
                path["metric"] = min(METRIC_LIMIT, path["metric"] + cost[0])
                settle(path, leaf, 0)
            continue

        candidates = []
        for index in range(2 * list_size):
            path = paths[index // 2]
            metric = min(METRIC_LIMIT, path["metric"] + costs[index // 2][index % 2])
            candidates.append((not path["valid"], metric, index))
        candidates.sort()
        survivors = []
        for invalid, metric, index in candidates[:list_size]:
            path = copy(paths[index // 2])
            path["bits"][info_index[leaf]] = index % 2
            path["metric"] = metric
            path["valid"] = not invalid
            settle(path, leaf, index % 2)
            survivors.append(path)
        lowest = survivors[0]["metric"]
        for path in survivors:
            path["metric"] = max(0, path["metric"] - lowest)
        paths = survivors
        trace.append([(c[2], p["metric"], p["valid"]) for c, p in zip(candidates, paths)])
    return paths, trace


def test_second_decoder():
    rng = np.random.default_rng(13)
    agree = True
    for trial in range(24):
        code_length = (128, 256, 512)[trial % 3]
        list_size = (4, 6, 8)[(trial // 3) % 3]
        coded_bits = {128: 108, 256: 216, 512: 648}[code_length]
        settings = Settings(n_select=trial % 3, frozen_mask=frozen_mask(code_length, coded_bits))
        info = info_positions(settings.frozen_mask, code_length)
        u = [0] * code_length
        for position in info:
            u[position] = int(rng.integers(0, 2))
        x = polar_transform(u)
        scale = rng.uniform(0.5, 6)
        noise = rng.normal(0, 3 + trial % 4, code_length)
        channel = [int(max(-31, min(31, round(scale * (1 - 2 * b) + n)))) for b, n in zip(x, noise)]
        if trial % 4 == 3:
            channel = [v if abs(v) > 2 else 0 for v in channel]
        reference, reference_trace = plain_scl(channel, info, list_size)
        model_trace = []
        model = scl_decode(channel, info, list_size, model_trace)
        for p, path in enumerate(reference):
            agree &= path["bits"] == [int(b) for b in model.bits[p]]
            agree &= path["metric"] == int(model.metric[p]) and path["valid"] == bool(model.valid[p])
        agree &= reference_trace == [entry["survivors"] for entry in model_trace]
    check("SCL decoder agrees with a plain copy-based decoder on 24 noisy words", agree)


def test_encoder_crc():
    rng = np.random.default_rng(9)
    payload = random_payload(rng)
    code_bits = payload + payload_crc(payload)
    check("encoded word carries a passing CRC",
          serial_crc24c([1] * 24 + code_bits[:PAYLOAD_BITS]) == word_of(code_bits[PAYLOAD_BITS:]))
    settings = geometry(12, 3)
    check("rate-matched length is E", len(encode(payload, settings)) == settings.coded_bits)


test_interleaver()
test_crc()
test_encoder_crc()
test_shortened_bits_zero()
test_second_decoder()
test_noise_free()
test_wrong_inputs()
print(f"{len(failures)} failure(s)")
sys.exit(1 if failures else 0)
