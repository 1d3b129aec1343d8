Narrower spine
==============

The spine is as wide as the north-south wires beside the code-table columns
need, so we moved two groups of those wires off the cut by changing the top's
RTL, and then tried narrower spines. No function, port or port-visible
latency changed, and the partition is untouched. The change is named in the
RTL freeze record's outline section and in the pending row
``floorplan/hist_top/outline``.

Cause
-----

In the routed top of today's RTL the code-table column's read data flops
sit along the SRAM's DOUT pins (y = 206 to 969 um for the south pair), but
the shot code register, the shared context register and the fire logic sat
together at about y = 900 um, pulled toward the fire pins at the west end of
the channel. So the read data climbed past the cut and the contexts of
partitions 0 and 3 came back down. The readout of all four partitions met
in one 4:1 choice at the north end, so partition 0's and partition 3's
64-bit buses both climbed the spine.

Change
------

* The sequencer keeps a context register per partition instead of one
  shared register. Partition p's flops load the bytes of emitters 8p-2 to
  8p+9 from the shot code register at commit, so the own eight bytes come
  from the SRAM beside partition p and only two bytes on each side come from
  a neighbour's column. This adds 64 flops (320 context flops against 256),
  and the contexts reach the partitions in the same cycle as before.
* The readout merge chooses between partitions 0 and 3 first, then between
  that result and partitions 1 and 2. The first choice carries a ``keep``
  attribute. Without it synthesis paired partitions 0 and 1 in one
  ``a22oi`` per bit, placed at y = 1,508 um, and all 128 south bits still
  climbed. With it the 64 ``a22oi`` of partitions 0 and 3 sit at
  y = 684 to 752 um, beside their pins.

The fire logic was left as it was. Synthesis gave 12,447 cells, 3,500 of
them registers (12,463 without the ``keep``).

Results
-------

Every trial used the partition routed from the same RTL, one placement seed,
the south pair 40 rows up and the north pair at the core edge
(``code_end_rows {40 0}``). Only ``spine_width_min`` in ``flow/hist_top.tcl``
changed between trials, and the spine snaps to the partitions' strap pitch.
The new RTL is ade958e. Figures are at global route, timed at the slow corner with ideal clocks
(WNS is the worst of all modes), and crossings are ``make spine-crossings
CROSSINGS_STEP=global_route`` at y = 900 um. The first column is the
routed top of today's RTL (e64c810), rerun through global route from its
own placement.

.. list-table::
   :header-rows: 1

   * - 
     - today's RTL
     - new RTL
     - new RTL
     - new RTL
   * - ``spine_width_min`` (um)
     - 550
     - 550
     - 500
     - 450
   * - spine (um)
     - 555.36
     - 555.36
     - 504.96
     - 454.56
   * - die
     - 3,442.08 x 2,237.76 um, 7.703 mm2
     - 7.703 mm2
     - 3,391.68 x 2,237.76 um, 7.590 mm2
     - 3,341.28 x 2,237.76 um, 7.477 mm2
   * - top's own cells (um2)
     - 293,472
     - 301,867
     - 301,867
     - 301,867
   * - starting utilization of the top's own rows
     - 39.7%
     - 40.9%
     - 48.0%
     - 58.0%
   * - overflow at global route
     - 25
     - 7
     - 103
     - 2,507
   * - WNS at global route (ns)
     - +1.11
     - +0.89
     - +0.58
     - +0.21
   * - worst hold at global route, ideal clocks (ns)
     - -0.43
     - -0.47
     - -0.52
     - -0.53
   * - nets across y = 900 um
     - 931
     - 843
     - 819
     - 819
   * - code table read data, shot code and contexts
     - 225
     - 146
     - 173
     - 127
   * - readout of partitions 0 and 3
     - 135
     - 37
     - 32
     - 37
   * - timestamps and capture
     - 115
     - 121
     - 126
     - 120
   * - crossing lanes
     - 88
     - 87
     - 88
     - 88
   * - settings bus
     - 51
     - 54
     - 54
     - 54
   * - buffered segments and glue, not traced
     - 246
     - 322
     - 286
     - 339

At 454.56 um the router reported::

   Total          1268590        314267           24.77%             5 /  8 / 2507
   [INFO GRT-9011] Tightest area (2016.0, 1425.6) (2044.8, 1454.4) um: 181% of what detailed routing can fill; 2.3% of the die is above 100%.

The overflow lies in the side strips beside the inner ends of both pairs,
Metal4 (986) and Metal2 (714) first, then TopMetal1 (623). The earlier sweep
(``runs/top_route.rst``) gave 4,120 to 5,400 at this width and 1,006 to
1,319 at one pitch more, so the change takes out roughly half of the
overflow at 454.56 um and nearly all of it at 504.96 um.

Outcome
-------

The narrowest spine that routes globally with overflow near zero is
504.96 um (103 overflows, WNS +0.58 ns), one strap pitch less than today.
It gives a die of 7.590 mm2 at 1.516:1, so the outline is still open. We
did not try 404.16 um, the next pitch below 454.56 um, because 454.56 um
failed. ``flow/hist_top.tcl`` keeps ``spine_width_min 550`` until a
narrower spine has been routed in detail.

What limits it
--------------

The readout and the shot code now cross the cut only once each, so the
remaining demand is the timestamps of partitions 1 and 2 (about 120 nets),
the crossing lanes (88), the settings bus (54) and about 300 buffered
segments that the count does not trace. About 65 to 80 ``code_dout_q``
nets still cross, most likely toward the code table's register read
multiplexer and the BIST compare near the north end. Their sinks were not
traced. Choosing the 32-bit half beside each SRAM and pre-merging the south
pair, as for the readout, would be the next cut. Even at 454.56 um the die
is 7.477 mm2, so meeting 7 mm2 at 1.6:1 also needs the smaller partition
named in the RTL freeze record.

Not checked
-----------

Each width was placed with one seed only, and the seed spread in the
earlier sweep was larger than some of these differences. No trial went
through the clock tree or detailed routing, and the hold figures are with
ideal clocks before repair. The per-group counts were taken on
global-route databases, where the later repair buffers are missing, so
they are not directly comparable with the 914 nets of the routed top.
The equivalence check and the whole sign-off were not run on the new RTL.
The sign-off's design check passed. Of ``make model``, the readout model
passed (332 states) and the bank pipeline model was stopped by its
300-second limit at about 1.2 million states on 4 threads, so it counts as
failed here. That model covers the partition only.


Spine of 478.56 um
==================

With the partition at 1386.24 x 990.36 um the strap lattice gives a spine of
478.56 um (``spine_width_min`` 470 to 478) or 528.96 um. At 478.56 um and a
ring margin of 33 um the die is 3,317.28 x 2,086.56 um, 6.922 mm2 at 1.590:1,
which meets the outline. The next step is 528.96 um, whose die of
3,367.68 x 2,086.56 um (7.027 mm2, 1.614:1) does not. Every trial below used
the partition's placement views (LEF and three Liberty views written from
placement), the same ``code_end_rows {40 0}`` and one placement. The top was
synthesized from the branch's RTL, and the steps from floorplan to global
route were run as the Makefile's layout steps, with the partition's views
held as they were.

Cause
-----

The first run of the RTL above (a505cc3) at 478.56 um reported::

   Total          1208624        329055           27.23%             3 /  8 / 3395
   [INFO GRT-9011] Tightest area (2289.6, 820.8) (2318.4, 849.6) um: 181% of what detailed routing can fill; 3.2% of the die is above 100%.

The overflow lay in the side strips beside the inner ends of both pairs
(y = 700 to 1,000 um and 1,250 to 1,450 um), on Metal4 (1,388), Metal2
(1,176) and TopMetal1 (651). Traced through the repair buffers to the nets
they carry, 125 of the 906 nets across y = 900 um were code table read data.
Every ``code_dout_q`` bit fed four things: the shot code register, an
``a22oi`` of the register read multiplexer, the BIST compare and the next
scan flop. The multiplexer and the compare trees sat at the inner end of
the column (y = 935 to 1,135 um for the south pair), so all 64 bits of each
macro ran the column's length. Two things made them long. The east macros
are turned the other way from the west ones, so bit i of macro 3 lies at the
far end of the column from bit i of macro 0. Synthesis also built the
compare trees from bits of both ends of a column.

The second cause was placement. The fire logic sits near the fire pins at
the west end of the channel, and it drew the 256 shot code flops (median
y = 1,035 um) and then the contexts into the middle of the spine, away from
both their SRAMs and the partitions' context pins.

Changes
-------

In the RTL (60319b8), with no port or port-visible cycle changed:

* The east macros' data pins are wired in reverse, so bit i of every macro
  lies at the same height along its pair.
* A register read is chosen per pair into ``pair_rdata_q`` (64 flops), so
  one 32-bit word leaves each pair. ``code_ack`` comes one core cycle later.
* The BIST compare reduces each word to an all-ones and an all-zeros flag
  beside its column, with the byte results kept as nets, and the controller
  compares the flags one cycle later.
* Each code table macro has its own BIST data flop. One flop fed all 256
  ``A_BIST_DIN`` pins through a chain of 20 buffers (-0.28 ns).
* The readout's south choice has its own copy of ``select_q[1]``. The
  select had run down the spine through a buffer chain before the data
  climbed (-0.59 ns).

In the floorplan (a5d92ca), a 60 um region along each code table macro's
pin edge holds the macro's ``code_dout_q`` and ``shot_code_q`` bits, the
fire pulse flops of its emitters and, beside the west column of each pair,
that pair's ``pair_rdata_q``.

Results
-------

The columns are cumulative. WNS is the worst of all modes at the slow corner
with ideal clocks, and crossings are ``make spine-crossings
CROSSINGS_STEP=global_route`` at y = 900 um (upper part of the south pair)
and y = 1,300 um (lower end of the north pair), grouped.

.. list-table::
   :header-rows: 1

   * - 
     - a505cc3
     - reversed east pins, pair choice, BIST flags
     - byte compare kept, regions for read data and shot codes
     - pair read flops, BIST data per macro
     - fire and read flops in the regions
     - south select copy (a5d92ca)
     - a5d92ca at 528.96 um
   * - spine (um)
     - 478.56
     - 478.56
     - 478.56
     - 478.56
     - 478.56
     - 478.56
     - 528.96
   * - die (mm2, aspect)
     - 6.922, 1.590
     - 6.922, 1.590
     - 6.922, 1.590
     - 6.922, 1.590
     - 6.922, 1.590
     - 6.922, 1.590
     - 7.027, 1.614
   * - starting utilization of the top's own rows
     - 59.9%
     - 60.2%
     - 60.2%
     - 61.1%
     - 61.2%
     - 61.1%
     - 50.9%
   * - overflow at global route
     - 3,395
     - 4,282
     - 943
     - 1,470
     - 197
     - 583
     - 15
   * - WNS at global route (ns)
     - +0.05
     - +0.07
     - -0.28
     - +0.24
     - -0.59
     - -0.05
     - +0.67
   * - worst hold, ideal clocks (ns)
     - -0.62
     - -0.59
     - -0.51
     - -0.47
     - -0.48
     - -0.50
     - -0.62
   * - nets across y = 900 um
     - 906
     - 794
     - 739
     - 790
     - 744
     - 749
     - 758
   * - code table read data and flags
     - 125
     - 37
     - 45
     - 38
     - 28
     - 43
     - 36
   * - shot code and contexts
     - 70
     - 46
     - 74
     - 72
     - 74
     - 72
     - 76
   * - readout of partitions 0 and 3
     - 39
     - 59
     - 48
     - 49
     - 55
     - 40
     - 40
   * - timestamps and capture
     - 133
     - 130
     - 132
     - 130
     - 132
     - 131
     - 130
   * - crossing lanes
     - 88
     - 85
     - 87
     - 89
     - 90
     - 90
     - 88
   * - register, APB, BIST and write buses
     - 163
     - 164
     - 139
     - 157
     - 148
     - 144
     - 133
   * - glue, fire, scan and tie nets
     - 288
     - 273
     - 214
     - 255
     - 217
     - 229
     - 255
   * - nets across y = 1,300 um
     - 910
     - 1,070
     - 861
     - 904
     - 782
     - 797
     - 816
   * - code table read data and flags
     - 41
     - 95
     - 80
     - 18
     - 39
     - 46
     - 39
   * - shot code and contexts
     - 61
     - 148
     - 67
     - 127
     - 65
     - 74
     - 78

The synthesized top grew from 12,422 to 12,532 cells (3,500 to 3,588
flops). The last column of 478.56 um is what a5d92ca builds, and a second
run of it gave the same global route. At 478.56 um the router reports::

   Total          1208624        304706           25.21%             2 /  5 / 583
   [INFO GRT-9011] Tightest area (1296.0, 1497.6) (1324.8, 1526.4) um: 115% of what detailed routing can fill; 0.5% of the die is above 100%.

The 583 lie at the inner ends of both pairs (y = 650 to 800 um and 1,250 to
1,450 um) in both side strips, on Metal2 (250), Metal4 (249) and TopMetal1
(79), mostly at 100 to 120% of capacity and in no solid band. Removing the
code table's long wires moved the worst cut from the south pair to the north
pair's lower end, where the register, APB and write buses meet the logic in
the gap between the pairs.

Placements of nearly the same netlist differ far more than the changes
between some columns. The fourth and fifth columns share their layout
settings and differ by one flop, yet give 197 and 583 overflows. The
crossing counts barely move between them, so the overflow is as much a
matter of where the placer spreads the wires as of how many there are.

We also tried a tie cell beside every constant load (``repair_tie_fanout``
after the scan stitch), since synthesis leaves one tie cell per constant for
the whole top. The repair placed only 11 ties, because the loads on the
SRAMs' pin edges sit in halos without rows, and global route gave 576
overflows with WNS -0.62 ns. The change was dropped.

Outcome
-------

A spine of 478.56 um, set by ``spine_width_min 475``, gives the outline
(6.922 mm2 at 1.590:1), 61.1% starting utilization of the top's own rows and
WNS -0.05 ns at global route, but 583 overflows, so the goal of a few tens
is not met. 528.96 um routes globally with 15 overflows and WNS +0.67 ns,
but its die is 7.027 mm2 at 1.614:1 and its rows start at 50.9%, so it
fails both the outline and the utilization check. We recommend 478.56 um,
since only it can close the outline, and leave the overflow to the detailed
router and the next cuts below.

What the full layout run must do
--------------------------------

* Rebuild the partition at its new size through routing and write its views
  from the routed layout. The trials used views written from placement.
* Route the top in detail at 478.56 um and check the 583 gcells at the
  inner ends. If the detailed router leaves violations, the next cuts are
  the code table write data (``mem_wdata_q``, about 35 nets at each cut,
  which feeds DIN pins i and i+32 of all four macros) and the register and
  APB buses that run between the north pins and the gap.
* Check the fire path after repair. With the fire pulse flops beside their
  code bytes, the shared ``shot_cycle_q`` decode runs along all four
  columns. It was at -0.05 ns here and at -0.62 ns in the run with tie
  cells. The fire outputs now cross up to 2.4 mm to the west pins, against a
  budget of 50% of the period.
* Repair hold, which is at -0.50 ns with ideal clocks.
* Run the equivalence check and the floorplan check on the new RTL and
  layout. The code table now answers a register read one core cycle later.

Not checked
-----------

No trial went past global route, and each was one placement. The WNS and
hold figures are with ideal clocks and before timing repair, and rest on
the partition's placement views, so they are estimates. The top's RTL
testbench passed 17 of 17 items on 60319b8 (``signoff run
signoff/hist_top.toml --only bench``), with 4,096 readout cycles and the
BIST in 10,314 cycles as before, and the design check passed 14 of 14
items. Equivalence, the floorplan check and the rest of the sign-off were
not run.
