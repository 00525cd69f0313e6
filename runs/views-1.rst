Run views-1: early and late timing models on release 1.0's layout
=================================================================

``make -j4 views THREADS=2`` at commit 4b5c760, on the final database of
``route-8`` (equal to ``route-7``'s byte for byte, release 1.0). The six
Liberty sessions ran again afterwards with a corrected report line (the
smallest lead had been printed as 0.0); the models they wrote are the same.

Cause
-----

``write_timing_model`` fills every clock-to-output table with the latest
arrival of its corner, so release 1.0's one model per corner gave the chip's
hold analysis the latest clock to output. Its view check measured the
block's earliest figure but did not compare it.

Fix
---

The Liberty view now writes two models in each session, one session per mode
and corner: the late model from ``write_timing_model``, and an early model in
which each clock-to-output table is moved by the lead of the earliest arrival
over the latest at that output bit and edge. The lead is measured in the same
session with derates of one and no input delays, as the model itself is
made. Models are written for mode shift too, so that ``scan_in`` and
``scan_out`` have arcs. The model check reads each pair as a chip does
(``read_liberty -corner C -max`` the late model, ``-min`` the early one, with
propagated clocks) and holds setup, hold, latest and earliest clock to output
at every port bit to the block within 3 ps, and fails where the earliest of
the models lies after the block's.

Results
-------

Every view check passed (``PASS views: every check``). Mode func at the
typical corner::

    ports        figure      block_ns   model_ns    diff_ps  worst_bit
    in_ready     latest        1.8246     1.8245       -0.1  in_ready
    in_ready     earliest      1.7379     1.7377       -0.2  in_ready
    out_data[*]  latest        1.6790     1.6782       -0.8  out_data[47]
    out_data[*]  earliest      1.4970     1.4963       -0.7  out_data[14]
    out_valid    latest        1.9273     1.9269       -0.4  out_valid
    out_valid    earliest      1.8231     1.8229       -0.2  out_valid

Mode shift at the fast corner::

    scan_out[*]  latest        1.3740     1.3732       -0.8  scan_out[1]
    scan_out[*]  earliest      1.2977     1.2971       -0.6  scan_out[5]

.. list-table:: Largest model error (ps), both modes
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup and hold
     - 0.1
     - 0.1
     - 0.1
   * - Latest clock to output
     - 0.8
     - 0.8
     - 0.8
   * - Earliest clock to output, before (release 1.0)
     - 58.1
     - 44.0
     - 35.6
   * - Earliest clock to output, after
     - 0.7
     - 0.7
     - 0.7

The early tables lead the late ones by 43.7 to 64.0 ps (slow), 34.8 to 48.4
(typical) and 29.3 to 38.9 (fast) in mode func, and up to 76.4, 61.7 and
48.4 ps in mode shift, where ``scan_out`` leads the most.

The check seen failing
----------------------

Release 1.0's model of each corner, copied under the new names with only its
library name changed, as both the late and the early model of mode func,
against the same block figures. The check failed at every corner with 66
misses, every output bit of the mode. Typical corner::

    in_ready     earliest      1.7379     1.7736       35.7  in_ready
    out_data[*]  earliest      1.4687     1.5117       43.0  out_data[59]
    out_valid    earliest      1.8231     1.8671       44.0  out_valid
      in_ready: earliest 1.7736 ns in the model, 1.7379 in the block
      out_data[0]: earliest 1.6515 ns in the model, 1.6110 in the block
    [ERROR FLW-0103] FAIL Liberty ..._func_typ_late.lib and ..._func_typ_early.lib
      against the block in mode func at the typ corner: 66 misses.

The slow and fast corners failed the same way (worst 58.1 and 35.6 ps). The
other branch, an earliest clock to output within 3 ps but after the block's,
was seen failing on a copy of the new typical early model with the
``out_valid`` tables raised by 1.5 ps::

    out_valid    earliest      1.8231     1.8244        1.3  out_valid
      out_valid: earliest 1.8244 ns in the model, after the block's 1.8231
    [ERROR FLW-0103] FAIL Liberty ... in mode func at the typ corner: 1 misses.

Read at a chip
--------------

A one-flop wrapper that captures ``out_valid`` in an ``sg13g2_dfrbp_1``,
with the kit's fast library and the fast pair read as in the integration
notes, gave a min arrival at the flop of 1.2052 ns (early model, falling) and
a max of 1.2686 ns (late model, rising) with propagated clocks. With ideal
clocks OpenSTA takes the models' clock-tree arcs off the clock to output
(0.4384 min, 0.2539 max), so the models are meant for propagated clocks.

Not checked
-----------

The early tables keep the late ones' slope over the load, and the check
compares the models at the constraints' port loads (10 and 20 fF) alone. No
chip-level analysis beyond the one-flop wrapper was run.
