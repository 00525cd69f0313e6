# Crystal processor

The crystal processor is the crystal-identification and inter-crystal-scatter
processor of a PET detector-module readout ASIC. It takes digitized
light-sharing events of four 8x8 LYSO blocks read by 4x4 SiPM arrays, finds
the crystal of each gamma by a maximum-likelihood search over per-crystal
light tables, splits two-crystal events, bins depth of interaction, counts a
32x32 Anger flood map per block with an optional energy gate, and sends one
record per event to the coincidence packetizer. It is one flat hard macro in
IHP SG13G2 at 140 MHz, with eight 256x64 SRAMs and about 34,600 standard
cells (47,600 after scan, ties, buffering, the clock tree and repair).

![final layout of release 1.2 (runs r12-1 and release-1.2)](runs/layout-r12-1.png)

## Targets and results

Release 1.2 is commit ab87348 (its run record and these documents came
after it and change no input of a build stage). It is a new implementation
of release 1.1's function (the flood energy gate, bit 31 of each block's
register 0, now in the RTL) with release 1.1's outline, pins, pin shapes
and pin order, and with less power and area. Run `release-1.2`, `make
signoff THREADS=8 SIGNOFF_ARGS=--release` in a fresh clone at that commit
with an empty build folder, not resumed, gave SIGNOFF PASS with the record
renewed beforehand from the same layout (`r12-1-record`), passed every
project check, and rebuilt the databases of the first full build `r12-1`
byte for byte (`runs/release-1.2.rst`, `runs/r12-1.rst`). All three targets
of release 1.2 are met. For the chip, the pins are release 1.1's and the
views are new (`doc/integration.rst`).

Release 1.1 is commit 2a58098, run `release-1.1`: the flood energy gate made
as a functional ECO on release 1.0's final database, signed off with
SIGNOFF PASS for both layouts and every project check. Release 1.0.1 is
commit 87db7a9 (run `route-9`), release 1.0's layout with paired early and
late timing models. Release 1.0 is the layout of commit d5fa7c4 (run
`route-7`). Both releases are rebuilt from their commit by `make
release_rebuild` (below). Since commit 53cb778 the flow repeats: the same
commit writes the same netlists and databases, byte for byte, from synthesis
to the final layout at a fixed thread count.

The table gives release 1.2's figures from run `release-1.2` (equal to
`r12-1`'s) beside release 1.1's from run `release-1.1`.

| Target | Limit | Release 1.2 (`release-1.2`) | Release 1.1 | Source |
|---|---|---|---|---|
| Standard-cell power at full load, typical corner | at most 29.0 mW (release 1.2) | 23.42 mW | 31.97 mW | `make power`, final netlist and SPEF |
| Clock network at full load (always-on, gates, gated buffers) | at most 11.5 mW (release 1.2) | 6.90 mW (1.40, 0.34, 5.16) | 14.38 mW (1.27, 0.36, 12.76) | as above |
| Standard-cell area | at most 930,000 um2 (release 1.2) | 895,936 um2 | 1,003,017 um2 | sign-off `cell_area_um2` |
| Core clock, slow corner | 7.14 ns | worst setup +0.069 ns (func, slow); met in both modes at every corner | +0.196 ns | sign-off |
| Hold, every corner and mode | 0 | worst +0.044 ns (func, fast) | +0.042 ns (func, fast) | sign-off |
| Flow against sign-off, worst setup and hold | within 0.03 ns | within 0.0005 ns at every corner in both modes | setup 0.205 ns, hold up to 0.046 ns worse in the flow | `make timing_table` |
| Sustained single-crystal events | at most 32 cycles each | 32 | 32 | bench `workload` |
| Sustained two-crystal events | at most 64 cycles each | 64 | 64 | bench `double` |
| Latency, single-crystal event | at most 48 cycles | 47 | 47 | bench `latency` |
| Latency, two-crystal event | at most 81 cycles | 79 | 79 | bench `latency` |
| Coverage of lines and branches | at least 90% | 100%, 99.0% | 100%, 99.0% | sign-off |
| Mutants caught | 85% overall, 70% in control | 100%, 95%; 14 of 14 named mutants of the flood energy gate (`make flood_mutants`) | the same | sign-off |
| Flops behind clock gates | at least 90% (at most 2% free) | 99.96% (three synchronizer flops free) | 99.96% | `make gating` on the final netlist |
| Idle power over full load | at most 15% | 7.2% (1.68 of 23.42 mW) | 4.8% (1.55 of 31.97 mW) | `make power` |
| Quarter-rate power over full load | at most 40% | 37.2% (8.70 of 23.42 mW) | 33.8% (10.80 of 31.97 mW) | as above |
| Clock insertion delay, every corner | at most 2.7 ns | 2.456 ns (slow) | 2.413 ns | `make clock_check` |
| Clock skew, every corner | at most 0.6 ns | 0.481 ns slow, 0.325 typical, 0.246 fast (sign-off: 0.459 ns) | 0.463 ns slow (sign-off: 0.440 ns) | as above |
| Clock-pin slew, typical corner | at most 150 ps | 58.9 ps (sign-off); 92.3 ps the largest at any clock pin | 69.4 ps; 101.4 ps | sign-off, `make clock_check` |
| Scan shift, eight chains balanced within one flop | shift and SRAMs untouched | 853 to 854 flops, clean, tables unchanged; 102 of 6,817 shift paths between clock gates | 853 to 854 flops | `make scan_shift` on the final netlist |
| Utilization after routing | at most 70% | 63.66% | 67.81% | `make layout_check` |
| Outline, pins, pin shapes and pin order | as release 1.1 | equal | | `make pin_check` in `make views` |
| Global route overflow | none | 0 | 0 | flow |
| Static IR drop per rail | at most 3% | 0.038% | 0.038% | sign-off |
| DRC, router violations, LVS | clean | 0 DRC markers (the kit's extra rules and density left out), 0, LVS 10 of 10 | the same | sign-off |
| Antennas | clean | clean | clean | sign-off |
| Slew, capacitance, fanout, port buffers | within limits | met | met | sign-off |
| TopMetal2 | none | none | none | `make layout_check` |

## Status

Closed: the specification, interface manual and review tables; the reference
model with its unit tests; the RTL with its control gates and the flood
energy gate; the self-checking bench, whose runs pass with coverage (in CI)
and mutants, with 14 named mutants of the flood energy gate, all killed (in
CI); constraints by mode; the flow from RTL to GDS with scan chains ordered
by clock gate, shared ties, release 1.1's pins placed from its pin table,
gated trees built by the project's script with one balancing delay at each
root, repair at global route and two ECO rounds whose timing equals the
sign-off's; the project's checks of power, insertion delay and skew, gated
flops, four-state reset, scan shift, utilization, TopMetal2, the flow's
timing against the sign-off's, and the pins against release 1.1's; the
hand-off views, each checked by `make views`; `make reset_mutants`; release
1.1, signed off at commit 2a58098 (`release-1.1`); release 1.2, signed off
at commit ab87348 (`release-1.2`, with the record renewed by
`r12-1-record`), which meets its three targets. The pending list is empty.

Open:

- The sign-off's equivalence of RTL and synthesis (`rtl`) rests 558 of
  22,305 compare points, the Anger unit's divider remainders among them, on
  20,000 random cycles, not on a proof (`release-1.2`); it compares with
  `scan_en` and `test_mode` at 0.
- Each gate's registers are not placed together: the large banks span 1,000
  to 1,600 um, so the tree stage's skew (0.355 ns) is just over its aim of
  0.35 ns and routing widened it to 0.481 ns at the slow corner (`r12-1`).
  Pulling each bank together after global placement (`runs/tree-3.rst`)
  saved only 0.1 mW and cost 0.107 ns of setup at global route, and is not
  in the flow; the banks that must stretch are the SRAM pin, read, lane and
  strip banks, and the bit-sliced descriptor pipeline.
- 41 delay cells balance the SRAM wrappers' pin and control gates at their
  clock inputs on the always-on tree (21 in release 1.1), so the always-on
  tree takes 1.40 mW. The control gate forms its enable with one OR level
  more than the pin gate fed by the same request; the design review proposes
  an RTL change, which is not made.
- Tie nets: legalization leaves some tied pins up to about 52 um from their
  tie, beyond the 35 um rule of the sharing step, and most tie nets use
  Metal3 (`place-6`).
- The sign-off's fanout check reads a worst fanout of 4 and does not see
  the tie nets, which drive up to eight pins; the flow's own tie check holds
  them to eight pins of one region (`r12-1`).
- Setup at the slow corner is +0.069 ns, with the repair rounds working to
  the sign-off's own figure and a setup margin of 0.16 ns.
- The reset of a flood unit's third pipeline valid bit survives as a mutant.
  No reset of at least the specified three edges can tell it apart.
- The sign-off's DRC ran without the kit's density rules, which the command
  leaves out of a plain block by default, and no metal fill is drawn. The
  SRAMs are black boxes in LVS and DRC.
- The early timing models' clock-to-output tables are the late ones moved by
  one lead for each bit and edge; the view check compares the models at the
  constraints' port loads (10 and 20 fF) alone.
- The input stage draws 0.73 mW in the quarter-rate run, against 0.08 mW at
  full load, because the testbench drives random data on `in_data` between
  events; operand isolation at the port would save nothing at full load and
  is not made.
- `make release_rebuild` has not been run to its end from this checkout.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs.


| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off of lock, design, bench, coverage and mutants, the model's unit tests, the reset mutants and the flood window mutants, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | Flow stages, each saving a database under `build/crystal_processor/`; `make eco` repairs the routed database in `ECO_ROUNDS` rounds (2) |
| `make signoff` | The whole flow of the tree's design, the sign-off command on its layout and the project's own checks |
| `make flood_mutants` | 14 named mutants of the flood energy gate, each of which a bench run must kill |
| `make release_rebuild RELEASE=1.0` or `RELEASE=1.1` | Extracts the release's commit (release 1.0.1's, 87db7a9, for release 1.0's layout; 2a58098 for release 1.1) with `git archive` into `build/releases/RELEASE/` and runs that commit's `make signoff SIGNOFF_ARGS=--release` there (`RELEASE_SIGNOFF_ARGS` to change); not run in CI |
| `make power`, `make gating`, `make xcheck`, `make scan_shift` | Power ratios with bench activity, the clock power split and the power by unit, the share of gated flops, the four-state reset check and the scan shift simulation |
| `make timing_table`, `make cell_growth` | Setup and hold by mode and corner of a routed database, one corner a session; with `TABLE_SIGNOFF` set to a sign-off output folder, each beside the sign-off's figure, failing beyond 0.03 ns (`make signoff` runs it so); and the cells added from synthesis to the final layout by class |
| `make clock_check`, `make layout_check` | Insertion delay and skew at every corner and mode, utilization and the absence of TopMetal2 on the final layout |
| `make views`, `make pin_check` | The hand-off views of the final layout in `build/crystal_processor/views/`, each read back and checked against the final database, and a check that the LEF keeps release 1.1's outline, pins, pin shapes and pin order (antenna areas aside) as listed in `doc/release_1.1_pins.txt`, which `scripts/lef_pins.py table` wrote from release 1.1's LEF. `make pin_check` runs that check alone, on `PIN_CHECK_LEF` if it is given |
| `make cases` | Regenerates the bench's stimulus and expected beats from the reference model |
| `make reset_mutants` | Builds the bench on the RTL and on three copies whose input-stage control-gate enable lacks `!port_rst_n`, `!core_rst_n` or both, and runs `ready_reset` and `reset` on each; proves the copy without `!core_rst_n` equivalent to the RTL in the top's reset connection; fails unless the RTL passes, the other two copies fail a run and the proof holds |

An earlier release is rebuilt from its own commit, since the tree now holds
release 1.2's implementation: `make release_rebuild RELEASE=1.1 THREADS=8`
takes about five hours and leaves that release's databases, sign-off reports
and views under `build/releases/1.1/build/`. The sign-off command finds no
lock beside the extracted copy and reports its `lock` group as not applicable
there (seen with `--only lock` on release 1.1's files); every other group and
project check gives that release's verdict. This target has not
been run to its end from this checkout.

The sign-off of the project is the installed `signoff` command, which this
repository needs and does not contain. It is configured in
`signoff/crystal_processor.toml`, which includes the locked limits in
`signoff/crystal_processor.limits.toml`. Items that are not yet met stand in
`signoff/pending`, each with its figure and reason; the project's own checks
stand there under keys without a colon. `runs/signoff.csv` holds the
command's main figures, written by `make signoff SIGNOFF_ARGS=--record`. A
release is judged by `make signoff SIGNOFF_ARGS=--release`, which also
requires the main figures within 2% of that file; the command refuses
`--record` and `--release` together.

`make signoff` (91 minutes at eight threads on up to fifteen cores in
`release-1.2`: the layout 66, the sign-off command and the project's checks
25) needs nothing but a clean checkout: the stages
rerun when the content of their inputs changes, and since commit 53cb778
synthesis renumbers its generated names in a fixed order, so that the same
commit gives the same layout (`runs/repeat-1.rst`, `runs/route-8.rst`).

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
