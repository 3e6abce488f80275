"""IR drop report for chip integration, from the output of a sign-off run.

usage: views_ir.py SIGNOFF_DIR RUN REPORT_DIR
"""

import csv
import glob
import json
import os
import re
import struct
import sys
import zlib

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
BIN = 2.0
SCALE = 4
FILL_PASSES = 40


def read_log(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(Supply voltage|Worstcase voltage|Worstcase IR drop|Average IR drop|Percentage drop|"
                             r"Total power)\s*:\s*([-0-9.eE+]+)", line)
            if match:
                fields[match.group(1)] = float(match.group(2))
    missing = {"Supply voltage", "Worstcase IR drop", "Percentage drop", "Total power"} - set(fields)
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} in the IR report")
    return fields


def read_nodes(path):
    nodes = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            nodes.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                          float(row["Voltage"])))
    if not nodes:
        raise ValueError(f"{path} holds no voltages")
    return nodes


def read_watts(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::watts "):
                pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([-0-9.eE+]+)"', line)
                return {name.replace("\\", ""): float(value) for name, value in pairs}
    raise ValueError(f"{path} gives no instance powers")


def colour(fraction):
    # Blue through green to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 200, 220)), (0.6, (60, 200, 60)), (0.8, (240, 220, 40)),
             (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, nodes, supply, power, die, sensor):
    """Each square takes the worst drop of the nodes in it, and a bar of the colour scale runs along the bottom."""
    columns = int(die[0] / BIN) + 1
    rows = int(die[1] / BIN) + 1
    worst = [[None] * columns for _ in range(rows)]
    for _, x, y, voltage in nodes:
        drop = supply - voltage if power else voltage
        row, column = int(y / BIN), int(x / BIN)
        if 0 <= row < rows and 0 <= column < columns and (worst[row][column] is None or drop > worst[row][column]):
            worst[row][column] = drop
    peak = max(value for line in worst for value in line if value is not None) or 1.0

    # Fill squares without a node, such as macro interiors, from their neighbours
    for _ in range(FILL_PASSES):
        filled = [line[:] for line in worst]
        for row in range(rows):
            for column in range(columns):
                if worst[row][column] is not None:
                    continue
                around = [worst[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                    (row, column + 1))
                          if 0 <= r < rows and 0 <= c < columns and worst[r][c] is not None]
                if around:
                    filled[row][column] = sum(around) / len(around)
        worst = filled

    # Draw north up, with the sensor's supply pins boxed in white
    width, height, bar = columns * SCALE, rows * SCALE, 3 * SCALE
    pixels = []
    for y in range(height):
        row = rows - 1 - y // SCALE
        for x in range(width):
            value = worst[row][x // SCALE]
            pixels.append((70, 70, 70) if value is None else colour(value / peak))
    if sensor:
        x_low, y_low = int(sensor[0] / BIN) * SCALE - SCALE, height - (int(sensor[3] / BIN) + 2) * SCALE
        x_high, y_high = (int(sensor[2] / BIN) + 2) * SCALE, height - int(sensor[1] / BIN) * SCALE + SCALE
        for x in range(max(x_low, 0), min(x_high, width - 1) + 1):
            for y in (y_low, y_high):
                if 0 <= y < height:
                    pixels[y * width + x] = (255, 255, 255)
        for y in range(max(y_low, 0), min(y_high, height - 1) + 1):
            for x in (x_low, x_high):
                if 0 <= x < width:
                    pixels[y * width + x] = (255, 255, 255)
    for _ in range(bar):
        pixels.extend(colour(x / (width - 1)) for x in range(width))
    write_png(path, width, height + bar, pixels)
    return peak


def main():
    signoff, run, out = sys.argv[1:4]
    ir_dir = os.path.join(signoff, "ir")
    os.makedirs(out, exist_ok=True)
    report = os.path.join(out, "ir.rpt")
    print(f"views_ir: reading the sign-off output in {signoff}")

    # Find the rails, the instances' cells and the outline
    logs = sorted(glob.glob(os.path.join(ir_dir, "*.log")))
    if not logs:
        raise SystemExit(f"views_ir: no IR reports in {ir_dir}")
    cells = {}
    with open(os.path.join(signoff, "power", "instances.tsv"), newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cells[row["instance"]] = (row["cell"], float(row["total_w"]))
    with open(os.path.join(signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    die = (figures["die_width_um"], figures["die_height_um"])
    sensors = [name for name, (cell, _) in cells.items() if cell == "droop_temp_sensor"]
    if len(sensors) != 1:
        raise SystemExit(f"views_ir: expected one droop_temp_sensor instance, found {len(sensors)}")
    sensor = sensors[0]

    lines = [
        "IR drop of lsu",
        f"Run {run}: taken from the sign-off output in {signoff} (its ir/ and power/ folders), not recomputed.",
        "Static drop at the workload's power, with the supplies fed over the block's M9 pins. Drops in mV, powers in mW.",
        "Estimate: the macro powers rest on the abstract SRAM views and the sensor's black-box views, and the drop",
        "computed from them is an estimate.",
        "",
        "== Worst static drop per rail",
        f"{'net':6} {'supply V':>9} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} {'power mW':>9}",
    ]
    rails = []
    for log in logs:
        net = os.path.basename(log)[:-len(".log")]
        fields = read_log(log)
        rails.append((net, fields))
        lines.append(f"{net:6} {fields['Supply voltage']:9.3f} {1000 * fields['Worstcase IR drop']:9.2f} "
                     f"{fields['Percentage drop']:8.2f} {1000 * fields.get('Average IR drop', float('nan')):8.2f} "
                     f"{1000 * fields['Total power']:9.1f}")
    nominal = max(fields["Supply voltage"] for _, fields in rails)
    print(f"views_ir: {len(rails)} rails, supply {nominal} V")

    # Take the drop at the sensor's supply pins and draw each rail's map
    sensor_lines = ["", "== Sensor supply pins",
                    f"Instance {sensor}, drop against the {nominal:.3f} V supply.",
                    f"{'net':6} {'pin nodes':>9} {'worst mV':>9} {'worst %':>8}"]
    map_lines = ["", "== Drop map"]
    for net, fields in rails:
        nodes = read_nodes(os.path.join(ir_dir, f"{net}.voltage.csv"))
        power = fields["Supply voltage"] > nominal / 2
        at_sensor = [node for node in nodes if node[0] == sensor]
        if not at_sensor:
            raise SystemExit(f"views_ir: {net} has no node at a pin of {sensor}")
        drops = [nominal - node[3] if power else node[3] for node in at_sensor]
        sensor_lines.append(f"{net:6} {len(at_sensor):9d} {1000 * max(drops):9.2f} {100 * max(drops) / nominal:8.2f}")
        box = (min(n[1] for n in at_sensor), min(n[2] for n in at_sensor),
               max(n[1] for n in at_sensor), max(n[2] for n in at_sensor))
        picture = os.path.join(out, f"ir_{net}.png")
        peak = drop_map(picture, nodes, fields["Supply voltage"], power, die, box)
        map_lines.append(f"ir_{net}.png: {len(nodes)} pin nodes of {net} on the {die[0]:.1f} x {die[1]:.1f} um outline, "
                         f""
                         f"north up, in {BIN:.0f} um squares that each take the worst drop of their nodes. Squares "
                         f"without a node, such as macro interiors, take the mean of their neighbours. Colour runs from "
                         f"blue (0 mV) to red ({1000 * peak:.2f} mV), as in the bar along the bottom, and the white box "
                         f"marks the sensor's supply pins.")
        print(f"views_ir: wrote {picture}")

    # List the macro powers that the IR analysis used
    # Sign-off adds the per-access figure of each macro to its power on the workload, so both are given.
    power_lines = ["", "== Macro power",
                   f"{'cell':20} {'count':>5} {'workload mW':>12} {'added mW':>9} {'used mW':>8}"]
    watts = read_watts(os.path.join(ir_dir, f"{rails[0][0]}.tcl"))
    groups = {}
    for name, (cell, workload) in cells.items():
        if STANDARD_CELL.search(cell):
            continue
        if name not in watts:
            raise SystemExit(f"views_ir: the IR analysis gives no power for {name}")
        groups.setdefault(cell, []).append((workload, watts[name]))
    for cell, values in sorted(groups.items()):
        workload = sum(value[0] for value in values) / len(values)
        used = sum(value[1] for value in values) / len(values)
        power_lines.append(f"{cell:20} {len(values):5d} {1000 * workload:12.3f} {1000 * (used - workload):9.3f} "
                           f"{1000 * used:8.3f}")
    power_lines.append("Each figure is the mean over the cell's instances.")

    with open(report, "w") as handle:
        handle.write("\n".join(lines + sensor_lines + power_lines + map_lines) + "\n")
    print(f"views_ir: wrote {report}")


if __name__ == "__main__":
    main()
