"""Generate the case sets of tests/cases from fixed seeds."""

import argparse
import math
import os
import sys
from dataclasses import dataclass

import numpy as np

from pscch_model import (
    DMRS_SUBCARRIERS, INFO_BITS, LLR_LIMIT, METRIC_LIMIT, Receiver, Settings, decode_stream, info_positions,
    payload_word, rate_match, re_position, scrambling_sequence, split_stream,
)
from pscch_tx import (
    choose_code_length, frozen_mask, modulate, n_select_of, random_channel, random_payload, receive,
)


@dataclass
class Candidate:
    seed: int
    snr_db: float = 10.0
    amplitude: float = 2000.0
    kind: str = "signal"
    cover: int = None
    slot: int = None
    slope: bool = True
    weak_antenna: int = None
    noise: bool = True
    beat_change: int = 0
    note: str = ""


@dataclass
class CaseSet:
    prb_count: int
    symbol_count: int
    candidates: list
    first_symbol: int = 1
    max_passes: int = 3
    llr_offset: int = 0
    scramble_id: int = 0
    code_length: int = None
    check: str = ""


def workload():
    lost = [Candidate(seed, snr_db=snr) for seed, snr in
            ((101, -12), (102, -30), (103, -10), (104, -14), (105, -30), (106, -11), (107, -13), (108, -10))]
    rescued = [Candidate(seed, snr_db=snr, note="rescued by re-estimation") for seed, snr in
               ((1138, -5.5), (1206, -6), (2163, -6.5), (2093, -7))]
    order = [lost[0], rescued[0], lost[1], lost[2], rescued[1], lost[3], lost[4], rescued[2], lost[5], lost[6],
             rescued[3], lost[7]]
    return CaseSet(12, 3, order, scramble_id=0x3A17, check="workload")


def single():
    return CaseSet(12, 3, [Candidate(200 + i, snr_db=snr) for i, snr in enumerate((10, 3, -12, 0, 6, -30))],
                   max_passes=1, scramble_id=0x0051, check="count")


def n128():
    return CaseSet(3, 2, [Candidate(300 + i, snr_db=snr) for i, snr in enumerate((12, 8, 6, -12, 10, 9))],
                   scramble_id=0xBEEF, check="decodes")


def n256():
    return CaseSet(4, 3, [Candidate(400 + i, snr_db=snr) for i, snr in enumerate((10, 4, -12, 6, 3, 5))],
                   llr_offset=-1, scramble_id=0x1234, check="decodes")


def n128r():
    return CaseSet(4, 2, [Candidate(500 + i, snr_db=snr) for i, snr in enumerate((10, 3, -12, 6, 1))],
                   code_length=128, scramble_id=0x0F0F, check="decodes")


def levels():
    candidates = []
    for i in range(3):
        candidates.append(Candidate(600 + 2 * i, snr_db=8, amplitude=8000, note="strong"))
        candidates.append(Candidate(601 + 2 * i, snr_db=8, amplitude=8000 / 10 ** (24 / 20), note="weak, 24 dB down"))
    return CaseSet(12, 3, candidates, scramble_id=0x7777, check="all_pass")


def zero():
    return CaseSet(12, 3, [
        Candidate(700, kind="zero", note="all-zero"),
        Candidate(701, snr_db=10),
        Candidate(702, kind="zero", note="all-zero"),
        Candidate(703, snr_db=6),
    ], scramble_id=0x0000, check="zero")


def covers():
    plan = ((0, 5), (1, 5), (2, 6), (2, 79), (1, 0), (0, 0), (1, 41))
    return CaseSet(6, 3, [Candidate(800 + i, snr_db=6, cover=cover, slot=slot) for i, (cover, slot) in enumerate(plan)],
                   first_symbol=4, llr_offset=1, scramble_id=0xC0DE, check="all_pass")


def ties():
    return CaseSet(12, 3, [
        Candidate(900, noise=False, weak_antenna=1, slope=False, note="noise-free, weak antenna"),
        Candidate(901, noise=False, weak_antenna=0, slope=False, note="noise-free, weak antenna"),
        Candidate(903, snr_db=-2, note="many zero LLRs"),
        Candidate(904, noise=False, weak_antenna=1, amplitude=30, slope=False, note="noise-free, weak antenna, small"),
        Candidate(905, snr_db=0, weak_antenna=1, note="weak antenna, many zero LLRs"),
        Candidate(906, snr_db=-4, note="many zero LLRs"),
    ], llr_offset=-3, scramble_id=0x5A5A, check="ties")


def framing():
    return CaseSet(12, 3, [
        Candidate(1000, snr_db=10, beat_change=-5, note="short, tlast early"),
        Candidate(1001, snr_db=10),
        Candidate(1002, snr_db=10, beat_change=7, note="long, beats past B"),
        Candidate(1003, snr_db=10),
        Candidate(1004, snr_db=10, beat_change=-431, note="short, one beat"),
        Candidate(1005, snr_db=10),
    ], scramble_id=0x2024, check="framing")


def limits():
    return CaseSet(12, 3, [
        Candidate(1403, snr_db=15, amplitude=100000, note="clipped, estimates at the positive limit"),
        Candidate(1420, kind="costly", noise=False, amplitude=8000, note="not a codeword, metrics saturate"),
        Candidate(1411, snr_db=10),
        Candidate(1404, snr_db=15, amplitude=100000, note="clipped, estimates at the positive limit"),
    ], llr_offset=2, scramble_id=0x6B1D, check="limits")


def n256s():
    return CaseSet(3, 3, [Candidate(1300 + i, snr_db=snr) for i, snr in enumerate((10, -12, 6, -10, 8, -14, -11, 4))],
                   scramble_id=0x0C3D, check="repeats")


SETS = {
    "workload": workload,
    "single": single,
    "n128": n128,
    "n256": n256,
    "n128r": n128r,
    "levels": levels,
    "zero": zero,
    "covers": covers,
    "ties": ties,
    "framing": framing,
    "n256s": n256s,
    "limits": limits,
}


def build_settings(case_set):
    coded_bits = 18 * case_set.prb_count * case_set.symbol_count
    if coded_bits <= INFO_BITS:
        raise ValueError(f"E = {coded_bits} does not exceed K = {INFO_BITS}")
    code_length = case_set.code_length or choose_code_length(coded_bits)
    settings = Settings(prb_count=case_set.prb_count, symbol_count=case_set.symbol_count,
                        first_symbol=case_set.first_symbol, n_select=n_select_of(code_length),
                        max_passes=case_set.max_passes, llr_offset=case_set.llr_offset,
                        scramble_id=case_set.scramble_id, frozen_mask=frozen_mask(code_length, coded_bits))
    settings.check()
    return settings


def frozen_penalty(llrs, leaves):
    """Metric that path 0 collects when the first leaves are all frozen, from LLRs in code bit order."""
    if leaves <= 0:
        return 0
    if len(llrs) == 1:
        return max(-int(llrs[0]), 0)
    half = len(llrs) // 2
    a, b = llrs[:half], llrs[half:]
    magnitude = np.minimum(np.abs(a), np.abs(b))
    left = np.where((a < 0) ^ (b < 0), -magnitude, magnitude)
    right = np.clip(a + b, -LLR_LIMIT, LLR_LIMIT)
    return frozen_penalty(left, min(leaves, half)) + frozen_penalty(right, leaves - half)


def costly_word(settings, seed):
    """Code bits, not a codeword, whose frozen leaves ahead of the first information bit cost path 0 as much as
    a local search over single sign changes finds. The upper half is zero, so the root's left child takes the
    signs of the lower half."""
    half = settings.code_length // 2
    leaves = info_positions(settings.frozen_mask, settings.code_length)[0]
    rng = np.random.default_rng(seed)
    llrs = rng.choice([-LLR_LIMIT, LLR_LIMIT], half)
    best = frozen_penalty(llrs, leaves)
    improved = True
    while improved:
        improved = False
        for i in range(half):
            llrs[i] = -llrs[i]
            penalty = frozen_penalty(llrs, leaves)
            if penalty > best:
                best = penalty
                improved = True
            else:
                llrs[i] = -llrs[i]
    return [int(v < 0) for v in llrs] + [0] * half


def word_symbols(settings, code_bits, payload, slot, cover):
    """The DMRS of a candidate with the given code bits on its data REs."""
    symbols = modulate(settings, payload, slot, cover)
    coded = rate_match(code_bits, settings.coded_bits)
    scrambled = [b ^ c for b, c in zip(coded, scrambling_sequence(settings))]
    j = 0
    for t in range(settings.beats):
        if re_position(t, settings.prb_count)[2] not in DMRS_SUBCARRIERS:
            symbols[t] = complex(1 - 2 * scrambled[2 * j], 1 - 2 * scrambled[2 * j + 1]) / math.sqrt(2)
            j += 1
    return symbols


def build_candidate(settings, spec):
    """Beats of one candidate as (tdata, tlast, tuser), with what was sent."""
    rng = np.random.default_rng(spec.seed)
    payload = random_payload(rng)
    slot = int(rng.integers(0, 80)) if spec.slot is None else spec.slot
    cover = int(rng.integers(0, 3)) if spec.cover is None else spec.cover
    channel = random_channel(rng, spec.amplitude, spec.snr_db, spec.slope, spec.weak_antenna)
    channel.noise = spec.noise
    if spec.kind == "zero":
        words = [0] * settings.beats
    elif spec.kind == "costly":
        symbols = word_symbols(settings, costly_word(settings, spec.seed), payload, slot, cover)
        words = receive(settings, symbols, channel, rng)
    else:
        words = receive(settings, modulate(settings, payload, slot, cover), channel, rng)
    if spec.beat_change < 0:
        words = words[:settings.beats + spec.beat_change]
    elif spec.beat_change > 0:
        extra = rng.integers(-2000, 2000, (spec.beat_change, 4))
        words = words + [sum((int(v) & 0xFFFF) << (16 * c) for c, v in enumerate(row)) for row in extra]
    beats = [(word, int(t == len(words) - 1), slot) for t, word in enumerate(words)]
    return beats, payload, slot, cover


def header(command):
    return [f"// generated by {command}", "// do not edit, rerun the command instead"]


def write(path, lines, command):
    with open(path, "w") as handle:
        handle.write("\n".join(header(command) + lines) + "\n")


def pass_one_limits(settings, beats, list_size):
    """Per candidate, the estimates at the positive limit and path 0's metric before the first information bit,
    both in pass 1."""
    receiver = Receiver(settings, list_size)
    leaves = info_positions(settings.frozen_mask, settings.code_length)[0]
    limits = []
    for words, slot in split_stream(beats):
        trace = {}
        receiver.decode(words, slot, trace)
        first = trace["passes"][0]
        at_limit = sum(value == 2047 for pair in first["estimates"].values() for value in pair)
        limits.append((at_limit, frozen_penalty(np.array(first["channel"]), leaves)))
    return limits


def check_set(name, case_set, results, sent, limits):
    good = [r for r in results if not r.frame_error]
    matches = [r.crc_ok and r.payload == payload_word(p) for r, p in zip(results, sent)]
    rule = case_set.check
    if rule == "workload":
        three = sum(r.passes == 3 for r in results)
        rescued = sum(r.crc_ok and r.passes > 1 for r in results)
        return three >= 8 and rescued >= 2, f"{three} take three passes, {rescued} pass only in pass 2 or 3"
    if rule == "all_pass":
        return all(matches), f"{sum(matches)} of {len(results)} decoded"
    if rule == "count":
        return True, f"{sum(matches)} of {len(results)} decoded"
    if rule == "decodes":
        return sum(matches) >= len(results) - 1, f"{sum(matches)} of {len(results)} decoded"
    if rule == "zero":
        zeros = [r for r, c in zip(results, case_set.candidates) if c.kind == "zero"]
        others = [m for m, c in zip(matches, case_set.candidates) if c.kind != "zero"]
        return all(not r.crc_ok for r in zeros) and all(others), "all-zero fails the CRC, the others decode"
    if rule == "ties":
        ties = sum(r.ties for r in good)
        boundary = sum(r.boundary_ties for r in good)
        return boundary > 0 and sum(matches) >= 4, \
            f"{ties} equal-metric neighbours in the sorts, {boundary} at the survivor boundary, " \
            f"{sum(matches)} of {len(results)} decoded"
    if rule == "repeats":
        three = sum(r.passes == 3 for r in results)
        first = sum(m and r.passes == 1 for r, m in zip(results, matches))
        return three >= 2 and first >= 2, f"{three} take three passes, {first} decoded in pass 1"
    if rule == "limits":
        met = True
        for spec, result, match, (at_limit, penalty) in zip(case_set.candidates, results, matches, limits):
            if spec.kind == "costly":
                met = met and penalty > METRIC_LIMIT and not result.crc_ok
            else:
                met = met and match and result.passes == 1 and (at_limit > 0) == (spec.amplitude > 32767)
        return met, f"estimates at the limit {[a for a, _ in limits]}, metrics before the first information " \
            f"bit {[p for _, p in limits]}"
    if rule == "framing":
        expected = [c.beat_change != 0 for c in case_set.candidates]
        errors = [r.frame_error and r.passes == 0 and not r.crc_ok and r.payload == 0 for r in results]
        return errors == expected and all(m for m, e in zip(matches, expected) if not e), \
            f"{sum(errors)} framing errors"
    return True, ""


def generate(name, out, list_size, command):
    case_set = SETS[name]()
    settings = build_settings(case_set)
    beats = []
    sent = []
    specs = []
    for spec in case_set.candidates:
        candidate_beats, payload, slot, cover = build_candidate(settings, spec)
        beats += candidate_beats
        sent.append(payload)
        specs.append((spec, slot, cover))
    results = decode_stream(settings, beats, list_size)

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "settings.hex"), [f"{w:08x}" for w in settings.register_words()], command)
    write(os.path.join(folder, "beats.hex"),
          [f"{tlast << 71 | tuser << 64 | tdata:018x}" for tdata, tlast, tuser in beats], command)
    write(os.path.join(folder, "results.hex"), [f"{r.word:017x}" for r in results], command)
    write(os.path.join(folder, "count.hex"), [f"{len(beats):08x}", f"{len(results):08x}"], command)

    info = [f"// N {settings.code_length}, E {settings.coded_bits}, {case_set.prb_count} PRB x "
            f"{case_set.symbol_count} symbols, first symbol {case_set.first_symbol}, max passes "
            f"{case_set.max_passes}, LLR offset {case_set.llr_offset}, N_ID 0x{case_set.scramble_id:04x}, "
            f"list size {list_size}",
            "// index slot cover amplitude snr_db e passes crc_ok pass1_ok sent_payload notes"]
    for index, ((spec, slot, cover), result, payload) in enumerate(zip(specs, results, sent)):
        notes = []
        if spec.note:
            notes.append(spec.note)
        if result.frame_error:
            notes.append("framing error")
        elif result.crc_ok and result.payload != payload_word(payload):
            notes.append("false pass")
        if result.ties:
            notes.append(f"ties {result.ties}, at boundary {result.boundary_ties}")
        zero = spec.kind == "zero"
        snr = "-" if not spec.noise or zero else f"{spec.snr_db:g}"
        amplitude = "0" if zero else f"{spec.amplitude:.0f}"
        sent_payload = "-" if spec.kind != "signal" else f"{payload_word(payload):016x}"
        exponent = "-" if result.frame_error else str(result.exponent)
        info.append(f"{index} {slot} {'-' if zero else cover} {amplitude} {snr} {exponent} {result.passes} "
                    f"{int(result.crc_ok)} {int(result.first_pass_ok)} {sent_payload} {'; '.join(notes)}")
    write(os.path.join(folder, "info.txt"), info, command)

    limits = pass_one_limits(settings, beats, list_size) if case_set.check == "limits" else None
    met, summary = check_set(name, case_set, results, sent, limits)
    print(f"{name:9s} {len(results):2d} candidates, {len(beats):5d} beats, "
          f"passes {[r.passes for r in results]}: {summary}{'' if met else '  NOT MET'}")
    return met


# the RTL's LIST_SIZE, chosen by trial synthesis
DEFAULT_LIST_SIZE = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list-size", type=int, default=DEFAULT_LIST_SIZE)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--sets", default=",".join(SETS))
    args = parser.parse_args()

    command = "python3 model/gen_cases.py" + ("" if args.list_size == DEFAULT_LIST_SIZE else f" --list-size {args.list_size}")
    failed = [name for name in args.sets.split(",") if not generate(name, args.out, args.list_size, command)]
    if failed and args.list_size == DEFAULT_LIST_SIZE:
        print("case sets not as intended: " + ", ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
