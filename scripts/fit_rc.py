#!/usr/bin/env python3
# Wire RC of the estimates before routing, fitted to an extraction (make rc-fit, flow/rc_fit.mk)

import argparse
import hashlib
import heapq
import os
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}
PROBE_VIA = 1e6

# The platform's values (setRC.tcl): kohm/um, fF/um and kohm a via
PLATFORM_R = dict(zip(LAYERS, [7.04175e-02, 4.62311e-02, 3.63251e-02, 2.03083e-02, 1.93005e-02, 1.18619e-02,
                               1.25311e-02]))
PLATFORM_C = dict(zip(LAYERS, [1e-10, 1.84542e-01, 1.53955e-01, 1.89434e-01, 1.71593e-01, 1.76146e-01, 1.47030e-01]))
PLATFORM_VIA = dict(zip(VIAS + ["V8"], [1.72e-02, 1.72e-02, 1.72e-02, 1.18e-02, 1.18e-02, 8.20e-03, 8.20e-03, 6.30e-03]))
PLATFORM_SIGNAL = (3.23151e-02, 1.73323e-01)

# A fitted value stays within these factors of the platform's, so that a layer with little length in the
# estimate keeps a physical value
BOUNDS = (0.25, 4.0)

# The placement estimate joins every pin to its tree by a resistor of M1's resistance over this length (um)
PIN_LENGTH = 0.188


def fail(message):
    print(f"rc fit: {message}", file=sys.stderr)
    sys.exit(1)


def require(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


# SPEF reading

def read_spef(path, probe=False):
    """Nets of a SPEF file: capacitance (fF), resistors (ohm, or the file's values for a probe), driver and sinks."""
    require(path, "parasitics file")
    nets = {}
    names = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or c_unit is None:
                    fail(f"{path}:{number}: unparsed net header")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = {"c": float(fields[2]) * (1.0 if probe else c_unit), "edges": [], "driver": None, "sinks": []}
                nets[name] = net
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed resistor")
                net["edges"].append((fields[1], fields[2], float(fields[3]) * (1.0 if probe else r_unit)))
            elif section == "conn" and line[:3] in ("*I ", "*P "):
                fields = line.split()
                drives = fields[2] == ("O" if fields[0] == "*I" else "I")
                if drives:
                    net["driver"] = fields[1] if net["driver"] is None else "several"
                else:
                    net["sinks"].append(fields[1])
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * UNITS[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * UNITS[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
    if not nets:
        fail(f"{path} holds no net")
    return nets


def sink_resistances(net):
    """Resistance from the driver to each sink, or None when the net has no single driver or a sink is cut off."""
    if net["driver"] in (None, "several") or not net["sinks"]:
        return None
    graph = {}
    for a, b, value in net["edges"]:
        graph.setdefault(a, []).append((b, value))
        graph.setdefault(b, []).append((a, value))
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for other, value in graph.get(node, ()):
            if reached + value < distance.get(other, float("inf")):
                distance[other] = reached + value
                heapq.heappush(queue, (reached + value, other))
    if any(sink not in distance for sink in net["sinks"]):
        return None
    return [distance[sink] for sink in net["sinks"]]


def summarize(nets):
    """Per net: capacitance, total resistance, mean driver-to-sink resistance (nan without one), pin count."""
    table = {}
    for name, net in nets.items():
        paths = sink_resistances(net)
        table[name] = (net["c"], sum(value for _, _, value in net["edges"]),
                       np.nan if paths is None else sum(paths) / len(paths), len(net["sinks"]) + 1)
    return table


def probe_lengths(nets):
    """Per net of a probe: capacitance, wire resistance, vias, and wire and vias on the mean driver-to-sink path."""
    table = {}
    for name, net in nets.items():
        wires = sum(value for _, _, value in net["edges"] if value < PROBE_VIA / 10)
        vias = sum(round(value / PROBE_VIA) for _, _, value in net["edges"] if value >= PROBE_VIA / 10)
        paths = sink_resistances(net)
        if paths is None:
            path_wire = path_vias = np.nan
        else:
            counts = [round(value / PROBE_VIA) for value in paths]
            path_vias = sum(counts) / len(counts)
            path_wire = sum(value - count * PROBE_VIA for value, count in zip(paths, counts)) / len(counts)
        table[name] = (net["c"], wires, vias, path_wire, path_vias)
    return table


# Fitting

def bounded_least_squares(matrix, target, low, high):
    """Least squares with each coefficient held between its bounds (active set: clamp the worst, free by gradient)."""
    count = matrix.shape[1]
    fixed = {}
    for _ in range(4 * count):
        free = [index for index in range(count) if index not in fixed]
        rest = target - sum(matrix[:, index] * value for index, value in fixed.items()) if fixed else target
        solution = np.zeros(count)
        if free:
            solution[free] = np.linalg.lstsq(matrix[:, free], rest, rcond=None)[0]
        for index, value in fixed.items():
            solution[index] = value
        outside = [(max(low[index] - solution[index], solution[index] - high[index]), index) for index in free
                   if not low[index] <= solution[index] <= high[index]]
        if outside:
            _, index = max(outside)
            fixed[index] = low[index] if solution[index] < low[index] else high[index]
            continue
        gradient = matrix.T @ (target - matrix @ solution)
        released = [index for index, value in fixed.items()
                    if (value == low[index] and gradient[index] > 0) or (value == high[index] and gradient[index] < 0)]
        if not released:
            return solution, sorted(fixed)
        del fixed[released[0]]
    fail("bounded least squares did not settle")


def bounds_of(values):
    return np.array(values) * BOUNDS[0], np.array(values) * BOUNDS[1]


def critical_nets(folder):
    """Data nets on the worst extracted setup paths, with the number of those paths through each."""
    pin_net = {}
    with open(require(os.path.join(folder, "grt.netlist"), "netlist listing")) as listing:
        for line in listing:
            if line.startswith("net "):
                fields = line.replace("\\", "").split()
                for pin in fields[2:]:
                    pin_net[pin] = fields[1]
    clock = read_clock_nets(folder)
    counts = {}
    with open(require(os.path.join(folder, "worst_paths.tsv"), "worst path table")) as rows:
        for number, line in enumerate(rows, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"worst_paths.tsv:{number}: unparsed row")
            if fields[1] not in pin_net:
                fail(f"worst_paths.tsv:{number}: pin {fields[1]} is on no net")
            counts.setdefault(fields[0], set()).add(pin_net[fields[1]])
    weight = {}
    for nets in counts.values():
        for net in nets - clock:
            weight[net] = weight.get(net, 0) + 1
    if not weight:
        fail("no net on the worst paths")
    return weight, len(counts)


def read_clock_nets(folder):
    with open(require(os.path.join(folder, "clock_nets.txt"), "clock net list")) as names:
        return {name.replace("\\", "") for name in names.read().split()}


def fit(arguments):
    folder = arguments.dir
    if not os.path.isdir(folder):
        fail(f"measurement folder {folder} is missing")
    require(arguments.grt_odb, "global-route database")
    require(arguments.route_odb, "routed database")
    require(arguments.spef, "extraction")
    netlists = [require(os.path.join(folder, name), "netlist listing") for name in ("grt.netlist", "route.netlist")]
    with open(netlists[0], "rb") as first, open(netlists[1], "rb") as second:
        if first.read() != second.read():
            fail(f"{arguments.grt_odb} and {arguments.route_odb} hold different netlists")

    extracted = summarize(read_spef(arguments.spef))
    probes = {layer: probe_lengths(read_spef(os.path.join(folder, f"probe_grt_{layer}_slow.spef"), probe=True))
              for layer in LAYERS}
    for kind in ("signal", "clock"):
        probes[kind] = probe_lengths(read_spef(os.path.join(folder, f"probe_placement_{kind}_slow.spef"), probe=True))
    names = sorted(extracted)
    for kind, table in probes.items():
        missing = [name for name in names if name not in table]
        if missing:
            fail(f"probe {kind} lacks {len(missing)} extracted nets, first {missing[0]}")
    weights, paths = critical_nets(folder)
    missing = [name for name in weights if name not in extracted]
    if missing:
        fail(f"{len(missing)} nets on the worst paths are not in the extraction, first {missing[0]}")

    capacitance = np.array([extracted[name][0] for name in names])
    path_resistance = np.array([extracted[name][2] for name in names])
    weight = np.array([weights.get(name, 0) for name in names], dtype=float)
    length = np.array([[probes[layer][name][0] for layer in LAYERS] for name in names])
    path_length = np.array([[probes[layer][name][3] for layer in LAYERS] for name in names])
    path_vias = np.array([[probes[layer][name][4] for layer in LAYERS] for name in names])
    with_path = ~np.isnan(path_resistance) & ~np.isnan(path_length).any(axis=1)
    on_paths = weight > 0
    root = np.sqrt(weight)

    # Per-layer capacitance over the estimator's lengths: least squares in fF over the data nets on the worst
    # extracted setup paths, each counted once a path. Over every net the short ones, which the estimate's
    # gcell lengths overstate, set the values, and the worst paths came out faster than extracted. M1 carries
    # no estimated wire and keeps the platform's value.
    layers = [index for index, layer in enumerate(LAYERS) if length[on_paths, index].sum() > 0 and layer != "M1"]
    low, high = bounds_of([PLATFORM_C[LAYERS[index]] for index in layers])
    layer_c, layer_c_bound = bounded_least_squares(length[on_paths][:, layers] * root[on_paths, None],
                                                   capacitance[on_paths] * root[on_paths], low, high)

    # Per-layer resistance over the mean driver-to-sink path of the same nets, each also weighted by its
    # capacitance, so that the error is one of wire delay. The vias keep the platform's values, which the
    # extraction uses too (17.2 ohm is its most frequent resistor).
    usable = on_paths & with_path
    via_r = np.array([PLATFORM_VIA[via] for via in VIAS]) * 1e3
    target = path_resistance[usable] - path_vias[usable] @ via_r
    scale = capacitance[usable] * root[usable]
    low, high = bounds_of([PLATFORM_R[LAYERS[index]] for index in layers])
    layer_r, resistance_bound = bounded_least_squares(path_length[usable][:, layers] * 1e3 * scale[:, None],
                                                      target * scale, low, high)

    # Placement estimate: horizontal and vertical capacitance and one resistance a class, over Steiner lengths.
    # Signal wires are fitted on the same nets. The estimator gives the clock values only to the clock nets
    # without register sinks (the leaf nets take the signal values), and those are fitted over all of them.
    clock_kind = np.array([probes["clock"][name][0] > 1e-3 or probes["clock"][name][1] > 1e-3 for name in names])
    placement = {}
    for kind, selected in (("signal", ~clock_kind & on_paths), ("clock", clock_kind)):
        table = probes[kind]
        factor = root[selected] if kind == "signal" else np.ones(int(selected.sum()))
        horizontal = np.array([table[name][0] for name in names])[selected]
        whole = np.array([table[name][1] for name in names])[selected]
        path = np.array([table[name][3] for name in names])[selected]
        low, high = bounds_of([PLATFORM_SIGNAL[1]] * 2)
        (c_h, c_v), c_bound = bounded_least_squares(np.column_stack([horizontal, whole - horizontal]) * factor[:, None],
                                                    capacitance[selected] * factor, low, high)
        usable = ~np.isnan(path) & ~np.isnan(path_resistance[selected])
        # Every pin joins the tree by a fixed M1 resistor, which the fit leaves as it is
        pin_r = 2 * PLATFORM_R["M1"] * PIN_LENGTH * 1e3
        scale = (capacitance[selected] * factor)[usable]
        low, high = bounds_of([PLATFORM_SIGNAL[0]])
        (r,), r_bound = bounded_least_squares((path[usable] * 1e3 * scale)[:, None],
                                              (path_resistance[selected][usable] - pin_r) * scale, low, high)
        placement[kind] = {"r": r, "c_h": c_h, "c_v": c_v, "nets": int(selected.sum()), "bound": bool(c_bound or r_bound)}

    fitted_c = dict(PLATFORM_C)
    fitted_r = dict(PLATFORM_R)
    for position, index in enumerate(layers):
        fitted_c[LAYERS[index]] = layer_c[position]
        fitted_r[LAYERS[index]] = layer_r[position]

    # Report against the platform
    lines = [f"nets {len(names)}; fitted on {int(on_paths.sum())} data nets of the worst {paths} extracted setup paths; "
             f"placement clock values on {placement['clock']['nets']} nets"]
    lines.append("layer   R platform  R fitted   C platform  C fitted   estimated length um, all nets and fitted nets")
    for index, layer in enumerate(LAYERS):
        lines.append(f"{layer:6}  {PLATFORM_R[layer] * 1e3:8.2f}  {fitted_r[layer] * 1e3:8.2f}   {PLATFORM_C[layer]:9.4f}"
                     f"  {fitted_c[layer]:8.4f}   {length[:, index].sum():10.0f} {length[on_paths, index].sum():8.0f}")
    lines.append("via     R ohm      estimated vias")
    for index, via in enumerate(VIAS):
        count = sum(probes[LAYERS[index]][name][2] for name in names)
        lines.append(f"{via:6}  {PLATFORM_VIA[via] * 1e3:8.2f}   {count:10d}")
    lines.append(f"placement, platform: R {PLATFORM_SIGNAL[0] * 1e3:.2f} ohm/um, C {PLATFORM_SIGNAL[1]:.4f} fF/um for "
                 f"signal wires, M5's values for clock wires")
    for kind in ("signal", "clock"):
        values = placement[kind]
        lines.append(f"placement {kind}: R {values['r'] * 1e3:.2f} ohm/um, C horizontal {values['c_h']:.4f}, vertical "
                     f"{values['c_v']:.4f} fF/um over {values['nets']} nets")
    held = [LAYERS[layers[index]] + " C" for index in layer_c_bound]
    held += [LAYERS[layers[index]] + " R" for index in resistance_bound]
    held += [f"placement {kind}" for kind in placement if placement[kind]["bound"]]
    lines.append("held at a bound: " + (", ".join(held) if held else "none"))
    report = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "fit.txt"), "w") as out:
        out.write(report)
    print(report, end="")

    digests = {path: md5_of(path) for path in (arguments.grt_odb, arguments.spef)}
    commands = [f"# Generated by scripts/fit_rc.py (make rc-fit) from {arguments.grt_odb} (MD5 {digests[arguments.grt_odb]})"
                f" and its extraction {arguments.spef} (MD5 {digests[arguments.spef]})", ""]
    commands.append("# Layers")
    for layer in LAYERS:
        commands.append(f"set_layer_rc -layer {layer} -resistance {fitted_r[layer]:.5E} -capacitance {fitted_c[layer]:.5E}")
    commands.append("")
    commands.append("# Vias, as the platform's")
    for via in VIAS + ["V8"]:
        commands.append(f"set_layer_rc -via {via} -resistance {PLATFORM_VIA[via]:.5E}")
    commands.append("")
    commands.append("# Placement estimate")
    for kind in ("signal", "clock"):
        values = placement[kind]
        commands.append(f"set_wire_rc -{kind} -h_resistance {values['r']:.5E} -h_capacitance {values['c_h']:.5E} "
                        f"-v_resistance {values['r']:.5E} -v_capacitance {values['c_v']:.5E}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"wrote {arguments.out}")


def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:8]


# Comparison of estimated and extracted timing and nets

def read_slacks(path):
    require(path, "slack table")
    table = {}
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:4] != ["endpoint", "setup_ss", "hold_ff", "hold_ss"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(rows, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed row")
            table[fields[0]] = ([float(value) if value else np.nan for value in fields[1:4]], fields[4:7])
    if not table:
        fail(f"{path} holds no endpoint")
    return table


def read_clock_arrivals(path):
    require(path, "clock arrival table")
    table = {}
    with open(path) as rows:
        rows.readline()
        for number, line in enumerate(rows, 2):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed row")
            table[(fields[0], fields[2])] = float(fields[3])
    return table


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def compare(arguments):
    folder = arguments.dir
    states = [("platform_grt", "global route, platform"), ("fitted_grt", "global route, fitted"),
              ("platform_placement", "placement, platform"), ("fitted_placement", "placement, fitted")]
    extracted = read_slacks(os.path.join(folder, "slack_extracted.tsv"))
    extracted_clock = read_clock_arrivals(os.path.join(folder, "clock_extracted.tsv"))
    slacks = {state: read_slacks(os.path.join(folder, f"slack_{state}.tsv")) for state, _ in states}
    clocks = {state: read_clock_arrivals(os.path.join(folder, f"clock_{state}.tsv")) for state, _ in states}
    lines = []

    checks = [(0, "slow", "setup at SS"), (1, "fast", "hold at FF"), (2, "slow", "hold at SS")]
    lines.append(f"Estimated minus extracted slack (ps) at the worst {arguments.endpoints} extracted endpoints of each check:")
    lines.append("mean, deviation, worst and the part of the mean from clock arrival (endpoints with both clock pins); then")
    lines.append(f"the mean and deviation at the worst {arguments.endpoints} by the mean of both slacks, which favours neither,")
    lines.append("and the mean over all endpoints")
    lines.append("")
    rows = [["check", "estimate", "mean", "deviation", "worst", "clock part", "neutral mean", "neutral deviation",
             "all mean", "worst estimated", "worst extracted"]]
    for column, corner, label in checks:
        pins = sorted((pin for pin in extracted if not np.isnan(extracted[pin][0][column])),
                      key=lambda pin: extracted[pin][0][column])[:arguments.endpoints]
        if len(pins) < arguments.endpoints:
            fail(f"only {len(pins)} extracted endpoints with {label}")
        for state, name in states:
            missing = [pin for pin in pins if pin not in slacks[state] or np.isnan(slacks[state][pin][0][column])]
            if missing:
                fail(f"{state} has no {label} slack at {len(missing)} endpoints, first {missing[0]}")
            difference = np.array([slacks[state][pin][0][column] - extracted[pin][0][column] for pin in pins])
            # Clock part: change of capture minus launch arrival (setup) or launch minus capture (hold)
            parts = []
            for pin in pins:
                capture, launch = instance_of(pin), instance_of(extracted[pin][1][column])
                keys = [(capture, corner), (launch, corner)]
                if all(key in clocks[state] and key in extracted_clock for key in keys):
                    change = [clocks[state][key] - extracted_clock[key] for key in keys]
                    parts.append(change[0] - change[1] if column == 0 else change[1] - change[0])
            both = [pin for pin in extracted if pin in slacks[state] and not np.isnan(extracted[pin][0][column])
                    and not np.isnan(slacks[state][pin][0][column])]
            everywhere = np.array([slacks[state][pin][0][column] - extracted[pin][0][column] for pin in both])
            neutral = sorted(both, key=lambda pin: slacks[state][pin][0][column] + extracted[pin][0][column])
            neutral = np.array([slacks[state][pin][0][column] - extracted[pin][0][column]
                                for pin in neutral[:arguments.endpoints]])
            worst_estimated = min(row[0][column] for row in slacks[state].values() if not np.isnan(row[0][column]))
            worst_extracted = min(row[0][column] for row in extracted.values() if not np.isnan(row[0][column]))
            rows.append([label, name, f"{difference.mean():+.1f}", f"{difference.std():.1f}", f"{difference.max():+.1f}",
                         f"{np.mean(parts):+.1f} ({len(parts)})", f"{neutral.mean():+.1f}", f"{neutral.std():.1f}",
                         f"{everywhere.mean():+.1f}", f"{worst_estimated:+.1f}", f"{worst_extracted:+.1f}"])
    lines += table(rows)
    lines.append("")
    lines.append("Clock arrival at the register and SRAM clock pins, estimated minus extracted (ps)")
    lines.append("")
    rows = [["estimate", "SS mean", "SS deviation", "FF mean", "FF deviation"]]
    for state, name in states:
        row = [name]
        for corner in ("slow", "fast"):
            keys = [key for key in extracted_clock if key[1] == corner and key in clocks[state]]
            difference = np.array([clocks[state][key] - extracted_clock[key] for key in keys])
            row += [f"{difference.mean():+.1f}", f"{difference.std():.1f}"]
        rows.append(row)
    lines += table(rows)

    # Nets: capacitance and driver-to-sink resistance, estimate over extraction
    clock_nets = read_clock_nets(folder)
    reference = summarize(read_spef(arguments.spef))
    lines.append("")
    lines.append("Nets, estimate over extraction: total capacitance (sum and median of the ratio) and mean driver-to-sink")
    lines.append("resistance (sum weighted by the net's extracted capacitance, and median)")
    lines.append("")
    rows = [["nets", "estimate", "C sum", "C median", "R path weighted", "R path median"]]
    critical = set(critical_nets(folder)[0])
    estimates = {state: summarize(read_spef(os.path.join(folder, f"{state}_slow.spef"))) for state, _ in states}
    groups = (("signal", lambda name: name not in clock_nets), ("worst paths", lambda name: name in critical),
              ("clock", lambda name: name in clock_nets))
    for group, select in groups:
        for state, name in states:
            estimated = estimates[state]
            names = [net for net in reference if select(net) and net in estimated and reference[net][0] > 0]
            c_ext = np.array([reference[net][0] for net in names])
            c_est = np.array([estimated[net][0] for net in names])
            r_ext = np.array([reference[net][2] for net in names])
            r_est = np.array([estimated[net][2] for net in names])
            usable = ~np.isnan(r_ext) & ~np.isnan(r_est) & (r_ext > 0)
            rows.append([f"{group} ({len(names)})", name, f"{c_est.sum() / c_ext.sum():.3f}",
                         f"{np.median(c_est / c_ext):.3f}",
                         f"{(r_est[usable] * c_ext[usable]).sum() / (r_ext[usable] * c_ext[usable]).sum():.3f}",
                         f"{np.median(r_est[usable] / r_ext[usable]):.3f}"])
    lines += table(rows)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "comparison.txt"), "w") as out:
        out.write(text)
    print(text, end="")


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, body[0], rule] + body[1:] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["fit", "compare"])
    parser.add_argument("--dir", default="build/1ghz/rc_fit")
    parser.add_argument("--grt-odb", default="build/flow/8_grt.odb")
    parser.add_argument("--route-odb", default="build/flow/8_route.odb")
    parser.add_argument("--spef", default="build/flow/8_route.spef")
    parser.add_argument("--out", default="flow/1ghz/estimate_rc.tcl")
    parser.add_argument("--endpoints", type=int, default=1000)
    arguments = parser.parse_args()
    if arguments.step == "fit":
        fit(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
