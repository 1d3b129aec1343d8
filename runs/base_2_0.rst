Release 2.0 base layout
=======================

Release 2.0 lays both levels out again as a new base. The RTL holds the reset
clear that release 1.2 made by ECO, the supply grid is mended where the 1.2
trace found it short of stacks, and both levels carry spare cells for
metal-only changes. Constraints and limits are those of 1.2. The figures
below come from the candidate build on the working checkout, whose flow,
RTL and constraints are those of 82d5fd4 and later (no layout input changed
after it), at ``THREADS=4``.

Supply grid
-----------

The floorplan now carries a row's Metal1 rail on under a strap of its net
that lies up to 8 um past the row's end in a macro's halo, at least 2 um from
the macro, and copies a Metal1 to TopMetal1 stack there
(``carry_rails_to_straps`` in ``flow/floorplan.tcl``). At the top it carried
958 VSS rails: 266 under each of the spine's outer straps (1,431.84 and
1,885.44 um) and 213 under each of the straps in the code tables' halos
(1,532.64 and 1,784.64 um). No VDD rail needed it, and the partition carried
none, since every strap there crosses its rows.

The floorplan check's grid area (``make check-floorplan``) counts the stacks
on every rail of every row:

.. list-table::
   :header-rows: 1

   * - level
     - least stacks on a rail, VDD
     - least stacks on a rail, VSS
     - rows under two stacks a rail
   * - top, 1.2 (``hist_top_eco/final.def``)
     - 2
     - 1
     - 850 of 960
   * - top, 2.0
     - 2
     - 3
     - 0 of 960
   * - partition, 1.2 and 2.0
     - 28
     - 27
     - 0 of 138

Sign-off's static IR check on the top, five taps a rail, partitions'
power included:

.. list-table::
   :header-rows: 1

   * - rail
     - 1.2 (release run, c178482)
     - 2.0 (candidate)
   * - VDD
     - 0.686%, 8.236 mV, at ``FILLER_49_2922`` (1,436.16, 219.24) um, the
       south end of the spine's west strip
     - 0.65%, 7.80 mV, at ``load_slew4544`` (1,453.03, 688.24) um, in the
       west strip beside partition 0
   * - VSS
     - 0.879%, 10.545 mV, at ``clkbuf_6_0_0_core_clk`` (1,442.64,
       222.63) um, the same row's VSS rail
     - 0.66%, 7.88 mV, at ``clkbuf_leaf_409_core_clk`` (1,662.90,
       72.13) um, below the south code tables at the spine's centre

The worst VSS point left the west strip. It now lies in the full-width rows
below the south code tables, where the TDC capture flops and the core clock
tree's leaves crowd; VDD and VSS are within 0.1 mV of each other there. The
project's own goal of 0.75% (``signoff/hist_top.toml``) holds on both rails.
The partition's drop is 0.148% (sign-off, candidate), against 0.14% in 1.2.

A first version of the stack copy took every via at its template point,
which lay under a VSS TopMetal2 strap, and so put a lone TopVia2 under each
carried rail: 46 of them on VDD TopMetal2 straps. That top routed with 1,142
TopMetal2 violations (906 minimum width, 190 spacing, 46 shorts), all at the
four halo straps, while the floorplan check passed (design review row t1).
The copy now stops at TopMetal1, and the grid area also fails on shapes of
two supplies that touch on one layer and on a supply via that lands on no
wire of its own net. On a rebuilt copy of the broken floorplan it reports 46
shorts and 906 dangling vias; on both 2.0 layouts, none.

The carried stacks' pads take Metal2 to Metal4 tracks beside the pin edges
of the partitions and code tables (row t2). The top's global route ended
with 1,487 overflows against 1,112 in 1.2, and the detailed router still
finished with no violation.

Spare cells
-----------

``flow/spares.tcl`` places the groups after the first global placement and
the scan stitch. ``make check-spares`` on each final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - lattice, step
     - 10 x 4, 138.3 x 130.4 um
     - 3 x 13, 155.4 x 155.3 um
   * - groups
     - 40
     - 30
   * - cells by kind
     - 80 each of inv_1, nand2_1, nor2_1; 40 each of buf_2, and2_1, or2_1,
       a21oi_1, o21ai_1, mux2_1, xor2_1, dfrbpq_1; 160 tielo
     - 60 each of inv_1, nand2_1, nor2_1; 30 each of the others; 120 tielo
   * - spare area, ties included
     - 7,838.21 um2, 1.541% of the other cells
     - 5,878.66 um2, 1.624% of the other cells
   * - largest distance to a group
     - 121.89 um, from a bank read data flop of ``g_bank[2]``
     - 112.34 um, from a TDC capture flop ``u_capture.time_q[312]``
   * - starting utilization, synthesized netlist, before spares
     - 63.30%
     - 63.10%
   * - placed utilization, floorplan check (core cells, spares included)
     - 71.39% (1.2: 70.65%)
     - 74.38% (1.2: 74.95%)
   * - placed utilization, spare check, with and without spares
     - 71.60% and 70.51%
     - 77.04% and 75.81%

The spare check's utilization counts every placed standard cell but fill
and decap, diodes and ties included, which the floorplan check leaves out.
The partition's 40 spare flops are 40 of its tree's sinks; sign-off's clock
checks passed with them. All 24 chains still hold 844 or 845 flops, and the
partition's 6 chains 704 each (``make scan-shift``).

The first partition tied the spare flops' clocks low too. Sign-off's early
run then failed its ``constrained`` check on 40 register clock pins without
a clock, so the flops now hang on ``core_clk``.

ECO flow on the 2.0 base
------------------------

The test patch ``tests/cases/eco_flow/next_state.patch`` inverts the TDI bit
that ``u_tap.ir_shift_q[3]`` takes in Shift-IR. ``make eco`` on the 2.0 top:

::

   ECO CONES: 1 register pins, 11 cells, 6 anchors
   ECO: 11 cells added, 2 removed, 30 pins and 18 nets changed
   eco_route: ran pass, placement pass, routed pass, route_violations pass, antennas pass
   finish: ran pass, placement pass, routed pass, route_violations pass, antennas pass, setup pass, hold pass
   Verdict: EQUIVALENT (exit 0)

The first try stopped in the patch step, since the database escapes the
brackets of a bit index in a register's name and the netlist does not; the
1.2 ECO had touched no indexed register. ``eco/eco_patch.tcl`` now matches
both forms. The 11 cells are new cells, not spares: the flow makes a
base-layer ECO, and a metal-only change maps its gates onto spares by hand
(``doc/integration.rst``).
