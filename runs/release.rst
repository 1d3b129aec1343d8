Releases
========

A release is named by its commit on main, and each one is the commit on
which the release run below was made.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
   * - 1.0
     - 7e43d47
     - release run, 5,624 s, both levels SIGNOFF PASS
   * - 1.1
     - a4d014a
     - release run, 6,269 s, both levels SIGNOFF PASS
   * - 1.2
     - c178482
     - release run, 6,558 s, partition and ECO'd top SIGNOFF PASS
   * - 2.0
     - 7e84133
     - release run, 6,866 s, both levels SIGNOFF PASS
   * - 2.1
     - 4d5f836
     - release run, 6,697 s, partition SIGNOFF PASS, 2.1 top SIGNOFF FAIL
       on its two pending frozen items (Metal5, Via4) alone
   * - 2.2, first data (withdrawn)
     - c4cfd78
     - release run, 3,448 s, partition SIGNOFF PASS, 2.2 top SIGNOFF FAIL
       on its two pending frozen items (Metal5, Via4) alone
   * - 2.2
     - 02700c5
     - release run, 3,999 s, partition and 2.2 top SIGNOFF PASS, Metal5
       and Via4 held

Release 2.2 at 02700c5
----------------------

The first 2.2 data, of c4cfd78 below, failed the release bars on Metal5 and
Via4 alone, so it was withdrawn and 2.2 made again from the same patch,
spares and edit list. Three nets that only gain pins, ``_01280_``,
``_07194_`` and ``_08176_``, now keep their wires and gain a branch below
Metal5, as every such net does (``runs/metal_2_2.rst``, Tapped layout). The
function, the IDCODE (version 3) and the spares are those of the first
data; only the wiring on Metal1 to Metal4 and Via1 to Via3 differs, and
Metal5 and Via4 are 2.0's.

The release run
~~~~~~~~~~~~~~~

``make signoff THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RELEASE=--release`` ran
in one call on a fresh clone of 02700c5 into an empty build folder with an
empty HOME, on a machine with 15 cores and nothing else running. It rebuilt
both 2.0 levels from the locked scripts and made the metal-only change. The
router's first try left 2 markers beside the anchors' 85, shorts of new
wires with held Metal2 wires of other nets at ``spare_r06c00_inv_1_1`` and
``spare_r07c00_buf_2_0``, which the assignment then left out, as in the
first data; the second left only the 82 markers at the cut anchor wires. It
then ran every own check on the 2.2 top and both sign-off runs, and ended
after 3,999 s with exit status 0::

   SIGNOFF PASS hist_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ROUTE MARKERS: 82 markers at cut anchor wires of 23 tapped nets, 0 other violations
   DEF SPLICE: 55 nets routed anew, 2 without wires, 23 tapped
   SCAN SHIFT PASS: 24 chains, 844 to 845 flops, 1706 cycles
   NETLIST SIM PASS: run tap from x, 25382 core cycles
   NETLIST SIM PASS: run tap from random, 25382 core cycles
   reset_orders: BENCH PASS on build/metal/rtl
   reset_alone: BENCH PASS on build/metal/rtl
   FLAT TIMING PASS: 5 modes at the slow corner
   FLAT TIMING PASS: 5 modes at the fast corner
   STRICT ANTENNA PASS
   mask list: 119 masks, Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 changed
   HANDOFF PASS: 24 files
   PASS  frozen       11 of 11 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hist_top_metal: 31 passed; not applicable: lock, rebuilt, faults

Every own check on the 2.2 top passed, on the 2.2 sources where they take
sources: floorplan and grid, spares (33 used, 507 left), scan shift, the 2.2
bench runs on the patched RTL and on the 2.2 netlist and their failure on
the 2.0 netlist, the patch and edit bad cases with the marker and splice
cases of the tapped nets, four-state on the patched RTL and on the netlists
with the bad case on the patched RTL, the whole-netlist runs from X and from
a random start with the planted-fault case, the reset-order runs with their
bad case, flat timing (+0.298 ns setup at slow, +0.059 ns hold at fast),
strict antenna and the hand-off. The layout DEF is the candidate's of
c0df1e6 byte for byte, and the mask list's rows are the candidate's.

Release 2.2, first data at c4cfd78 (withdrawn)
-----------------------------------------------

Release 2.2 is the metal-only change of the 2.0 top that supersedes 2.1
(``runs/metal_2_2.rst``): 2.1's refusal of settings writes during a step
and STATUS[11], CTRL.RUN kept through a refused BIST launch written with
RUN = 0, and the IDCODE at version 3. The partition is 2.0's.

The release run
~~~~~~~~~~~~~~~

``make signoff THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RELEASE=--release`` ran
in one call on a fresh clone of c4cfd78 into an empty build folder with an
empty HOME, on a machine with 15 cores, beside a CI run for its first 17
minutes. It rebuilt both 2.0 levels from the locked scripts, made the
metal-only change (the router's first try blocked two spares, which the
assignment then left out, as in the candidate), ran every own check on the
2.2 top and both sign-off runs, and ended after 3,448 s with exit status 2,
from the 2.2 top's verdict::

   SIGNOFF PASS hist_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 24 chains, 844 to 845 flops, 1706 cycles
   NETLIST SIM PASS: run tap from x, 25382 core cycles
   NETLIST SIM PASS: run tap from random, 25382 core cycles
   reset_orders: BENCH PASS on build/metal/rtl
   reset_alone: BENCH PASS on build/metal/rtl
   FLAT TIMING PASS: 5 modes at the slow corner
   FLAT TIMING PASS: 5 modes at the fast corner
   STRICT ANTENNA PASS
   HANDOFF PASS: 24 files
   FAIL  frozen       9 of 11 items passed
         fail layer/Metal5: 3 changes: _01280_ (Via4_YX gone from 1516.89 1041.18), _07194_ (...), _08176_ (...)
   PASS  goals        10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL hist_top_metal (not signed off): 30 passed; failed: frozen; not applicable: lock, rebuilt, faults

Under the release bars a pending item counts as a failure, so the 2.2 top
is not signed off: every check passed but the frozen check, which shows only
the three nets of the pending rows. The own checks on the 2.2 top all passed,
on the 2.2 sources where they take sources: floorplan and grid, spares (33
used, 507 left), scan shift, the 2.2 bench runs on the patched RTL and on the
2.2 netlist and their failure on the 2.0 netlist, the patch and edit bad
cases, four-state on the patched RTL and on the netlists with the bad case
on the patched RTL, the whole-netlist runs from X and from a random start
with the planted-fault case, the reset-order runs on the patched RTL and
testbench with their bad case, flat timing (+0.245 ns setup at slow, +0.059
ns hold at fast), strict antenna and the hand-off. The layout is the
candidate's, byte for byte in its DEF, and so is the mask list.

2.1 and 2.2 side by side
~~~~~~~~~~~~~~~~~~~~~~~~

Every column is a release run (4d5f836, c4cfd78 and 02700c5).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2, first data
     - 2.2
   * - setup, partition / top / flat
     - +0.399 / +0.968 / +0.394 ns
     - +0.399 / +0.369 / +0.245 ns
     - +0.399 / +0.463 / +0.298 ns
   * - hold, partition / top / flat
     - +0.107 / +0.059 / +0.059 ns
     - +0.107 / +0.059 / +0.059 ns
     - +0.107 / +0.059 / +0.059 ns
   * - IR drop, top (worst rail)
     - 0.656%
     - 0.656%
     - 0.656%
   * - power, top
     - 157.40 mW
     - 157.40 mW
     - 157.40 mW
   * - spares used, left at the top
     - 22, 518
     - 33, 507
     - 33, 507
   * - nets rerouted
     - 55 (bound 56)
     - 80 (bound 80)
     - 80 (bound 80): 57 routed again, 23 tapped
   * - masks changed against 2.0
     - Metal1 to Metal5, Via1 to Via4 (9)
     - Metal1 to Metal5, Via1 to Via4 (9)
     - Metal1 to Metal4, Via1 to Via3 (7)
   * - Metal5 lost, pending
     - 29.1 um on 2 nets, 2 Via4
     - 63.1 um on 3 nets, 3 Via4
     - none
   * - DRC, LVS, antenna, strict antenna
     - 0, pass, 0, pass
     - 0, pass, 0, pass
     - 0, pass, 0, pass
   * - sign-off
     - partition PASS; top FAIL on the pending Metal5 and Via4 items
     - partition PASS; top FAIL on the pending Metal5 and Via4 items
     - partition PASS; top PASS

Release 2.1
-----------

Release 2.1 is the metal-only change of the 2.0 top (``runs/metal_2_1.rst``):
settings writes during a step are refused, STATUS[11] is new and the IDCODE
reads version 2. The partition is 2.0's.

The release run
~~~~~~~~~~~~~~~

``make signoff THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RELEASE=--release`` ran
in one call on a fresh clone of 4d5f836 into an empty build folder with an
empty HOME. It rebuilt both 2.0 levels from the locked scripts, made the
metal-only change (the router's first try blocked two spares, which the
assignment then left out, as in the candidate), ran every own check on the
2.1 top and both sign-off runs, and ended after 6,697 s with exit status 2,
from the 2.1 top's verdict::

   SIGNOFF PASS hist_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 24 chains, 844 to 845 flops, 1706 cycles
   NETLIST SIM PASS: run tap from x, 25382 core cycles
   NETLIST SIM PASS: run tap from random, 25382 core cycles
   FLAT TIMING PASS: 5 modes at the slow corner
   FLAT TIMING PASS: 5 modes at the fast corner
   STRICT ANTENNA PASS
   HANDOFF PASS: 24 files
   FAIL  frozen       9 of 11 items passed
         fail layer/Metal5: 2 changes: _01280_ (Via4_YX gone from 1516.89 1041.18), _08176_ (...)
   PASS  goals        10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL hist_top_metal (not signed off): 30 passed; failed: frozen; not applicable: lock, rebuilt, faults

Under the release bars a pending item counts as a failure, so the 2.1 top
is not signed off: every check passed but the frozen check, which shows only
the two nets of the pending rows. The own checks on the 2.1 top all passed:
floorplan and grid, spares (22 used, 1.565% left), scan shift, the 2.1 bench
on the patched RTL and on the 2.1 netlist and its failure on the 2.0
netlist, the patch and edit bad cases, four-state, the whole-netlist runs
from X and from a random start with the planted-fault case, the reset-order
runs, flat timing (+0.394 ns setup at slow, +0.059 ns hold at fast), strict
antenna and the hand-off. The layout is the candidate's first one, byte for
byte in its DEF.

Two of those checks did not take the 2.1 sources. The reset-order runs
(``reset_orders``, ``reset_alone``) and the four-state run on the RTL built
their file lists from ``rtl/`` and ``tb/`` whatever top was checked, so in
this run they passed on 2.0's RTL and testbench, and 2.1's register file never
went through them. The four-state run on the netlists did take the 2.1
netlist. From the next release on, both take the RTL and testbench of the top
being checked (``CHECK_TOP``).

2.0 and 2.1 side by side
~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are release runs (7e84133 and 4d5f836).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup, partition / top / flat
     - +0.399 / +0.970 / +0.394 ns
     - +0.399 / +0.968 / +0.394 ns
   * - hold, partition / top / flat
     - +0.107 / +0.059 / +0.059 ns
     - +0.107 / +0.059 / +0.059 ns
   * - IR drop, top (worst rail)
     - 0.66%
     - 0.656%
   * - power, top
     - 157.40 mW
     - 157.40 mW
   * - cells at the top
     - 19,977 in the netlist, 540 spares
     - the same cells; 22 spares used, 518 left
   * - nets rerouted
     - 
     - 55 (bound 56)
   * - masks changed
     - 
     - Metal1 to Metal5, Via1 to Via4 (9)
   * - DRC, LVS, antenna, strict antenna
     - 0, pass, 0, pass
     - 0, pass, 0, pass
   * - sign-off
     - both levels PASS
     - partition PASS; top FAIL on the pending Metal5 and Via4 items

Release 2.0
-----------

Release 2.0 is a new base of both levels (``runs/base_2_0.rst``). The RTL
and the testbench hold 1.2's reset clear and reset-order runs, the
whole-netlist bench holds its resets for 4 core cycles, and constraints and
limits are unchanged. The floorplan carries rails to the straps in the
macros' halos, and placement adds spare cell groups at both levels. The ECO
steps of 1.2 stay as the ECO flow, which CI runs on the 2.0 top with a test
patch.

1.2 and 2.0 side by side
~~~~~~~~~~~~~~~~~~~~~~~~

1.2's figures are its release run's on c178482, and 2.0's the release run's
on 7e84133 (the candidate gave the same ones). Slack is sign-off's, setup at
the slow corner and hold at the fast one, over every mode.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
   * - setup, partition / top / flat
     - +0.414 / +1.117 / +0.410 ns
     - +0.399 / +0.970 / +0.394 ns
   * - hold, partition / top / flat
     - +0.051 / +0.068 / +0.068 ns
     - +0.107 / +0.059 / +0.059 ns
   * - IR drop, partition VDD / VSS
     - 0.09% / 0.14%
     - 0.08% / 0.15%
   * - IR drop, top VDD / VSS
     - 0.686% / 0.879%
     - 0.65% / 0.66%
   * - power, partition / top with partitions
     - 31.17 / 157.03 mW
     - 31.26 / 157.40 mW
   * - cells at synthesis, partition / top
     - 23,551 / 12,142
     - 23,551 / 12,125
   * - placed cells, partition / top (sign-off)
     - 29,639 / 20,027
     - 30,257 / 19,969
   * - spare groups, partition / top
     - none
     - 40 / 30 (720 / 540 cells with ties)
   * - spare area, partition / top
     - none
     - 7,838 um2, 1.54% / 5,879 um2, 1.62%
   * - starting utilization, partition / top (before spares)
     - 63.30% / 63.06%
     - 63.30% / 63.10%
   * - placed utilization, partition / top (floorplan check)
     - 70.65% / 74.95%
     - 71.39% / 74.38%, spares included
   * - global route overflow before detailed routing, partition / top
     - 46 / 1,112
     - 38 / 1,487
   * - router and sign-off DRC violations
     - 0 / 0 at both levels
     - 0 / 0 at both levels
   * - antenna
     - sign-off pass at both levels; strict check of the top 0 markers
     - sign-off pass at both levels; strict check of the top 0 markers

The top's setup fell by 0.15 ns and its hold by 9 ps; both stay inside the
partition's and the flat figures, and the flat hold equals the top's. The
partition's hold rose from +0.051 to +0.107 ns; we did not trace which path
moved. The top's VSS drop fell under the project's goal of 0.75% once each
side strip row drains through three VSS stacks. The top holds 58 placed
cells fewer than in 1.2 despite its 540 spare cells, so the repair and tree
steps added about 600 cells fewer; which of them did was not traced.

The release run
~~~~~~~~~~~~~~~

``make signoff THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RELEASE=--release`` ran
in one call on a fresh clone of 7e84133, the commit that adds the
candidate's record, into an empty build folder with an empty HOME. It built
both levels from the committed files and ended with exit status 0 after
6,866 s, leaving the clone unchanged::

   SIGNOFF PASS hist_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hist_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   pass grid         960 rows, 960 rails, least stacks on a rail VDD 2, VSS 3, 0 rows with a rail on fewer than 2 stacks []
   SPARES area 5878.66 um2 of spare and spare tie cells, 1.624% of 362068.96 um2 of the other placed standard cells ...
   SPARES distance 112.34 um from u_capture.time_q\[312\]$_DFF_P_ (sg13g2_sdfrbpq_1) to spare_r00c02, ... limit 150.0 um
   SCAN SHIFT PASS: 24 chains, 844 to 845 flops, 1706 cycles
   NETLIST SIM PASS: run tap from x, 25382 core cycles
   top without the reset clear under a reset of 4 core cycles: caught
   RTL without the reset clear under a reset of 4 core cycles: caught
   flat timing func fast: setup 1.943 ns, hold 0.059 ns, ... PASS
   STRICT ANTENNA PASS
   HANDOFF PASS: 23 files

Both runs passed their record checks (19 of 19 and 20 of 20 figures)
against the candidate's, and the top its goals, the supply drop of 0.75% among
them. Every own check of the candidate passed again on the same build: the
floorplan and grid check and the spare check at both levels, scan shift,
four-state on the RTL and on the netlists with its bad case, the
whole-netlist runs from X after the 4-cycle reset and from a random state
with the planted-fault case, the bad case of the top without the reset
clear, the reset-order runs with their bad case, flat timing in every mode
(+0.394 ns setup at slow, +0.059 ns hold at fast), strict antenna (0
markers) and ``make handoff`` with the spare maps. The clone has no lock
beside it, so sign-off's lock check was not applicable there; ``signoff
lock`` passed in the working checkout. The ECO flow is not part of ``make
signoff``; CI runs it. On 7e84133 itself ``.ci/run`` passed 37 of 38 steps
in 1,178 s: the hand-off check's small case read the partition's abstract
from a build folder that CI had not filled yet. 2d4dfdb reads it from the
set, and ``.ci/run`` on a clean clone of 2d4dfdb, with an empty HOME,
passed all 38 steps in 1,161 s.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional ECO on the routed top: the
TAP's copy of the status-view valid is cleared while the core reset and the
TAP reset are both asserted, so the view is known after the specification's
reset of 4 core cycles (``runs/eco.rst``). ``rtl/``, ``constraints/``,
``flow/``, ``design.json`` and ``tb/`` hold 1.1, and ``make`` still rebuilds
both 1.1 databases from them. The partition and its sign-off are 1.1's. The
hand-off views of the top come from the ECO'd top's database.

The ECO
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - estimate (goal)
     - result
   * - cells added
     - 1 (at most 2)
     - 1, ``u_tap.u_valid_reset``
   * - cells moved or removed
     - 0 (0)
     - 0
   * - nets rerouted
     - 4 (at most 8)
     - 6: the four with changed pins and two neighbours
   * - setup at slow, top
     - 
     - +1.117 ns before and after
   * - hold at fast, top
     - 
     - +0.0679 ns before, +0.0678 ns after
   * - IR drop VDD, VSS
     - 
     - 0.686%, 0.879% before and after

Candidate on c178482
~~~~~~~~~~~~~~~~~~~~

The candidate's build ran the partition's whole sign-off, then the ECO'd
top's with ``--record`` beside the 1.1 configuration on the frozen database::

   SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hist_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed on the ECO'd top of that build (``runs/eco.rst``).
A first attempt at the ECO's routing rerouted 17 nets, over the goal, and the
cell was then placed beside the flops that it clears (``runs/eco.rst``).

The release run
~~~~~~~~~~~~~~~

``make signoff THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RELEASE=--release`` ran
in one call on a fresh clone of c178482, the commit that adds the
candidate's record, into an empty build folder with an empty HOME. It built
both 1.1 levels from the frozen files, made the ECO, and ended with exit
status 0 after 6,558 s, leaving the clone unchanged::

   ECO CONES: 2 register pins, 1 cells, 2 anchors
   eco_route: ran pass, placement pass, routed pass, route_violations pass, antennas pass
   SIGNOFF PASS hist_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hist_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   pass utilization  starting 63.06%, target 63.0% +- 1
   SCAN SHIFT PASS: 24 chains, 844 to 845 flops, 1706 cycles
   NETLIST SIM PASS: run tap from x, 25382 core cycles
   frozen top under a reset of 4 core cycles: caught
   reset_orders: BENCH PASS
   frozen RTL under a reset of 4 core cycles: caught
   flat timing func slow: setup 0.410 ns, hold 0.202 ns, ... PASS
   STRICT ANTENNA PASS
   HANDOFF PASS: 20 files

The ECO'd top's run passed its goals (1 cell added, 6 nets rerouted, none
moved or removed) and its record check, 20 of 20 figures, against the
candidate's, and the partition's passed against 1.1's. Every own check of
the candidate passed again on the same build: the floorplan check at both
levels, scan shift, four-state on the patched RTL and on the netlists with
its bad case, the whole-netlist runs from X after the 4-cycle reset and from
a random state with the planted-fault case, the frozen top's bad case, the
reset-order runs with their bad case, flat timing (+0.410 ns setup at slow,
+0.068 ns hold at fast), strict antenna (0 markers) and ``make handoff``.
The clone has no lock beside it, so sign-off's lock check was not applicable
there. It passed in the candidate's runs in the working checkout.

Release 1.1
-----------

Release 1.1 brings the top's own rows to 63% (``runs/spine_lattice.rst``)
and keeps every other target of 1.0.

Candidate on 88e801f
~~~~~~~~~~~~~~~~~~~~

Both levels were built with four threads and judged by ``signoff run
--record`` with ten threads, the partition first. A first pass on 5965f83
failed the top in two checks::

   FAIL  crossings    15 of 16 items passed, 133 s
         fail other/u_apb.hold_wdata_q[5]: u_apb.hold_wdata_q[5], scan_out[17]: matches no crossing ...
   FAIL  electrical   36 of 46 items passed, 600 s
         fail slew/func/slow_1p08V_125C: 12 pins over; worst block_diode_u_part1_test_mode/A 4.249 ns (at most 2.507) ...

The new chain order no longer ends a chain on a pclk flop, so the crossing
entry for that case matched nothing and was dropped. The ``test_mode`` net
ran from one inverter to all four partitions and the reset bypass. Every
mode holds it by case analysis, so the flow's repair never saw its slew.
The top's flow now repairs ``test_mode`` and ``scan_en`` once more with the
constants lifted (``flow/test_pins.tcl``), and the net reads 0.79 ns. The
partition's layout came out the same (same DEF, netlist and views), and
both levels were judged again::

   SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hist_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The runs wrote their figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - hist_part 1.0
     - hist_part 1.1
     - hist_top 1.0
     - hist_top 1.1
   * - setup at slow (ns)
     - +0.450
     - +0.414
     - +0.572
     - +1.117
   * - hold at fast (ns)
     - +0.080
     - +0.051
     - +0.066
     - +0.068
   * - power (mW)
     - 30.59
     - 31.17
     - 155.57
     - 157.03
   * - IR drop, VDD and VSS
     - 0.08%, 0.10%
     - 0.09%, 0.14%
     - 0.68%, 0.68%
     - 0.69%, 0.88%
   * - cells at synthesis
     - 23,551
     - 23,551
     - 12,152
     - 12,122
   * - cell area (um2)
     - 507,020
     - 511,109
     - 363,320
     - 370,570

The top's worst setup path of 1.0, from the core reset's release chain to
the readout data flops (+0.572 ns), now has +3.64 ns at sign-off. The worst
is now the fire output ``fire_pulse[16]`` at +1.117 ns. Our own checks on the same
build all passed: floorplan check (starting 63.30% and 63.06%, placed 70.6%
and 74.95%), scan shift at both levels, four-state with its bad case, the
whole-netlist runs from X and from a random state with the planted-fault
case, flat timing (+0.410 ns setup at slow, +0.068 ns hold at fast, every
unconstrained endpoint listed, both bad cases caught), strict antenna (0
markers) and ``make handoff`` (20 files).


The release run
~~~~~~~~~~~~~~~

``make signoff THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RELEASE=--release`` ran
in one call on a fresh clone of a4d014a, the commit that adds the candidate's
record, into an empty build folder with an empty HOME. It ended with exit
status 0 after 6,269 s::

   SIGNOFF PASS hist_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hist_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   pass utilization  starting 63.06%, target 63.0% +- 1
   SCAN SHIFT PASS: 24 chains, 844 to 845 flops, 1706 cycles
   NETLIST SIM PASS: run bist_apb from random, 18154 core cycles
   planted faults: caught
   FLAT TIMING PASS: 5 modes at the fast corner
   STRICT ANTENNA PASS
   HANDOFF PASS: 20 files
   make signoff rc 0, 6,269 s

Both sign-off runs printed the candidate's figures digit for digit, and each
passed its record check against them. So did our own checks: BIST from the
TAP in 10,331 cycles from X and from a random state, and flat timing at
+0.410 ns setup and +0.068 ns hold. The README's table therefore names this
run. The clone has no lock beside it, so sign-off's lock check was not
applicable there. It passed in both candidate runs in the working checkout.
``--record`` can't be combined with ``--release`` ("CI and releases compare
figures with the record"), so the candidate's runs recorded the figures
that the release run was held to.

Release 1.0
-----------

Release candidate on 2a364c3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were built from a fresh clone of 2a364c3 into an empty build
folder, with four threads for every layout step, and then judged by
``signoff run --release`` at each level, the partition first, with ten
threads. The release bars allow nothing open. Our own checks ran on the same
build. The layout is the one of e506c32: no file that a layout step reads
has changed since, and the top's picture drawn from this build is identical
to the one in ``doc/images``.

One slip is recorded here because it cost a run. Our own checks were first
started with two threads. Every layout stamp holds the thread count, so
make rebuilt both layouts with two threads while the top's sign-off run was
reading them, and that run failed its ``levels`` check ("no run of its own
has judged this GDS") and its power record (33.2 mW, the partitions'
power missing). Both layouts were then rebuilt with four threads, which
gives the same layout as before, and both levels were judged again. Every
figure below is from the second pass.

Partition (excerpt)::

   PASS  slack        60 of 60 items passed, 410 s
   PASS  bench        15 of 15 items passed, 520 s
   PASS  lvs          10 of 10 items passed, 581 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  gatesim      24 of 24 items passed, 919 s
   PASS  mutants      2 of 2 items passed, 1003 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, on the partition's run of the same build (excerpt)::

   PASS  slack        114 of 114 items passed, 519 s
   PASS  bench        17 of 17 items passed, 636 s
   PASS  power        5 of 5 items passed, 745 s
           note: each hist_part counts with the 30.59 mW of its own run
   PASS  ir           2 of 2 items passed, 834 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  lvs          11 of 11 items passed, 883 s
   PASS  mutants      2 of 2 items passed, 1308 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's mutant check caught 30 of 30 mutants over all modules and 18 of 20
in control. Mutants 14 and 18 are caught by the tests added since
(``runs/mutants.rst``), and the two control survivors are 92 and 106. Both
runs' figures are within the record's tolerances (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - hist_part
     - hist_top
   * - setup slack at slow
     - +0.450 ns
     - +0.572 ns
   * - hold slack at fast
     - +0.080 ns
     - +0.066 ns
   * - cells at synthesis
     - 23,551
     - 12,152
   * - die area
     - 1.373 mm2
     - 6.922 mm2
   * - power on the sustained workload
     - 30.6 mW
     - 155.6 mW, partitions included
   * - static IR drop, VDD and VSS
     - 0.08% and 0.10%
     - 0.68% and 0.68%
   * - run time with ten threads
     - 15 min
     - 22 min

Our own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, both levels
     - pass; the top's own rows start at 59.96%, the one open row
   * - scan shift, both levels
     - pass, 24 chains of 844 to 845 flops at the top, 6 of 704 in the
       partition
   * - four-state, RTL and final netlists, with its bad case
     - pass
   * - whole-netlist runs from X, with the planted-fault case
     - pass: bist_tap, bist_faults, bist_apb and tap, 5 to 7 s each; the
       planted faults are caught
   * - whole-netlist runs from a random start state
     - pass: bist_tap 189 s, bist_faults 242 s, bist_apb 312 s, tap 372 s;
       BIST from the TAP takes 10,331 core cycles from Update-DR to done
   * - flat timing, slow and fast, every mode
     - pass: setup +0.445 ns at slow, hold +0.066 ns at fast
   * - strict antenna
     - pass, 31 rules and 0 markers on the top's merged GDS, in 36 minutes
   * - hand-off set
     - pass, 20 files; the dies of the LEFs and GDS agree (3,317.28 x
       2,086.56 um and 1,386.24 x 990.36 um), 24 chains of 20,264 flops

The release run
~~~~~~~~~~~~~~~

The README's table and the list of limitations took their figures from the
candidate. The release run repeated ``make signoff THREADS=4
SIGNOFF_THREADS=10 SIGNOFF_RELEASE=--release`` in one call, on a fresh clone
of 7e43d47, the commit that adds the candidate's record, into an empty
build folder with an empty HOME. It ended with exit status 0 after 5,624 s
(1 h 34 min), and left the clone's files unchanged::

   SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults
   SCAN SHIFT PASS: 24 chains, 844 to 845 flops, 1706 cycles
   NETLIST SIM PASS: run bist_tap from x, 14726 core cycles
   NETLIST SIM PASS: run tap from random, 25420 core cycles
   planted faults: caught
   FLAT TIMING PASS: 5 modes at the fast corner
   STRICT ANTENNA PASS
   HANDOFF PASS: 20 files
   make signoff rc 0, 5624 s

Both sign-off runs printed the candidate's figures digit for digit (setup
+0.44985 and +0.57217 ns, hold +0.079986 and +0.066348 ns, 30.594 and
155.57 mW, 23,551 and 12,152 cells), and so did the own checks (flat setup
+0.445 ns at slow and hold +0.066 ns at fast, BIST from the TAP 10,331
cycles, and the floorplan check's 60.0% and 63.6% starting utilization,
which it now prints to two decimals, 59.96% and 63.58%, on the same
layouts). Every figure of the README's
table is therefore also the release run's. The whole-netlist runs from a
random state took 177 to 288 s each, against 189 to 372 s on the candidate's
build, which shared the machine with other runs.

Release 1.0 is commit 7e43d47 on main. The top's starting utilization is the one
open row (``signoff/pending``), and the release bars of ``signoff`` do not
judge it.
