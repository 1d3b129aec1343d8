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

VSS drop in the spine's west strip
----------------------------------


The ECO'd top passes its static IR check at 0.879% on VSS against the
specification's 1.0%, but VSS was 0.68% in 1.0 and VDD is still 0.69%. The
worst VSS point is the core clock buffer ``clkbuf_6_0_0_core_clk`` at
(1,442.64, 222.63) um, at 10.545 mV. It sits on the VSS rail at y = 223.02 um,
the lowest rail of the rows between partition 0 and code table 0 (the macro
starts at y = 225.54 um), together with the TDC capture flops
``u_capture.ts_half[*]``. The VDD rail beside it (y = 219.24 um) is the worst
VDD point too, at 8.236 mV. Both figures come from sign-off's own outputs in
``build/signoff/hist_top_eco/ir``::

   clkbuf_6_0_0_core_clk,VSS,Metal1,1442.6400,222.6300,0.010545
   FILLER_49_2922,VDD,Metal1,1436.1600,219.2400,1.191764
   Worstcase IR drop: 1.05e-02 V
   Percentage drop  : 0.88 %

Cause
~~~~~

The strip's rows run from x = 1,435.68 to 1,527.36 um, between the 10 um
halos of partition 0 and of code table 0. Two VDD straps (1,457.04 and
1,507.44 um) lie over those rows, but only one VSS strap does, at
1,482.24 um. The VSS strap at 1,431.84 um lies in the partition's halo,
2.74 um short of the first site, so pdngen found no Metal1 rail under it and
placed no stack there. It has 2 stacks in all, both on the channel rows, and
its mirror image at 1,885.44 um has the same fault at the east edge of the
spine. The VSS strap at 1,532.64 um lies in the code table's halo in the same
way. Every row of the strip therefore drains its VSS current through one
stack of 18 ohm (Via1 to Via4 at 4 ohm each, five cuts of 20 ohm, and a
TopVia1 pair of 2 ohm),
at up to 46.6 um along the rail from the end of the row, while VDD has two
stacks a row. At the worst row the stack at 1,482.24 um carries 154.0 uA, against
70.7 and 67.8 uA in the two VDD stacks.

Nothing moved on the top's lattice between the releases. The partition's
first VDD strap is at 12.72 um in its own frame in both, and the top's core
starts at 33.12 um in both, so every TopMetal1 strap of the top and of the
partitions lies at the same x. Each partition grew by 6.24 um towards the
spine instead, so the spine's rows start 6.24 um further east (1,429.44 um
in 1.0, worked from ``spine_width_min`` and the halo) and end 6.24 um
further west. In 1.0 the outer VSS straps lay 1.30 um inside the rows at
both ends, and VDD and VSS each had two straps over the west strip. The
south taps did not move (829.32 and 2,487.96 um on a die of the same width),
and the TopMetal2 straps did not either, so the path from the taps is 6 um
longer at most.

The floorplan's lattice check tests only that the mirrored straps meet the
top's lattice. No check tests that each of the spine's straps lies over its
rows, so a spine width with an outer strap inside a partition's halo is
accepted. The grid is frozen, so this is listed and not mended.

Where the drop goes
~~~~~~~~~~~~~~~~~~~

The figures below come from sign-off's current file and the kit's via and
wire resistances (the rows of the current file are magnitudes without sign, so the
direction is that of the drop, from the cells towards the taps).

.. list-table::
   :header-rows: 1

   * - part of the path to the worst point
     - current
     - drop (mV)
   * - Metal1 rail, buffer to the stack (``u_capture.ts_half[80]`` at the
       stack reads 10.210 mV)
     - 82 uA
     - 0.34
   * - Metal1 to TopMetal1 stack at (1,482.24, 223.02)
     - 154.0 uA
     - 2.77
   * - TopVia2 to the TopMetal2 strap at y = 223.02
     - 297.7 uA
     - 0.65
   * - TopMetal2 straps, partitions' pins, ring and taps
     - 
     - 6.78
   * - total, sign-off's worst VSS point
     - 
     - 10.545

The TopMetal2 strap at y = 223.02 um carries 440 uA west of the stack and
143 uA east of it, so most of the spine's current at this height leaves
westwards towards partition 0 and the tap at 829.32 um. The spine's Metal1
stacks carry 26.67 mA on each rail, but VSS loads its two inner straps with
nearly twice what each VDD strap of the strips takes.

.. list-table::
   :header-rows: 1

   * - strap x (um)
     - stacks
     - current (mA)
     - largest stack (uA)
     - with the outer stacks added
   * - VSS 1,431.84
     - 2
     - 0.05
     - 27
     - 268, 4.50 mA, 77 uA
   * - VSS 1,482.24
     - 268
     - 8.47
     - 154
     - 268, 4.87 mA, 77 uA
   * - VSS 1,532.64 to 1,784.64 (six straps)
     - 55 each
     - 1.60 to 1.72
     - 55 to 60
     - 1.30 to 1.45 mA
   * - VSS 1,835.04
     - 268
     - 8.14
     - 98
     - 268, 4.70 mA, 50 uA
   * - VSS 1,885.44
     - 2
     - 0.07
     - 38
     - 268, 4.36 mA, 51 uA
   * - VDD 1,457.04 and 1,507.44
     - 267 each
     - 4.93, 4.84
     - 71, 68
     - 
   * - VDD 1,557.84 to 1,759.44 (five straps)
     - 55 each
     - 1.30 to 1.58
     - 46 to 59
     - 
   * - VDD 1,809.84 and 1,860.24
     - 267 each
     - 4.65, 4.78
     - 56, 57
     - 

Before and after
~~~~~~~~~~~~~~~~

The 1.0 column is worked from the scripts of e912e4e, since no 1.0 build
exists. The last column is our own what-if on a copy of the ECO'd layout,
not a fix.

.. list-table::
   :header-rows: 1

   * -
     - 1.0 (from the scripts)
     - ECO'd top
     - what-if, outer VSS stacks added
   * - spine width (um)
     - 478.56
     - 466.08
     - 466.08
   * - spine's rows, x (um)
     - 1,429.44 to 1,887.84
     - 1,435.68 to 1,881.60
     - 1,435.68 to 1,881.60
   * - VSS straps over the spine's rows
     - 10
     - 8
     - 10
   * - VDD straps over the spine's rows
     - 9
     - 9
     - 9
   * - VSS and VDD straps over the west strip's rows
     - 2 and 2
     - 1 and 2
     - 2 and 2
   * - VSS stack at the worst row (uA)
     - 
     - 154.0
     - 76.8 and 77.2
   * - VSS drop
     - 0.68% (sign-off)
     - 0.879% (sign-off)
     - 0.714%, worst point moved to ``clkbuf_8_4__f_core_clk`` at (1,519.92, 222.63)
   * - VDD drop
     - 0.68% (sign-off)
     - 0.686% (sign-off)
     - not run

We ran OpenROAD's ``analyze_power_grid``, with five sources a rail at the
taps, on ``final.def`` with the LEF files of ``flow/hist_top.tcl``. It gave
0.88% on VSS and 0.69% on VDD, as sign-off did. For the what-if the same run
first carried each spine-wide VSS rail on in
Metal1 under the two outer straps and added the inner straps' stack there
(532 stacks). VSS then reads 8.574 mV (0.71%), near 1.0's 0.68%, and the
worst point moves to the east end of the same row, 37 um from the nearest
VSS stack, where the strap at 1,532.64 um lies in the code table's halo.
That strap was in the halo in 1.0 as well.

Not checked
~~~~~~~~~~~

The split of the drop beyond the TopVia2 (TopMetal2 straps, partitions'
pins and ring) was not traced. A solve of the whole network for its node
voltages, from the solver's SPICE netlist, did not converge, and its figures
were not used, because OpenROAD's SPICE export stopped at the ninth current
source. The
1.0 figures rest on reasoning from e912e4e's scripts, not on a layout. VDD
was not run with the what-if, and EM limits were not compared.
