#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py : wire RC estimate against extracted SPEF
# ============================================================================

import argparse
import random
import re
import statistics
import sys

import numpy

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4"]
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


def fail(message):
    sys.exit(f"rc_correlation: error: {message}")


# ============================================================================
# SPEF totals
# ============================================================================

# Per net: total capacitance in fF (ground and coupling, pins excluded) and
# the sum of every resistor in ohms, which is the wire resistance of a tree.
def read_spef(path):
    names = {}
    totals = {}
    cap_scale = res_scale = None
    section = None
    net = None
    cap = res = coupling = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNITS[unit.upper()] * 1e3
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * UNITS[unit.upper()] * 1e3
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                net = names.get(net, net).replace("\\", "")
                cap = res = coupling = 0.0
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                totals[net] = (cap * cap_scale, res * res_scale, coupling * cap_scale)
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                cap += float(fields[-1])
                if len(fields) == 4:
                    coupling += float(fields[-1])
            elif section == "res" and line.strip():
                res += float(line.split()[3])
    if cap_scale is None or res_scale is None:
        fail(f"{path} has no C_UNIT or R_UNIT")
    if not totals:
        fail(f"{path} holds no nets")
    return totals


# ============================================================================
# Routed lengths from the database
# ============================================================================

# Run under openroad -python, which provides odb. Writes per net and layer the
# routed length, the part over an SRAM and the part within 90 um of one, and
# the via count per cut layer.
def write_routes(database, path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("RM_IHPSG13_"):
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        fail(f"{database} holds no SRAM instance")
    channel = 90 * dbu

    def overlap(x0, y0, x1, y1, margin):
        best = total = 0
        for a0, b0, a1, b1 in boxes:
            across = min(x1, a1 + margin) - max(x0, a0 - margin)
            along = min(y1, b1 + margin) - max(y0, b0 - margin)
            if across >= 0 and along >= 0:
                best = max(best, across, along)
                total += max(across, along)
        return best if margin else total

    with open(path, "w") as out:
        out.write("net\tsigtype\tlayer\tlength_um\tover_sram_um\tvias\tnear_sram_um\n")
        for net in block.getNets():
            sigtype = net.getSigType()
            wire = net.getWire()
            if sigtype in ("POWER", "GROUND") or wire is None:
                continue
            length, over, near, vias = {}, {}, {}, {}
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            wire_path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(wire_path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        cut = via.getName().split("_")[0]
                        vias[cut] = vias.get(cut, 0) + 1
                        continue
                    layer = shape.getTechLayer().getName()
                    x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                    width = min(x1 - x0, y1 - y0)
                    if x1 - x0 >= y1 - y0:
                        line = (x0 + width / 2, (y0 + y1) / 2, x1 - width / 2, (y0 + y1) / 2)
                    else:
                        line = ((x0 + x1) / 2, y0 + width / 2, (x0 + x1) / 2, y1 - width / 2)
                    length[layer] = length.get(layer, 0) + max(x1 - x0, y1 - y0) - width
                    over[layer] = over.get(layer, 0) + overlap(*line, 0)
                    near[layer] = near.get(layer, 0) + overlap(*line, channel)
            name = net.getName()
            for layer in length:
                out.write(f"{name}\t{sigtype}\t{layer}\t{length[layer] / dbu:.3f}\t{over[layer] / dbu:.3f}"
                          f"\t0\t{near[layer] / dbu:.3f}\n")
            for cut in vias:
                out.write(f"{name}\t{sigtype}\t{cut}\t0\t0\t{vias[cut]}\t0\n")


# ============================================================================
# Routed lengths and layer RC
# ============================================================================

def read_lengths(path):
    nets = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, sigtype, layer, length, over, vias, near = line.rstrip("\n").split("\t")
            net = nets.setdefault(name, {"sigtype": sigtype, "length": {}, "over": {}, "near": {}, "vias": {}})
            if layer in CUT_LAYERS or layer.startswith("Via"):
                net["vias"][layer] = net["vias"].get(layer, 0) + int(vias)
            else:
                net["length"][layer] = float(length)
                net["over"][layer] = float(over)
                net["near"][layer] = min(float(near), float(length)) - float(over)
    return nets


# Values of set_layer_rc as written in a setRC file (kohm/um, pF/um, kohm).
def read_layer_rc(path):
    layers = {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)(.*)")
    with open(path) as script:
        for line in script:
            match = pattern.match(line.strip())
            if not match:
                continue
            fields = match.group(3).split()
            values = dict(zip(fields[0::2], fields[1::2]))
            entry = layers.setdefault(match.group(2), {})
            if "-resistance" in values:
                entry["res"] = float(values["-resistance"]) * 1e3
            if "-capacitance" in values:
                entry["cap"] = float(values["-capacitance"]) * 1e3
    for layer in SIGNAL_LAYERS + CUT_LAYERS:
        if layer not in layers:
            fail(f"{path} sets no value for {layer}")
    return layers


def routed_estimate(net, layers):
    cap = res = 0.0
    for layer, length in net["length"].items():
        cap += length * layers.get(layer, {}).get("cap", 0.0)
        res += length * layers.get(layer, {}).get("res", 0.0)
    for cut, count in net["vias"].items():
        res += count * layers.get(cut, {}).get("res", 0.0)
    return cap, res


def total_length(net):
    return sum(net["length"].values())


def dominant_layer(net):
    if not net["length"]:
        return None, 0.0
    layer = max(net["length"], key=net["length"].get)
    return layer, net["length"][layer] / max(total_length(net), 1e-9)


# Region of a net: over an SRAM, in the channels within 90 um of one, or in
# the open field.
def net_region(net):
    if sum(net["over"].values()) > 0.3 * total_length(net):
        return "over"
    if sum(net["near"].values()) > 0.5 * total_length(net):
        return "channel"
    return "field"


# ============================================================================
# Tables
# ============================================================================

def median_ratio(pairs):
    ratios = [extracted / estimated for extracted, estimated in pairs if estimated > 0]
    return (statistics.median(ratios), len(ratios)) if ratios else (float("nan"), 0)


def group_table(title, nets, routed, extracted, estimates, min_length):
    print(f"\n{title} (nets over {min_length:.0f} um, median extracted/estimate)")
    header = f"{'layer':8} {'region':7} {'nets':>6}"
    for label in estimates:
        header += f" {label + ' C':>14} {label + ' R':>14}"
    print(header)
    groups = {}
    for name in nets:
        net = routed[name]
        if total_length(net) < min_length:
            continue
        layer, _ = dominant_layer(net)
        groups.setdefault((layer, net_region(net)), []).append(name)
    for (layer, sram), members in sorted(groups.items()):
        row = f"{layer:8} {sram:7} {len(members):6d}"
        for label, values in estimates.items():
            cap, _ = median_ratio([(extracted[n][0], values[n][0]) for n in members if n in values])
            res, _ = median_ratio([(extracted[n][1], values[n][1]) for n in members if n in values])
            row += f" {cap:14.3f} {res:14.3f}"
        print(row)


# Per-um values of nets that keep 85% of their length on one layer. Via
# resistance is taken off at the fitted value per cut.
def layer_medians(names, routed, extracted, min_length, via_res):
    print(f"\nNets with 85% of their length on one layer, over {min_length:.0f} um")
    print(f"{'layer':8} {'region':7} {'nets':>6} {'fF/um':>8} {'ohm/um':>8} {'coupling':>8}")
    groups = {}
    for name in names:
        net = routed[name]
        layer, share = dominant_layer(net)
        if total_length(net) < min_length or share < 0.85:
            continue
        groups.setdefault((layer, net_region(net)), []).append(name)
    for (layer, sram), members in sorted(groups.items()):
        caps = [extracted[n][0] / total_length(routed[n]) for n in members]
        resistances = [(extracted[n][1] - via_res * sum(routed[n]["vias"].values())) / total_length(routed[n])
                       for n in members]
        coupling = statistics.median(extracted[n][2] / extracted[n][0] for n in members)
        print(f"{layer:8} {sram:7} {len(members):6d} {statistics.median(caps):8.4f}"
              f" {statistics.median(resistances):8.4f} {coupling:8.2f}")


# Least squares per layer on long signal nets, one column per layer or, with
# regions, per layer and region.
def fit_layers(names, routed, extracted, min_length, regions):
    columns = []
    for layer in SIGNAL_LAYERS:
        columns += [f"{layer} {region}" for region in ("field", "channel", "over")] if regions else [layer]
    rows, cap_values, res_values = [], [], []
    for name in names:
        net = routed[name]
        if total_length(net) < min_length:
            continue
        lengths = []
        for layer in SIGNAL_LAYERS:
            length = net["length"].get(layer, 0.0)
            over = min(net["over"].get(layer, 0.0), length)
            near = min(net["near"].get(layer, 0.0), length - over)
            lengths += [length - near - over, near, over] if regions else [length]
        rows.append(lengths + [sum(net["vias"].get(cut, 0) for cut in CUT_LAYERS)])
        cap_values.append(extracted[name][0])
        res_values.append(extracted[name][1])
    if not rows:
        fail("no long nets to fit")
    matrix = numpy.array(rows)
    used = [index for index in range(len(columns)) if matrix[:, index].sum() > 2000.0]
    cap_fit = numpy.linalg.lstsq(matrix[:, used], numpy.array(cap_values), rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix[:, used + [len(columns)]], numpy.array(res_values), rcond=None)[0]
    print(f"\nPer-layer fit on {len(rows)} routed nets over {min_length:.0f} um")
    print(f"{'layer':18} {'length um':>10} {'fF/um':>8} {'ohm/um':>8}")
    for position, index in enumerate(used):
        print(f"{columns[index]:18} {matrix[:, index].sum():10.0f} {cap_fit[position]:8.4f} {res_fit[position]:8.4f}")
    print(f"{'via (per cut)':18} {'':10} {'':8} {res_fit[-1]:8.2f}")
    return res_fit[-1]


# Values per um of routed wire for set_wire_rc, weighted by length over
# every net of a type, with via resistance spread along the wire.
def wire_averages(routed, layers, via_res):
    print(f"\nWire averages per um of routed length with layer set")
    for sigtype in ("SIGNAL", "CLOCK"):
        for min_length in (0.0, 200.0):
            length = cap = res = vias = 0.0
            for net in routed.values():
                if net["sigtype"] != sigtype or total_length(net) < min_length:
                    continue
                for layer in SIGNAL_LAYERS:
                    part = net["length"].get(layer, 0.0)
                    length += part
                    cap += part * layers[layer]["cap"]
                    res += part * layers[layer]["res"]
                vias += sum(net["vias"].get(cut, 0) for cut in CUT_LAYERS)
            print(f"{sigtype:7} nets over {min_length:3.0f} um {length:10.0f} um  {cap / length:.4f} fF/um"
                  f"  {res / length:.4f} ohm/um wire  {(res + vias * via_res) / length:.4f} ohm/um with vias")


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) == 4 and sys.argv[1] == "routes":
        write_routes(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--failing", required=True)
    parser.add_argument("--rc", action="append", default=[], metavar="LABEL=SETRC")
    parser.add_argument("--estimate", action="append", default=[], metavar="LABEL=SPEF")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--sample", type=int, default=4000)
    parser.add_argument("--long", type=float, default=200.0)
    args = parser.parse_args()

    extracted = read_spef(args.extracted)
    routed = read_lengths(args.routed)
    layer_sets = {label: read_layer_rc(path) for label, path in (item.split("=", 1) for item in args.rc)}
    gr_estimates = {label: read_spef(path) for label, path in (item.split("=", 1) for item in args.estimate)}

    # Nets on failing paths
    failing = []
    with open(args.failing) as table:
        next(table)
        for line in table:
            name = line.split("\t")[0].replace("\\", "")
            if name not in failing:
                failing.append(name)
    if not failing:
        fail(f"{args.failing} lists no nets")
    missing = [name for name in failing if name not in extracted]
    if missing:
        fail(f"{len(missing)} failing-path nets missing from {args.extracted}: {' '.join(missing[:10])}")
    for label, values in gr_estimates.items():
        missing = [name for name in failing if name not in values]
        if missing:
            fail(f"{len(missing)} failing-path nets missing from estimate {label}: {' '.join(missing[:10])}")
    failing = [name for name in failing if name in routed and routed[name]["sigtype"] != "CLOCK"]
    worst = sorted(failing, key=lambda name: -extracted[name][0])[:args.worst]

    # Sample of other nets
    others = sorted(name for name, net in routed.items()
                    if name in extracted and net["sigtype"] == "SIGNAL" and name not in set(worst))
    random.seed(1)
    sample = random.sample(others, min(args.sample, len(others)))
    long_nets = [name for name in others if total_length(routed[name]) >= args.long]

    estimates = {}
    for label, layers in layer_sets.items():
        estimates["routed " + label] = {name: routed_estimate(routed[name], layers) for name in routed}
    for label, values in gr_estimates.items():
        estimates["GR " + label] = values

    group_table("Worst failing-path nets", worst, routed, extracted, estimates, 0.0)
    group_table("Sample of other nets", sample, routed, extracted, estimates, 0.0)
    group_table("Sample of other nets", sample, routed, extracted, estimates, args.long)
    group_table("Every long signal net", long_nets, routed, extracted, estimates, args.long)
    clock_nets = sorted(name for name, net in routed.items() if net["sigtype"] == "CLOCK" and name in extracted)
    group_table("Clock nets", clock_nets, routed, extracted, estimates, 0.0)
    fit_layers(long_nets + worst, routed, extracted, args.long, True)
    via_res = fit_layers(long_nets + worst, routed, extracted, args.long, False)
    layer_medians(long_nets + worst, routed, extracted, args.long, via_res)
    for label, layers in layer_sets.items():
        print(f"\nSet {label}", end="")
        wire_averages(routed, layers, layers["Via1"]["res"])

    # Worst 20 nets
    print("\nWorst 20 failing-path nets (C in fF, R in ohm)")
    header = f"{'net':52} {'um':>6} {'layer':6} {'region':7} {'ext C':>7} {'ext R':>7}"
    for label in estimates:
        header += f" | {label[:16]:>16} C {'R':>7}"
    print(header)
    for name in worst[:20]:
        net = routed[name]
        layer, _ = dominant_layer(net)
        row = f"{name[-52:]:52} {total_length(net):6.0f} {layer:6} {net_region(net):7}"
        row += f" {extracted[name][0]:7.1f} {extracted[name][1]:7.0f}"
        for label, values in estimates.items():
            cap, res = values.get(name, (float("nan"), float("nan")))[:2]
            row += f" | {cap:18.1f} {res:7.0f}"
        print(row)

    # Long nets within 10 percent
    print("\nLong nets (>= %.0f um) whose estimate is within 10%% of extraction" % args.long)
    for label, values in estimates.items():
        pool = [name for name in long_nets + worst if name in values and total_length(routed[name]) >= args.long]
        within_cap = sum(abs(extracted[n][0] / values[n][0] - 1) <= 0.1 for n in pool if values[n][0] > 0)
        within_res = sum(abs(extracted[n][1] / values[n][1] - 1) <= 0.1 for n in pool if values[n][1] > 0)
        within_cap_20 = sum(abs(extracted[n][0] / values[n][0] - 1) <= 0.2 for n in pool if values[n][0] > 0)
        cap, _ = median_ratio([(extracted[n][0], values[n][0]) for n in pool])
        res, _ = median_ratio([(extracted[n][1], values[n][1]) for n in pool])
        print(f"{label:24} nets {len(pool):6d}  C ratio {cap:5.3f} within {100 * within_cap / len(pool):5.1f}%"
              f" (20%: {100 * within_cap_20 / len(pool):5.1f}%)  R ratio {res:5.3f} within {100 * within_res / len(pool):5.1f}%")


if __name__ == "__main__":
    main()
