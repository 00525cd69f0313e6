#!/usr/bin/env python3
"""Growth of the standard cells from synthesis to the final layout, by class."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "crystal_processor"
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# classes by the names that each step gives its cells; the synthesized cells keep
# their unit's name, and their growth in area is sizing and the scan flops
CLASSES = (
    ("tie cells", None),
    ("clock tree", r"^(clk|delaybuf)"),
    ("hold buffers", r"^hold"),
    ("port buffers", r"^(input|output)\d"),
    ("scan-out gates", r"^scan_chain\d+_gate$"),
    ("repair buffers", r"^(fanout|wire|rebuffer|split|load_slew|max_cap|max_length)\d"),
    ("antenna diodes", r"^ANTENNA"),
    ("fill and taps", r"^(FILLER|TAP|PHY|DECAP)"),
)
PHYSICAL = ("antenna diodes", "fill and taps")


class Failure(Exception):
    pass


def cells(path, work, name):
    report = work / f"{name}.txt"
    log = work / f"{name}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, GROWTH_INPUT=str(path), GROWTH_REPORT=str(report), THREADS="1")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "cell_growth.tcl")],
                                cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not report.is_file():
        raise Failure(f"OpenROAD failed on {path}, see {log}")
    lines = report.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{report} is cut short")
    table = {}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) != 3:
            raise Failure(f"cannot read the line '{line}' in {report}")
        table[fields[0]] = (fields[1], float(fields[2]))
    return table


def classify(name, master, synthesized):
    if master == MACRO:
        return None
    if master in ("sg13g2_tiehi", "sg13g2_tielo") and name not in synthesized:
        return "tie cells"
    for label, pattern in CLASSES:
        if pattern and re.match(pattern, name):
            return label
    if name in synthesized:
        return "synthesized cells"
    return "other added cells"


def main():
    build = ROOT / "build" / DESIGN
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", default=str(build / "synth" / f"{DESIGN}.v"))
    parser.add_argument("--odb", default=str(build / "final" / f"{DESIGN}.odb"))
    parser.add_argument("--work", default=str(build / "cell_growth"))
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        for path in (args.synth, args.odb):
            if not Path(path).is_file():
                raise Failure(f"not found: {path}")
        synth = cells(Path(args.synth).resolve(), work, "synth")
        final = cells(Path(args.odb).resolve(), work, "final")
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    synth_cells = [(name, master, area) for name, (master, area) in synth.items() if master != MACRO]
    synth_area = sum(area for _, _, area in synth_cells)
    rows = {}
    for name, (master, area) in final.items():
        label = classify(name, master, synth)
        if label is None:
            continue
        count, total = rows.get(label, (0, 0.0))
        rows[label] = (count + 1, total + area)

    # the synthesized cells that remain: scan flops and sizing, against their own area at synthesis
    kept = [name for name, _, _ in synth_cells if name in final]
    flops = [name for name in kept if re.match(r"sg13g2_s?dfrbp", synth[name][0]) and synth[name][0] != final[name][0]]
    scan_growth = sum(final[name][1] - synth[name][1] for name in flops)
    kept_growth = sum(final[name][1] - synth[name][1] for name in kept)
    lost = len(synth_cells) - len(kept)

    print(f"synthesis: {len(synth_cells)} cells, {synth_area:,.0f} um2 ({args.synth})")
    print(f"final: {args.odb}")
    print(f"{'class':22} {'cells':>8} {'area_um2':>12}")
    logic = 0
    logic_area = 0.0
    for label in ["synthesized cells"] + [label for label, _ in CLASSES] + ["other added cells"]:
        count, area = rows.get(label, (0, 0.0))
        print(f"{label:22} {count:8d} {area:12,.0f}")
        if label not in PHYSICAL:
            logic += count
            logic_area += area
    print(f"{'cells without physical':22} {logic:8d} {logic_area:12,.0f}")
    print(f"of the synthesized cells: {len(kept)} kept, {lost} removed or merged; "
          f"scan flops +{scan_growth:,.0f} um2 ({len(flops)} flops), sizing and the rest "
          f"{kept_growth - scan_growth:+,.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
