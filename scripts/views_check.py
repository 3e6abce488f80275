"""Check the hand-off views of the block.

usage: views_check.py VIEWS_DIR FILE...

Every named file must exist and hold something. The LEF abstract, the Liberty model of each corner and the netlist
must give the block the same set of ports, bit by bit, the Liberty models of the three corners must differ from one
another, and the stub must declare the sensor as a black box. Each report named must hold its sections, each under a
header line and not empty, and a line marking its estimates; each picture must be a PNG. Prints one line per item
and exits 1 on any miss.
"""

import os
import re
import struct
import sys

# Sections of each kind of report, by file name
REPORT_SECTIONS = [
    (r"timing_(func|shift)_(ss|tt|ff)\.rpt", ["Summary", "Worst paths: core ports", "Worst paths: L2 and invalidate ports",
                                            "Worst paths: APB ports", "Worst paths: alarm"]),
    (r"clock_(ss|tt|ff)\.rpt", ["Insertion delay", "Port registers"]),
    (r"sensor_(ss|ff)\.rpt", ["Sensor inputs", "Sensor outputs", "Alarm stages"]),
    (r"ir\.rpt", ["Worst static drop per rail", "Sensor supply pins", "Macro power", "Drop map"]),
]


def bits(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return {f"{name}[{index}]" for index in range(low, high + 1)}


def lef_ports(text):
    macro = re.search(r"^MACRO lsu\b(.*?)^END lsu\b", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO lsu")
    ports = set()
    for name in re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), re.M):
        ports.add(name.replace("\\", ""))
    return {port for port in ports if port not in ("VDD", "VSS")}


def liberty_ports(text):
    cell = re.search(r"\bcell\s*\(\s*\"?lsu\"?\s*\)", text)
    if not cell:
        raise ValueError("no cell lsu")
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[name] = (start.group(1), end.group(1))
    body = text[cell.end():]
    ports = set()
    for kind, name, rest in re.findall(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{([^{}]*)", body):
        if kind == "pin":
            if "[" in name or not re.search(rf"\bbus\s*\(\s*\"?{re.escape(name)}\b", body):
                ports.add(name)
        else:
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", rest)
            if not bus_type or bus_type.group(1) not in types:
                raise ValueError(f"bus {name} without a known bus_type")
            ports |= bits(name, *types[bus_type.group(1)])
    return {port for port in ports if port not in ("VDD", "VSS")}


def netlist_ports(text):
    module = re.search(r"^module\s+lsu\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError("no module lsu")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in (item.strip().replace("\\", "") for item in names.split(",")):
            if width:
                msb, lsb = re.findall(r"\d+", width)
                ports |= bits(name, msb, lsb)
            else:
                ports.add(name)
    return ports


def report_sections(text):
    sections = {}
    current = None
    for line in text.splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            sections[current] = 0
        elif current is not None and line.strip():
            sections[current] += 1
    return sections


def check_report(path, report):
    name = os.path.basename(path)
    if name.endswith(".png"):
        with open(path, "rb") as handle:
            head = handle.read(24)
        ok = head[:8] == b"\x89PNG\r\n\x1a\n" and head[12:16] == b"IHDR"
        width, height = struct.unpack(">II", head[16:24]) if ok else (0, 0)
        report(ok and width > 0 and height > 0, "picture", f"{path}: PNG of {width} x {height} pixels")
        return
    expected = next((sections for pattern, sections in REPORT_SECTIONS if re.fullmatch(pattern, name)), None)
    if expected is None:
        report(False, "report", f"{path}: not a known kind of report")
        return
    with open(path, errors="replace") as handle:
        text = handle.read()
    found = report_sections(text)
    missing = [section for section in expected if section not in found]
    empty = [section for section in expected if found.get(section) == 0]
    report(not missing and not empty, "report",
           f"{path}: {len(expected)} sections, missing {missing}, empty {empty}")
    report(bool(re.search(r"^Estimate: ", text, re.M)), "estimate", f"{path}: marks what rests on abstract views")


def main():
    views, files = sys.argv[1], sys.argv[2:]
    failed = 0

    def report(ok, item, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        failed += 0 if ok else 1

    for path in files:
        try:
            size = os.path.getsize(path)
            report(size > 0, "present", f"{path}, {size} bytes")
        except OSError as error:
            report(False, "present", f"{path}: {error}")
    if failed:
        return 1

    # Read only the views whose contents are checked; the GDS, the SPEF and the rest are only required to be there
    texts = {}
    for name in ["lsu.v", "lsu.lef", "droop_temp_sensor_stub.v"] + [f"lsu_{corner}.lib" for corner in ("ss", "tt", "ff")]:
        with open(f"{views}/{name}", errors="replace") as handle:
            texts[f"{views}/{name}"] = handle.read()

    try:
        reference = netlist_ports(texts[f"{views}/lsu.v"])
    except ValueError as error:
        report(False, "netlist", str(error))
        return 1
    report(len(reference) > 0, "netlist", f"{len(reference)} port bits")
    checks = [(f"{views}/lsu.lef", lef_ports)] + [(f"{views}/lsu_{corner}.lib", liberty_ports) for corner in ("ss", "tt", "ff")]
    for path, reader in checks:
        try:
            ports = reader(texts[path])
        except ValueError as error:
            report(False, "ports", f"{path}: {error}")
            continue
        missing = sorted(reference - ports)
        extra = sorted(ports - reference)
        report(not missing and not extra, "ports",
               f"{path}: {len(ports)} port bits, {len(missing)} missing {missing[:5]}, {len(extra)} extra {extra[:5]}")

    for path in files:
        if os.path.dirname(os.path.abspath(path)) == os.path.abspath(os.path.join(views, "reports")):
            check_report(path, report)

    models = [texts[f"{views}/lsu_{corner}.lib"] for corner in ("ss", "tt", "ff")]
    strip = [re.sub(r"\b(library|date|revision)\b.*", "", model) for model in models]
    report(len(set(strip)) == 3, "corners", "the slow, typical and fast models differ")
    stub = texts[f"{views}/droop_temp_sensor_stub.v"]
    report(bool(re.search(r"\(\*\s*blackbox\s*=\s*1\s*\*\)\s*module\s+droop_temp_sensor\b", stub)), "stub",
           "droop_temp_sensor declared as a black box")
    print(f"views-check: {'all passed' if failed == 0 else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
