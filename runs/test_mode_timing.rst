Test-mode timing
================

Every figure here was taken on the routed databases, netlists and SPEFs of
7197ac4 (the CI build of that commit, copied into our own build folder),
whose RTL, constraints and flow equal those of this branch before its
changes. "Sign-off before" is that build's own top run. "Sign-off after" is
``signoff run signoff/hist_top.toml --only timing -j 4`` on the same layout
with the constraints of 84bb81e and the partition views rebuilt from the
partition's routed database. "Flat before" is that build's ``make
flat-timing``, and "flat after" is ``make flat-timing`` on b2007f2, which
carries all three changes.

Shift clocks
------------

In shift the tester drives core_clk and apb_pclk from one 50 MHz clock, but
the shift mode kept the asynchronous bound (``set_max_delay
-ignore_clock_latency``) and the hold false path between the two. The scan
hops between pclk and core_clk flops were therefore bounded for setup and
never checked for hold. Shift now gives pclk core_clk's period and waveform
and has no exception between them; tck keeps its own.

There are four scan hops between the two clocks, and every one passes a
lockup latch that is clocked by the launching side and opens on its low
phase: ``scan_lockup_6_0`` and ``scan_lockup_12_0`` from pclk flops into the
code table, and the partitions' own output latches from ``u_part1`` and
``u_part2`` into APB flops. Timed as a synchronous pair they meet setup and
hold by more than 6.7 ns at both corners, so no latch is on the wrong side
and the routed database needs nothing for the chains.

What fails is hold on 234 functional D pins of scan flops between the APB
block and the core (the request and status synchronizers, and the held
address and data into ``u_regs``). The pclk tree has about 0.35 ns of
insertion at the fast corner and core_clk about 1.0 ns, so a pclk flop
launches well before a core_clk flop captures. In shift these D pins are not
selected (scan_en is 1), but the timer checks them all the same.

.. list-table:: Shift, hops between pclk and core_clk (ns)
   :header-rows: 1

   * - paths
     - check
     - before (either analysis)
     - flat after, slow
     - flat after, fast
     - sign-off after, slow
     - sign-off after, fast
   * - pclk to core_clk, 2 scan hops through lockup latches
     - setup
     - bounded by 20 ns, no clock latency
     - 8.865
     - 9.295
     - 8.870
     - 9.297
   * - pclk to core_clk, 2 scan hops through lockup latches
     - hold
     - not checked
     - 9.550
     - 9.686
     - 9.490
     - 9.665
   * - core_clk to pclk, 2 scan hops from partition scan outputs
     - setup
     - bounded by 20 ns, no clock latency
     - 6.739
     - 8.272
     - 6.728
     - 8.267
   * - core_clk to pclk, 2 scan hops from partition scan outputs
     - hold
     - not checked
     - 11.969
     - 10.824
     - 11.987
     - 10.831
   * - pclk to core_clk, 234 functional D pins
     - hold
     - not checked
     - -1.133
     - -0.526
     - -1.127
     - -0.525
   * - core_clk to pclk, 35 functional D pins
     - hold
     - not checked
     - 1.864
     - 0.756
     - not listed
     - not listed

Sign-off after, slack check::

   FAIL  slack        111 of 114 items passed, 158 s
     fail hold/shift/slow_1p08V_125C: -1.1267 ns (at least 0), u_apb.up_seen_q$_DFF_PP0_/Q to u_apb.u_to_core.meta[0]$_DFF_P_/D; 108 of 8390 endpoints miss, by 28.87 ns in all
     fail hold/shift/typ_1p20V_25C: -0.73709 ns (at least 0), u_apb.up_seen_q$_DFF_PP0_/Q to u_apb.u_to_core.meta[0]$_DFF_P_/D; 134 of 8390 endpoints miss, by 27.44 ns in all
     fail hold/shift/fast_1p32V_m40C: -0.52546 ns (at least 0), u_apb.up_seen_q$_DFF_PP0_/Q to u_apb.u_to_core.meta[0]$_DFF_P_/D; 186 of 8390 endpoints miss, by 30.06 ns in all

Every other mode and corner passed as before, and the new shift constraints
keep to the rules for port budgets, derates and exceptions::

   PASS  clocks       55 of 55 items passed, 518 s
   PASS  exceptions   3 of 3 items passed, 518 s
   PASS  constrained  40 of 40 items passed, 518 s
   PASS  sdc          49 of 49 items passed, 522 s
   figures: period_ns=7.8125 setup_slack_ns=1.0193 hold_slack_ns=-1.1267 ...

The flow repairs hold in every mode, so the next top layout will add delay
on these D paths. That delay also lands in the functional crossings, which
keep a one-period bound with more than 14 ns to spare in shift.

Partition views
---------------

The partition's three Liberty views were written from the functional
constraints, with test_mode and scan_en held at 0. A ``views`` mode of the
partition constraints now leaves test_mode, scan_en and bist_en free, and
each corner is still written in a session of its own. We rebuilt the three
views from the partition's routed database. The arcs differ only in two
places. scan_en gains a setup and a hold arc (826 arcs become 828), and
part_ready's clock-to-output tables move by up to 0.105 ns at the fast
corner and 0.214 ns at the slow one. Every scan_in and scan_out pin has the
same tables as before.

The old views were less wrong than we had thought. Holding scan_en at 0
leaves the checks at the first scan flop's SCD pin and the arcs of the
output lockup latches, so sign-off before already held the 24 scan_in hops
and 22 of the 24 scan_out hops in shift. The other two, from ``u_part1`` and
``u_part2`` into pclk flops, were cut by the hold false path between the
clocks. After both changes, sign-off's shift timing holds all 48 hops at the
partition boundary, for setup and hold, at both corners (lines of the
fast corner's ``timing/shift/fast_1p32V_m40C/sta.tsv``, slack in ns)::

   slack  min  hold  0  0.404636   u_part0/scan_in[5]              scan_in[5]
   slack  min  hold  0  10.830781  u_apb.wdata_q[24]$_DFF_P_/SCD   u_part2/scan_out[0]
   slack  min  hold  0  10.837176  u_apb.addr_q[11]$_DFF_P_/SCD    u_part1/scan_out[0]

The worst partition-boundary scan hop is 0.405 ns for hold at the fast
corner (1.310 ns at the slow one) and 6.728 ns for setup at the slow corner.
At the top, scan_en is held by case analysis in every mode, so its new arcs
are not timed there. Flat timing stays as the cross-check and gives 0.249
and 0.652 ns as the worst hold across partitions in shift at the fast and
slow corners.

TDC capture hold
----------------

Flat timing read 0.003 ns of hold at the fast corner from ``tdc_time[283]``
to ``u_capture.time_q[283]``, and sign-off read 0.093 ns on the same path.
Note that sign-off's worst hold in function, 0.054 ns, is on an APB input
(``apb_paddr[11]``), not on this path. We compared the two reports line by
line. The data path agreed within 2 ps. The difference came from two causes.

- The input delay's reference pin. Both analyses read ``at_mean_arrival``,
  which takes the register nearest the mean clock arrival. At the top's
  sign-off the partitions are views, so the mean covers the top's own
  registers, and sign-off took ``u_readout.skid_data_q[53]`` (0.960 ns). In
  the flat netlist the mean also covered the partitions' registers and fell
  to 0.903 ns, and the reference became a register behind a clock gate in
  ``u_part0``. The input was launched 74 ps earlier.
- The standard-cell Liberty. Flat timing read the kit's own copy (revision
  0.1.4), while the layout steps and sign-off read the platform's (revision
  0.1.3), whose tables differ. The clock tree to the capture flop was 16 ps
  later in flat timing.

The port budgets belong to the top's interface as signed off, so flat timing
was the one in error. Flat timing now reads the top's constraints after
``scripts/top_constraints.tcl`` has resolved them in a session of the top
alone, with the partitions' views, and it reads the platform's Liberty.

.. list-table:: Hold, function, tdc_time[283] to u_capture.time_q[283] (ns)
   :header-rows: 1

   * - analysis
     - reference pin, early clock
     - capture clock
     - slack
   * - sign-off
     - 0.912
     - 0.989
     - 0.093
   * - flat, before
     - 0.838
     - 1.005
     - 0.003
   * - flat, platform Liberty only
     - 0.859
     - 0.992
     - 0.040
   * - flat, after
     - 0.914
     - 0.992
     - 0.095

.. list-table:: Worst hold, function (ns)
   :header-rows: 1

   * - corner
     - sign-off
     - flat before
     - flat after
   * - slow
     - 0.209
     - 0.021
     - 0.208
   * - fast
     - 0.054
     - 0.003
     - 0.054

Flat timing after, summary lines of ``make flat-timing``::

   flat timing func slow: setup 0.434 ns, hold 0.208 ns, across partitions setup 1.011 ns, hold 0.652 ns, 3 unconstrained endpoints, PASS
   flat timing shift slow: setup 4.884 ns, hold -1.133 ns, across partitions setup 6.739 ns, hold 0.652 ns, 13 unconstrained endpoints, FAIL
   flat timing func fast: setup 1.897 ns, hold 0.054 ns, across partitions setup 2.686 ns, hold 0.249 ns, 3 unconstrained endpoints, PASS
   flat timing shift fast: setup 5.797 ns, hold -0.526 ns, across partitions setup 8.272 ns, hold 0.249 ns, 13 unconstrained endpoints, FAIL

Shift hold now agrees with sign-off within 6 ps at the slow corner and 1 ps
at the fast one. Flat timing was seen to fail when a resolved constraint
file was missing (``FLAT TIMING FAIL: missing TOP_SDC_DIR
(...hist_top_func_slow.sdc)``).

Left for the next layout run
----------------------------

- Rebuild the partition views with the new views mode before the top's
  synthesis and layout.
- Let the top's timing repair close shift hold on the pclk to core_clk D
  paths (108 endpoints at the slow corner, 186 at the fast, worst
  -1.127 ns), then check it with ``--only timing``. Should the repair cost
  too many buffers, the cheaper cure is to give pclk's tree an insertion
  delay near core_clk's, which functional timing does not mind.
- Run ``make flat-timing`` on that layout and compare its worst hold with
  sign-off's at both corners.
- Take the row ``hist_top:slack:hold/shift/*`` out of ``signoff/pending``
  once shift hold is met. With the row in, ``--only slack`` on the present
  layout shows slack as open.

Not checked here: the typical corner in flat timing, which has no SPEF in
the flow, and a whole sign-off run with the new views.

In the layout
-------------

The first layout at the new outline (ba8b661 and after) repaired shift hold
with the flow's own repair alone. It found 778 endpoints to mend, left 415
failing and reached -1.54 ns, because the pclk registers were clocked about
0.9 ns ahead of the core's at the fast corner. The tester drives both clocks
from one source in shift, so the cure belongs in the tree. The tree step now
lengthens pclk's root with buffers until its registers' mean arrival lies
within 0.05 ns of core_clk's (``balanced_clock`` in ``flow/hist_top.tcl``).

.. list-table::
   :header-rows: 1

   * - top layout
     - pclk stages added
     - hold buffers at the tree step
     - shift hold after routing
   * - before the balance
     - 0
     - 365, 415 ends left
     - not routed
   * - 63bfd0d
     - 15 (1.075 against 1.101 ns at the fast corner)
     - 52
     - +0.07 ns in the flow's report, and no miss in sign-off's slack check
   * - 7afd3d1
     - 15 (1.075 against 1.101 ns)
     - 201
     - see ``runs/top_signoff.rst``

With shift timed as one clock pair on the 63bfd0d layout, sign-off's slack
check passed every mode at both corners (114 of 115 items, the one left
being the pending row that nothing failed under), and the pending row for
shift hold was removed.
