#!/usr/bin/env python3
# Bench pass and candidate cycles (single and workload runs) of the release 1.2 RTL for other frozen masks

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases
from pscch_model import INFO_BITS

CODE_LENGTH = 512
CODED_BITS = 648
SOURCES = os.path.join(REPOSITORY, "build", "eco", "src")
BUILD = os.path.join(REPOSITORY, "build", "mask_cycles")
PERIOD_NS = "1.111"

# The single run goes on to the levels set, so its root needs that set too.
CASE_SETS = ("single", "workload", "levels")
RUNS = (("single", "pass_cycles"), ("workload", "candidate_cycles"))

# The clock gate's model for Verilator, the one that scripts/survivor_loop.tcl also builds with
CLOCK_GATE_MODEL = os.path.join(REPOSITORY, "sim", "clock_gate_model.v")


def positions_mask(positions):
    mask = 0
    for position in positions:
        mask |= 1 << position
    return mask


MASKS = {
    "workload": gen_cases.frozen_mask(CODE_LENGTH, CODED_BITS),
    "odd": positions_mask(range(1, 176, 2)),
    "last": positions_mask(range(424, 512)),
    "even-spread": positions_mask(CODE_LENGTH * k // INFO_BITS + 5 for k in range(INFO_BITS)),
}


def replaced_mask(mask):
    def frozen_mask(code_length, coded_bits):
        assert (code_length, coded_bits) == (CODE_LENGTH, CODED_BITS)
        return mask
    return frozen_mask


def write_case_sets(mask_name, list_size, cases):
    mask = MASKS[mask_name]
    if bin(mask).count("1") != INFO_BITS or mask >> CODE_LENGTH:
        raise SystemExit(f"mask {mask_name}: not {INFO_BITS} ones below {CODE_LENGTH}")
    command = f"python3 scripts/mask_cycles.py --mask {mask_name} --list-size {list_size}"
    original = gen_cases.frozen_mask
    gen_cases.frozen_mask = replaced_mask(mask)
    try:
        for name in CASE_SETS:
            # build_settings runs Settings.check()
            settings = gen_cases.build_settings(gen_cases.SETS[name]())
            assert settings.frozen_mask == mask and settings.code_length == CODE_LENGTH
            gen_cases.generate(name, cases, list_size, command)
    finally:
        gen_cases.frozen_mask = original


def data_lines(path):
    with open(path) as handle:
        return [line for line in handle if not line.startswith("//")]


def same_as_committed(cases):
    committed = os.path.join(REPOSITORY, "tests", "cases")
    return all(data_lines(os.path.join(cases, name, file)) == data_lines(os.path.join(committed, name, file))
               for name in CASE_SETS for file in ("settings.hex", "beats.hex", "results.hex", "count.hex"))


def three_pass_count(cases):
    return sum(int(line, 16) >> 65 & 3 == 3 for line in data_lines(os.path.join(cases, "workload", "results.hex")))


def bench_sources(list_size, folder):
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(REPOSITORY, "signoff", "pscch_dec.toml"), "rb") as handle:
        macros = tomllib.load(handle)["macro"]

    # The bench sets no parameter on dut and -G reaches the top only, so the default is changed in a copy.
    top = os.path.join(SOURCES, "rtl", "pscch_dec.sv")
    if not os.path.exists(top):
        raise SystemExit(f"{top} is missing: run make eco-sources first")
    with open(top) as handle:
        text = handle.read()
    default = "parameter int LIST_SIZE = 4\n"
    if text.count(default) != 1:
        raise SystemExit(f"{top}: no single line '{default.strip()}'")
    copy = os.path.join(folder, "pscch_dec.sv")
    with open(copy, "w") as handle:
        handle.write(text.replace(default, f"parameter int LIST_SIZE = {list_size}\n"))

    rtl = [copy if file == "rtl/pscch_dec.sv" else os.path.join(SOURCES, file) for file in design["files"]]
    models = [os.path.join(REPOSITORY, model) for macro in macros if macro["name"] in design["macros"]
              for model in macro["model"]]
    return rtl + list(dict.fromkeys(models)) + [CLOCK_GATE_MODEL, os.path.join(SOURCES, "tb", "pscch_dec_tb.sv")]


def build_bench(list_size, jobs):
    folder = os.path.join(BUILD, f"list{list_size}", "bench")
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "pscch_dec_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", *bench_sources(list_size, folder)]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY)
    if done.returncode:
        raise SystemExit(f"LIST_SIZE {list_size}: the bench does not build, see {log}")
    return os.path.join(folder, "obj", "bench")


# Verilator's own lines after $finish
VERILATOR_REPORT = re.compile(r"- (\S+:\d+: Verilog \$finish|S i m u l a t i o n|Verilator:)")


def run_bench(program, root, test, figure):
    """The figure that one run prints, and what was wrong with the run."""
    log = os.path.join(root, f"{test}.log")
    with open(log, "w") as handle:
        try:
            subprocess.run([program, "+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD_NS}"], cwd=root,
                           stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            return None, f"no verdict after 900 s, see {log}"
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip() and not VERILATOR_REPORT.match(line)]
    found = [int(m[1]) for line in lines if (m := re.fullmatch(rf"FIGURE {figure} (\d+)", line))]
    problems = []
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"last line is '{lines[-1] if lines else ''}', not BENCH PASS")
    if not found:
        problems.append(f"no FIGURE {figure} line")
    return (found[-1] if found else None), "; ".join(problems) + (f", see {log}" if problems else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list-size", type=int, action="append", help="repeatable, default 4 and 8")
    parser.add_argument("--mask", action="append", choices=MASKS, help="repeatable, default all")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    list_sizes = args.list_size or [gen_cases.DEFAULT_LIST_SIZE, 8]
    masks = args.mask or list(MASKS)

    failures = []
    table = []
    for list_size in list_sizes:
        start = time.monotonic()
        program = build_bench(list_size, args.jobs)
        print(f"LIST_SIZE {list_size}: bench built in {time.monotonic() - start:.0f} s", flush=True)
        for mask_name in masks:
            root = os.path.join(BUILD, f"list{list_size}", mask_name)
            cases = os.path.join(root, "tests", "cases")
            print(f"LIST_SIZE {list_size}, mask {mask_name}", flush=True)
            write_case_sets(mask_name, list_size, cases)
            if mask_name == "workload" and list_size == gen_cases.DEFAULT_LIST_SIZE and not same_as_committed(cases):
                failures.append(f"LIST_SIZE {list_size} mask workload: case sets differ from tests/cases")
            figures = []
            for test, figure in RUNS:
                value, problem = run_bench(program, root, test, figure)
                figures.append("-" if value is None else str(value))
                if problem:
                    failures.append(f"LIST_SIZE {list_size} mask {mask_name} +test={test}: {problem}")
            table.append((list_size, mask_name, *figures, three_pass_count(cases)))

    print()
    print(f"{'list_size':>9} {'mask':<12} {'pass_cycles':>11} {'candidate_cycles':>16} {'three_pass':>10}")
    for list_size, mask_name, passes, candidates, three in table:
        print(f"{list_size:>9} {mask_name:<12} {passes:>11} {candidates:>16} {three:>10}")
    for failure in failures:
        print(f"FAILED {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
