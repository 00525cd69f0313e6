#!/usr/bin/env python3
"""Four-state simulation of the RTL: no control output is unknown once the ports have closed in reset."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "crystal_processor"
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def compile_icarus(sources, top, output, log):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(output)] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    # the kit's cell models draw a harmless 'sorry' for every ifnone path
    lines = [line for line in (result.stdout + result.stderr).splitlines() if "ifnone with an edge" not in line]
    Path(log).write_text("\n".join(lines) + "\n")
    return result.returncode == 0, lines


def main():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json naming the RTL")
    parser.add_argument("--work", default=str(ROOT / "build" / DESIGN / "reset_xcheck"))
    parser.add_argument("--source", default=str(ROOT),
                        help="folder with the bench and its cases (default: this repository)")
    parser.add_argument("--cases", help="packets to send (default: the directed case of the source folder)")
    parser.add_argument("--packets", type=int, help="send only the first packets of the file")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} is not on PATH")
            return 1

    source = Path(args.source).resolve()
    cases = Path(args.cases or source / "tests" / "cases" / "directed.in.hex")
    design_file = Path(args.design).resolve()
    design = json.loads(design_file.read_text())
    rtl = [design_file.parent / name for name in design["files"]]
    bench = source / "tests" / "reset_xcheck_tb.sv"
    models = [pdk / "sg13g2_sram" / "verilog" / f"{MACRO}.v",
              pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    missing = [str(path) for path in rtl + [bench, cases] + models if not Path(path).is_file()]
    if missing:
        print(f"FAIL missing files: {' '.join(missing)}")
        return 1
    print(f"design: {design_file}, {len(rtl)} RTL files")
    if source != ROOT:
        print(f"bench: {bench}, cases: {cases}")

    # the RTL as written, else as Yosys writes it back after reading it
    simulation = work / "reset_xcheck.vvp"
    ok, lines = compile_icarus(rtl + [bench] + models, "reset_xcheck_tb", simulation, work / "iverilog_rtl.log")
    if ok:
        print("route: Icarus reads the RTL directly")
    else:
        errors = [line for line in lines if "error" in line.lower()]
        print(f"route: Icarus cannot read the RTL ({len(errors)} errors, first: {errors[0] if errors else lines[-1]})")
        print("       so Yosys reads it with read_slang and writes it back as Verilog after proc")
        written = work / f"{DESIGN}_rtl.v"
        script = " ".join([
            f"read_liberty -lib {pdk / 'sg13g2_stdcell' / 'lib' / 'sg13g2_stdcell_typ_1p20V_25C.lib'};",
            f"read_liberty -lib {pdk / 'sg13g2_sram' / 'lib' / f'{MACRO}_typ_1p20V_25C.lib'};",
            f"read_slang --keep-hierarchy --ignore-assertions --top {design['top']}",
            " ".join(str(path) for path in rtl) + ";",
            f"hierarchy -check -top {design['top']}; proc; opt_clean; write_verilog -noattr {written}",
        ])
        result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"FAIL Yosys could not read the RTL, see {work / 'yosys.log'}")
            print((result.stdout + result.stderr).strip()[-2000:])
            return 1
        ok, lines = compile_icarus([written, bench] + models, "reset_xcheck_tb", simulation,
                                   work / "iverilog.log")
        if not ok:
            print(f"FAIL Icarus could not compile the written RTL, see {work / 'iverilog.log'}")
            print("\n".join(lines[-20:]))
            return 1

    # four-state run from an unknown start
    plusargs = [f"+cases={cases.resolve()}"]
    if args.packets:
        plusargs.append(f"+packets={args.packets}")
    result = subprocess.run(["vvp", "-n", str(simulation), *plusargs], cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "reset_xcheck.log").write_text(output)
    for line in output.splitlines():
        if line.startswith(("xcheck:", "XCHECK")):
            print(line)
    passed = result.returncode == 0 and "XCHECK PASS" in output and "XCHECK FAIL" not in output
    if not passed and "XCHECK" not in output:
        print(f"FAIL the simulation ended without a verdict, see {work / 'reset_xcheck.log'}")
    print(f"{'PASS' if passed else 'FAIL'} reset X-check, {time.time() - started:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
