#!/usr/bin/env python3
"""Mutants of the input stage's control-gate enable without its reset terms, each killed by the bench or proved
equivalent."""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from mutant_bench import MACRO, Failure, build, run_bench, sram_kit

ROOT = Path(__file__).resolve().parent.parent
TARGET = "rtl/input_stage.sv"
ENABLE = re.compile(r"assign\s+control_load\s*=[^;]*;")
PROPERTY = re.compile(r"\n[ \t]*control_hold\s*:\s*assert\s+property\b[^;]*;")

# core_rst_n low implies port_rst_n low at the synchronizer, so no test can
# kill the core mutant and the check proves it equivalent instead
MUTANTS = {
    "port": (["!port_rst_n"], "killed"),
    "core": (["!core_rst_n"], "equivalent"),
    "both": (["!port_rst_n", "!core_rst_n"], "killed"),
}
PROOF_SECONDS = 300
PROVED_MODULES = ("reset_sync", "input_stage", "clock_gate")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)

# sat stops on a shown net that is missing, so these also keep the synchronizer
# and the input stage from dropping out of the proof as black boxes
SHOWN = ["in_rst_n", "in_test_mode", "in_scan_en", "in_in_valid", "in_reset_synchronizer.first_stage.q",
         "in_reset_synchronizer.second_stage.q", "in_reset_synchronizer.third_stage.q",
         "in_input_stage.packet_valid.q", "in_input_stage.in_ready.q", "gold_input_stage.control_load",
         "gate_input_stage.control_load"]


def drop_term(statement, term):
    pattern = re.compile(r"\s*\|\s*" + re.escape(term) + r"(?![\w$])")
    changed, count = pattern.subn("", statement)
    if count != 1:
        raise Failure(f"the term {term} occurs {count} times in '{statement}'")
    return changed


def mutate(text, terms):
    enables = ENABLE.findall(text)
    if len(enables) != 1:
        raise Failure(f"{TARGET}: {len(enables)} assignments of control_load, expected one")
    statement = enables[0]
    for term in terms:
        statement = drop_term(statement, term)

    # the design's own property would catch the mutant, so it goes, and the
    # verdict is left to the bench
    text, count = PROPERTY.subn("", text.replace(enables[0], statement))
    if count != 1:
        raise Failure(f"{TARGET}: {count} control_hold properties, expected one")
    return text, statement


def copy_sources(design, work, terms):
    work.mkdir(parents=True)
    sources = []
    statement = None
    for name in design["files"]:
        source = ROOT / name
        if not source.is_file():
            raise Failure(f"missing RTL file {source}")
        copy = work / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if terms and name == TARGET:
            text, statement = mutate(text, terms)
        copy.write_text(text)
        sources.append(copy)
    if terms and statement is None:
        raise Failure(f"{TARGET} is not among the design's files")
    return sources, statement


def read_design(top, sources, cells, macro_view, name):
    blackboxes = sorted({module for path in sources + [cells] for module in MODULE.findall(path.read_text())}
                        - {top, *PROVED_MODULES})
    options = " ".join(f"--blackboxed-module {module}" for module in blackboxes)
    files = " ".join(str(path.resolve()) for path in sources + [cells])
    return [f"read_liberty -lib {macro_view}",
            f"read_slang --ignore-assertions --top {top} {options} {files}",
            "proc",
            "expose -evert",
            "expose -evert-dff",
            f"rename {top} {name}",
            f"design -stash {name}"]


# the top as written, with every other unit and the clock-gate cell cut out as
# black boxes, so that their pins become free inputs and compared outputs;
# every register becomes a free present state and a compared next state, and
# every named net is compared, so one combinational proof covers any state
def prove(design, work, gold, gate):
    macro_view = sram_kit() / "lib" / f"{MACRO}_typ_1p20V_25C.lib"
    cells = ROOT / "tests" / "clock_gate_cells.v"
    missing = [str(path) for path in (macro_view, cells) if not path.is_file()]
    if missing:
        return False, f"missing {' '.join(missing)}"
    if shutil.which("yosys") is None:
        return False, "yosys is not on PATH"
    top = design["top"]
    shown = " ".join(f"-show {name}" for name in SHOWN)
    script = read_design(top, gold, cells, macro_view, "gold") + read_design(top, gate, cells, macro_view, "gate") + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_outputs gold gate miter",
        "hierarchy -top miter",
        f"sat -verify -prove trigger 0 -timeout {PROOF_SECONDS} {shown} miter"]
    work = work.resolve()
    (work / "proof.ys").write_text("\n".join(script) + "\n")
    log = work / "proof.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(work / "proof.ys")], cwd=work,
                                capture_output=True, text=True, timeout=PROOF_SECONDS + 60)
    except subprocess.TimeoutExpired:
        return False, f"yosys timed out after {PROOF_SECONDS + 60} s"
    text = log.read_text(errors="replace") if log.is_file() else ""
    cells_line = re.search(r"Imported (\d+) cells to SAT database", text)
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text and cells_line:
        return True, f"{cells_line.group(1)} cells, every input and register state"
    if "SAT proof finished - model found: FAIL!" in text:
        model = [line.strip() for line in text.splitlines() if re.match(r"\s+\\\S+\s+\d+\s", line)]
        return False, "counterexample:\n    " + "\n    ".join(model)
    output = (result.stdout + result.stderr + text).splitlines()
    errors = [line for line in output if "ERROR" in line or line.startswith("error:")] or output[-1:]
    return False, f"yosys exited with {result.returncode}, no verdict: {errors[0] if errors else 'no output'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "reset_mutants"))
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--runs", nargs="+", default=["ready_reset", "reset"], help="bench runs, by +test name")
    parser.add_argument("--prove", choices=sorted(MUTANTS),
                        help="only run the equivalence proof on this mutant, whatever its expected verdict")
    args = parser.parse_args()

    started = time.time()
    design = json.loads(Path(args.design).read_text())
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)

    # proof alone
    if args.prove:
        try:
            gold, _ = copy_sources(design, work / "unmutated", [])
            gate, statement = copy_sources(design, work / args.prove, MUTANTS[args.prove][0])
        except Failure as error:
            print(f"FAIL {error}")
            return 1
        proved, reason = prove(design, work / args.prove, gold, gate)
        print(f"mutant {args.prove} ({statement.strip()}): {'proved equivalent' if proved else 'NOT PROVED'}, {reason}")
        print(f"{'PASS' if proved else 'FAIL'}, equivalence proof of mutant {args.prove}, "
              f"{time.time() - started:.0f} s")
        return 0 if proved else 1

    if shutil.which("verilator") is None:
        print("FAIL verilator is not on PATH")
        return 1
    listed = {entry.split()[0]: entry.split() for entry in design["bench"]["plusargs"]}
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = {}
    for name in args.runs:
        entry = listed.get(f"+test={name}")
        if entry is None:
            print(f"FAIL the bench has no run +test={name} in design.json")
            return 1
        runs[name] = entry + [period]

    variants = {"unmutated": []} | {name: terms for name, (terms, _) in MUTANTS.items()}

    # builds in parallel within the thread budget
    workers = max(1, min(len(variants), args.threads // 3))
    jobs = max(1, args.threads // workers)
    binaries = {}
    sources = {}
    statements = {}
    failures = []

    def prepare(name):
        copies, statement = copy_sources(design, work / name, variants[name])
        return build(design, ROOT, work / name, copies, jobs), copies, statement

    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {name: pool.submit(prepare, name) for name in variants}
        for name, future in futures.items():
            try:
                binaries[name], sources[name], statements[name] = future.result()
            except Failure as error:
                failures.append(f"{name}: {error}")
    print(f"built {len(binaries)} of {len(variants)} benches in {time.time() - started:.0f} s, "
          f"{workers} at a time with {jobs} jobs each")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # every run on every build and the proofs, in parallel
    equivalent = [name for name, (_, expected) in MUTANTS.items() if expected == "equivalent"]
    results = {}
    proofs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {(variant, run): pool.submit(run_bench, binaries[variant], ROOT, work / variant, plusargs, run)
                   for variant in variants for run, plusargs in runs.items()}
        proving = {name: pool.submit(prove, design, work / name, sources["unmutated"], sources[name])
                   for name in equivalent}
        for key, future in futures.items():
            results[key] = future.result()
        for name, future in proving.items():
            proofs[name] = future.result()

    for run in runs:
        passed, reason, seconds = results["unmutated", run]
        print(f"unmutated: {run} {'passed' if passed else 'FAILED: ' + reason} ({seconds:.2f} s)")
        if not passed:
            failures.append(f"the unmutated RTL fails run {run}")

    for variant, (_, expected) in MUTANTS.items():
        killers = [run for run in runs if not results[variant, run][0]]
        change = statements[variant].strip()
        if expected == "killed" and killers:
            detail = "; ".join(f"{run}: {results[variant, run][1]}" for run in killers)
            print(f"mutant {variant} ({change}): killed by {', '.join(killers)} -- {detail}")
        elif expected == "killed":
            print(f"mutant {variant} ({change}): SURVIVED {', '.join(runs)}")
            failures.append(f"mutant {variant} survived")
        else:
            # a kill of a proved mutant means the bench or the proof is wrong
            if killers:
                detail = "; ".join(f"{run}: {results[variant, run][1]}" for run in killers)
                print(f"mutant {variant} ({change}): KILLED by {', '.join(killers)} although expected equivalent "
                      f"-- {detail}")
                failures.append(f"mutant {variant} was killed by the bench")
            else:
                print(f"mutant {variant} ({change}): survives {', '.join(runs)}")
            proved, reason = proofs[variant]
            if proved:
                print(f"mutant {variant}: proved equivalent to the RTL, {reason}")
            else:
                print(f"mutant {variant}: NOT PROVED equivalent, {reason}")
                failures.append(f"mutant {variant} not proved equivalent")

    verdict = "PASS" if not failures else "FAIL " + "; ".join(failures)
    print(f"{verdict}, reset mutants, {time.time() - started:.0f} s")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
