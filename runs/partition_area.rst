Partition cell area at HISTORY_DEPTH 5
======================================

A 7 mm2 die at 1.6:1 leaves partitions of about 1,413 x 993 um, which at 63%
hold about 12% less cell area than the 525,779 um2 that ``hist_part`` has
after the scan swap (``first_synthesis.rst``, ``rtl_freeze.rst``). So we
counted where the area lies, unit by unit, before taking out storage that the
function does not need.

Area by unit
------------

Commit 181aefc, ``make unit-area`` at the slow corner against the functional
constraints. The units are kept as modules there, which costs about 1% over
the flat synthesis (456,669 um2 and 4,748 flops on the same commit). Scan
area counts every flop at 63.5 um2, since the scan swap replaces them all.
Figures are for one partition.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - flops
     - cell area (um2)
     - scan area (um2)
     - share of scan area
   * - matcher with history
     - 8
     - 2,360
     - 255,979
     - 290,223
     - 55%
   * - bank
     - 4
     - 1,528
     - 134,161
     - 156,319
     - 30%
   * - input stage
     - 1
     - 364
     - 25,041
     - 30,214
     - 6%
   * - readout
     - 1
     - 288
     - 23,633
     - 27,796
     - 5%
   * - BIST interface
     - 1
     - 86
     - 8,878
     - 10,104
     - 2%
   * - settings and status
     - 1
     - 78
     - 7,021
     - 8,135
     - 2%
   * - router
     - 1
     - 44
     - 2,622
     - 3,260
     - 1%
   * - buffers between units
     - 1
     - 0
     - 2,854
     - 2,854
     - 1%
   * - total
     -
     - 4,748
     - 460,188
     - 528,906
     - 100%

A matcher holds 295 flops: 56 for the four newest times, 90 for the ten pair
differences of 9 bits, 30 for the age stamps, 5 valid bits, 49 in the
difference stage, 52 in the scoring stage and 13 at its output. A bank holds
382: 132 in the six two-entry queues, 64 in the read data capture of both
ports, 64 carrying a forwarded base, and the rest in its pipeline. The
readout's four-beat buffer is 256 of its 288 flops.

The matchers' logic is as large as their flops. Every cycle each matcher
judged 28 spacings against both tolerances, ten of them pair differences
that had already been judged when their newer entry was scored, and its
difference stage built four three-operand 14-bit subtracts (791 um2 each in
the synthesis report's operator list).
