#!/usr/bin/env python3
"""Standard-cell power at idle and at a quarter of the event rate, against full load."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "crystal_processor"
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PERIOD_NS = 7.14
SCOPE = "power_trace/bench/dut"
IDLE_SETTLE_CYCLES = 64
MIN_EVENTS = 8
MIN_IDLE_CYCLES = 1000
CLOCK_TOLERANCE = 0.01
SUM_TOLERANCE = 0.001
RUNS = ("workload", "quarter", "idle")
CLOCK_TREE_ROW = "clock tree, top level"
OTHER_ROW = "other top-level cells"
CELL_CLASSES = {"flop", "sram", "gate", "always_on_buffer", "gated_buffer", "always_on_flop", "gated_flop",
                "always_on_sram", "gated_sram", "always_on_diode", "gated_diode"}
# antenna diodes on clock nets load the net's driver, whose power holds their share
DIODE_CLASSES = {"always_on_diode", "gated_diode"}
INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}:\n" + "\n".join(tail))
    return Path(log).read_text(errors="replace")


def need(path, what):
    if not Path(path).is_file():
        raise Failure(f"{what} not found: {path}")
    return Path(path)


def cell_types(netlist):
    types = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for match in pattern.finditer(netlist.read_text()):
        if match.group(1) != "module":
            types.add(match.group(1))
    return types


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


def cell_models(work, liberty, own_models):
    models = work / "cells" / "sg13g2_cells.v"
    models.parent.mkdir(parents=True, exist_ok=True)
    # cells without a Liberty function (the clock gates) are skipped here
    # and come from the own models instead
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty}; "
         f"write_verilog -noattr {models}"],
        work / "cells" / "yosys.log")
    clash = module_names(models) & module_names(own_models)
    if clash:
        raise Failure(f"cells modelled twice: {' '.join(sorted(clash))}")
    return models


def build(work, sources, threads):
    obj = work / "sim"
    binary = obj / "Vpower_trace"
    digest = hashlib.sha256()
    for source in sources:
        digest.update(str(source).encode())
        digest.update(Path(source).read_bytes())
    stamp = obj / "inputs.sha"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"simulator: {binary} is up to date")
        return binary
    if obj.exists():
        shutil.rmtree(obj)
    obj.mkdir(parents=True)
    # the DFG pass folds some cells away and their scopes vanish from the
    # trace, which leaves their pins without activity
    command = ["verilator", "--binary", "--timing", "--trace", "-fno-dfg", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "power_trace", "-Mdir", str(obj)] + [str(source) for source in sources]
    started = time.time()
    run(command, work / "verilator.log")
    stamp.write_text(digest.hexdigest())
    print(f"simulator: built in {time.time() - started:.0f} s")
    return binary


def simulate(binary, name, log, extra=(), source=ROOT):
    # the bench reads its cases from tests/cases below the folder it runs in
    output = run([str(binary), f"+test={name}", *extra, f"+period_ns={PERIOD_NS}"], log, cwd=source)
    return output


def drop_real_changes(vcd):
    # OpenSTA's reader takes the code after a real value for a time stamp when the
    # code begins with '#', so the changes of the bench's real variables are
    # dropped; the netlist has none
    cleaned = vcd.with_name(vcd.name + ".part")
    with open(vcd) as source, open(cleaned, "w") as target:
        for line in source:
            if not line.startswith("r"):
                target.write(line)
    cleaned.replace(vcd)


def windows(name, output):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise Failure(f"run {name} did not pass on the netlist")
    run = re.search(r"power_trace: event run of (\d+) from", output)
    event = re.search(r"power_trace: (\d+) settled events, (\d+) of them two-crystal, "
                      r"from ([\d.]+) ns to ([\d.]+) ns", output)
    quiet = re.search(r"power_trace: quiet stretch from ([\d.]+) ns to ([\d.]+) ns", output)
    if not run or not quiet:
        raise Failure(f"run {name} printed no window")
    if name != "idle" and (not event or int(event.group(1)) < MIN_EVENTS):
        raise Failure(f"run {name}: the longest run of events holds only {run.group(1)}")
    quiet_from, quiet_to = float(quiet.group(1)), float(quiet.group(2))

    # edges fall on multiples of half a period, so the window edges are put a
    # quarter period earlier to count whole cycles
    shift = PERIOD_NS / 4
    if name == "idle":
        start = quiet_from + IDLE_SETTLE_CYCLES * PERIOD_NS - shift
        end = quiet_to - shift
        cycles = round((end - start) / PERIOD_NS)
        if cycles < MIN_IDLE_CYCLES:
            raise Failure(f"run idle: the quiet stretch holds only {cycles} cycles")
        text = (f"{cycles} cycles without a transfer at either port, from {IDLE_SETTLE_CYCLES} cycles after "
                f"the last one ({start:.2f} to {end:.2f} ns)")
        return {"start": start, "end": end, "text": text, "events": 0, "two_crystal": 0, "cycles": cycles}

    count, doubles = int(event.group(1)), int(event.group(2))
    first, last = float(event.group(3)), float(event.group(4))
    spacing = (last - first) / (count - 1)
    start = first - shift
    end = last + spacing - shift
    cycles = round((end - start) / PERIOD_NS)
    text = (f"{count} consecutive events, one every {spacing / PERIOD_NS:.1f} cycles, {cycles} cycles "
            f"from the transfer of event {int(run.group(1)) - count + 1} of the run ({start:.2f} to {end:.2f} ns)")
    return {"start": start, "end": end, "text": text, "events": count, "two_crystal": doubles,
            "cycles": cycles, "rate": count * PERIOD_NS / (end - start)}


def instance_powers(path, expected):
    powers = {}
    for line in path.read_text().splitlines():
        if not line.strip() or re.match(r"^\s*(Internal|Power)\s", line) or re.match(r"^-+$", line):
            continue
        found = INSTANCE_LINE.match(line)
        try:
            values = tuple(float(found.group(column)) for column in range(1, 5))
        except (AttributeError, ValueError):
            raise Failure(f"unread line in {path}: {line.strip()}") from None
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"power that is not a number in {path}: {line.strip()}")
        powers[re.sub(r"\\(.)", r"\1", found.group(5))] = values
    if len(powers) != expected:
        raise Failure(f"{path} gives {len(powers)} of {expected} cells")
    return powers


def cell_classes(path, powers):
    classes = {kind: [] for kind in CELL_CLASSES}
    for line in path.read_text().splitlines():
        kind, _, name = line.partition(" ")
        if kind.endswith("_other"):
            raise Failure(f"the clock reaches {name}, which is no buffer, inverter, clock gate, flop or SRAM")
        if kind not in classes or (name not in powers and kind not in DIODE_CLASSES):
            raise Failure(f"unread line in {path}: {line}")
        classes[kind].append(name)
    if not classes["flop"] or not classes["gate"]:
        raise Failure(f"{path} lists no flops or no clock gates")
    return classes


def breakdown(powers, classes):
    def total(names, column=3):
        return sum(powers[name][column] for name in names)

    split = {"always_on": total(classes["always_on_buffer"]), "gates": total(classes["gate"]),
             "gated": total(classes["gated_buffer"]), "flops": total(classes["flop"], 0)}

    # cells of a unit carry its instance name before the first dot; the tree
    # builder names its buffers after the nets they drive, so those are told
    # apart by the walk of the clock network
    clock_tree = set(classes["always_on_buffer"]) | set(classes["gated_buffer"])
    srams = set(classes["sram"])
    cells = [name for name in powers if name not in srams]
    units = {name.split(".", 1)[0] for name in cells if "." in name and name not in clock_tree}
    rows = {}
    for name in cells:
        prefix = name.split(".", 1)[0]
        if "." in name and prefix in units:
            row = prefix
        elif name in clock_tree:
            row = CLOCK_TREE_ROW
        else:
            row = OTHER_ROW
        rows[row] = rows.get(row, 0.0) + powers[name][3]
    return split, rows


def power(netlist, spef, vcd, report_dir, min_annotated):
    report_dir.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, NETLIST=str(netlist), SPEF=str(spef or ""), VCD=str(vcd), SCOPE=SCOPE,
               REPORT_DIR=str(report_dir), THREADS="1")
    log = run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "power_ratio.tcl")],
              report_dir / "openroad.log", env=env)
    if re.search(r"^\[ERROR", log, re.M):
        raise Failure(f"OpenROAD reported an error, see {report_dir / 'openroad.log'}")
    if not re.search(r"^POWER constraints_loaded$", log, re.M):
        raise Failure(f"the constraints did not load, see {report_dir / 'openroad.log'}")

    counts = {}
    for line in (report_dir / "annotation.txt").read_text().splitlines():
        found = re.match(r"^\s*([a-z_ ]+?)\s+(\d+)\s*$", line)
        if found:
            counts[found.group(1)] = int(found.group(2))
    total = sum(counts.values())
    annotated = counts.get("vcd", 0)
    share = annotated / total if total else 0.0
    if share < min_annotated:
        raise Failure(f"{vcd.name} annotates {annotated} of {total} pins ({100 * share:.1f}%), "
                      f"below {100 * min_annotated:.0f}%")

    groups = json.loads((report_dir / "power.json").read_text())
    macro = groups["Macro"]["total"]
    cells = groups["Total"]["total"] - macro - groups["Pad"]["total"]

    # where the power goes, cell by cell
    listed = re.search(r"^POWER cells (\d+)$", log, re.M)
    if not listed:
        raise Failure(f"OpenROAD gave no cell count, see {report_dir / 'openroad.log'}")
    powers = instance_powers(report_dir / "instances.txt", int(listed.group(1)))
    classes = cell_classes(report_dir / "cell_classes.txt", powers)
    split, rows = breakdown(powers, classes)
    clock = groups["Clock"]["total"]
    tree = split["always_on"] + split["gates"] + split["gated"]
    if abs(tree - clock) > CLOCK_TOLERANCE * clock:
        raise Failure(f"the clock network's cells add up to {1e3 * tree:.3f} mW, OpenSTA's clock group "
                      f"to {1e3 * clock:.3f} mW")
    if abs(sum(rows.values()) - cells) > SUM_TOLERANCE * cells:
        raise Failure(f"the units add up to {1e3 * sum(rows.values()):.3f} mW, the cells to {1e3 * cells:.3f} mW")
    counts = {kind: len(names) for kind, names in classes.items()}
    slow = json.loads((report_dir / "power_slow.json").read_text())
    leakage = {"cells": slow["Total"]["leakage"] - slow["Macro"]["leakage"] - slow["Pad"]["leakage"],
               "macro": slow["Macro"]["leakage"]}
    return {"cells": cells, "macro": macro, "annotated": share, "leakage_slow": leakage,
            "leakage": groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"],
            "sequential": groups["Sequential"]["total"], "combinational": groups["Combinational"]["total"],
            "clock": clock, "split": split, "units": rows, "counts": counts}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build" / DESIGN / "synth" / f"{DESIGN}.v"),
                        help="gate-level netlist (default: the synthesized one)")
    parser.add_argument("--spef", help="parasitics of the netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / DESIGN / "power_ratio"),
                        help="folder for models, simulator, traces and reports")
    parser.add_argument("--idle-limit", type=float, default=0.15, help="idle over full load")
    parser.add_argument("--quarter-limit", type=float, default=0.40, help="quarter rate over full load")
    parser.add_argument("--rate-band", type=float, nargs=2, default=(0.24, 0.26),
                        help="event rate of the quarter window over that of the full-load window")
    parser.add_argument("--mix-tolerance", type=float, default=0.03,
                        help="largest difference of the two-crystal shares of the two windows")
    parser.add_argument("--min-annotated", type=float, default=0.95, help="share of pins the trace must annotate")
    parser.add_argument("--source", default=str(ROOT),
                        help="folder with the bench, its cases and the clock gate models (default: this repository)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    source = Path(args.source).resolve()
    work.mkdir(parents=True, exist_ok=True)
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

    try:
        for tool in ("yosys", "verilator", "openroad"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        netlist = need(Path(args.netlist).absolute(), "netlist")
        spef = need(Path(args.spef).absolute(), "SPEF") if args.spef else None
        liberty = need(pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "Liberty")
        own_models = need(source / "tests" / "clock_gate_cells.v", "clock gate models")
        sram = [need(pdk / "sg13g2_sram" / "verilog" / f"{MACRO}.v", "SRAM model"),
                need(pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM core model")]
        bench = need(source / "tb" / f"{DESIGN}_tb.sv", "bench")
        wrapper = need(source / "tests" / "power_trace.sv", "trace wrapper")
        need(ROOT / "constraints" / f"{DESIGN}.sdc", "constraints")
        for name in RUNS:
            need(source / "tests" / "cases" / f"{name}.in.hex", "bench case")

        print(f"netlist: {netlist}")
        print(f"parasitics: {spef if spef else 'none, pin loads only'}")
        if source != ROOT:
            print(f"bench and cases: {source}")

        # models and simulator
        models = cell_models(work, liberty, own_models)
        modelled = module_names(models) | module_names(own_models) | {MACRO}
        missing = sorted(cell_types(netlist) - modelled - {DESIGN})
        if missing:
            raise Failure(f"no model for {' '.join(missing)}")
        binary = build(work, [models, own_models, *sram, netlist, bench, wrapper], args.threads)

        # windows, then activity within them
        traces = {}
        spans = {}
        for name in RUNS:
            output = simulate(binary, name, work / f"{name}.log", source=source)
            span = spans[name] = windows(name, output)
            print(f"{name} window: {span['text']}")
            vcd = work / f"{name}.vcd"
            output = simulate(binary, name, work / f"{name}.trace.log",
                              (f"+trace_file={vcd}", f"+trace_from_ns={span['start']:.3f}",
                               f"+trace_to_ns={span['end']:.3f}"), source)
            if "power_trace: trace closed" not in output or not vcd.is_file():
                raise Failure(f"run {name} wrote no trace")
            drop_real_changes(vcd)
            traces[name] = vcd

        # power, one OpenROAD session for each trace
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, len(RUNS))) as pool:
            futures = {name: pool.submit(power, netlist, spef, traces[name], work / "reports" / name,
                                         args.min_annotated) for name in RUNS}
            results = {name: future.result() for name, future in futures.items()}
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    print()
    print(f"{'run':10} {'events':>7} {'cycles':>7} {'events_per_cycle':>17} {'two_crystal':>12}")
    for name in RUNS:
        span = spans[name]
        rate = span["events"] / span["cycles"]
        share = f"{100 * span['two_crystal'] / span['events']:.1f}%" if span["events"] else "-"
        print(f"{name:10} {span['events']:7d} {span['cycles']:7d} {rate:17.5f} {share:>12}")

    print()
    print(f"{'run':10} {'cells_mw':>9} {'sequential':>11} {'combinational':>14} {'clock':>8} "
          f"{'sram_mw':>8} {'annotated':>10}")
    for name in RUNS:
        result = results[name]
        print(f"{name:10} {1e3 * result['cells']:9.3f} {1e3 * result['sequential']:11.3f} "
              f"{1e3 * result['combinational']:14.3f} {1e3 * result['clock']:8.3f} "
              f"{1e3 * result['macro']:8.3f} {100 * result['annotated']:9.1f}%")
    print()

    # clock network
    counts = results["workload"]["counts"]
    print(f"{'clock network, mW':40} {'cells':>6}" + "".join(f" {name:>9}" for name in RUNS))
    for label, key, count in (("always-on buffers and inverters", "always_on", counts["always_on_buffer"]),
                              ("clock gates", "gates", counts["gate"]),
                              ("gated buffers and inverters", "gated", counts["gated_buffer"])):
        print(f"{label:40} {count:6d}" + "".join(f" {1e3 * results[name]['split'][key]:9.3f}" for name in RUNS))
    print(f"{'register clock pins, as flop internal':40} {counts['flop']:6d}"
          + "".join(f" {1e3 * results[name]['split']['flops']:9.3f}" for name in RUNS))
    print(f"{counts['always_on_flop']} of {counts['flop']} flops and {counts['always_on_sram']} of {counts['sram']} "
          f"SRAMs are clocked from always-on nets")
    print(f"antenna diodes on clock nets: {counts['always_on_diode']} always-on, {counts['gated_diode']} gated "
          f"(their load is in their driver's power)")
    print("OpenSTA reports the internal power of the flops, data pins included, with the sequential group, "
          "and that of the SRAM clock pins with the SRAMs")
    print()

    # units
    order = sorted(results["workload"]["units"], key=lambda row: (row in (CLOCK_TREE_ROW, OTHER_ROW),
                                                                  -results["workload"]["units"][row]))
    print(f"{'standard cells by unit, mW':40}" + "".join(f" {name:>9}" for name in RUNS))
    for row in order:
        print(f"{row:40}" + "".join(f" {1e3 * results[name]['units'].get(row, 0.0):9.3f}" for name in RUNS))
    print(f"{'total':40}" + "".join(f" {1e3 * sum(results[name]['units'].values()):9.3f}" for name in RUNS))
    print()

    failed = False
    full, part = spans["workload"], spans["quarter"]
    rate_ratio = part["rate"] / full["rate"]
    low, high = args.rate_band
    verdict = "PASS" if low <= rate_ratio <= high else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} quarter event rate over full load: {100 * rate_ratio:.1f}% "
          f"(band {100 * low:.0f}% to {100 * high:.0f}%)")
    full_share = full["two_crystal"] / full["events"]
    part_share = part["two_crystal"] / part["events"]
    verdict = "PASS" if abs(part_share - full_share) <= args.mix_tolerance else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} two-crystal share: {100 * full_share:.1f}% at full load, {100 * part_share:.1f}% "
          f"at quarter rate (at most {100 * args.mix_tolerance:.0f} points apart)")

    full = results["workload"]["cells"]
    for name, limit in (("idle", args.idle_limit), ("quarter", args.quarter_limit)):
        ratio = results[name]["cells"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= ratio > limit
        print(f"{verdict} {name} over full load: {100 * ratio:.1f}% (limit {100 * limit:.0f}%)")
    leakage = results["idle"]["leakage_slow"]
    print(f"leakage at the slow corner (125 C): standard cells {1e3 * leakage['cells']:.3f} mW, "
          f"SRAMs {1e3 * leakage['macro']:.3f} mW; standard-cell leakage at the typical corner "
          f"{1e3 * results['idle']['leakage']:.3f} mW")
    print(f"typical corner, {PERIOD_NS} ns clock, SRAM power left out of the ratios, "
          f"{time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
