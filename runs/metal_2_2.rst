Release 2.2 metal-only change
=============================

Release 2.2 is 2.1's change with one more mend: a CTRL write with RUN = 0
and BIST_START = 1 that is refused leaves RUN as it was, where 2.1 cleared
it. The IDCODE reads version 3. Like 2.1, the change is made on the routed
2.0 top from its spare cells, with new wiring on Metal1 to Metal4, and the
2.0 partition and top are rebuilt from the locked scripts. The figures come
from the candidate build at ``THREADS=4`` on a machine on which the 2.0
partition and top were rebuilt from an empty folder.

Patch
-----

``scripts/metal_patch.py`` proved 9,450 of 9,584 points equal to the
synthesis of the patched RTL and gave a pattern for the other 134: 2.1's
settings registers, register bus, ``csr_error_q`` and STATUS bit 11, now
``run_q``, and IDCODE bit 29 alone, since version 3 differs from 2.0's
version 1 in that bit only.

The search of 2.1 did not converge. Its rounds took a net only where every
point behind it could be mended at once. The shared settings enable
``_02366_`` now also reaches ``run_q``, whose fix is of another kind, so no
net took the 126 settings points in one round, and 40 rounds of one-bit
fixes ran out. Seven layouts and searches followed, each changed by what the
one before it showed:

.. list-table::
   :header-rows: 1

   * - try
     - search and assignment
     - result
   * - 1
     - a net may mend some of its points and keep the rest right; the final
       proof's pattern seeds a second search
     - converged after one retry, the proof having found ``run_q`` wrong on
       a refused launch with RUN = 0. A cone at ``_02364_`` took the late
       address decode into an early enable. 25 spares; -1.098 ns at
       ``csr_error_q``, 15 endpoints, on the crossing path from
       ``hold_addr_q``, which passed three spares in three groups and then
       a second patch point
   * - 2
     - functions preferred by logic levels
     - per-register terms on ``_01280_``: 33 spares, -0.430 ns at
       ``mask_q[17]`` behind the or2_1 that drives ``_01280_``, whose
       fanout the taps took to 9
   * - 3
     - each net's arrival and setup slack from the routed top; a function
       within its net's slack preferred
     - the twelve nets that mend most all went over their slack, so the
       cone at ``_02364_`` was taken again (stopped in round 1); with up to
       200 nets searched, one-bit fixes within slack did not converge
       (stopped in round 8)
   * - 4
     - a net with no function for all its points is tried without its one-
       and two-bit registers; a copied cone is taken to arrive at most three
       spare levels after its latest input, as try 1 measured
     - ``_02366_`` with a two-gate term of early nets, as in 2.1: 31 spares,
       -0.059 ns at ``csr_rdata_q[11]`` and a fanout of 9 on ``_09660_``
   * - 5
     - assignment weighs gates on tight paths up to nine times; a spare
       buffer taps a net whose fanout would pass 8
     - three router shorts; the 1 um margin blocked six spares, and no
       a21oi was left within reach
   * - 6
     - a short blocks the spares within 0.3 um
     - three spares blocked; -0.057 ns at ``mask_q[17]``, where an a21oi_1
       drove the eight loads of ``_02366_`` with a slew of 0.92 ns
   * - 7
     - an output of more than four loads is driven through a spare buffer
     - met: +0.227 ns at slow, +0.059 ns at fast, in every mode
   * - 8
     - the DEF reader takes the 5,877 cells that carry ``+ SOURCE TIMING``
       before their place, which it had skipped as taps
     - another assignment, met: +0.245 ns at slow, +0.059 ns at fast

The patch of tries 4 to 8 has six rectifications and the new register:

.. list-table::
   :header-rows: 1

   * - net
     - new function
     - points mended
   * - ``_02366_``, the shared settings write enable
     - AND with ``_01129_`` OR NOT ``_01280_``
     - 125
   * - ``_03706_``, the register bus strobe
     - OR with ``_01280_``
     - 4
   * - ``_08307_``, IDCODE bit 29
     - AND with the complement of ``_08176_``
     - 1
   * - ``_01546_``, STATUS bit 11 of the read data
     - AND with ``_01180_`` OR NOT the new register
     - 1
   * - ``_09130_``, behind ``csr_error_q``
     - a cone of the patched synthesis
     - 1
   * - ``_09044_``, behind ``run_q``
     - a cone of the patched synthesis
     - 1

The solver proved all 9,586 points of the rectified netlist equal to the
patched synthesis on the first search. Synthesis mapped the 23 gates onto the
spare kinds; with the tap buffer on ``_01280_``, the output buffer for the
loads of ``_02366_``, the flop and the inverter that holds its reset pin
high, the change uses 33 spares, the widest 236.5 um from a pin it serves.

Holding Metal5
--------------

With Metal5 and Via4 held too (``METAL_HELD_LAYERS`` and ``METAL_HELD_FROM``
on the command line), the timing-aware search found a patch of 25 gates and
seven rectifications that leaves every net with a Metal5 wire alone, but the
assignment found no a21oi within 250 um of all the pins of one of its gates
(near 1467.8, 1044.7 um; 28 free in all). The first 2.2 layout below
therefore took the wires off every net whose pins changed, and three nets
lost their Metal5 wiring and a Via4 each.

Those three, ``_01280_``, ``_07194_`` and ``_08176_``, only gain pins: the
patch reads them, and no load leaves them. From c0df1e6 on, a net that only
gains pins keeps its wires and is tapped: the routing step adds a branch from
its new pins to its kept straight wire nearest them, and the edit step
refuses to take the wires off a net with wiring from Metal5 up. The patch,
the spares and the edit list stay as they were (`Tapped layout`_).

Layout
------

This is the first 2.2 layout, of c4cfd78, which released it with Metal5 and
Via4 pending. The edit changes 111 pins, creates 33 nets and takes the wires off 80. The
scratch session held 18,545 nets as special wiring and routed the 80 on
Metal1 to Metal4. Its first try left two shorts where held Metal2 wires of
other nets cross spare pins; ``spare_r06c00_inv_1_1`` and
``spare_r07c00_buf_2_0`` were left out and the assignment ran again, after
which the router left no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (release run, 4d5f836)
     - 2.2 (candidate)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 55 (bound 56)
     - 80 (bound 80)
   * - spares used, left at the top
     - 22, 518
     - 33, 507
   * - setup at slow, top (flow's report)
     - +0.912 ns
     - +0.245 ns
   * - hold at fast, top (flow's report)
     - +0.059 ns
     - +0.059 ns
   * - power, top
     - 157.40 mW
     - 157.40 mW
   * - IR drop, top (worst rail)
     - 0.656%
     - 0.656% (7.88 mV)
   * - DRC, LVS, antenna
     - 0, pass, 0
     - 0, pass, 0
   * - equivalence with the RTL
     - equivalent to the patched RTL
     - equivalent to the patched RTL (own check and sign-off)

Sign-off
--------

The first sign-off of the candidate (``signoff run
signoff/hist_top_metal.toml --record``) failed its gate-level check: from
two of three random starts the bench's run ``bist_tap`` saw, in BIST run 0,
the code-table faults planted for run 1. The code table's memory model
counted every rise of BIST_EN from time 0, and the 2.2 synthesis let the
BIST controller pulse its enable before the reset had acted. The model now
counts a run only when it has ended after 64 BIST clocks or more (the bench's
own change; the design is untouched), and the sign-off's model of that macro
is the patched bench's.

The second run ended SIGNOFF OPEN: 30 checks passed, among them slack in
every mode at slow and fast (setup +0.369 ns, hold +0.059 ns by sign-off's
timing), electrical, equivalence, gate simulation from every start, coverage,
mutants, DRC, LVS, antenna, IR drop and the goals (cells added, removed,
moved and resized 0, nets rerouted 80 against 80), and the frozen check is
open on the two pending items, now three nets:

::

   OPEN  frozen       9 of 11 items passed
         fail layer/Metal5: 3 changes: _01280_ (Via4_YX gone from 1516.89 1041.18),
              _07194_ (Via4_YX gone from 1504.03 955.08), _08176_ (Via4_YX gone from 1494.07 1051.68)
   PASS  goals        10 of 10 items passed
   SIGNOFF OPEN hist_top_metal (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record

``_07194_`` is new against 2.1: the rectification behind ``run_q`` reads it.
The own checks on the same build passed: floorplan and grid, spares (33
used, 507 left), scan shift, the 2.2 bench on the patched RTL and on the 2.2
netlist and its failure on the 2.0 netlist, the patch and edit bad cases,
four-state on the patched RTL and on the netlists, the whole-netlist runs,
the reset-order runs on the patched RTL and testbench with their bad case,
flat timing (+0.245 ns setup at slow, +0.059 ns hold at fast), strict antenna
and the hand-off (24 files, masks Metal1 to Metal5 and Via1 to Via4).

Tapped layout
-------------

The candidate of c0df1e6 (``make THREADS=4 metal-eco``, then ``signoff run
signoff/hist_top_metal.toml --record``) takes the same edit list. The edit
step takes the wires off 57 nets, those that lose a pin and the 33 new ones,
and taps 23. In the scratch session each tapped net's new pins join a branch
net whose other end is the net's kept straight wire nearest to them: 11
anchor wires on Metal2, 11 on Metal3 and one on Metal4 (a Metal4 wire must
be 2 um long, another 0.8 um); 21 branches have one new pin and two have
two. The anchor wires lie 37.6 um (``net2054``) to
238.1 um (``_02373_``) from the new pins; the spares sit in lattice groups
away from the nets' own cells, as in the first layout.

The router left 82 markers, all at the ends of the cut anchor wires: 48
shorts of an anchor pin with its own net's shapes there and 34 minimum-area
markers of the pieces left beside it. ``scripts/route_markers.py`` found no
other marker. Three tries on the way, in a build folder of their own: a
branch ending on one of the net's old pins left 84 markers, among them cut
shorts where the branch's via fell on the net's own; handing the kept wires
to the branch net after the global route left 181, the wires' pieces at the
net's other pins now counting as shorts; and an anchor wire from 0.8 um on
every layer found no access point on a 1.88 um Metal4 wire of ``_01280_``,
hence the 2 um rule there.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (c4cfd78)
     - tapped layout (c0df1e6)
   * - nets without wires and routed again, tapped
     - 80, 0
     - 57, 23
   * - nets rerouted, by sign-off
     - 80 (bound 80)
     - 80 (bound 80)
   * - finish step's DRC check, antenna
     - 0, 0
     - 0, 0
   * - setup at slow, top (flow's report)
     - +0.245 ns
     - +0.298 ns
   * - hold at fast, top (flow's report)
     - +0.059 ns
     - +0.059 ns
   * - wire length, top (sign-off's record)
     - 2.14719e+06 um
     - 2.14675e+06 um
   * - masks changed against 2.0
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal4, Via1 to Via3

The mask comparison (``scripts/mask_changes.py`` on the two GDS files) found
Metal5, Via4 and every layer above them equal to 2.0's.

.. image:: metal_2_2_change.png
   :width: 450

The picture (``metal_2_2_change.png``, written by ``scripts/change_picture.py``
through ``make metal-picture`` from this candidate's scratch route) shows the
55 nets routed again in blue, the 23 branches in red and the 33 spares in
green, between the partitions' and code tables' outlines: the change lies in
the spine beside the register file, from 1393.6 to 1715.3 um across and 811.2
to 1399.7 um up.

The sign-off ended SIGNOFF PASS: 31 checks passed, among them frozen (11 of
11, Metal5 and Via4 included), goals (10 of 10, nets rerouted 80 against
80), slack in every mode at slow, typical and fast (setup +0.463 ns, hold
+0.059 ns), DRC, LVS, antenna, gate simulation, mutants, power (157.40 mW)
and IR drop (0.656%, 7.88 mV). ``signoff/pending`` is empty.

The own checks on the same build passed: floorplan and grid, spares, scan
shift (24 chains), the 2.2 bench on the 2.2 netlist and its failure on the
2.0 netlist, the patch and edit bad cases, four-state on the patched RTL and
on the netlists, the whole-netlist runs, the reset-order runs and their bad
case, flat timing (+0.298 ns setup at slow, +0.059 ns hold at fast), strict
antenna (0 markers), equivalence with the patched RTL, and the hand-off (24
files, masks Metal1 to Metal4 and Via1 to Via3 changed). The hand-off's list
of masks that the 2.2 top may change is now that of the 2.0 top, without
Metal5 and Via4.

A review of the change, by reading its scripts and by runs on copies of this
build, found every tapped net one connected group with all its pins, each
kept wiring equal to 2.0's byte for byte, and Metal5 and everything above it
unchanged, but four weak checks and a fault, which f06db7b mends: the marker
judgement took any kind of marker anywhere along an anchor wire; the splice
took one path point on the anchor as reaching it, refused a branch to a cell
whose name has brackets, and passed without the branch lists, dropping every
branch; and a net that only gains pins but has no wire fit for an anchor
would have stopped the routing step. The layout is the same after the mend.

