"""Dump the model's intermediate values of one candidate of a case set, for comparison with RTL units."""

import argparse
import os

from pscch_model import INFO_BITS, Receiver, Settings, signed, split_stream


def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def load_set(folder):
    words = read_hex(os.path.join(folder, "settings.hex"))
    geometry, decode, scramble_id = words[:3]
    mask = 0
    for w, value in enumerate(words[3:19]):
        mask |= value << (32 * w)
    settings = Settings(
        prb_count=geometry & 0xF,
        symbol_count=(geometry >> 8) & 0x3,
        first_symbol=(geometry >> 16) & 0xF,
        n_select=(geometry >> 24) & 0x3,
        max_passes=decode & 0x3,
        llr_offset=signed(decode >> 4, 4),
        scramble_id=scramble_id & 0xFFFF,
        frozen_mask=mask,
    )
    beats = [(beat & ((1 << 64) - 1), beat >> 71, (beat >> 64) & 0x7F)
             for beat in read_hex(os.path.join(folder, "beats.hex"))]
    return settings, beats


def field(value, width):
    return value & ((1 << width) - 1)


def estimate_words(settings, estimates):
    words = []
    for w in range(settings.beats // 2):
        word = 0
        for half in range(2):
            t = 2 * w + half
            per_symbol = 12 * settings.prb_count
            s, n = t // per_symbol, (t % per_symbol) // 12
            for a in range(2):
                hi, hq = estimates[(s, n, a)]
                word |= field(hi, 12) << (64 * half + 24 * a)
                word |= field(hq, 12) << (64 * half + 24 * a + 12)
        words.append(word)
    return words


def channel_llr_words(channel):
    code_length = len(channel)
    words = []
    for j in range(code_length // 32):
        word = 0
        for t in range(16):
            word |= field(channel[16 * j + t], 6) << (6 * t)
            word |= field(channel[code_length // 2 + 16 * j + t], 6) << (96 + 6 * t)
        words.append(word)
    return words


def bit_string(bits):
    return "".join(str(int(b)) for b in bits)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def dump(settings, words, slot, list_size, folder):
    os.makedirs(folder, exist_ok=True)
    trace = {}
    result = Receiver(settings, list_size).decode(words, slot, trace)

    write_lines(os.path.join(folder, "summary.txt"), [
        f"slot {slot}",
        f"exponent {trace['exponent']}",
        f"cover {trace['cover']}",
        "cover_metrics " + " ".join(str(m) for m in trace["cover_metrics"]),
        f"list_size {list_size}",
        "info_positions " + " ".join(str(i) for i in trace["info"]),
        f"passes {result.passes}",
        f"crc_ok {int(result.crc_ok)}",
        f"payload {result.payload:016x}",
    ])
    write_lines(os.path.join(folder, "re_buffer.hex"),
                [f"{words[2 * w + 1] << 64 | words[2 * w]:032x}" for w in range(len(words) // 2)])
    write_lines(os.path.join(folder, "sequences.txt"),
                [f"dmrs {s} " + " ".join(f"{pi:+d}{pq:+d}" for pi, pq in trace["pilots"][s])
                 for s in range(settings.symbol_count)]
                + ["scrambling " + bit_string(trace["scrambling"])])

    for number, record in enumerate(trace["passes"], start=1):
        base = os.path.join(folder, f"pass{number}")
        os.makedirs(base, exist_ok=True)
        write_lines(os.path.join(base, "estimates.hex"),
                    [f"{word:032x}" for word in estimate_words(settings, record["estimates"])])
        write_lines(os.path.join(base, "llr.txt"),
                    [f"{k} {raw} {plain}" for k, (raw, plain) in enumerate(zip(record["raw"],
                                                                              record["descrambled"]))])
        write_lines(os.path.join(base, "channel_llr.hex"),
                    [f"{word:048x}" for word in channel_llr_words(record["channel"])])

        leaves = []
        for entry in record["leaves"]:
            leaves.append(
                f"leaf {entry['leaf']} info {entry['info']}"
                + " llr " + ",".join(str(v) for v in entry["llr"])
                + " candidates " + ",".join(f"{m}:{int(v)}" for m, v in entry["candidates"])
                + " survivors " + ",".join(f"{i}:{m}:{int(v)}" for i, m, v in entry["survivors"]))
        write_lines(os.path.join(base, "leaves.txt"), leaves)

        paths = []
        for p in range(list_size):
            payload = 0
            for i, bit in enumerate(record["payloads"][p]):
                payload |= bit << (63 - i)
            paths.append(f"path {p} valid {int(record['valid'][p])} metric {int(record['metric'][p])} "
                         f"crc_ok {int(record['crc_ok'][p])} payload {payload:016x} "
                         f"bits {bit_string(record['bits'][p][:INFO_BITS])}")
        paths.append(f"chosen {record['chosen']}")
        write_lines(os.path.join(base, "paths.txt"), paths)

        if record["coded"] is not None:
            write_lines(os.path.join(base, "reencode.txt"),
                        ["coded " + bit_string(record["coded"]), "scrambled " + bit_string(record["scrambled"])])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set")
    parser.add_argument("index", type=int)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--list-size", type=int, default=8)
    parser.add_argument("--out", default="build/model/trace")
    args = parser.parse_args()

    settings, beats = load_set(os.path.join(args.cases, args.set))
    candidates = list(split_stream(beats))
    words, slot = candidates[args.index]
    folder = os.path.join(args.out, args.set, str(args.index))
    if len(words) != settings.beats:
        print(f"candidate {args.index} has {len(words)} beats, not {settings.beats}: framing error, nothing to trace")
        return
    result = dump(settings, words, slot, args.list_size, folder)
    print(f"{folder}: passes {result.passes} crc_ok {int(result.crc_ok)} payload {result.payload:016x}")


if __name__ == "__main__":
    main()
