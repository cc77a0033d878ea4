#!/usr/bin/env python3
"""Every hand-off view present, non-empty and in agreement with the netlist's ports."""

import argparse
import os
import re
import sys

CSV_HEADERS = {
    "notch_pins.csv": "edge,order,pin,layer,x,y",
    "scan_chains.csv": "chain,group,position,instance,cell,clock",
}


def layer_range(text):
    first, last = (int(name[1:]) for name in text.split("-"))
    return {f"M{index}" for index in range(first, last + 1)}


def netlist_ports(path):
    ports = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(.*);", line)
            if not match:
                if line.startswith("endmodule"):
                    break
                continue
            names = [name.strip() for name in match.group(5).split(",")]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for name in names:
                    ports.update(f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
            else:
                ports.update(names)
    return ports


def compare(ports, found, what):
    missing = sorted(ports - found)
    extra = sorted(found - ports)
    faults = []
    if missing:
        faults.append(f"{len(missing)} ports without {what}, such as {' '.join(missing[:3])}")
    if extra:
        faults.append(f"{len(extra)} {what}s that are no port, such as {' '.join(extra[:3])}")
    return faults


def check_lef(path, ports, pin_layers):
    faults = []
    pins = {}
    pin = None
    with open(path) as lef:
        text = lef.read()
    if not re.search(r"^MACRO acu\s*$", text, re.M):
        faults.append("no MACRO acu")
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "layers": set()}
        elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
        elif pin and len(words) >= 2 and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and len(words) >= 2 and words[0] == "LAYER":
            pins[pin]["layers"].add(words[1])
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply]["use"] != use or not pins[supply]["layers"]:
            faults.append(f"no {use.lower()} pin {supply}")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults += compare(ports, set(signals), "LEF pin")
    stray = sorted(name for name, pin in signals.items() if not pin["layers"] or pin["layers"] - pin_layers)
    if stray:
        faults.append(f"{len(stray)} signal pins outside {min(pin_layers)} to {max(pin_layers)}, "
                      f"such as {' '.join(stray[:3])}")
    return faults


def check_liberty(path, ports):
    with open(path) as liberty:
        text = liberty.read()
    faults = []
    if not re.search(r'^\s*cell\s*\(\s*"?acu"?\s*\)', text, re.M):
        faults.append("no cell acu")
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    faults += compare(ports, pins, "Liberty pin")
    if not re.search(r"^\s*timing\s*\(", text, re.M):
        faults.append("no timing arcs")
    return faults


def check_spef(path):
    design = None
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    faults = []
    if design != "acu":
        faults.append(f"design {design}, not acu")
    if nets == 0:
        faults.append("no nets")
    return faults


def check_sdc(path):
    with open(path) as sdc:
        text = sdc.read()
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    propagated = set(re.findall(r"^set_propagated_clock \[get_clocks \{(\S+)\}\]", text, re.M))
    faults = []
    if not clocks:
        faults.append("no clock")
    ideal = [clock for clock in clocks if clock not in propagated]
    if ideal:
        faults.append(f"clocks not propagated: {' '.join(ideal)}")
    return faults


def check_csv(path, header):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0] != header:
        return [f"header is not {header}"]
    if len(lines) < 2:
        return ["no rows"]
    width = header.count(",") + 1
    ragged = [number for number, line in enumerate(lines[1:], 2) if line.count(",") + 1 < width]
    if ragged:
        return [f"{len(ragged)} short rows, from line {ragged[0]}"]
    return []


def check_gds(path):
    with open(path, "rb") as gds:
        # HEADER record: length 6, type 0x0002
        if gds.read(4) != b"\x00\x06\x00\x02":
            return ["no GDSII header"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--pin-layers", default="M1-M7", help="layers for signal pins of the abstract")
    args = parser.parse_args()
    pin_layers = layer_range(args.pin_layers)

    faults = {}
    for view in args.views:
        path = os.path.join(args.folder, view)
        if not os.path.exists(path):
            faults[view] = ["missing"]
        elif os.path.getsize(path) == 0:
            faults[view] = ["empty"]

    ports = set()
    if "acu.v" in args.views and "acu.v" not in faults:
        ports = netlist_ports(os.path.join(args.folder, "acu.v"))
        if not ports:
            faults["acu.v"] = ["no ports of module acu"]

    for view in args.views:
        if view in faults:
            continue
        path = os.path.join(args.folder, view)
        if view.endswith(".lef"):
            faults[view] = check_lef(path, ports, pin_layers)
        elif view.endswith(".lib"):
            faults[view] = check_liberty(path, ports)
        elif view.endswith(".spef"):
            faults[view] = check_spef(path)
        elif view.endswith(".sdc"):
            faults[view] = check_sdc(path)
        elif view.endswith(".gds"):
            faults[view] = check_gds(path)
        elif view in CSV_HEADERS:
            faults[view] = check_csv(path, CSV_HEADERS[view])
        elif view != "acu.v":
            faults[view] = ["no check for this view"]

    failed = 0
    for view in args.views:
        if faults.get(view):
            print(f"FAIL {view}: {'; '.join(faults[view])}")
            failed += 1
        else:
            print(f"PASS {view}")
    print(f"{len(args.views) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
