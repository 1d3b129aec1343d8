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
levels, the scan chain map, the spare cell maps, the list of changed masks and
a SHA256SUMS file. In release 1.2 the top's files came from the ECO'd top's
database; from 2.0 they come from the top's own database again, since the
reset clear is in its RTL, and in 2.1 and 2.2 from the metal-revised top's:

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
                                      cell, place, orientation, tie nets, a
                                      flop's clock net, any other nets, whether
                                      a change uses it, and its place in each of
                                      the four instances
``hist_top_spares.tsv``               the same for the top's own spares
``spare_map.rst``                     used and left spares by kind, groups and
                                      lattice of each level
``mask_changes.tsv``                  every mask of the top, and whether its
                                      shapes differ from the 2.0 top's GDS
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
map with the cell order and the scan flops of the netlists. The ``used``
column of each spare map must agree with the level's netlist. The mask list
must have been written from the set's own top GDS, and may show no mask
changed outside Metal1 to Metal4 and Via1 to Via3 (``--allowed-masks`` sets
another list). ``make handoff-case``, which CI runs,
shows it failing on small sets with one fault each, among them a mask list
with Metal5 changed and a spare map without the ``used`` column.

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

Metal-only releases
-------------------

Releases 2.1 and 2.2 are metal-only revisions of the 2.0 top, and 2.2
supersedes 2.1: it holds 2.1's refusal of settings writes during a step and
STATUS[11], and it keeps CTRL.RUN through a refused BIST launch written with
RUN = 0, which 2.1 cleared. Every cell keeps its place and orientation, and
the fill, pins, outline and partitions are those of 2.0. The change is built
from the top's spare cells, whose inputs come off their tie nets and are
wired on Metal1 to Metal4 through Via1 to Via3. A spare counts as used where
an output drives a load or an input other than a flop's clock has left its
tie nets, which ``scripts/spare_map.py`` reads from the DEF alone. The
partition is not changed, so its map shows no used spare. Release 2.2 uses
33 of the top's 540 spares, two of them buffers.

``scripts/mask_changes.py`` compares the flattened geometry of the 2.0 top
GDS and the revised one layer by layer (XOR), with the layer names and
numbers read from the kit's own layer table, and writes ``mask_changes.tsv``.
A layer that is in one file only counts as changed, and a layer that the
table does not hold stops the run. Fill and slit purposes count with their
layer's drawing. Pin, text and marker purposes are not masks and are listed
apart, after the masks. Only polygons are compared, so a changed label does
not show. ``make mask-changes-case`` shows it finding a moved Metal5 shape
and an added Metal2 shape, and a moved cell instance on the base layers.

The 2.2 hand-off (``make CHECK_TOP=hist_top_metal handoff``, candidate of
c0df1e6) gave this list against 2.0. Every other mask, Via4, Metal5, the
base layers and TopVia1 to TopMetal2 included, is as in 2.0: a net that
only gains pins keeps its wires, and its branch runs below Metal5. The area
is that of the XOR of the two layouts.

==========  =======  ================  ==========
mask        layer    differing pieces  area (um2)
==========  =======  ================  ==========
Metal1      8/0      144               20.417
Via1        19/0     359               5.173
Metal2      10/0     4,381             686.362
Via2        29/0     659               21.880
Metal3      30/0     1,497             854.387
Via3        49/0     109               3.935
Metal4      50/0     179               278.270
==========  =======  ================  ==========

So a chip that takes 2.2 over 2.0 needs seven new masks, Metal1 to Metal4
and Via1 to Via3. The 2.2 metals are made from 2.0's, not from 2.1's, and no
list against 2.1 is made.

The releases are told apart by the TAP IDCODE, whose version field (bits
31:28) steps with every metal revision: 2.0 reads 32'h1484_9001, 2.1
32'h2484_9001 and 2.2 32'h3484_9001 (`TAP register description <tap.rst>`_).
The sticky bit STATUS[11] (SETTINGS_REFUSED) is held in a spare flop, which
is on no scan chain, so the 24 chains keep the lengths of 2.0 in
``chain_map.rst``.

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
