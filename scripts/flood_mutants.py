#!/usr/bin/env python3
"""Named mutants of the flood energy gate, each of which a bench run must kill."""

import argparse
import concurrent.futures
import json
import shutil
import sys
import time
from pathlib import Path

from mutant_bench import Failure, build, run_bench

ROOT = Path(__file__).resolve().parent.parent

ANGER = "rtl/anger_unit.sv"
CONFIG = "rtl/config_unit.sv"

# name: (file, text of the RTL, replacement)
MUTANTS = {
    "gate_removed": (ANGER, "increment_valid_next = step == 2'd3 && flood_count;",
                     "increment_valid_next = step == 2'd3;"),
    "polarity_inverted": (ANGER, "flood_count_next = !flood_window[row_block] ||",
                          "flood_count_next = flood_window[row_block] ||"),
    "low_strict": (ANGER, "row_total >= window_low[row_block]", "row_total > window_low[row_block]"),
    "low_minus_one": (ANGER, "row_total >= window_low[row_block]", "row_total + 16'd1 >= window_low[row_block]"),
    "high_strict": (ANGER, "row_total <= window_high[row_block]", "row_total < window_high[row_block]"),
    "high_plus_one": (ANGER, "row_total <= window_high[row_block]", "row_total - 16'd1 <= window_high[row_block]"),
    "bit_of_divider_block": (ANGER, "!flood_window[row_block]", "!flood_window[block]"),
    "window_of_divider_block": (ANGER, "window_low[row_block] && row_total <= window_high[row_block]",
                                "window_low[block] && row_total <= window_high[block]"),
    "decision_at_increment": (ANGER, "step == 2'd3 && flood_count;", "step == 2'd3 && flood_count_next;"),
    "read_back_lost": (CONFIG, "{flood_window[block], 7'd0,", "{1'b0, 7'd0,"),
    "read_back_block_zero": (CONFIG, "{flood_window[block], 7'd0,", "{flood_window[0], 7'd0,"),
    "reset_value_one": (CONFIG, "flood <= 1'b0;", "flood <= 1'b1;"),
    "written_from_bit_30": (CONFIG, "flood <= held_data[31];", "flood <= held_data[30];"),
    "write_lost": (CONFIG, "flood <= held_data[31];", "flood <= flood;"),
}


def mutate(source, name):
    path, text, replacement = MUTANTS[name]
    original = (source / path).read_text()
    count = original.count(text)
    if count != 1:
        raise Failure(f"mutant {name}: '{text}' occurs {count} times in {path}, expected once")
    return path, original.replace(text, replacement)


def copy_sources(design, source, work, name):
    edited = {}
    if name != "unmutated":
        path, text = mutate(source, name)
        edited[path] = text
        if path not in design["files"]:
            raise Failure(f"mutant {name}: {path} is not among the design's files")
    work.mkdir(parents=True)
    copies = []
    for path in design["files"]:
        original = source / path
        if not original.is_file():
            raise Failure(f"missing RTL file {original}")
        copy = work / path
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(edited.get(path, original.read_text()))
        copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=str(ROOT),
                        help="copy of the design holding design.json, rtl/, tb/ and tests/cases (default the repository)")
    parser.add_argument("--work", default=str(ROOT / "build" / "flood_mutants"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--runs", nargs="+", help="bench runs by +test name, every run of design.json by default")
    args = parser.parse_args()

    started = time.time()
    source = Path(args.source).resolve()
    work = Path(args.work).resolve()
    if not (source / "design.json").is_file():
        print(f"FAIL no design.json in {source}")
        return 1
    if work == source or work in source.parents or work in ROOT.parents or work == ROOT:
        print(f"FAIL the work folder {work} would hold the source or the repository")
        return 1
    if shutil.which("verilator") is None:
        print("FAIL verilator is not on PATH")
        return 1
    design = json.loads((source / "design.json").read_text())

    # runs
    listed = {entry.split()[0]: entry.split() for entry in design["bench"]["plusargs"]}
    names = args.runs or [entry[len("+test="):] for entry in listed if entry.startswith("+test=")]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = {}
    for name in names:
        entry = listed.get(f"+test={name}")
        if entry is None:
            print(f"FAIL the bench has no run +test={name} in {source / 'design.json'}")
            return 1
        runs[name] = entry + [period]

    # every edit is checked before anything is built
    variants = ["unmutated", *MUTANTS]
    failures = []
    for name in MUTANTS:
        try:
            mutate(source, name)
        except (Failure, OSError) as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    if work.exists():
        shutil.rmtree(work)

    # builds
    workers = max(1, min(len(variants), args.threads // 2))
    jobs = max(1, args.threads // workers)
    binaries = {}

    def prepare(name):
        copies = copy_sources(design, source, work / name, name)
        return build(design, source, work / name, copies, jobs)

    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {name: pool.submit(prepare, name) for name in variants}
        for name, future in futures.items():
            try:
                binaries[name] = future.result()
            except (Failure, OSError) as error:
                failures.append(f"{name}: {error}")
    print(f"built {len(binaries)} of {len(variants)} benches in {time.time() - started:.0f} s, "
          f"{workers} at a time with {jobs} jobs each")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # every run on every build
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = {(variant, run): pool.submit(run_bench, binaries[variant], source, work / variant, plusargs, run)
                   for variant in variants for run, plusargs in runs.items()}
        for key, future in futures.items():
            results[key] = future.result()

    for run in runs:
        passed, reason, seconds = results["unmutated", run]
        print(f"unmutated: {run} {'passed' if passed else 'FAILED: ' + reason} ({seconds:.2f} s)")
        if not passed:
            failures.append(f"the unmutated copy fails run {run}")

    for name, (path, _, replacement) in MUTANTS.items():
        killers = [run for run in runs if not results[name, run][0]]
        if killers:
            print(f"mutant {name} ({path}: {replacement}): killed by {', '.join(killers)}")
            for run in killers:
                print(f"    {run}: {results[name, run][1]}")
        else:
            print(f"mutant {name} ({path}: {replacement}): SURVIVED {', '.join(runs)}")
            failures.append(f"mutant {name} survived")

    killed = sum(1 for name in MUTANTS if any(not results[name, run][0] for run in runs))
    verdict = "PASS" if not failures else "FAIL " + "; ".join(failures)
    print(f"{verdict}, {killed} of {len(MUTANTS)} flood mutants killed, {time.time() - started:.0f} s")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
