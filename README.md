# Crystal processor

The crystal processor is the crystal-identification and inter-crystal-scatter
processor of a PET detector-module readout ASIC. It takes digitized
light-sharing events of four 8x8 LYSO blocks read by 4x4 SiPM arrays, finds
the crystal of each gamma by a maximum-likelihood search over per-crystal
light tables, splits two-crystal events, bins depth of interaction, counts a
32x32 Anger flood map per block, and sends one record per event to the
coincidence packetizer. It is one flat hard macro in IHP SG13G2 at 140 MHz,
with eight 256x64 SRAMs and about 33,500 standard cells.

![placed layout](runs/layout.png)

## Targets and results

FIGURES

## Status

STATUS

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off of lock, design, bench and mutants, the model's unit tests, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving a database under `build/crystal_processor/` |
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
| `runs/README.rst` | The table of implementation runs and their records |
