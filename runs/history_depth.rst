History depth 6
===============

Depth 5 was chosen at the first synthesis as the depth whose total came
nearest the estimate of about 128,000 cells. Since the storage cut, the
partition synthesizes to 23,551 cells and the block to 106,356, and depth 6
would come nearer. So we synthesized the partition once at HISTORY_DEPTH 6
to see whether the deeper history fits the outline. It does not, and depth 5
stays.

Runs
----

All runs are on e912e4e with four threads. Depth 5 is the level's own flow:

::

   make LEVEL=hist_part synth THREADS=4
   make LEVEL=hist_part place THREADS=4
   make LEVEL=hist_part route views THREADS=4
   make LEVEL=hist_top synth THREADS=4

``HISTORY_DEPTH`` is a localparam in ``rtl/hist_pkg.sv`` and the Makefile
has no hook for it, so depth 6 ran in a copy of the project inside the build
folder, with that one line changed and no commit:

::

   mkdir -p build/depth6/tests build/depth6/signoff
   cp -r Makefile design.json designs rtl constraints tools flow scripts build/depth6/
   cp tests/cell_count.py build/depth6/tests/
   cp signoff/*.limits.toml signoff/pending build/depth6/signoff/
   sed -i 's/HISTORY_DEPTH = 5;/HISTORY_DEPTH = 6;/' build/depth6/rtl/hist_pkg.sv
   make -C build/depth6 LEVEL=hist_part synth THREADS=4
   make -C build/depth6 LEVEL=hist_part build/hist_part/scan_swap.odb THREADS=4

The partition is going to 1,392.48 um wide in the next layout, so two more
copies ran the floorplan and scan swap at that width, with ``die_width``
(and for depth 6 ``die_height``) changed in the copy's ``flow/hist_part.tcl``:
depth 5 at 1,392.48 x 990.36 um and depth 6 at 1,392.48 x 1,065.96 um.
Starting utilization was read with ``scripts/check_floorplan.py --start``
on each scan-swapped DEF.

What ``make synth`` printed::

   depth 5: 22590 cells (limit 56000), 4224 flops, 963 buffers, 4 macros, 997731 um2
   depth 6: 26468 cells (limit 56000), 4680 flops, 1215 buffers, 4 macros, 1054645 um2

and the floorplan step::

   depth 5, 1386.24 x 990.36:  starting utilization 63.6% (456599 um2 of cells on 718110 um2 of rows, target 63.0%)
   depth 6, 1386.24 x 990.36:  starting utilization 72.4% (520194 um2 of cells on 718110 um2 of rows, target 63.0%)
   depth 6, 1392.48 x 1065.96: starting utilization 63.0% (520194 um2 of cells on 825911 um2 of rows, target 63.0%)

The printed count leaves out buffers and ties and keeps the four SRAMs.
Sign-off's ``synth_cells`` counts every standard cell and no macro, which
gives 23,551 at depth 5, the figure of release 1.0. The top gave 12,152 on
the partition's routed views, also release 1.0's figure, so the total is
still 106,356. With views from the placed partition the top gave 12,120,
because the port timing that the top sees moves its mapping a little.

Results
-------

Cell area is the standard cells as synthesized, SRAMs excluded. The
starting cell area counts every flop at its scan flop's area, as the
floorplan check does.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 5
     - depth 6
   * - cells (``synth_cells``)
     - 23,551
     - 27,681 (+17.5%)
   * - flops
     - 4,224
     - 4,680
   * - buffers
     - 963
     - 1,215
   * - cell area at synthesis
     - 395,130 um2
     - 452,045 um2 (+14.4%)
   * - starting cell area
     - 456,599 um2
     - 520,194 um2 (+13.9%)
   * - starting utilization at 1,386.24 x 990.36 um
     - 63.58%
     - 72.44%
   * - starting utilization at 1,392.48 um wide
     - 63.30% at 990.36 um
     - 62.98% at 1,065.96 um
   * - slack estimate after sizing, WNS and TNS before
     - +0.02 ns, -1.04 ns, -144.9 ns
     - +0.003 ns, -1.05 ns, -117.8 ns

The 456 extra flops are 57 in each of the eight matchers, by the register
records of the two syntheses.

Height
------

A partition is 468.72 um of margins, SRAM strips and halos plus its band of
rows, each 3.78 um tall and 1,382.88 um long at the new width (5,227 um2).
Depth 6 needs 520,194 / 0.63 = 825,705 um2 of rows, which is 157.96 rows,
so 158 rows and a partition of 468.72 + 158 x 3.78 = 1,065.96 um. The
floorplan at that size starts at 62.98%, as derived. Scaling the depth 6
synthesis area by depth 5's ratio of starting to synthesized area (1.1556)
would have given 522,370 um2 and one row more, because the scan swap adds
area by flop and depth 6 has fewer flops per um2 of logic.

The top's die is 2 x 1,392.48 + 466.08 + 2 x 33.12 = 3,317.28 um wide and
2 x H + 37.80 + 2 x 34.02 um tall (``flow/floorplan.tcl``). With
H = 1,065.96 um that is 2,237.76 um, a die of 7.423 mm2 at 1.482:1, over
7 mm2 by 6% and outside 1.6:1 within 1%. At this width the die may be at
most 2,094.24 um tall (1.584:1), which allows a partition of 994.14 um with
139 rows. Depth 6 would start at 71.59% there. With the width left free as
well, the largest partition within 7 mm2 and the aspect is
1,398.72 x 997.92 um, 140 rows and 735,122 um2, where depth 6 would start at
70.76%, still 11% short of the rows it needs at 63%.

Depth 5 is therefore the largest depth that fits the outline. Depth 6 would
give 4 x 27,681 + 12,152 = 122,876 cells in all, nearer the estimate of about
128,000, but only on a die of 7.4 mm2.

Not checked
-----------

Depth 6 was not placed, timed after placement, routed or simulated, and the
top was not synthesized or floorplanned against a depth 6 partition. The top
takes no part of its logic from ``HISTORY_DEPTH``, so its 12,152 cells are
assumed for the depth 6 total. The floorplans at 1,392.48 um ran on copies of
the settings, not on the 1.1 layout, and only the partition's; the top's
spine of 466.08 um at that width is the 1.1 layout's figure. The best 7 mm2
outline above is arithmetic on the same formula, with the spine and channel
held, and was not floorplanned.
