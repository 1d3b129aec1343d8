Reset ECO on the routed top
===========================

Estimate
--------

This estimate was written after the patch and placement steps and before the
first routing run of the ECO. The patched synthesis changes two register
pins, the clear pins of ``u_tap.u_valid_sync.meta`` and ``u_tap.u_valid_sync.q``.
Their cone is one cell, the kit OR gate ``u_tap.u_valid_reset``, which is fed
by the outputs of the TAP's and the core's reset bypass multiplexers. We
expect one cell added, none moved or removed, and four nets with changed pins:
the gate's output, its two inputs and the tie net that the two clear pins
leave. The sign-off configuration of the ECO allows twice that, 2 cells added
and 8 nets rerouted, which leaves room for one antenna diode and for
neighbours that the router has to move.

The change
----------

In 1.1 the TAP's copy of the view valid flag had no reset. A whole-netlist run
from X with all three resets held for the specification's 4 core cycles, less
than one tck period, therefore left the core's copy of the acknowledgment
unknown when the core left reset, and every MBIST_STATUS capture of the run
was unknown. The patch (``eco/rtl.patch``) clears that pair through the kit
gate ``u_tap.u_valid_reset``, the OR of the TAP's reset and the core's
asynchronous reset, so it is cleared only while both are asserted, when the
core closes the view anyway. A TAP reset alone leaves it as it was, so the
hazard of design review row n stays closed. No flop is added, and the pair
stays outside the scan chains. The design review rows o to q cover the
change.

How the ECO runs
----------------

``make eco`` copies the frozen RTL, testbench and whole-netlist bench to
``build/eco`` and applies every patch of ``eco/`` there. The patched RTL is
synthesized with the top's own script and constraints. Synthesis maps the
whole top differently after even this change (an ``and2`` becomes a
``nor2b`` on an inverted input, for example), so a structural comparison of
the two netlists flagged 2,149 register pins. ``scripts/eco_cones.py``
therefore compares functions, over reachable states, since synthesis may
also use states that the registers never reach. Both netlists run 200 cycles on the frozen netlist's
register state, from its resets and then with random resets and random
inputs, 512 streams at a time. A register pin whose value differs in some
cycle is changed. On this patch it finds exactly two pins:

::

   changed: u_tap.u_valid_sync.meta RESET_B <- new _09133_
   changed: u_tap.u_valid_sync.q RESET_B <- new _09133_
   cone cell: u_tap.u_valid_reset sg13g2_or2_1
   anchor: named u_core_reset.u_async_bypass/X
   anchor: named u_tap.u_tck_reset.u_async_bypass/X
   ECO CONES: 2 register pins, 1 cells, 2 anchors

A cone ends at registers, macros, ports and the kit cells that the RTL names,
which keep their names through the layout. Equal values are no proof, so the
equivalence check of the ECO's netlist against the patched RTL has the last
word. The search refuses a patch that adds or renames a register
(``tests/cases/eco_cones``), which this flow does not build.

The three layout steps each keep a database. ``eco/eco_patch.tcl`` builds the
cone into the frozen top's ``route.odb``, ``eco/eco_place.tcl`` legalizes the
new cell with every other cell locked, and ``eco/eco_route.tcl`` routes the
nets whose pins changed in an incremental global route and a detailed route,
with antenna repair while the check finds a violation. The top's own
``flow/finish.tcl`` then fills the rows and writes the layout, netlist,
parasitics and, for the hand-off, the views.

Attempts
--------

The first routed attempt placed the gate at the mean of every pin on its nets
and joined its inputs to the bypass multiplexers' own nets. Those nets run
from the south of the spine (the core reset, at y = 329 um) and from the TAP,
and the mean of their many loads put the gate at (1,512.48, 703.08) um, 325 um
south of the flops it clears. The incremental global route left an overflow of
3 on the four nets, moved its neighbours, and detailed routing met 21
violations in its first pass and cleared them. The frozen check gave:

::

   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17

That is over twice the estimate. For the second attempt the gate is placed
beside the registers whose pins change, and each input joins the net of its
source's buffer tree that has a pin nearest to it (every net of a tree of
plain buffers carries the same value). The gate landed at (1,620.00,
1,020.60) um, the global route had no overflow, the first detailed pass met 7
violations, and 6 nets changed their wires: the four with changed pins and
two neighbours. The same run with the global route's adjustments set to 0
gave the same 6 nets, so the flow's own adjustments stay.

Results on the candidate
------------------------

The candidate's build of c178482 (four threads for the layout steps) was
judged by ``signoff run signoff/hist_top_eco.toml --record -j 8``, after the
partition's own run on the same build. The 1.1 configuration,
``signoff/hist_top.toml``, ran beside it on the frozen database and passed
its record check against the 1.1 figures::

   PASS  frozen       6 of 6 items passed, 231 s
   PASS  crossings    16 of 16 items passed, 382 s
   PASS  goals        8 of 8 items passed, 0 s
         cells_moved 0 (at most 0), cells_removed 0 (at most 0),
         cells_added 1 (at most 2), nets_rerouted 6 (at most 8)
   SIGNOFF PASS hist_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults

The frozen check held placement, ports, pins, pin order, outline and clock
tree with 0 changes. The crossings check found the new clear as 2 crossings
of its ``reset`` entry from ``u_core_reset.release_chain[1]``, and no
unlisted crossing.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen 1.1 top
     - ECO'd top
   * - setup at slow (ns)
     - +1.117
     - +1.117
   * - hold at fast (ns)
     - +0.067879
     - +0.067786
   * - power (mW)
     - 157.03
     - 157.03
   * - IR drop VDD, VSS
     - 0.68625%, 0.87883%
     - 0.68633%, 0.87875%
   * - cells at synthesis
     - 12,122
     - 12,142
   * - cell area (um2)
     - 370,570
     - 370,578
   * - wire length (um)
     - 2,268,675
     - 2,268,923
   * - timed endpoints
     - 45,703
     - 45,713

The added gate is an ``sg13g2_or2_1`` of 2.40 x 3.78 um. Its clear path, from the
core reset's release chain through the bypass multiplexer to the two flops,
is bounded by the core-to-TAP maximum delay of one core period and passed
with the rest of the slack check. The patched synthesis has 20 more cells
than the frozen one, which is synthesis mapping the whole top again. The
layout takes only the cone. The worst IR points are unchanged in place, a
core clock buffer at (1,442.64, 219.75) um, and moved by less than 0.01
points.

Our own checks on the ECO'd top of the same build all passed: the floorplan
check, scan shift through all 24 chains (844 to 845 flops), four-state on
the patched RTL and on the netlists, the whole-netlist runs from X with the
4-cycle reset and from a random state with the planted-fault case and the
frozen top's bad case (``runs/netlist_sim.rst``), flat timing in every mode
(setup +0.410 ns at slow, hold +0.068 ns at fast, every unconstrained endpoint
listed), strict antenna (0 markers), the equivalence of the ECO'd netlist
with the patched RTL, and the reset-order runs of the patched testbench with
their bad case on the frozen RTL.
