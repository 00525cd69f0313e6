#!/usr/bin/env python3
"""Hold the placed crystal processor to its floorplan and scan plan.

Reads the report that the flow writes from the database after global placement
(build/crystal_processor/place/floorplan.json) and exits non-zero on any miss.
"""

import argparse
import json
import re
import sys

ROWS = [  # north to south
    (("flood_ram0", "flood_ram1"), "R0"),
    (("table_ram0", "table_ram1"), "R0"),
    (("table_ram2", "table_ram3"), "MX"),
    (("flood_ram2", "flood_ram3"), "MX"),
]
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SOUTH_PINS = re.compile(r"^(clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
EDGE = 0.01


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def wrapper(name):
    found = re.search(r"(table|flood)_ram\d", name)
    return found.group(0) if found else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="floorplan.json written by the flow")
    parser.add_argument("--utilization", type=float, default=53.0, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization tolerance in points")
    parser.add_argument("--aspect", type=float, default=1.2, help="die width to height")
    parser.add_argument("--middle-gap", type=float, default=100.0, help="gap between the SRAM columns in um")
    parser.add_argument("--channel", type=float, default=80.0, help="flood channel height in um")
    parser.add_argument("--halo", type=float, default=4.0, help="keep-out around the SRAMs in um")
    parser.add_argument("--chains", type=int, default=8, help="scan chains")
    parser.add_argument("--orientation", action="append", default=[], metavar="SRAM=ORIENT",
                        help="expect another orientation for one SRAM wrapper")
    parser.add_argument("--no-fences", action="store_true", help="the report comes after the fences were removed")
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    checks = Checks()
    expected = {}
    for names, orient in ROWS:
        for name in names:
            expected[name] = orient
    for item in args.orientation:
        name, orient = item.split("=")
        expected[name] = orient

    # outline
    die = report["die"]
    core = report["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (report["synth_cell_area"] + report["macro_area"]) / core_area
    checks.check("utilization", abs(utilization - args.utilization) <= args.tolerance,
                 f"{utilization:.2f}% of the core for {report['synth_cell_area']:.0f} um2 of cells "
                 f"and {report['macro_area']:.0f} um2 of SRAM, target {args.utilization}% +- {args.tolerance}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    checks.check("aspect", abs(aspect - args.aspect) <= 0.01,
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, width to height {aspect:.4f}")

    # SRAM rows
    macros = [macro for macro in report["macros"] if macro["master"] == MACRO]
    checks.check("sram count", len(macros) == 8, f"{len(macros)} {MACRO}")
    rows = {}
    for macro in macros:
        rows.setdefault(round(macro["box"][1], 3), []).append(macro)
    rows = [sorted(rows[y], key=lambda macro: macro["box"][0]) for y in sorted(rows, reverse=True)]
    placed_rows = [tuple(wrapper(macro["name"]) for macro in row) for row in rows]
    checks.check("sram rows", placed_rows == [names for names, _ in ROWS],
                 "north to south " + " / ".join(" ".join(row) for row in placed_rows))
    wrong = [f"{wrapper(macro['name'])} {macro['orient']}" for macro in macros
             if macro["orient"] != expected.get(wrapper(macro["name"]))]
    checks.check("sram orientations", not wrong,
                 "as planned" if not wrong else "unexpected: " + ", ".join(wrong))
    outside = [macro["name"] for macro in macros
               if macro["box"][0] < core[0] - EDGE or macro["box"][1] < core[1] - EDGE
               or macro["box"][2] > core[2] + EDGE or macro["box"][3] > core[3] + EDGE]
    checks.check("srams in core", not outside, ", ".join(outside))
    checks.check("srams fixed", all(macro["status"] in ("FIRM", "LOCKED", "COVER") for macro in macros))
    gaps = [row[1]["box"][0] - row[0]["box"][2] for row in rows if len(row) == 2]
    checks.check("middle gap", len(gaps) == 4 and all(abs(gap - args.middle_gap) <= 2.0 for gap in gaps),
                 " ".join(f"{gap:.2f}" for gap in gaps) + " um")
    if len(rows) == 4:
        north = rows[0][0]["box"][1] - rows[1][0]["box"][3]
        south = rows[2][0]["box"][1] - rows[3][0]["box"][3]
        band = rows[1][0]["box"][1] - rows[2][0]["box"][3]
        checks.check("flood channels", all(args.channel <= gap <= args.channel + 4.0 for gap in (north, south)),
                     f"north {north:.2f} um, south {south:.2f} um, logic band {band:.2f} um")

    # keep-outs
    checks.check("row keep-out", report["row_to_macro_um"] >= args.halo - EDGE,
                 f"nearest row {report['row_to_macro_um']:.2f} um from an SRAM")
    cell_gap = report["cell_to_macro_um"]
    checks.check("cell keep-out", cell_gap is not None and cell_gap >= args.halo - EDGE,
                 f"nearest cell {cell_gap} um from an SRAM")
    checks.check("placed", report["placed_cells"] == report["cells"],
                 f"{report['placed_cells']} of {report['cells']} cells")

    # fences
    regions = {region["name"]: region for region in report["regions"]}
    if args.no_fences:
        checks.check("fences removed", not regions)
    else:
        band = report["logic_band"]
        for macro in macros:
            name = wrapper(macro["name"])
            if not name.startswith("flood"):
                continue
            unit = "flood_unit" + name[-1]
            region = regions.get(unit)
            if region is None:
                checks.check(f"fence {unit}", False, "missing")
                continue
            box = region["box"]
            under = box[0] >= macro["box"][0] - EDGE and box[2] <= macro["box"][2] + EDGE
            pin_side = box[3] <= macro["box"][1] + EDGE if macro["orient"] == "R0" else box[1] >= macro["box"][3] - EDGE
            beside = abs(box[3] - macro["box"][1]) <= args.halo + 4.0 if macro["orient"] == "R0" \
                else abs(box[1] - macro["box"][3]) <= args.halo + 4.0
            checks.check(f"fence {unit}", under and pin_side and beside and region["cells"] > 0
                         and region["outside"] <= 0.01 * region["cells"],
                         f"{region['cells']} cells in {box}, {region['outside']} outside, under the pins of {name}")
        region = regions.get("logic_band")
        checks.check("fence logic_band", region is not None and region["box"][1] >= band[0] - EDGE
                     and region["box"][3] <= band[1] + EDGE and region["outside"] <= 0.01 * region["cells"],
                     f"{region['cells']} cells, {region['outside']} outside" if region else "missing")

    # pins
    band = report["logic_band"]
    gap = report["middle_gap"]
    misplaced = []
    for pin in report["pins"]:
        name = pin["name"]
        box = pin["box"]
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "TopMetal1":
                misplaced.append(f"{name} on {pin['layer']}")
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if name.startswith("in_"):
            ok = box[0] <= die[0] + EDGE and band[0] <= y <= band[1]
        elif name.startswith("out_"):
            ok = box[2] >= die[2] - EDGE and band[0] <= y <= band[1]
        elif SOUTH_PINS.match(name):
            ok = box[1] <= die[1] + EDGE and gap[0] <= x <= gap[1]
            if name == "clk":
                ok = ok and abs(x - (die[0] + die[2]) / 2) <= 1.0
        else:
            ok = False
        if not ok:
            misplaced.append(f"{name} at ({x:.2f}, {y:.2f})")
    checks.check("pin sides", not misplaced,
                 f"{len(report['pins'])} pin shapes" if not misplaced else
                 f"{len(misplaced)} misplaced: " + ", ".join(misplaced[:5]))

    # layers
    checks.check("routing layers", report["routing_layers"] == ["Metal1", "TopMetal1"],
                 " to ".join(report["routing_layers"]))
    top = [layer for layer in report["grid_layers"] if layer == "TopMetal2"]
    top += [pin["name"] for pin in report["pins"] if pin["layer"] == "TopMetal2"]
    checks.check("no TopMetal2", not top, "grid on " + ", ".join(report["grid_layers"]))

    # scan
    plain = report["plain_flops"]
    checks.check("scan flops", report["scan_flops"] + len(plain) == report["flops"]
                 and all("reset_synchronizer." in name for name in plain),
                 f"{report['scan_flops']} scan flops, plain: {', '.join(plain)}")
    chains = [chain for chain in report["chains"] if chain["length"]]
    lengths = [chain["length"] for chain in chains]
    ends = all(chain["out"] == chain["in"].replace("scan_in", "scan_out") for chain in chains)
    checks.check("scan chains", len(chains) == args.chains and ends and max(lengths) - min(lengths) <= 1
                 and sum(lengths) == report["scan_flops"],
                 f"{len(chains)} chains of {sorted(set(lengths))} flops, {sum(lengths)} stitched")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
