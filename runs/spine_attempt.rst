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
