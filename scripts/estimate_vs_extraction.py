"""Wire estimate against extraction: wire lengths and the comparison tables"""

import csv
import math
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def routed_lengths(block, net, scale):
    lengths = defaultdict(float)
    vias = 0
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    import odb

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    layer = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
            previous = point[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            layer = decoder.getLayer().getName()
        opcode = decoder.next()
    return lengths, vias


def guide_lengths(net, scale):
    lengths = defaultdict(float)
    boxes = defaultdict(list)
    for guide in net.getGuides():
        box = guide.getBox()
        name = guide.getLayer().getName()
        boxes[name].append(box)
        lengths[name] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / scale
    vias = 0
    for lower, upper in zip(LAYERS, LAYERS[1:]):
        for a in boxes[lower]:
            for b in boxes[upper]:
                if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                    vias += 1
    return lengths, vias


def write_layers(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    count = 0
    with open(output, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["net", "type", "pins"] + LAYERS + ["vias", "source"])
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getWire() is not None:
                lengths, vias = routed_lengths(block, net, scale)
                source = "wire"
            else:
                lengths, vias = guide_lengths(net, scale)
                source = "guide"
            pins = len(net.getITerms()) + len(net.getBTerms())
            writer.writerow([net.getName(), net.getSigType(), pins]
                            + ["%.3f" % lengths[layer] for layer in LAYERS] + [vias, source])
            count += 1
    print("estimate_vs_extraction.py: %d nets written to %s" % (count, output))


def read_spef(path):
    nets = {}
    names = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = [float(fields[2]) * c_scale, 0.0, 0, 0]
                nets[plain(name)] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3]) * r_scale
                    current[2] += 1
            elif section == "cap" and current is not None:
                if len(line.split()) == 4:
                    current[3] += 1
    if not nets:
        raise SystemExit("estimate_vs_extraction.py: no nets in %s" % path)
    print("estimate_vs_extraction.py: %d nets read from %s" % (len(nets), path))
    return nets


def plain(name):
    return name.replace("\\", "")


def read_paths(path):
    paths = []
    with open(path) as handle:
        for raw in handle:
            line = tcl_split(raw.strip())
            if not line:
                continue
            if line[0] == "path":
                paths.append({"start": line[2], "end": line[3], "slack": float(line[4]),
                              "arrival": float(line[5]), "points": []})
            elif line[0] == "point":
                paths[-1]["points"].append({"pin": line[1], "instance": line[2], "direction": line[3],
                                            "net": line[4], "arrival": float(line[5])})
            else:
                raise SystemExit("estimate_vs_extraction.py: unparsed line in %s: %s" % (path, raw))
    return paths


def tcl_split(text):
    words = []
    index = 0
    while index < len(text):
        if text[index] == " ":
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = text.find(" ", index)
            end = len(text) if end < 0 else end
            words.append(text[index:end].replace("\\", ""))
            index = end
    return words


def stages(path):
    wire = 0.0
    cell = 0.0
    points = path["points"]
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if point["instance"] == previous["instance"] and point["instance"] != "-":
            cell += step
        else:
            wire += step
    return points[0]["arrival"], wire, cell


def read_layers(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[plain(row["net"])] = row
    return rows


def dominant(row):
    lengths = [float(row[layer]) for layer in LAYERS]
    total = sum(lengths)
    if total == 0:
        return "none", 0.0
    return LAYERS[lengths.index(max(lengths))], total


def net_class(name, row, length, driver_cells):
    if row["type"] == "CLOCK" or name.startswith("clknet") or "clk" in name.split("/")[-1]:
        return "clock"
    if name in driver_cells.get("macro", set()):
        return "macro input"
    if name in driver_cells.get("hold", set()):
        return "hold cell"
    return "long" if length > 50 else "short"


def fit(rows, target, columns):
    import numpy

    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    values = numpy.array([row[target] for row in rows])
    solution, _, _, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    return dict(zip(columns, solution))


def compare(directory, spef, out_prefix):
    estimate = read_spef(directory + "/estimate.spef")
    extracted = read_spef(spef)
    grt = read_layers(directory + "/estimate.layers")
    routed = read_layers(directory + "/extracted.layers")
    summary = {}
    for side in ("estimate", "extracted"):
        with open("%s/%s.summary" % (directory, side)) as handle:
            summary[side] = dict(line.split() for line in handle if line.strip())

    # Pair the worst paths of both sides
    worst_estimate = sorted(read_paths(directory + "/estimate.paths"), key=lambda p: p["slack"])[:100]
    retimed = {path["end"]: path for path in read_paths(directory + "/extracted.retimed")}
    endpoint_extracted = {}
    with open(directory + "/extracted.endpoints") as handle:
        for line in handle:
            words = tcl_split(line.strip())
            endpoint_extracted[words[0]] = float(words[1])

    # Classify the nets on the paths by the cells at their ends
    classes = {"macro": set(), "hold": set()}
    for path in worst_estimate + list(retimed.values()):
        for point in path["points"]:
            leaf = point["instance"].split("/")[-1]
            if point["direction"] == "input" and leaf == "u_macro":
                classes["macro"].add(plain(point["net"]))
            elif point["direction"] == "output" and leaf.startswith("hold"):
                classes["hold"].add(plain(point["net"]))

    table = []
    for path in worst_estimate:
        other = retimed.get(path["end"])
        launch_estimate, wire_estimate, cell_estimate = stages(path)
        row = {"endpoint": path["end"], "startpoint": path["start"], "slack_grt": path["slack"],
               "slack_extracted": other["slack"] if other else float("nan"),
               "endpoint_slack_extracted": endpoint_extracted.get(path["end"], float("nan"))}
        row["difference"] = row["slack_extracted"] - row["slack_grt"]
        if other:
            launch_extracted, wire_extracted, cell_extracted = stages(other)
            required_estimate = path["slack"] + path["arrival"]
            required_extracted = other["slack"] + other["arrival"]
            row["wire"] = -(wire_extracted - wire_estimate)
            row["cell"] = -(cell_extracted - cell_estimate)
            row["clock"] = -(launch_extracted - launch_estimate) + (required_extracted - required_estimate)
        else:
            row["wire"] = row["cell"] = row["clock"] = float("nan")
        row["wire_share"] = row["wire"] / row["difference"] if row["difference"] else float("nan")
        table.append(row)

    columns = ["endpoint", "startpoint", "slack_grt", "slack_extracted", "difference", "wire", "cell", "clock",
               "wire_share", "endpoint_slack_extracted"]
    with open(out_prefix + "_paths.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in table:
            writer.writerow([row[c] if isinstance(row[c], str) else "%.2f" % row[c] for c in columns])

    # Compare the nets
    nets = []
    path_nets = {plain(point["net"]) for path in worst_estimate for point in path["points"]}
    for name, row in routed.items():
        key = name
        if key not in estimate or key not in extracted or name not in grt:
            continue
        layer, length = dominant(row)
        entry = {"net": name, "layer": layer, "length": length, "vias": int(row["vias"]),
                 "c_estimate": estimate[key][0], "c_extracted": extracted[key][0],
                 "r_estimate": estimate[key][1], "r_extracted": extracted[key][1],
                 "grt_vias": int(grt[name]["vias"]), "on_path": name in path_nets,
                 "class": net_class(name, grt[name], length, classes)}
        for layer_name in LAYERS:
            entry["grt_" + layer_name] = float(grt[name][layer_name])
            entry["routed_" + layer_name] = float(row[layer_name])
        nets.append(entry)
    print("estimate_vs_extraction.py: %d nets paired" % len(nets))

    with open(out_prefix + "_layers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "nets", "routed_um", "grt_um", "c_estimate_ff", "c_extracted_ff", "c_ratio",
                         "r_estimate_ohm", "r_extracted_ohm", "r_ratio", "routed_vias", "grt_vias"])
        groups = defaultdict(list)
        for entry in nets:
            groups["layer " + entry["layer"]].append(entry)
            groups["class " + entry["class"]].append(entry)
            groups["vias %s" % ("0-4" if entry["vias"] < 5 else "5-14" if entry["vias"] < 15 else "15+")].append(entry)
            if entry["on_path"]:
                groups["worst paths"].append(entry)
            groups["all"].append(entry)
        for name in sorted(groups):
            group = groups[name]
            sums = {key: sum(e[key] for e in group) for key in
                    ("c_estimate", "c_extracted", "r_estimate", "r_extracted", "vias", "grt_vias")}
            routed_um = sum(sum(e["routed_" + l] for l in LAYERS) for e in group)
            grt_um = sum(sum(e["grt_" + l] for l in LAYERS) for e in group)
            writer.writerow([name, len(group), "%.0f" % routed_um, "%.0f" % grt_um,
                             "%.1f" % sums["c_estimate"], "%.1f" % sums["c_extracted"],
                             "%.3f" % (sums["c_extracted"] / max(sums["c_estimate"], 1e-9)),
                             "%.0f" % sums["r_estimate"], "%.0f" % sums["r_extracted"],
                             "%.3f" % (sums["r_extracted"] / max(sums["r_estimate"], 1e-9)),
                             sums["vias"], sums["grt_vias"]])

    # Fit a ratio per layer
    # Each net's estimated C and R are shared out over the layers by its global-route length, and the extracted
    # figures are fitted to those shares. A net with no global-route length is counted as M2, where its pin
    # connections lie.
    def shares(entry, key):
        lengths = {layer: entry["grt_" + layer] for layer in LAYERS[1:]}
        total = sum(lengths.values())
        if total == 0:
            return {"M2": entry[key]}
        return {layer: entry[key] * length / total for layer, length in lengths.items()}

    fit_rows = {"signal": [e for e in nets if e["class"] != "clock"], "clock": [e for e in nets if e["class"] == "clock"]}
    with open(out_prefix + "_fit.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["nets", "layer", "c_ratio", "r_ratio"])
        for label, group in fit_rows.items():
            ratios = {}
            for kind in ("c", "r"):
                table_rows = []
                for entry in group:
                    row = {"c_extracted": entry["c_extracted"], "r_extracted": entry["r_extracted"]}
                    row.update({"share_" + layer: 0.0 for layer in LAYERS[1:]})
                    for layer, value in shares(entry, kind + "_estimate").items():
                        row["share_" + layer] = value
                    table_rows.append(row)
                ratios[kind] = fit(table_rows, kind + "_extracted", ["share_" + layer for layer in LAYERS[1:]])
            for layer in LAYERS[1:]:
                writer.writerow([label, layer, "%.3f" % ratios["c"]["share_" + layer],
                                 "%.3f" % ratios["r"]["share_" + layer]])
            c_total = sum(e["c_extracted"] for e in group) / sum(e["c_estimate"] for e in group)
            r_total = sum(e["r_extracted"] for e in group) / sum(e["r_estimate"] for e in group)
            writer.writerow([label, "all", "%.3f" % c_total, "%.3f" % r_total])
    # Compare the macros' clock lateness against the registers' mean
    lateness = {}
    for side in ("estimate", "extracted"):
        lateness[side] = {}
        with open("%s/%s.clocks" % (directory, side)) as handle:
            mean = None
            for line in handle:
                words = tcl_split(line.strip())
                if not words:
                    continue
                if words[0] == "registers":
                    mean = float(words[2])
                elif words[0] == "pin" and mean is not None:
                    lateness[side][words[1]] = float(words[2]) - mean
                else:
                    raise SystemExit("estimate_vs_extraction.py: unparsed clock line: %s" % line.strip())
    pins = sorted(set(lateness["estimate"]) & set(lateness["extracted"]))
    if not pins or len(pins) != len(lateness["estimate"]) or len(pins) != len(lateness["extracted"]):
        raise SystemExit("estimate_vs_extraction.py: the two sides name different macro clock pins")
    with open(out_prefix + "_clocks.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "late_estimate", "late_extracted", "difference"])
        for pin in pins:
            writer.writerow([pin, "%.1f" % lateness["estimate"][pin], "%.1f" % lateness["extracted"][pin],
                             "%.1f" % (lateness["extracted"][pin] - lateness["estimate"][pin])])
    differences = [lateness["extracted"][pin] - lateness["estimate"][pin] for pin in pins]
    print("estimate_vs_extraction.py: macro clock pins against the registers' mean, extracted minus estimated "
          "from %.1f to %.1f ps over %d pins" % (min(differences), max(differences), len(pins)))
    print("estimate_vs_extraction.py: estimate WNS %s TNS %s, extracted WNS %s TNS %s" % (
        summary["estimate"]["wns"], summary["estimate"]["tns"],
        summary["extracted"]["wns"], summary["extracted"]["tns"]))


def write_wire_rc(fit_file, platform_rc, output, run):
    platform = {}
    with open(platform_rc) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["set_layer_rc"] and "-layer" in words:
                platform[words[words.index("-layer") + 1]] = (float(words[words.index("-resistance") + 1]),
                                                              float(words[words.index("-capacitance") + 1]))
            elif words[:1] == ["set_wire_rc"]:
                platform[words[1]] = (float(words[words.index("-resistance") + 1]),
                                      float(words[words.index("-capacitance") + 1]))
    with open(fit_file) as handle:
        ratios = {(row["nets"], row["layer"]): row for row in csv.DictReader(handle)}
    lines = ["# Layer RC fitted to extraction",
             "# Written by scripts/estimate_vs_extraction.py wire-rc from the fit of run %s" % run, "",
             "# Start from the platform's values", "source $::env(PLATFORM_DIR)/setRC.tcl", "", "# Layer values"]
    for layer in LAYERS[1:]:
        row = ratios[("signal", layer)]
        resistance, capacitance = platform[layer]
        lines.append("# %s extracted to estimated, C %s and R %s" % (layer, row["c_ratio"], row["r_ratio"]))
        lines.append("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" % (
            layer, resistance * float(row["r_ratio"]), capacitance * float(row["c_ratio"])))
    lines += ["", "# Placement values"]
    for kind in ("signal", "clock"):
        row = ratios[(kind, "all")]
        resistance, capacitance = platform["-" + kind]
        lines.append("# %s nets extracted to estimated over the block, C %s and R %s" % (
            kind.capitalize(), row["c_ratio"], row["r_ratio"]))
        lines.append("set_wire_rc -%s -resistance %.5E -capacitance %.5E" % (
            kind, resistance * float(row["r_ratio"]), capacitance * float(row["c_ratio"])))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("estimate_vs_extraction.py: wrote %s" % output)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "layers":
        write_layers(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 6 and sys.argv[1] == "wire-rc":
        write_wire_rc(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        raise SystemExit("usage: estimate_vs_extraction.py layers DATABASE OUTPUT | compare DIRECTORY SPEF PREFIX | wire-rc FIT SETRC OUTPUT RUN")
