"""Verilator simulation of a gate-level netlist with Liberty cell models and the kit's SRAM model."""

import hashlib
import os
import shutil
import time
from pathlib import Path

from power_ratio import MACRO, ROOT, Failure, cell_models, cell_types, module_names, need, run

DESIGN = "crystal_processor"


def kit_models():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = need(pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "Liberty")
    sram = [need(pdk / "sg13g2_sram" / "verilog" / f"{MACRO}.v", "SRAM model"),
            need(pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM core model")]
    return liberty, sram


def netlist_models(work, netlist, source=ROOT):
    liberty, sram = kit_models()
    own_models = need(Path(source) / "tests" / "clock_gate_cells.v", "clock gate models")
    models = cell_models(work, liberty, own_models)
    modelled = module_names(models) | module_names(own_models) | {MACRO}
    missing = sorted(cell_types(netlist) - modelled - {DESIGN})
    if missing:
        raise Failure(f"no model for {' '.join(missing)}")
    return [models, own_models, *sram]


def odb_netlist(database, netlist, log):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    output = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], log)
    if "[ERROR" in output or not netlist.is_file():
        raise Failure(f"OpenROAD wrote no netlist from {database}, see {log}")
    return netlist


def build(work, top, sources, threads, flags=()):
    obj = work / "sim"
    binary = obj / f"V{top}"
    digest = hashlib.sha256()
    for item in (top, *flags):
        digest.update(str(item).encode())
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
    command = ["verilator", "--binary", "--timing", "-j", str(threads), *flags,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", top, "-Mdir", str(obj)] + [str(source) for source in sources]
    started = time.time()
    run(command, work / "verilator.log")
    stamp.write_text(digest.hexdigest())
    print(f"simulator: built in {time.time() - started:.0f} s")
    return binary
