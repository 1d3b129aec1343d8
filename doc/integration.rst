Integration notes
=================

``hist_top`` is a hard block for the receiver chip. It sits between the TDC
array on its south edge, the laser fire controller and the test pins on its
west edge, and the readout and APB masters on its north edge. This page is for
the team that places it. What each port and register does is in the
`interface document <interface.rst>`_.

Clocks and resets
-----------------

Three clocks enter the block, all asynchronous to one another.

===========  ==========  ==========  ===========================================
port         SDC name    period      note
===========  ==========  ==========  ===========================================
core_clk     core_clk    7.8125 ns   south edge, in the spine; 20 ns in shift
apb_pclk     pclk        20 ns       north edge
tap_tck      tck         50 ns       west edge; TDO changes on the falling edge
===========  ==========  ==========  ===========================================

Each reset is asserted asynchronously and released through a synchronizer
inside the block, so the chip may drive them from any source. The core clock
must run for at least four cycles while ``core_rst_n`` is low, because the
core logic that feeds the SRAM pins is reset on clock edges. A reset of one
domain leaves the others running.

Port timing
-----------

Every output is driven from a flop and every input goes straight into one,
except ``readout_ready`` (one gate level) and the TAP inputs. The block was
timed with these shares of the period taken outside, counted from the mean
clock arrival at the block's registers, with an ``sg13g2_buf_4`` driving each
input and 20 fF on each output.

===========================  ======================
ports                        outside share
===========================  ======================
``tdc_*``                    65% of core_clk
``readout_*``                45% of core_clk
``fire_*``                   50% of core_clk
``apb_*``                    40% of pclk
``scan_*``, ``test_mode``    50% of the mode's clock
``tap_*``                    50% of tck
===========================  ======================

The three reset pins carry no port budget. They are bounded by a maximum delay
of one core period into their synchronizers.

Test
----

``test_mode`` is 1 in scan shift and capture, and 0 in function, BIST and TAP
use. In test mode the reset synchronizers pass the pins straight through so
that the tester controls reset. The 24 scan chains run from ``scan_in[c]`` to
``scan_out[c]``; chain 6p+i passes through chain i of partition p and then a
segment of top flops. The TAP flops are not scanned. BIST is launched from the
TAP (instruction MBIST_CTRL) or from APB (CTRL.BIST_START) and reports through
MBIST_STATUS and the BIST_RESULT registers. It takes about 10,300 core cycles
and leaves every SRAM at zero, code table included.

Views
-----

``make`` builds the partition's LEF abstract and its Liberty views at the
slow, typical and fast corners from its own layout, each in a session of its
own and without a driving cell on the clock, so that the top's timing does not
count the clock port's driver twice. The partition's views leave test_mode,
scan_en and bist_en free, because the top times all its modes with one view
per corner. ``make handoff`` writes the same views for the top into
``build/handoff/hist_top``, with the layouts, netlists and parasitics of both
levels, the scan chain map, the spare cell maps and a SHA256SUMS file. In
release 1.2 the top's files came from the ECO'd top's database; from 2.0 they
come from the top's own database again, since the reset clear is in its RTL:

====================================  =============================================
file                                  content
====================================  =============================================
``hist_top.gds``                      layout, partitions and SRAMs merged in
``hist_part.gds``, ``hist_part.lef``  the partition's own layout and abstract
``hist_top.lef``                      abstract, with antenna figures on every pin
``hist_top_{slow,typ,fast}.lib``      timing views, each written in its own session
``hist_top_{MODE}.sdc``               constraints of each mode (func, shift,
                                      capture, mbist and tap)
``hist_top.v``, ``hist_part.v``       final netlists, fill cells left out
``*_{slow,fast}.spef``                extracted parasitics of each level
``chain_map.rst``                     the 24 chains with their pins, segments,
                                      lockup latches and lengths, as in the
                                      `scan chain map <chain_map.rst>`_
``hist_top_scan_order.tsv``           every chain cell by cell from ``scan_in``,
                                      with position, cell and clock
``hist_part_spares.tsv``              every spare cell of the partition, with its
                                      cell, place, orientation, tie nets and a
                                      flop's clock net, and its place in each of
                                      the four instances
``hist_top_spares.tsv``               the same for the top's own spares
``spare_map.rst``                     spare counts by kind, groups and lattice of
                                      each level
====================================  =============================================

The tap mode holds the same values as func, so its SDC has the same content
under its own name. The TAP's registers are described for test engineering
in the `TAP register description <tap.rst>`_.

Before the set counts as written, ``scripts/check_handoff.py`` checks that
every file is there and matches SHA256SUMS, and that the files agree. It
compares the macro, cell and pin names and pin directions of the top's LEF,
Liberty views and netlist, and of the partition's LEF, its netlist and its
instances in the top's netlist, the die size in each LEF with
the boundary in the GDS, the partitions and SRAMs merged into the top's GDS,
the clocks and test-pin values of each mode, and the chain lengths in the
map with the cell order and the scan flops of the netlists. ``make
handoff-case``, which CI runs, shows it failing on a small set with one file
missing and on one with a pin renamed.

Spare cells and metal-only changes
----------------------------------

From release 2.0 both levels hold groups of spare cells on a lattice over
their rows, 40 groups in the partition and 30 at the top, so that a small
functional change can be made in the metal layers alone. Each group has two
inverters, a buffer, two NAND2, two NOR2, an AND2, an OR2, an AND-OR and an
OR-AND (both inverting), a MUX2, an XOR2 and a flop with asynchronous reset,
with four tie-low cells. No logic cell is more than 150 um from a group (the
figures of each layout are in ``spare_map.rst`` and the release record).

A metal-only change goes like this:

#. Synthesize the changed RTL and find the changed registers' cones, as the
   project's ECO flow does (``scripts/eco_cones.py``).
#. Map each new gate onto a spare of the same function in the group nearest
   its loads and sources, from ``hist_top_spares.tsv`` or
   ``hist_part_spares.tsv``. A function that no spare has is built from
   NAND2, NOR2 and inverters.
#. Disconnect the spare's inputs from its tie nets (the ``PIN=NET`` pairs in
   the map) and connect them, and its output, to the cone's nets. Unused
   inputs of a used cell stay tied. A new state bit uses the group's flop,
   whose clock pin already hangs on the core clock tree; its reset and data
   pins come off their tie nets.
#. Route only the changed nets, keeping the base layers (Activ to Contact and
   the cells' own Metal1) untouched, then run the equivalence check of the
   new netlist against the changed RTL and the whole sign-off.

A change inside the partition changes all four instances, since they share
one layout; the partition's map gives each spare's place in all four. Spare
gates and ties are ``dont_touch`` and spare flops are on no scan chain, so
the chains and their lengths stay as in ``chain_map.rst``.

The kit's extraction rules are nominal only, so the slow and fast SPEF files
hold the same values and the corners differ by the cell libraries.

Layout
------

The block is 3,317.28 x 2,086.56 um (6.922 mm2, 1.590:1), with the four
partitions of 1,392.48 x 990.36 um in a 2x2 array around a spine of
466.08 um and a channel of 37.8 um. It uses every routing layer up to
TopMetal2, so the chip routes no wire across it. Each supply has five pins on
TopMetal2, three on the north edge and two on the south edge, and the chip's
core ring must reach all ten. Static drop inside the block was 0.33% at most
with these taps alone, on the layout of 63bfd0d. Every signal pin's side,
layer and position is listed in the `pin table <pins.rst>`_, which
``make pins`` writes from the routed top. The TDC inputs enter the south edge
under the spine, the APB and readout pins the north edge, and the fire,
scan, test and TAP pins the west edge beside the channel.

The layout holds filler cells but no metal or Activ fill, so the chip's fill
must also cover the block. The kit's density deck (``run_drc.py
--density_only``, 40 minutes on two threads) on the top's merged GDS of
the 1.1 candidate build (88e801f) gave the figures below. Without fill the
block breaks the minimum density rules of Activ, Metal1 to Metal5 and both top
metals (AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c):

=============  ==========  ===========
layer          density     kit's range
=============  ==========  ===========
Activ          34.7%       35 to 55%
GatPoly        17.9%       at least 15%
Metal1         31.2%       35 to 60%
Metal2         21.9%       35 to 60%
Metal3         26.0%       35 to 60%
Metal4         25.9%       35 to 60%
Metal5         14.2%       35 to 60%
TopMetal1      12.3%       25 to 70%
TopMetal2      10.6%       25 to 70%
=============  ==========  ===========

Every input of the block has a diode beside its pin, so the chip may bring
any length of wire to it. Inside, the top's side of every partition pin has
one too. The lower metals were also checked with a diode counted only once
it is joined (``make strict-antenna``), and passed.
