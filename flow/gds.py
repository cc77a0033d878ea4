#!/usr/bin/env python3
"""GDS of a routed DEF with the kit's cell layouts, held to the DEF's instances, vias and wires."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

POINT_KEYWORDS = {"(", ")", "*"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def routing_layers(tech_lef):
    layers = []
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and name:
                layers.append(name)
    return layers


class DefCount:
    """What the DEF text holds, counted without any LEF."""

    def __init__(self):
        self.masters = collections.Counter()
        self.vias = collections.Counter()
        self.wires = collections.Counter()

    def read(self, path):
        section = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        self.special = section == "SPECIALNETS"
                        self.state = "idle"
                    continue
                if section == "COMPONENTS":
                    if words[0] == "-":
                        self.masters[words[2]] += 1
                else:
                    self.route(words)

    # One routing statement: ROUTED or NEW, a layer, for special nets a width
    # and shape options, then points, patches, vias and via arrays.
    def route(self, words):
        index = 0
        while index < len(words):
            word = words[index]
            index += 1
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                self.state = "layer"
            elif word == ";":
                self.state = "idle"
            elif self.state == "idle":
                continue
            elif self.state == "layer":
                self.layer = word
                self.last_point = None
                self.virtual = False
                self.state = "width" if self.special else "path"
            elif self.state == "width":
                self.state = "path"
            elif word == "+":
                option = words[index] if index < len(words) else ""
                if option in ("SHAPE", "STYLE", "MASK"):
                    index += 2
                else:
                    self.state = "idle"
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif word == "TAPER":
                continue
            elif word == "VIRTUAL":
                self.virtual = True
            elif word == "(":
                end = words.index(")", index)
                point = words[index:end]
                index = end + 1
                if self.last_point is not None and not self.virtual:
                    self.wires[self.layer] += 1
                self.last_point = point
                self.virtual = False
            elif word == "RECT":
                end = words.index(")", index)
                index = end + 1
                self.wires[self.layer] += 1
            elif word == "DO":
                # DO columns BY rows STEP dx dy repeats the via just counted
                columns, rows = int(words[index]), int(words[index + 2])
                self.vias[self.via] += columns * rows - 1
                index += 6
            elif word in ORIENTATIONS:
                continue
            elif word not in POINT_KEYWORDS:
                self.via = word
                self.vias[word] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", default="acu")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    start = time.time()
    failures = []

    expected = DefCount()
    expected.read(args.def_file)
    print(f"gds: DEF holds {sum(expected.masters.values())} instances, {sum(expected.vias.values())} vias, "
          f"{sum(expected.wires.values())} wires and patches ({time.time() - start:.0f} s)")

    # Reader options of the platform's .lyt, with the LEFs named in full.
    # The .lyt names its LEF from the DEF's folder, and a via whose LEF
    # is not found is dropped with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.paths_relative_to_cwd = True
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False

    # cells from their GDS, never from LEF geometry
    cell_layouts = []
    for path in args.cells:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layouts = cell_layouts
    via_prefix = lefdef.via_cellname_prefix
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        print(f"FAIL top: expected one top cell {args.top}, found {[cell.name for cell in tops]}")
        return 1
    top = tops[0]

    # cells without a layout
    allow_empty = re.compile(args.allow_empty)
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if allow_empty.match(cell.name):
            cell.ghost_cell = False
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            failures.append(f"cells: no layout for {cell.name}")

    # instances, vias and wires against the DEF
    found_masters = collections.Counter()
    found_vias = collections.Counter()
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        name = instance.cell.name
        if name.startswith(via_prefix) and name not in expected.masters:
            found_vias[name[len(via_prefix):]] += count
        else:
            found_masters[name] += count

    for name in sorted(set(expected.masters) | set(found_masters)):
        if found_masters[name] != expected.masters[name]:
            failures.append(f"instances: {expected.masters[name]} of {name} in the DEF, "
                            f"{found_masters[name]} in the GDS")
    for name in sorted(set(expected.vias) | set(found_vias)):
        if found_vias[name] != expected.vias[name]:
            failures.append(f"vias: {expected.vias[name]} of {name} in the DEF, {found_vias[name]} in the GDS")

    # Wires are compared in total: after a via inside one statement a wire
    # goes on in the via's other layer, which the DEF text alone doesn't name.
    metals = routing_layers(args.lef[0])
    found_wires = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in metals:
            found_wires[info.name] += top.shapes(index).size()
    if sum(found_wires.values()) != sum(expected.wires.values()):
        by_layer = ", ".join(f"{name} {expected.wires[name]}/{found_wires[name]}"
                             for name in metals if expected.wires[name] or found_wires[name])
        failures.append(f"wires: {sum(expected.wires.values())} in the DEF, {sum(found_wires.values())} in the GDS "
                        f"(DEF/GDS by layer: {by_layer})")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # Timestamps off, so that the same DEF gives the same file.
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    partial = args.output + ".partial"
    layout.write(partial, save)

    check = db.Layout()
    check.read(partial)
    check_top = check.cell(args.top)
    if check_top is None or check_top.child_instances() != top.child_instances():
        print(f"FAIL written: {partial} does not read back with the instances of {args.top}")
        os.remove(partial)
        return 1
    os.replace(partial, args.output)

    print(f"PASS gds: {sum(found_masters.values())} instances of {len(found_masters)} cells, "
          f"{sum(found_vias.values())} vias, {sum(found_wires.values())} wires and patches, "
          f"{os.path.getsize(args.output) / 1e6:.1f} MB in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
