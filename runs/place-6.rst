place-6: scan chains ordered by clock gate
==========================================

The chains of ``place-5`` and earlier runs follow a serpentine over 40 um
strips of the placed flops. Neighbouring flops mostly belong to different
clock gates, so 3,554 of the 6,817 shift paths of the present flow's global
placement (commit a40f8ad) run from one gated tree into another, and their
hold depends on the skew between two trees (design review, finding 23). At
commit 2e9922e ``stitch_scan_chains`` takes the flops of each
``sg13g2_slgcp_1`` gate as one cluster. The clusters follow one another from
the clock pin, the next always the one whose centre is nearest the last flop,
and each is passed along a nearest-neighbour path from its flop nearest that
point, improved by 2-opt until no pair of hops can be shortened. The sequence
is cut into eight chains of 853 and 854 flops, each ending in the AND with
``test_mode`` as before.

The run was ``taskset -c 0-3 make place THREADS=4`` as in ``place-5``, with
the tie fix of commit f30a91e. The 6,825 scan flops form 103 clusters of 2 to
367 flops. The global step took 10 minutes and the detailed step 17::

   Stitched 6825 scan flops into 8 chains of 853 854 flops.
   Scan chains: 6817 shift paths, 102 between clock gates, 250072 um from pin to pin.

The scan wire is the sum of the Manhattan distances from each ``Q`` pin to the
next ``SCD`` pin, with the legs from ``scan_in`` and to the AND gate. On the
placed databases it was traced again across the repair buffers with
``report_scan_hops`` in a scratch script.

.. list-table:: Scan chains of the present flow (commit a40f8ad) and place-6
   :header-rows: 1

   * - Figure
     - a40f8ad
     - place-6
   * - Shift paths between clock gates
     - 3,554 of 6,817
     - 102 of 6,817
   * - Scan wire after global placement
     - 223,363 um
     - 250,072 um
   * - Scan wire on the placed database
     - 207,307 um
     - 228,638 um
   * - Chains
     - 853 and 854 flops
     - 853 and 854 flops

Three orders were tried on the present flow's global placement before the
run, all with 102 crossing paths: a serpentine inside each cluster gave
334,692 um, a nearest-neighbour path 280,571 um (in a Python copy of the
order, not in the flow), and the path with 2-opt 250,072 um. The wire grows by about 12% because the largest clusters are not
compact: the two event queue entries, the front end's descriptor register and
the engine's current register, 367 flops each, spread over about 1,300 x
690 um of the logic band, so each cluster's path crosses ground that other
clusters' flops share.

``make global_place check_floorplan early scan_shift`` passed: 22 floorplan
checks, SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing,
and all eight chains shifting clean at 40 ns with the table SRAMs read back as
written. No chain starts or ends on a synchronizer flop, which stay out of the
chains.

The tie fix joined the 47 moved read registers' pins to 9 existing ties and 15
new ones and removed one tie left without pins, 1,177 ties in all, every pin
within 35 um of its tie before legalization. After legalization 172 pins lie
beyond 35 um, the farthest 52.3 um (a BIST input of ``table_ram2``); the
median is 16.5 um.

.. list-table:: Placement of a40f8ad, place-5 and place-6
   :header-rows: 1

   * - Figure
     - a40f8ad
     - place-5
     - place-6
   * - Tie cells
     - 8,298
     - 1,163
     - 1,177
   * - Standard cells, area
     - 49,967, 863,988 um2
     - 42,832, 812,205 um2
     - 42,848, 812,701 um2
   * - Global route overflow, wire length
     - 0, 4,159,065 um
     - 0, 4,221,295 um
     - 0, 4,238,272 um
   * - Tie nets on Metal1 and Metal2 alone
     - 6,956
     - 213
     - 218
   * - Setup WNS, TNS (slow, ``func``)
     - -0.112, -0.996 ns (39)
     - -0.112, -0.823 ns (35)
     - -0.082, -1.089 ns (43)

Mode ``func`` holds ``scan_en`` low, so the shift paths are not timed in this
report, and the setup changes come from the different nets that repair saw.
The worst endpoint is now ``flood_ram1.pin_data`` (-0.082 ns); the engine's
``partial`` registers stay at -0.074 ns. The vectorless power report of the
stage (``place/power.rpt``, default activities, not the bench's) fell from
46.5 to 35.7 mW with the chain order alone, which was not looked into.

Not checked: hold of the shift paths, which needs the clock tree, and the
count of hold buffers that the tree stage then adds (the design review,
finding 23, counts 236 scan hops failing hold before repair in release 1.0,
222 of them between units). The chains should shorten once each gate's
registers are placed together.
