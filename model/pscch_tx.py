"""PSCCH transmit chain and channel that make test candidates for the receive model."""

import math
from dataclasses import dataclass

import numpy as np

from pscch_model import (
    CODE_LENGTHS, DMRS_SUBCARRIERS, INFO_BITS, PAYLOAD_BITS, interleave, payload_crc, polar_transform,
    rate_match, rate_matching_case, re_position, dmrs_pilots, scrambling_sequence, subblock_index,
)

MAX_STAGES = 9
MIN_STAGES = 5

# cover w_i(k') of TS 38.211, section 8.4.1.3.2
COVERS = (
    (1, 1, 1),
    (1, complex(math.cos(2 * math.pi / 3), math.sin(2 * math.pi / 3)),
     complex(math.cos(4 * math.pi / 3), math.sin(4 * math.pi / 3))),
    (1, complex(math.cos(4 * math.pi / 3), math.sin(4 * math.pi / 3)),
     complex(math.cos(2 * math.pi / 3), math.sin(2 * math.pi / 3))),
)


def choose_code_length(coded_bits):
    """N as TS 38.212, section 5.3.1 chooses it for K = 88 and R_min = 1/8."""
    log_e = math.ceil(math.log2(coded_bits))
    if coded_bits <= 9 / 8 * 2 ** (log_e - 1) and INFO_BITS / coded_bits < 9 / 16:
        n1 = log_e - 1
    else:
        n1 = log_e
    n2 = math.ceil(math.log2(INFO_BITS * 8))
    return 1 << max(min(n1, n2, MAX_STAGES), MIN_STAGES)


def n_select_of(code_length):
    return CODE_LENGTHS.index(code_length)


def polarization_weight_order(code_length):
    """Bit channels from least to most reliable by polarization weight, beta = 2^(1/4)."""
    beta = 2 ** 0.25
    stages = code_length.bit_length() - 1
    weight = [sum(beta ** j for j in range(stages) if (i >> j) & 1) for i in range(code_length)]
    return sorted(range(code_length), key=lambda i: (weight[i], i))


def frozen_mask(code_length, coded_bits):
    """Information set of TS 38.212, section 5.3.1.2, with polarization weights for the reliability order."""
    assert coded_bits > INFO_BITS
    frozen = set()
    case = rate_matching_case(coded_bits, code_length)
    if case == "puncturing":
        frozen.update(subblock_index(n, code_length) for n in range(code_length - coded_bits))
        if coded_bits >= 3 * code_length / 4:
            frozen.update(range(math.ceil(3 * code_length / 4 - coded_bits / 2)))
        else:
            frozen.update(range(math.ceil(9 * code_length / 16 - coded_bits / 4)))
    elif case == "shortening":
        frozen.update(subblock_index(n, code_length) for n in range(coded_bits, code_length))
    order = [i for i in polarization_weight_order(code_length) if i not in frozen]
    mask = 0
    for i in order[-INFO_BITS:]:
        mask |= 1 << i
    return mask


def encode(payload_bits, settings):
    """Coded bits after rate matching, before scrambling."""
    code_length = settings.code_length
    code_bits = list(payload_bits) + payload_crc(payload_bits)
    interleaved = interleave(code_bits)
    positions = [i for i in range(code_length) if (settings.frozen_mask >> i) & 1][:INFO_BITS]
    u = [0] * code_length
    for k, position in enumerate(positions):
        u[position] = interleaved[k]
    return rate_match(polar_transform(u), settings.coded_bits)


@dataclass
class Channel:
    amplitude: float = 2000.0
    snr_db: float = 20.0
    gains: tuple = (1 + 0j, 1 + 0j)
    phase_slope: float = 0.0
    tilt: float = 0.0
    noise: bool = True


def random_channel(rng, amplitude, snr_db, slope=False, weak_antenna=None):
    gains = []
    for a in range(2):
        magnitude = rng.uniform(0.6, 1.2)
        phase = rng.uniform(-math.pi, math.pi)
        if a == weak_antenna:
            magnitude *= 0.05
        gains.append(magnitude * complex(math.cos(phase), math.sin(phase)))
    phase_slope = rng.uniform(-0.03, 0.03) if slope else 0.0
    tilt = rng.uniform(-0.2, 0.2) if slope else 0.0
    return Channel(amplitude, snr_db, tuple(gains), phase_slope, tilt)


def modulate(settings, payload_bits, slot, cover):
    """Unit-power RE symbols in arrival order."""
    coded = encode(payload_bits, settings)
    scrambled = [b ^ c for b, c in zip(coded, scrambling_sequence(settings))]
    pilots = [dmrs_pilots(settings, slot, s) for s in range(settings.symbol_count)]
    symbols = []
    j = 0
    for t in range(settings.beats):
        s, n, k = re_position(t, settings.prb_count)
        if k in DMRS_SUBCARRIERS:
            k_prime = DMRS_SUBCARRIERS.index(k)
            pi, pq = pilots[s][3 * n + k_prime]
            symbols.append(complex(pi, pq) * COVERS[cover][k_prime] / math.sqrt(2))
        else:
            symbols.append(complex(1 - 2 * scrambled[2 * j], 1 - 2 * scrambled[2 * j + 1]) / math.sqrt(2))
            j += 1
    return symbols


def quantize(values):
    return np.clip(np.floor(values + 0.5), -32768, 32767).astype(np.int64)


def receive(settings, symbols, channel, rng):
    """Two antennas, flat or mildly sloped channel, AWGN, 16-bit samples packed as tdata words."""
    count = len(symbols)
    subcarrier = np.array([re_position(t, settings.prb_count)[1] * 12 + re_position(t, settings.prb_count)[2]
                           for t in range(count)], dtype=float)
    centre = 6 * settings.prb_count - 0.5
    shape = (1 + channel.tilt * (subcarrier - centre) / (12 * settings.prb_count)) \
        * np.exp(1j * channel.phase_slope * (subcarrier - centre))
    x = np.array(symbols)
    noise_power = 10 ** (-channel.snr_db / 10)
    sigma = math.sqrt(noise_power / 2)

    # amplitude is the nominal RMS of one received component
    power = sum(abs(g) ** 2 for g in channel.gains) / 2 + (noise_power if channel.noise else 0)
    scale = channel.amplitude / math.sqrt(power / 2)
    components = []
    for a in range(2):
        y = channel.gains[a] * shape * x
        if channel.noise:
            y = y + sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        components.append(quantize(scale * y.real))
        components.append(quantize(scale * y.imag))
    words = []
    for t in range(count):
        word = 0
        for c, values in enumerate(components):
            word |= (int(values[t]) & 0xFFFF) << (16 * c)
        words.append(word)
    return words


def random_payload(rng):
    return [int(b) for b in rng.integers(0, 2, PAYLOAD_BITS)]
