#!/usr/bin/env python3
"""Scan shift through the eight chains of the netlist, with the table SRAMs read back around it."""

import argparse
import json
import re
import shutil
import sys
import time
from collections import defaultdict
from pathlib import Path

from netlist_sim import DESIGN, ROOT, Failure, build, need, netlist_models, odb_netlist, run

CHAINS = 8
PERIOD_NS = 7.14
SCAN_PERIOD_NS = 40.0
TOP = "scan_shift_tb"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def net_name(text):
    return text.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        text = path.read_text()
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), net_name(match.group(2))
            if cell == "module":
                continue
            self.cells[name] = cell
            self.pins[name] = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            for pin, net in self.pins[name].items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.loads[net_name(source)].append((None, net_name(target)))
            self.driver[net_name(target)] = (None, net_name(source))

    def is_scan_flop(self, name):
        return "SCD" in self.pins[name]

    def passes(self, name):
        cell = self.cells[name]
        if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell):
            return "X", False
        if re.match(r"sg13g2_inv_", cell):
            return "Y", True
        return None, False

    def forward(self, net):
        reached = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, ()):
                if name is None:
                    stack.append((pin, inverted))
                    continue
                output, inverting = self.passes(name)
                if output and pin == "A":
                    stack.append((self.pins[name][output], inverted != inverting))
                else:
                    reached.append((name, pin, inverted))
        return reached

    def source(self, net):
        while net in self.driver:
            name, pin = self.driver[net]
            if name is None:
                net = pin
                continue
            output, _ = self.passes(name)
            if not output:
                return name
            net = self.pins[name]["A"]
        return net

    def chain(self, index):
        # the chain ends at the gate that drives scan_out[i], on its input
        # that does not come from test_mode
        gate = self.source(f"scan_out[{index}]")
        if gate not in self.cells:
            raise Failure(f"scan_out[{index}] is driven by no cell")
        ends = {(gate, pin) for pin, net in self.pins[gate].items()
                if pin not in OUTPUTS and self.source(net) != "test_mode"}

        flops = []
        inverted = False
        net = f"scan_in[{index}]"
        while True:
            reached = self.forward(net)
            following = [(name, parity) for name, pin, parity in reached
                         if pin == "SCD" and self.is_scan_flop(name)]
            ending = [parity for name, pin, parity in reached if (name, pin) in ends]
            after = flops[-1] if flops else net
            if ending and not following:
                return flops, inverted != ending[0]
            if len(following) != 1 or ending:
                raise Failure(f"chain {index} forks or breaks after {after}: "
                              f"{len(following)} scan inputs follow, {'and' if ending else 'not'} the scan_out gate")
            name, parity = following[0]
            if name in flops:
                raise Failure(f"chain {index} loops at {name}")
            flops.append(name)
            inverted = inverted != parity
            net = self.pins[name]["Q"]


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        self.exit(1, f"{self.prog}: error: {message}\n")


def lengths_override(text):
    found = re.fullmatch(r"(\d+)=(\d+)", text)
    if not found or int(found.group(1)) >= CHAINS:
        raise argparse.ArgumentTypeError(f"expected CHAIN=FLOPS with CHAIN below {CHAINS}: {text}")
    return int(found.group(1)), int(found.group(2))


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("netlist", nargs="?",
                        default=str(ROOT / "build" / DESIGN / "place" / f"{DESIGN}.odb"),
                        help="netlist with the chains, Verilog or an OpenROAD database (default: the placed one)")
    parser.add_argument("--work", default=str(ROOT / "build" / DESIGN / "scan_shift"),
                        help="folder for the netlist, models and simulator")
    parser.add_argument("--chains-report", default=str(ROOT / "build" / DESIGN / "place" / "place.json"),
                        help="flow report whose chain lengths must agree with the netlist, or none")
    parser.add_argument("--length", type=lengths_override, action="append", default=[], metavar="CHAIN=FLOPS",
                        help="shift chain CHAIN against this length instead of the traced one")
    parser.add_argument("--source", default=str(ROOT),
                        help="folder with the shift bench and the clock gate models (default: this repository)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    bench_source = Path(args.source).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        for tool in ("yosys", "verilator", "openroad"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        source = need(Path(args.netlist).absolute(), "netlist")
        bench = need(bench_source / "tests" / f"{TOP}.sv", "bench")
        if source.suffix == ".odb":
            netlist = odb_netlist(source, work / f"{DESIGN}.v", work / "write_verilog.log")
        else:
            netlist = source
        print(f"netlist: {source}")
        if bench_source != ROOT:
            print(f"bench: {bench}")

        # chains traced in the netlist
        design = Netlist(netlist)
        traced = []
        for index in range(CHAINS):
            flops, inverted = design.chain(index)
            if inverted:
                raise Failure(f"chain {index} inverts between scan_in[{index}] and scan_out[{index}]")
            traced.append(flops)
        lengths = [len(flops) for flops in traced]
        print(f"traced chains: {' '.join(str(length) for length in lengths)} flops")
        if max(lengths) - min(lengths) > 1:
            raise Failure(f"chains differ by {max(lengths) - min(lengths)} flops")
        scan_flops = {name for name in design.cells if design.is_scan_flop(name)}
        loose = scan_flops - {name for flops in traced for name in flops}
        if loose:
            raise Failure(f"{len(loose)} scan flops are on no chain, for example {sorted(loose)[0]}")
        plain = sorted(name for name, cell in design.cells.items()
                       if re.match(r"sg13g2_df", cell) and name not in scan_flops)
        print(f"scan flops: {len(scan_flops)}, all on a chain; flops without scan: {' '.join(plain) or 'none'}")

        if args.chains_report != "none":
            report = json.loads(need(Path(args.chains_report), "chains report").read_text())
            reported = {entry["in"]: entry["length"] for entry in report.get("chains", [])}
            expected = [reported.get(f"scan_in[{index}]") for index in range(CHAINS)]
            if expected != lengths:
                raise Failure(f"{args.chains_report} gives chains of {expected}, the netlist {lengths}")
            print(f"chains report agrees: {args.chains_report}")

        shifted = list(lengths)
        for index, length in args.length:
            print(f"chain {index} is shifted against {length} flops instead of {lengths[index]}")
            shifted[index] = length

        # simulator
        sources = netlist_models(work, netlist, bench_source) + [netlist, bench]
        binary = build(work, TOP, sources, args.threads)

        # shift
        plusargs = [f"+period_ns={PERIOD_NS}", f"+scan_period_ns={SCAN_PERIOD_NS}"]
        plusargs += [f"+length{index}={length}" for index, length in enumerate(shifted)]
        log = work / "shift.log"
        try:
            output = run([str(binary), *plusargs], log)
        except Failure:
            output = log.read_text(errors="replace")
        for line in output.splitlines():
            if line.startswith("scan_shift:"):
                print(f"  {line}")
        lines = [line.strip() for line in output.splitlines()]
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            raise Failure(f"the shift did not pass on the netlist, see {log}")
        measured = {int(found.group(1)): int(found.group(2)) for found in
                    re.finditer(r"scan_shift: chain (\d+) length \d+, .*measured delay (-?\d+)", output)}
        if [measured.get(index) for index in range(CHAINS)] != lengths:
            raise Failure(f"measured delays {measured} differ from the traced chains")
    except Failure as failure:
        print(f"FAIL {failure}")
        print(f"{time.time() - started:.0f} s")
        return 1

    print()
    print(f"{'chain':>5} {'flops':>6} {'first flop':40} {'last flop':40}")
    for index, flops in enumerate(traced):
        print(f"{index:5} {len(flops):6} {flops[0]:40} {flops[-1]:40}")
    print()
    print(f"PASS {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift at {SCAN_PERIOD_NS:.0f} ns, "
          f"and the table SRAMs keep their words, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
