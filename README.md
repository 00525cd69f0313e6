# Crystal processor

The crystal processor is the crystal-identification and inter-crystal-scatter
processor of a PET detector-module readout ASIC. It takes digitized
light-sharing events of four 8x8 LYSO blocks read by 4x4 SiPM arrays, finds
the crystal of each gamma by a maximum-likelihood search over per-crystal
light tables, splits two-crystal events, bins depth of interaction, counts a
32x32 Anger flood map per block, and sends one record per event to the
coincidence packetizer. It is one flat hard macro in IHP SG13G2 at 140 MHz,
with eight 256x64 SRAMs and about 34,000 standard cells (48,000 after
scan, buffering and repair).

![placed layout](runs/layout.png)

## Targets and results

Figures are from commit 3366474 of the RTL, in the runs named; `route-1`
used the flow as committed with this README. The block is not signed off:
the first routed layout misses setup, hold, antenna, electrical and clock-slew
items, and its DRC run did not finish (`signoff/pending`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | worst setup -0.747 ns after routing, extracted (-0.255 ns at placement) | `route-1`, `place-3` |
| Hold, every corner and mode | 0 | -0.119 ns | `route-1` |
| Sustained single-crystal events | at most 32 cycles each | 32 | bench `workload` |
| Sustained two-crystal events | at most 64 cycles each | 64 | bench `double` |
| Latency, single-crystal event | at most 48 cycles | 47 | bench `latency` |
| Latency, two-crystal event | at most 81 cycles | 79 | bench `latency` |
| Coverage of lines and branches | at least 90% | 100%, 99.0% | `make verify` |
| Mutants caught | 85% overall, 70% in control | 100%, 95% | `make verify` |
| Flops behind clock gates | at least 90% (at most 2% free) | 98.51% (1.49% free) | `scripts/gating_share.py`, `place-3` netlist |
| Idle power over full load | at most 15% | 5.5% (0.84 of 15.32 mW) | `scripts/power_ratio.py`, `place-3` netlist, pin loads only, ideal clock |
| Quarter-rate power over full load | at most 40% | 38.4% (5.88 of 15.32 mW) | as above |
| Clock insertion delay, slow corner | at most 2.7 ns | 2.262 to 2.655 ns (sign-off mean 2.245 ns) | `route-1` |
| Clock skew, slow corner | at most 0.6 ns | 0.392 ns (sign-off 0.552 ns) | `route-1` |
| Scan shift, eight chains balanced within one flop | shift and SRAMs untouched | 853 and 852 flops, clean, tables unchanged | `scripts/scan_shift.py`, `place-3` netlist |
| Utilization at the outline | 53% | 52.98%, die 1782.24 x 1485.54 um | `place-3` |
| Width to height | 1.2:1 | 1.1997 | `place-3` |
| Global route overflow | none | 0 | `review-1` |
| Static IR drop per rail | at most 3% | 0.107% | `route-1` |
| Router violations, LVS | clean | 0, LVS 10 of 10 | `route-1` |
| Antennas | clean | 36 nets over | `route-1` |
| DRC | clean | not finished | `route-1` |

## Status

Closed: the specification, interface manual and review table; the reference
model with its unit tests; the full RTL; the self-checking bench, whose ten
runs pass with coverage and mutants; constraints by mode; the flow through
placement on the designed floorplan with eight scan chains, within 5% of the
period at the slow corner; a clock tree within its insertion and skew limits;
routing with no router violation, a GDS, LVS, IR drop, equivalence and
crossings passing in the first sign-off; the project's checks of power
ratios, gated flops, four-state reset and scan shift.

Open:

- After routing, setup misses by 0.747 ns and hold by 0.119 ns, 36 nets
  break the antenna ratio, and some slew, capacitance and fanout limits and
  the typical-corner clock-pin slew are exceeded. Repair on the routed
  database crashed or stopped in the tool, so the fixes belong before
  detailed routing or in an ECO that avoids those faults.
- DRC did not finish on the first GDS, and gate simulation has not been run.
- The hand-off views (LEF, Liberty at the slow and fast corners, SPEF) are
  not yet written by the flow.
- The power ratios were measured on the placed netlist with pin loads only
  and no clock tree; the quarter-rate ratio has 1.6 points of margin.
- RTL freeze is not declared.
- The reset of a flood unit's third pipeline valid bit survives as a mutant.
  No reset of at least the specified three edges can tell it apart, since the
  bit clears from the stage before it and the SRAM enables are held off
  during reset.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs.


| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off of lock, design, bench and mutants, the model's unit tests, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages, each saving a database under `build/crystal_processor/` |
| `make signoff` | The whole flow, the sign-off command and the project's own checks |
| `make power`, `make gating`, `make xcheck`, `make scan_shift` | Power ratios with bench activity, the share of gated flops, the four-state reset check and the scan shift simulation |
| `make cases` | Regenerates the bench's stimulus and expected beats from the reference model |

The sign-off of the project is the installed `signoff` command, which this
repository needs and does not contain. It is configured in
`signoff/crystal_processor.toml`, which includes the locked limits in
`signoff/crystal_processor.limits.toml`. Items that are not yet met stand in
`signoff/pending`, each with its figure and reason.

Tools used as installed: Yosys with its built-in SystemVerilog front end,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with pytest,
and the IHP SG13G2 kit with its SRAMs.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The block: arithmetic, pipeline, memories, reset, clocking, floorplan and power grid |
| `doc/interface.rst` | Ports, packets, beats, registers, ordering and reset as seen at the ports |
| `doc/design_review.rst` | Faults found in the plan and the specification, their fixes and the tests that cover them |
| `doc/integration.rst` | Outline, pins, supply, clock, reset and scan for the chip |
| `runs/README.rst` | The table of implementation runs and their records |
