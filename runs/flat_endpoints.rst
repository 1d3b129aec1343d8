Unconstrained endpoints in flat timing
======================================

Flat timing times the top and its four partitions as one netlist in every
mode at the slow and fast corners. It has always printed how many endpoints
``check_setup -unconstrained_endpoints`` finds in each mode, but it passed
whatever the count was. On e912e4e it printed 4 in func, mbist and tap and 14
in shift and capture, and nobody had written down which endpoints those were
or why they may stay unconstrained. Since 1e6c455 the script reads the names
from the report and holds each one to an entry of
``scripts/flat_timing_unconstrained.tcl``, which gives the modes it applies
to and its reason.

The runs
--------

All runs were made in an empty build folder with four threads. The names
were first read with the script of e912e4e, on both levels built only
through placement, with the partition's views written from its placed
database::

   make LEVEL=hist_part place views THREADS=4 VIEW_SOURCE=place
   make LEVEL=hist_top place THREADS=4 VIEW_SOURCE=place
   make flat-timing FLAT_ESTIMATE=1 THREADS=4 LAST_STEP_hist_part=place LAST_STEP_hist_top=place

Both levels were then taken on to their final layouts (``make
LEVEL=hist_part finish views`` and ``make LEVEL=hist_top finish``), which
places the top again on the routed partition's views. On 1e6c455 the same
flat timing command was run on the placed netlists with placement estimates,
and then ``make flat-timing FLAT_ESTIMATE=1 THREADS=4`` on the final
layouts, where every level has extracted parasitics. The three runs name the
same endpoints in every mode and at both corners. The shift report, at either
corner::

   Warning: There are 14 unconstrained endpoints.
     apb_paddr[0]
     apb_paddr[1]
     part_rst_q[0]$_DFF_P_/D
     part_rst_q[1]$_DFF_P_/D
     part_rst_q[2]$_DFF_P_/D
     part_rst_q[3]$_DFF_P_/D
     u_capture.live_q$_DFF_P_/D
     u_core_reset.sync_chain[0]$_DFF_P_/D
     u_mbist.reset_seen_q$_DFF_P_/D
     u_part0/u_bist.reset_seen_q$_DFF_P_/D
     u_part1/u_bist.reset_seen_q$_DFF_P_/D
     u_part2/u_bist.reset_seen_q$_DFF_P_/D
     u_part3/u_bist.reset_seen_q$_DFF_P_/D
     u_regs.u_tap_reset_sync.meta$_DFF_P_/D

Func, mbist and tap give the first two names and the two synchronizer
stages. The test-mode record (``runs/test_mode_timing.rst``) counted 3 and
13, because the synchronizer of ``tap_trst_n`` into core_clk came later, with
d3cecaf.

Slack on the placed layouts means nothing. There is no clock tree yet, so
core_clk reaches 14,714 pins through one net, and on the worst func path at
slow the propagated clock reaches the launching flop 121 ns after its edge
(setup -102.886 ns). The endpoint check does not depend on the tree, and
both runs on 1e6c455 report every endpoint as listed.

The endpoints
-------------

.. list-table::
   :header-rows: 1

   * - endpoint
     - modes
     - why it is unconstrained
   * - ``apb_paddr[0]``, ``apb_paddr[1]``
     - all
     - byte-lane bits that the APB slave and the register decode never read,
       so synthesis removes their flops and the ports drive nothing
   * - ``u_core_reset.sync_chain[0]``, D
     - all
     - first stage of the core reset synchronizer, fed from ``core_rst_n``
   * - ``u_regs.u_tap_reset_sync.meta``, D
     - all
     - first stage of the synchronizer of ``tap_trst_n`` into core_clk, for
       the BIST status view
   * - ``part_rst_q[3:0]``, D
     - shift, capture
     - register ``rst_sync_n``, which the synchronizer's bypass takes from
       ``core_rst_n`` when ``test_mode`` is 1
   * - ``u_capture.live_q``, D
     - shift, capture
     - registers ``rst_sync_n``, as above
   * - ``u_mbist.reset_seen_q``, D
     - shift, capture
     - registers the inverse of ``rst_sync_n``, as above
   * - ``u_part*/u_bist.reset_seen_q``, D
     - shift, capture
     - registers the inverse of the partition's reset pin, which the top
       drives from ``core_rst_n`` in test mode

Apart from the two address bits, these are not untimed. Each D pin is
reached only from a reset pin, and the reset pins have no input delay but a
maximum delay of the mode's core period (``set_max_delay
-ignore_clock_latency -from``) and no hold check. ``report_checks`` times the
paths against that bound. On the placed netlists at slow, for example,
``core_rst_n`` reaches ``u_core_reset.sync_chain[0]`` with 9.71 ns of slack in
func and ``part_rst_q[0]`` with 21.85 ns in shift. ``check_setup`` still
lists the pins, because none of their arrivals has a clock.

Result
------

.. list-table::
   :header-rows: 1

   * - check
     - e912e4e
     - 1e6c455
   * - func, mbist, tap, each corner
     - 4 unconstrained endpoints, counted only
     - 4 unconstrained endpoints, all listed
   * - shift, capture, each corner
     - 14 unconstrained endpoints, counted only
     - 14 unconstrained endpoints, all listed
   * - an endpoint without an entry
     - passes
     - fails, naming the endpoint
   * - an entry that matches nothing
     - not checked
     - fails, naming the pattern
   * - a report line that does not parse, or no readable list
     - not checked
     - fails

On the final layouts the slacks are those of the release run: setup
+0.445 ns at slow and hold +0.066 ns at fast, with both corners in FLAT
TIMING PASS.

``make flat-timing-case`` now runs every case of
``tests/cases/flat_timing``. The new case drops the byte-lane entry from the
list and adds one for the second stage of the core reset synchronizer,
which is timed. It fails for exactly those two reasons, with setup and hold
met::

   unconstrained FAIL: apb_paddr[0] in func at slow is not listed in tests/cases/flat_timing/unlisted_endpoint.tcl
   unconstrained FAIL: apb_paddr[1] in func at slow is not listed in tests/cases/flat_timing/unlisted_endpoint.tcl
   unconstrained FAIL: listed u_core_reset.sync_chain[1]*/D matched nothing in func at slow
   flat timing func slow: setup 0.445 ns, hold 0.237 ns, across partitions setup 0.825 ns, hold 0.499 ns, 4 unconstrained endpoints, 3 not as listed, FAIL
   FLAT TIMING FAIL: 3 findings at the slow corner

A list with an unknown mode in an entry, a list with a syntax error and a
missing list were each seen to stop the run with ``FLAT TIMING FAIL:
missing UNCONSTRAINED_LIST``. The report parser was tried outside the timer
on a blank line, a foreign line and a count that disagrees with the names.
All three fail.

Open
----

In capture, ``core_rst_n`` reaches the D pins of the test-mode entries
through the bypass, so a reset pin change is captured like scan data, with
one period for setup and no hold check. That is safe only if the tester
holds the resets steady around the capture edge. The chain map states that
the resets are held high in shift, but no document states it for capture.

Flat timing and its cases are not part of CI, and the typical corner is not
timed.
