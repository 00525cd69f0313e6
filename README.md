# Crystal processor

The crystal processor is the crystal-identification and inter-crystal-scatter
processor of a PET detector-module readout ASIC. It takes digitized
light-sharing events of four 8x8 LYSO blocks read by 4x4 SiPM arrays, finds
the crystal of each gamma by a maximum-likelihood search over per-crystal
light tables, splits two-crystal events, bins depth of interaction, counts a
32x32 Anger flood map per block, and sends one record per event to the
coincidence packetizer. It is one flat hard macro in IHP SG13G2 at 140 MHz,
with eight 256x64 SRAMs and about 34,000 standard cells (56,000 after
scan, ties, buffering, the clock tree and repair).

![final layout of release 1.1](runs/layout-1.1.png)

## Targets and results

Release 1.1 is commit 2a58098 (its run record and these documents came
after it and change no input of a build stage). It adds the flood energy gate, bit 31 of each
block's register 0, made as a functional ECO on release 1.0's final database
(`eco/flood_window.patch`, `flow/flood_window.tcl`), which does not move.
Run `release-1.1`, `make signoff THREADS=8 SIGNOFF_ARGS=--release` in a fresh
clone at that commit with an empty build folder, not resumed, rebuilt
release 1.0's databases byte for byte, ran the ECO on its final database
(edit and final databases equal to those of `flood-2`, byte for byte), and
gave SIGNOFF PASS for both configurations: `signoff/crystal_processor.toml`
on release 1.0's layout and `signoff/crystal_processor_flood_window.toml` on
the ECO'd layout, with its [frozen] table (ports, pins, pin order, outline
and clock tree kept) and its goals, set from the trial `flood-1`, passing.
Every project check passed on both layouts, and the 14 named mutants of the
new logic are killed (`runs/release-1.1.rst`). For the chip, the ports, pins,
outline and clock tree are those of release 1.0; the views of release 1.1 are
written under `build/flood_window/views/` (`doc/integration.rst`). Release
1.0 still rebuilds, byte for byte, from the same commit.

Release 1.0.1 is commit 87db7a9 (run `route-9`). It keeps release 1.0's
layout and changes what is handed over with it and the bench: the timing
models come as a pair for each corner and for modes func and shift, a late
model with the latest clock to output, for the chip's setup analysis, and an
early one with the earliest, for its hold analysis (`runs/views-1.rst`); the
bench has a new run, `ready_reset`, which the input stage's control-gate
enable fails without `!port_rst_n` or without both reset terms (`make
reset_mutants`).

Release 1.0 is the layout of commit d5fa7c4 (run `route-7`, built again byte
for byte by `route-8`, `route-9` and `release-1.1`). The RTL was frozen at
commit c448a72 (outline 1782.72 x 1485.54 um, 2,648,302 um2); the control
flops of every unit moved behind clock gates at 386c326, for the idle power.
Since commit 53cb778 the flow repeats: the same commit writes the same
netlists and databases, byte for byte, from synthesis to the final layout.

The table gives release 1.1's figures from run `release-1.1`, with release
1.0's from the same run beside them (equal to `route-7`'s).

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Core clock, slow corner | 7.14 ns | worst setup +0.196 ns (func, slow); met in both modes at every corner | +0.149 ns | sign-off |
| Hold, every corner and mode | 0 | worst +0.042 ns (func, fast) | +0.024 ns (func, fast) | sign-off |
| Sustained single-crystal events | at most 32 cycles each | 32 | 32 | bench `workload` |
| Sustained two-crystal events | at most 64 cycles each | 64 | 64 | bench `double` |
| Latency, single-crystal event | at most 48 cycles | 47 | 47 | bench `latency` |
| Latency, two-crystal event | at most 81 cycles | 79 | 79 | bench `latency` |
| Coverage of lines and branches | at least 90% | 100%, 99.0% | 100%, 99.0% | sign-off |
| Mutants caught | 85% overall, 70% in control | 100%, 95%; 14 of 14 named mutants of the new logic (`make flood_mutants`) | 100%, 95% | sign-off |
| Flops behind clock gates | at least 90% (at most 2% free) | 99.96% (three synchronizer flops free) | 99.96% | `make gating` on the final netlist |
| Idle power over full load | at most 15% | 4.8% (1.55 of 31.97 mW) | 4.8% (1.54 of 31.90 mW) | `make power`, final netlist and SPEF |
| Quarter-rate power over full load | at most 40% | 33.8% (10.80 of 31.97 mW) | 33.7% (10.77 of 31.90 mW) | as above |
| Clock insertion delay, slow corner | at most 2.7 ns | 2.413 ns | 2.406 ns | `make clock_check` |
| Clock skew, slow corner | at most 0.6 ns | 0.463 ns (sign-off: 0.440 ns) | 0.474 ns (sign-off: 0.450 ns) | as above |
| Clock-pin slew, typical corner | at most 150 ps | 69.4 ps (sign-off); 101.4 ps the largest at any clock pin (`make clock_check`) | 68.1 ps; 101.5 ps | sign-off, `make clock_check` |
| Scan shift, eight chains balanced within one flop | shift and SRAMs untouched | 853 to 854 flops against the ECO's chain report, clean, tables unchanged | 852 to 853 flops | `make scan_shift` on the final netlist |
| Starting utilization at the outline | 53% | 53.0% (release 1.0's netlist) | 53.0% | frozen netlist |
| Utilization after routing | at most 70% | 67.81% | 67.61% | `make layout_check` |
| Width to height | 1.2:1 | 1.2000 (outline kept) | 1.2000 | frozen outline |
| Global route overflow | none | 0 (the ECO reroutes at detailed level only) | 0 | `route-7` |
| Static IR drop per rail | at most 3% | 0.038% | 0.038% | sign-off |
| DRC, router violations, LVS | clean | 0 DRC markers (the release run leaves out the kit's extra rules and density), 0, LVS 10 of 10 | the same | sign-off |
| Antennas | clean | clean (23 diodes added in the ECO's second round) | clean (51 in the last ECO round) | sign-off |
| Slew, capacitance, fanout, port buffers | within limits | met; largest SRAM output load 24.6 fF of 64 | met; 24.4 fF | sign-off |
| TopMetal2 | none | none | none | `make layout_check` |
| Ports, pins, pin order, outline, clock tree | as release 1.0 | 0 changes (five new flops excepted on the tree) | | sign-off `frozen` |
| Cells added, removed, resized, moved; nets rerouted | at most 360, 40, 170, 500; 3,400 | 288, 28, 130, 376; 2,567 | | sign-off `goals` |

## Status

Closed: the specification, interface manual and review tables; the reference
model with its unit tests; the RTL with its control gates; the self-checking
bench, whose runs pass with coverage (in CI) and mutants, and whose full-load
and quarter-rate windows carry the same event mix, the quarter run at a
quarter of the full-load event rate; constraints by mode; the flow from RTL to
GDS with scan, a clock tree with one hub per unit and its balancing delay
below the gates (above the SRAM wrappers' request gates), read registers at
their SRAM pins, repair at global route, routing, fill and two ECO rounds with
antenna repair, run by `make signoff`, which repeats from synthesis on; one
clean `make signoff` that gave SIGNOFF PASS and passed every project check
(`route-7`; `route-6` at 29fbba0 also gave SIGNOFF PASS, with the power
script failing on an antenna diode on a clock net until 55442b8); the
project's checks of power, insertion delay and skew, gated flops, four-state
reset, scan shift, utilization and TopMetal2; the hand-off views (GDS, LEF
with antenna areas, netlists with and without supply pins, SPEF at the slow,
typical and fast corners, a late and an early Liberty model for each corner
in modes func and shift, SDC for both modes), each checked by `make views`,
which passed on the final database of release 1.0 (`views-1`, `route-9`); the
bench run `ready_reset`, and `make reset_mutants`, in which the bench kills
the input stage's control-gate enable without `!port_rst_n` and without both
reset terms, and a Yosys proof shows the copy without `!core_rst_n` alone
equivalent to the RTL (the reset synchronizer holds `port_rst_n` low whenever
`core_rst_n` is low, and in scan test both follow `rst_n`), so that no test
can catch that copy. Release 1.1: the flood window bit as a patch to a copy
of the design (RTL, model, unit tests, bench and cases), its bench runs and
14 named mutants of the new logic, all killed; the ECO on release 1.0's final
database, which repeats byte for byte from a clean build; the sign-off of
the ECO'd layout with its [frozen] table and goals; the project's checks of
the ECO'd layout and its views; one clean `make signoff` at the release
commit that gave SIGNOFF PASS for both layouts and passed every project
check on both (`release-1.1`). The pending list is empty.

Open:

- The sign-off's equivalence of RTL and synthesis (`rtl`) rests 561 of
  22,290 compare points of release 1.0 and 552 of 22,305 of release 1.1, the
  Anger unit's divider remainders among them, on 20,000 random cycles, not
  on a proof (`release-1.1`); both of its equivalence checks compare with
  `scan_en` and `test_mode` at 0.
- The ECO's goals bound the counts of changed cells and rerouted nets, not
  which nets; the reroute at SRAM and port pins moves release 1.0's tightest
  paths, which the repair rounds mend again.
- The new logic's high-fanout window select starts unbuffered from the
  synthesis and is buffered by the repair rounds; nothing checks the new
  cells' places against their fan-in beyond the sign-off's timing.
- The tree builder moves each clock gate to the root of its own tree, so the
  gates do not stay at their hubs; moving them back raised the insertion delay
  over its limit (`runs/tree-2.rst`), and no check bounds where they stand.
- The ECO's own extraction reads setup about 0.17 ns worse and hold about
  0.015 ns worse than the sign-off's (`route-6`, `route-7`), so the ECO
  repairs against a stricter figure than the one judged.
- The control gate of each SRAM wrapper forms its enable with one OR level
  more than the pin gate fed by the same request; the design review proposes
  an RTL change, which is not made.
- The reset of a flood unit's third pipeline valid bit survives as a mutant.
  No reset of at least the specified three edges can tell it apart.
- The sign-off's DRC ran without the kit's density rules, which the command
  leaves out of a plain block by default, and no metal fill is drawn.
- The early timing models' clock-to-output tables are the late ones moved by
  one lead for each bit and edge, so they keep the slope over the load of the
  latest path; the view check compares the models at the constraints' port
  loads (10 and 20 fF) alone.
- The input stage draws 0.73 mW in the quarter-rate run, against 0.08 mW at
  full load, because the testbench drives random data on `in_data` between
  events.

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
| `make timing_table`, `make cell_growth` | Setup and hold by mode and corner of a routed database, and the cells added from synthesis to the final layout by class |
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

`make signoff` (285 minutes at eight threads in `release-1.1`: release
1.0's layout 134, the flood window ECO 75, the sign-off command on both
layouts and the project's checks 76) needs nothing but a clean checkout: the stages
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
