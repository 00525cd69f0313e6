#!/usr/bin/env python3
"""Utilization of the final database, and no TopMetal2 in the GDS."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "crystal_processor"
TOP_LAYER = "TopMetal2"
SHOWN_SHAPES = 5

# fill and decap cells (LEF class CORE SPACER) are left out; taps and diodes count
AREA_SCRIPT = """
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "LAYOUT dbu [$block getDbUnitsPerMicron]"
puts "LAYOUT core [$core dx] [$core dy]"
set areas [dict create cells {0 0} srams {0 0} fill {0 0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set group [expr {[$master isBlock] ? "srams" : [$master getType] eq "CORE_SPACER" ? "fill" : "cells"}]
  lassign [dict get $areas $group] count area
  dict set areas $group [list [incr count] [expr {$area + [$master getWidth] * [$master getHeight]}]]
}
dict for {group values} $areas {
  puts "LAYOUT $group [join $values]"
}
"""


class Failure(Exception):
    pass


def utilization(odb):
    # a script file, since OpenROAD goes on after an error in commands from stdin
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "layout_area.tcl"
        script.write_text(AREA_SCRIPT)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                env=dict(os.environ, LAYOUT_ODB=str(odb)), capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"^\[ERROR", output, re.M):
        raise Failure(f"OpenROAD could not read {odb}:\n" + "\n".join(output.splitlines()[-10:]))
    values = {}
    for match in re.finditer(r"^LAYOUT (\w+) (\d+)(?: (\d+))?$", output, re.M):
        values[match.group(1)] = (int(match.group(2)), int(match.group(3) or 0))
    if set(values) != {"dbu", "core", "cells", "srams", "fill"}:
        raise Failure(f"cannot read the areas of {odb}")
    square = values["dbu"][0] ** 2
    core = values["core"][0] * values["core"][1] / square
    if core <= 0:
        raise Failure(f"{odb} has no core area")
    return {"core": core,
            "cells": (values["cells"][0], values["cells"][1] / square),
            "srams": (values["srams"][0], values["srams"][1] / square),
            "fill": (values["fill"][0], values["fill"][1] / square)}


def top_layers(tech):
    """(layer, datatype) and purpose name of every TopMetal2 entry in the kit's layer map and properties."""
    found = {}
    layer_map = tech / "sg13g2.map"
    if not layer_map.is_file():
        raise Failure(f"layer map not found: {layer_map}")
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or not fields[-1].isdigit() or not fields[-2].isdigit():
            continue
        if fields[0] == TOP_LAYER or fields[0] == "NAME" and fields[1].startswith(f"{TOP_LAYER}/"):
            found.setdefault((int(fields[-2]), int(fields[-1])), f"{fields[0]} {fields[-3]}")
    if not found:
        raise Failure(f"{layer_map} has no {TOP_LAYER} entry")

    properties = tech / "sg13g2.lyp"
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            name = entry.findtext("name") or ""
            source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if source and name.split(".")[0] == TOP_LAYER:
                found[int(source.group(1)), int(source.group(2))] = name
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read {properties}: {error}")
    return found


def top_metal_shapes(gds, top_name, kit_layers):
    try:
        import klayout.db as db
    except ImportError:
        raise Failure("the klayout module is missing; run this script with $PYTHON_EXE")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise Failure(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{gds} has no cell {top_name}")

    # every datatype of the layer counts, also one the kit does not name
    numbers = {layer for layer, _ in kit_layers}
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            box = found.shape().bbox().transformed(found.trans()).to_dtype(layout.dbu)
            shapes.setdefault((info.layer, info.datatype), []).append(str(box))
            found.next()
    return len(layout.layer_indexes()), shapes


def main():
    build = ROOT / "build" / DESIGN
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(build / "final" / f"{DESIGN}.odb"), help="final database")
    parser.add_argument("--gds", default=str(build / "final" / f"{DESIGN}.gds"), help="final GDS")
    parser.add_argument("--top", default=DESIGN, help="top cell of the GDS")
    # routability: the SRAMs block Metal1 to Metal4, and beyond 70% the cells in the
    # channels and the logic band leave the router too few tracks between the rows
    parser.add_argument("--max-utilization", type=float, default=70.0,
                        help="standard cells and SRAMs over the core, percent")
    args = parser.parse_args()

    tech = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
    failed = False
    checks = []

    # utilization
    try:
        if shutil.which("openroad") is None:
            raise Failure("openroad is not on PATH")
        odb = Path(args.odb).resolve()
        if not odb.is_file():
            raise Failure(f"database not found: {odb}")
        areas = utilization(odb)
        core = areas["core"]
        cells = areas["cells"][1]
        srams = areas["srams"][1]
        total = 100 * (cells + srams) / core
        free = 100 * cells / (core - srams)
        print(f"database: {odb}")
        print(f"{'area':28} {'count':>7} {'um2':>12} {'of core':>8}")
        print(f"{'core':28} {'':>7} {core:12.1f} {100.0:7.2f}%")
        print(f"{'standard cells':28} {areas['cells'][0]:7d} {cells:12.1f} {100 * cells / core:7.2f}%")
        print(f"{'SRAMs':28} {areas['srams'][0]:7d} {srams:12.1f} {100 * srams / core:7.2f}%")
        print(f"{'fill, not counted':28} {areas['fill'][0]:7d} {areas['fill'][1]:12.1f} "
              f"{100 * areas['fill'][1] / core:7.2f}%")
        print(f"utilization, cells and SRAMs over the core: {total:.2f}%")
        print(f"cells over the core less the SRAMs: {free:.2f}%")
        checks.append((total <= args.max_utilization,
                       f"utilization {total:.2f}% (at most {args.max_utilization:.0f}%)"))
    except Failure as failure:
        checks.append((False, f"utilization: {failure}"))
    print()

    # TopMetal2
    try:
        kit_layers = top_layers(tech)
        gds = Path(args.gds).resolve()
        if not gds.is_file():
            raise Failure(f"GDS not found: {gds}")
        names = ", ".join(f"{layer}/{datatype} {name}" for (layer, datatype), name in sorted(kit_layers.items()))
        print(f"GDS: {gds}")
        print(f"{TOP_LAYER} in the kit: {names}")
        layers, shapes = top_metal_shapes(gds, args.top, kit_layers)
        print(f"cell {args.top} and below, {layers} layers in the file")
        for (layer, datatype), found in sorted(shapes.items()):
            print(f"  {layer}/{datatype}: {len(found)} shapes, first {' '.join(found[:SHOWN_SHAPES])}")
        count = sum(len(found) for found in shapes.values())
        checks.append((count == 0, f"{count} {TOP_LAYER} shapes in the GDS"))
    except Failure as failure:
        checks.append((False, f"{TOP_LAYER}: {failure}"))
    print()

    for ok, text in checks:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failed |= not ok
    print("FAIL layout" if failed else "PASS layout")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
