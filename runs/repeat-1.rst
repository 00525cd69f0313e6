Run repeat-1: repeatability of global placement
===============================================

Global placement (``PLACE_STEP=global`` of ``flow/placement.tcl``) ran three
times at eight threads on one floorplan database (sha256 4d1091c9...), at
commit 21ad67c: once in the flow run that built it, and twice more in scratch
folders, one after the other, with other jobs on the machine.

::

    c05112d0865e6f468319c0302eaffc88012704b039e4cac3297f0594f0e7c7a0  run1 place/global.odb
    c05112d0865e6f468319c0302eaffc88012704b039e4cac3297f0594f0e7c7a0  repeat a place/global.odb
    c05112d0865e6f468319c0302eaffc88012704b039e4cac3297f0594f0e7c7a0  repeat b place/global.odb

The three databases are equal byte for byte, and so are the locations and
orientations of all 43,016 instances and the pins. Every stage of make runs
at the thread count of ``THREADS`` (8 unless given), which the stamps of the
stages record, and the sign-off runs take ``-j`` with the same count.

Synthesis does not repeat. Three runs of ``flow/synthesis.tcl`` on the same
RTL (``route-3``, ``route-4`` and one in a scratch folder) wrote three
different netlists: equal in the count of every cell type, different in the
numbering of the nets (``front_end.n4377`` in one, ``front_end.n4264`` in
another), which changes the order in which the placer sees them. The same
steps run one by one through RTLIL files gave equal results twice, so the
cause was not found. Two clean runs at one commit therefore give different
layouts. The earlier note that global placement at eight threads did not
repeat most likely came from this.

Synthesis, after commit 53cb778
-------------------------------

Seven more runs of ``flow/synthesis.tcl`` on the RTL of commit 29fbba0, in
scratch folders, four of them with ``YOSYS_MAX_THREADS=1`` (two at a time and
four at a time), wrote six different netlists (the two single-thread runs
made side by side agreed, the other two did not). Renumbered by
``scripts/canonical_names.py``, which gives each generated name ``UNIT.nK``
its number in the order of first use after the declarations, the seven are
equal byte for byte (sha256 0316810f...), so the netlists differed in the
numbering alone, not in any cell or connection; Yosys's statistics of the
renumbered netlist equal those of the one it wrote. The make stage now
renumbers every synthesis, so that one commit gives one netlist. Whether the
later stages then repeat the whole layout is not yet shown by two full runs.
