"""Builds a bench with Verilator on copies of the RTL and runs it, for the project's mutant checks."""

import os
import subprocess
import time
from pathlib import Path

MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
RUN_SECONDS = 60


class Failure(Exception):
    pass


def sram_kit():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def kit_models(source):
    kit = sram_kit() / "verilog"
    models = [source / "tests" / "clock_gate_cells.v", kit / f"{MACRO}.v",
              kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        raise Failure(f"missing cell models: {' '.join(missing)}")
    return models


# no --assert, so that only the bench decides
def build(design, source, work, copies, jobs):
    bench = design["bench"]
    testbench = [source / path for path in bench["files"]]
    missing = [str(path) for path in testbench if not path.is_file()]
    if missing:
        raise Failure(f"missing bench files: {' '.join(missing)}")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", bench["top"],
               "-Mdir", str(work / "obj")]
    command += [str(path) for path in copies + kit_models(source) + testbench]
    log = work / "verilator.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=source, stdout=stream, stderr=subprocess.STDOUT)
    binary = work / "obj" / f"V{bench['top']}"
    if result.returncode != 0 or not binary.is_file():
        tail = log.read_text(errors="replace").splitlines()[-10:]
        raise Failure(f"Verilator exited with {result.returncode}, see {log}:\n" + "\n".join(tail))
    return binary


def run_bench(binary, source, work, plusargs, name):
    log = work / f"{name}.log"
    started = time.time()
    try:
        result = subprocess.run([str(binary), *plusargs], cwd=source, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        log.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        return False, f"timeout after {RUN_SECONDS} s", time.time() - started
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = output.splitlines()

    # verilator's own closing report starts with "- "
    printed = [line for line in lines if not line.startswith("- ")]
    last = printed[-1] if printed else ""
    errors = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if result.returncode == 0 and last == "BENCH PASS" and not errors:
        return True, "BENCH PASS", time.time() - started
    reason = f"exit {result.returncode}"
    if "BENCH FAIL" in output:
        index = next(i for i, line in enumerate(lines) if "BENCH FAIL" in line)
        reason = lines[max(0, index - 2)]
    elif errors:
        reason = errors[0]
    elif last:
        reason = f"exit {result.returncode}, last line '{last}'"
    return False, reason, time.time() - started
