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

Storage taken out
-----------------

Five changes and one follow-up went in, each on its own commit and each
synthesized flat with ``make synth`` as the level's own flow does. The
partition's ports keep their cycle behaviour, except after a settings write
during a step, where the interface lets a photon see either value.

#. 6809631: the history keeps each pair's 4-bit code field and its two
   points in place of the 9-bit difference, because the points were already
   found when the pair's newer entry was the photon. The ten pair tests
   against both tolerances go from every matcher's scoring stage.
#. c26fb0e: history times are kept with the spacing bias of 48 LSB added,
   so the four subtracts of the difference stage have two operands.
#. 104be5d: T0 is registered once at ``ctx_commit``, and one delay origin,
   32 (T0 + 4) + range_offset, replaces range_offset in every matcher. The
   context keeps c1 + c2 (5 bits) in place of the third fire time (9 bits).
#. 9e76e76: the difference stage judges the photon's spacings and registers
   6 bits a difference in place of 9.
#. 2762a9d: the owner stage builds only the owner's bin, from 7 common delay
   bits and a copy of the spacing sums loaded a cycle after the scoring
   stage's. That replaces five 7-bit bins a matcher with 60 flops shared by
   the partition.
#. 369da6d: the load enable of that copy takes no reset, so a core reset
   between the two loads cannot leave the copies a shot apart.

Scan area is the flat synthesis's cell area with every flop counted at
63.5 um2. The slack estimate is the synthesis's own estimate of the layout
after it has sized the logic, which it does until the clock is just met, so
it says only that no path was left failing. WNS and TNS before sizing are
its figures with ideal clocks and wires by fan-out, before any repair.

.. list-table::
   :header-rows: 1

   * - commit
     - flops
     - cells
     - cell area (um2)
     - scan area (um2)
     - change
     - slack estimate (ns)
     - WNS before sizing (ns)
     - TNS before sizing (ns)
   * - e64c810
     - 4,748
     - 27,987
     - 456,669
     - 525,563
     -
     - 0.03
     - -0.86
     - -50.2
   * - 6809631
     - 4,508
     - 26,073
     - 426,729
     - 492,142
     - -6.4%
     - 0.03
     - -0.97
     - -55.3
   * - c26fb0e
     - 4,508
     - 25,586
     - 423,687
     - 489,095
     - -6.9%
     - 0.04
     - -0.76
     - -86.7
   * - 104be5d
     - 4,483
     - 25,039
     - 416,611
     - 481,659
     - -8.4%
     - 0.03
     - -0.84
     - -79.2
   * - 9e76e76
     - 4,387
     - 24,389
     - 409,607
     - 473,260
     - -10.0%
     - 0.03
     - -0.59
     - -26.9
   * - 2762a9d
     - 4,224
     - 23,538
     - 395,108
     - 456,400
     - -13.2%
     - 0.02
     - -0.98
     - -109.2
   * - 369da6d
     - 4,224
     - 23,555
     - 395,130
     - 456,418
     - -13.2%
     - 0.02
     - -1.04
     - -144.9

The figures before sizing move by tens of ns from one commit to the next,
and they grew worse with the last two changes (TNS from -50 to -145 ns).
Sizing still met the clock, and the margin after routing has to be measured
again (see below).

By unit, on 2762a9d with ``make unit-area``:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - cell area (um2)
     - scan area (um2)
     - before (um2)
   * - matcher with history (8)
     - 1,800
     - 197,077
     - 223,197
     - 290,223
   * - bank (4)
     - 1,528
     - 134,396
     - 156,566
     - 156,319
   * - input stage
     - 400
     - 24,035
     - 29,744
     - 30,214
   * - readout
     - 288
     - 23,477
     - 27,655
     - 27,796
   * - BIST interface
     - 86
     - 8,867
     - 10,093
     - 10,104
   * - settings and status
     - 78
     - 6,916
     - 8,047
     - 8,135
   * - router
     - 44
     - 2,615
     - 3,253
     - 3,260
   * - buffers between units
     - 0
     - 3,701
     - 3,701
     - 2,854
   * - total
     - 4,224
     - 401,084
     - 462,256
     - 528,906

The partition's scan area falls by 13.2% in the flat synthesis and 12.6% in
the count by unit, against the 12% that a 7 mm2 die at 1.6:1 needs, so the
outline target is reached at synthesis. A matcher now holds 225 flops in
place of 295. The input stage grew by 36 flops for the delay origin and the
second copy of the spacing sums, which saves 28 flops in each matcher.

What limits it
--------------

The banks (34% of what is left), the readout buffer and the input stage's
timestamp halves and context are sized by the specification: two-entry
queues per source, a forwarded base for back-to-back merges, read data
captured at both ports for BIST, and four beats of buffer behind the read
loop. Taking any of them out changes the bank's stated behaviour or the
readout's latency, which we did not do. The matchers' remaining flops are
the four newest times (56), the age stamps (30), the pair codes and points
(60) and the pipeline between the stages.

Checks run
----------

Sign-off's bench item passed at both levels on every commit of the list,
6809631 to 369da6d (``signoff run signoff/hist_part.toml --only bench`` with
15 of 15 items and ``signoff/hist_top.toml`` with 17 of 17), with the same
figures as before: one bank update a cycle, 4,096 readout cycles and 10,314
BIST cycles. To see that the bench reaches the owner stage's copy, we ran the
top's bench once on 2762a9d with the owner stage reading the scoring stage's
copy instead. ``test=readout`` and ``test=range_edges`` failed, on wrong bins
of hits at a shot boundary::

    fail run/test=readout: BENCH FAIL beat 3006 (group 5 bin 446): 0000000000020000, expected 0000000000010000
    fail run/test=range_edges: BENCH FAIL beat 375 (group 0 bin 375): 0000000000000000, expected 0001000000000000

The bank pipeline and the readout did not change. The Murphi models were
run once on 369da6d with ``make model THREADS=4`` (bank pipeline: no error
in 1,315,971 states in 289 s, close to its five-minute limit; readout: no
error in 332 states), and ``model/test_hist_model.py`` passed 22 of 22
cases. Neither reads the RTL. The four-state simulation of the RTL through
the resets (``make four-state``) passed on 369da6d, with ``load_owner``
now without a reset::

    FOUR STATE PASS: 12 outputs known through 6 resets, 52675 samples to 13167.1 ns, 4 epoch pulses

The partition was also taken through placement, clock tree, routing and
finish on e64c810 and on 369da6d, at the unchanged outline of
1,410.24 x 1,065.96 um (``make LEVEL=hist_part finish``). Every step's checks passed, the router
left no DRC violation and no antenna violation, and every mode met setup and
hold at the flow's own extraction (slack in ns):

.. list-table::
   :header-rows: 1

   * - stage
     - e64c810
     - 369da6d
   * - placement, ideal clocks
     - +0.28 (SRAM read capture)
     - -0.05 (``part_empty``, from a matcher's ``eligible_q``)
   * - clock tree
     - +0.05 (bank drop count)
     - +0.16 (bank drop count)
   * - after routing, func slow
     - +0.43 (SRAM read capture)
     - +0.41 (SRAM read capture)
   * - after routing, hold fast
     - +0.10
     - +0.10

The worst path into each matcher stage after routing, at the slow corner in
func mode, came from a short timing session on each routed database with the
flow's own extraction (the session is not kept in the repository):

.. list-table::
   :header-rows: 1

   * - matcher stage
     - e64c810
     - 369da6d
   * - difference stage, registered differences or points
     - +1.21
     - +0.98
   * - difference stage, delay operand
     - +0.72
     - +1.47
   * - scoring stage, scores
     - +0.78
     - +1.22
   * - scoring stage, eligible flags
     - +1.34
     - +1.74
   * - owner stage, bin
     - +1.43
     - +1.19

The scoring stage gained 0.44 ns, since it no longer judges spacings. The
difference stage lost 0.23 ns and the owner stage 0.24 ns for the work they
took over, and both stay well above the partition's worst path, the SRAM
read capture. The placed design at 369da6d misses ``part_empty`` by 0.05 ns
before the clock tree. That path is unchanged logic and the clock tree step
repairs it, but it is worth watching at the smaller outline.

Not checked
-----------

The floorplan at the smaller outline has not been run, so the partition's
height at 63% and its timing there are still open. The mutant check was not
run (sign-off runs it), and the expressions of ``part_history``,
``part_matcher`` and ``part_input`` changed, so their draws may move. One
control flop was added (``load_owner`` in ``part_input``, the enable of the
second copy of the spacing sums, without a reset). We found no bench run
that writes MATCH or RANGE_OFFSET during a step, so the rule for such
writes, which changed for both, is not tested.
