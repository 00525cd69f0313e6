#!/usr/bin/env python3
"""Share of flops clocked through clock gates, and of flops that run free."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "crystal_processor"
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MAX_DEPTH = 64


# liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_groups(tokens):
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            kind = statement[0]
            inside = statement[2:-1] if len(statement) > 2 else []
            name = "".join(inside).strip('"')
            group = {"type": kind, "name": name, "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1]["attributes"][statement[0]] = " ".join(statement[2:]).strip('"')
            statement = []
        else:
            statement.append(token)
    return root


def read_cells(paths):
    cells = {}
    for path in paths:
        library = liberty_groups(liberty_tokens(Path(path).read_text()))
        for group in library["groups"][0]["groups"]:
            if group["type"] != "cell":
                continue
            pins = {}
            for member in group["groups"]:
                if member["type"] in ("pin", "bus"):
                    pins[member["name"]] = member["attributes"]
            kinds = {member["type"] for member in group["groups"]}
            cells[group["name"]] = {
                "pins": pins,
                "flop": "ff" in kinds or "ff_bank" in kinds,
                "latch": "latch" in kinds or "latch_bank" in kinds,
                "gate": "clock_gating_integrated_cell" in group["attributes"],
            }
    for name, cell in cells.items():
        inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
        outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
        cell["buffer"] = False
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
            cell["buffer"] = function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})")
        cell["inputs"] = inputs
        cell["outputs"] = outputs
        cell["clock_pins"] = [pin for pin, attributes in cell["pins"].items()
                              if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true"]
    return cells


# netlists
class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.aliases = {}


def verilog_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else re.sub(r"\s+", "", text)


def read_verilog(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {match.group(1): match.group(2) for match in
               re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)}
    if top not in modules:
        raise ValueError(f"module {top} not in {path}")
    netlist = Netlist()
    body = modules[top]
    # escaped names may hold semicolons only in theory; Yosys and OpenROAD never write them
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout)\b\s*(?:wire\b)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if head:
            names = [verilog_name(name) for name in head.group(5).split(",")]
            for name in names:
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = head.group(1)
                else:
                    netlist.ports[name] = head.group(1)
            continue
        if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement) or statement.startswith("(") or statement.startswith("#"):
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            left, right = assign.group(1), assign.group(2)
            if not left.startswith("{") and not right.startswith("{"):
                netlist.aliases[verilog_name(left)] = verilog_name(right)
            continue
        instance = re.match(r"(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"cannot read the statement '{statement[:80]}' in {path}")
        cell_type = verilog_name(instance.group(1))
        name = verilog_name(instance.group(2))
        connections = {}
        for pin in re.finditer(r"\.\s*(\w+)\s*\(\s*((?:\\\S+\s+|[^()]*?))\s*\)", instance.group(3)):
            net = pin.group(2).strip()
            if net and not net.startswith("{"):
                connections[pin.group(1)] = verilog_name(net)
        netlist.instances[name] = (cell_type, connections)
    if any(cell_type in modules for cell_type, _ in netlist.instances.values()):
        raise ValueError(f"{top} in {path} is not flat")
    return netlist


def read_json(path, top):
    design = json.loads(Path(path).read_text())
    if top not in design["modules"]:
        raise ValueError(f"module {top} not in {path}")
    module = design["modules"][top]
    names = {}
    for name, net in module.get("netnames", {}).items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or not net.get("hide_name")):
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"

    def net_name(bit):
        return names.get(bit, f"${bit}") if isinstance(bit, int) else f"1'b{bit}"

    netlist = Netlist()
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            port_name = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
            netlist.ports[port_name] = port["direction"]
            names[bit] = port_name
    for name, cell in module["cells"].items():
        if cell["type"] in design["modules"] and not design["modules"][cell["type"]].get("attributes", {}).get("blackbox"):
            raise ValueError(f"{top} in {path} is not flat")
        connections = {pin: net_name(bits[0]) for pin, bits in cell["connections"].items() if len(bits) == 1}
        netlist.instances[name] = (cell["type"], connections)
    return netlist


# clock tracing
def drivers(netlist, cells):
    driven = {}
    for name, (cell_type, connections) in netlist.instances.items():
        cell = cells.get(cell_type)
        if cell is None:
            continue
        for pin in cell["outputs"]:
            if pin in connections:
                driven[connections[pin]] = (name, pin)
    return driven


def trace(net, netlist, cells, driven, root):
    gates = []
    for _ in range(MAX_DEPTH):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net == root and netlist.ports.get(net) == "input":
            return ("gated" if gates else "free"), gates, None
        if net not in driven:
            where = "input port" if netlist.ports.get(net) == "input" else "no driver"
            return "other", gates, f"net {net} ({where})"
        instance, pin = driven[net]
        cell_type, connections = netlist.instances[instance]
        cell = cells[cell_type]
        if cell["gate"]:
            gates.append(instance)
            net = connections.get(cell["clock_pins"][0]) if cell["clock_pins"] else None
        elif cell["buffer"]:
            net = connections.get(cell["inputs"][0])
        else:
            return "other", gates, f"{cell_type} {instance}/{pin}"
        if net is None:
            return "other", gates, f"unconnected clock input of {instance}"
    return "other", gates, f"more than {MAX_DEPTH} cells from the root"


def main():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build" / DESIGN / "synth" / f"{DESIGN}.v"),
                        help="flat netlist, Verilog or Yosys JSON (default: the synthesized one)")
    parser.add_argument("--top", default=DESIGN)
    parser.add_argument("--clock", default="clk", help="clock root port")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files with the cells (default: the kit's typical cells and SRAM)")
    parser.add_argument("--min-gated", type=float, default=0.90)
    parser.add_argument("--max-free", type=float, default=0.02)
    args = parser.parse_args()

    liberty = args.liberty or [pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                               pdk / "sg13g2_sram" / "lib" / f"{MACRO}_typ_1p20V_25C.lib"]
    try:
        cells = read_cells(liberty)
        path = Path(args.netlist)
        netlist = read_json(path, args.top) if path.suffix == ".json" else read_verilog(path, args.top)
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    unknown = sorted({cell_type for cell_type, _ in netlist.instances.values() if cell_type not in cells})
    if unknown:
        print(f"FAIL cells missing from the Liberty files: {' '.join(unknown)}")
        return 1
    if netlist.ports.get(args.clock) != "input":
        print(f"FAIL no input port {args.clock}")
        return 1

    driven = drivers(netlist, cells)
    classes = {"gated": [], "free": [], "other": []}
    reasons = {}
    gates_used = set()
    latches = []
    for name, (cell_type, connections) in sorted(netlist.instances.items()):
        cell = cells[cell_type]
        if cell["latch"] and not cell["gate"]:
            latches.append(name)
        if not cell["flop"]:
            continue
        clock_pins = [pin for pin in cell["clock_pins"] if pin in connections]
        if len(clock_pins) != 1:
            classes["other"].append(name)
            reasons[name] = f"{len(clock_pins)} connected clock pins"
            continue
        verdict, gates, reason = trace(connections[clock_pins[0]], netlist, cells, driven, args.clock)
        classes[verdict].append(name)
        gates_used.update(gates)
        if reason:
            reasons[name] = reason

    flops = sum(len(names) for names in classes.values())
    if flops == 0:
        print(f"FAIL no flops in {path}")
        return 1
    gated_share = len(classes["gated"]) / flops
    free_share = len(classes["free"]) / flops
    gate_count = sum(1 for cell_type, _ in netlist.instances.values() if cells[cell_type]["gate"])

    print(f"netlist: {path}, {flops} flops, {gate_count} clock gates")
    print(f"{'class':14} {'flops':>6} {'share':>8}")
    print(f"{'gated':14} {len(classes['gated']):6d} {100 * gated_share:7.2f}%")
    print(f"{'free-running':14} {len(classes['free']):6d} {100 * free_share:7.2f}%")
    print(f"{'other':14} {len(classes['other']):6d} {100 * len(classes['other']) / flops:7.2f}%")
    print(f"flops sit behind {len(gates_used)} of the {gate_count} clock gates")
    if latches:
        print(f"{len(latches)} latches besides the clock gates, not counted: {' '.join(latches)}")
    print("free-running flops:")
    for name in classes["free"]:
        print(f"  {name}")
    if classes["other"]:
        print("flops clocked neither through a gate nor from the root:")
        for name in classes["other"]:
            print(f"  {name}: {reasons[name]}")

    failed = False
    checks = [
        (gated_share >= args.min_gated, f"gated share {100 * gated_share:.2f}% (at least {100 * args.min_gated:.0f}%)"),
        (free_share <= args.max_free, f"free-running share {100 * free_share:.2f}% (at most {100 * args.max_free:.0f}%)"),
        (not classes["other"], f"{len(classes['other'])} flops with a clock from logic or from no driver"),
    ]
    for ok, text in checks:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
