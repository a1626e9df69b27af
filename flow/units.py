#!/usr/bin/env python3
"""Cells and area per instance of the synthesized hierarchy, from Yosys's stat -json."""

import argparse
import json
import re


def load(path):
    text = open(path).read()
    return json.loads(text[text.index("\n{") + 1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--top", default="pscch_dec")
    parser.add_argument("--hierarchy", required=True, help="instance table written for the floorplan")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    # read_slang names each instance's module TYPE$TOP.PATH
    own = {}
    for name, module in load(args.stat)["modules"].items():
        name = name.lstrip("\\")
        kind, _, path = name.partition("$")
        path = path[len(args.top) + 1:] if path.startswith(args.top + ".") else ""
        cells = flops = 0
        for cell, count in module["num_cells_by_type"].items():
            if "$" in cell or cell.startswith("\\"):
                continue
            cells += count
            if re.match(r"(DFF|SDF)", cell):
                flops += count
        own[path] = {"module": kind, "cells": cells, "flops": flops, "area": module["area"]}

    # Totals include every instance below. Submodule areas are already counted in the parent's stat area.
    totals = {}
    for path, entry in own.items():
        totals[path] = {"module": entry["module"], "cells": 0, "flops": 0, "area": entry["area"]}
    for path, entry in own.items():
        parents = [""] + [".".join(path.split(".")[:i]) for i in range(1, path.count(".") + 2)] if path else [""]
        for parent in set(parents):
            if parent in totals:
                totals[parent]["cells"] += entry["cells"]
                totals[parent]["flops"] += entry["flops"]

    with open(args.hierarchy, "w") as table:
        for path in sorted(totals):
            entry = totals[path]
            table.write(f"{path or '.'}\t{entry['module']}\t{entry['cells']}\t{entry['flops']}\t{entry['area']:.2f}\n")

    print(f"{'instance':44} {'module':16} {'cells':>8} {'flops':>7} {'area um2':>10}")
    for path in sorted(totals):
        depth = path.count(".") + 1 if path else 0
        if depth > args.depth or path.rsplit(".", 1)[-1].startswith("g_") or totals[path]["module"] == "clock_gate":
            continue
        entry = totals[path]
        print(f"{'  ' * depth + (path.rsplit('.', 1)[-1] if path else args.top):44} {entry['module']:16} "
              f"{entry['cells']:8d} {entry['flops']:7d} {entry['area']:10.1f}")


if __name__ == "__main__":
    main()
