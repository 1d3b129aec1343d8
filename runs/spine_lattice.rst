Spine off the strap lattice
===========================

Release 1.0 started the top's own rows at 59.96% against 63%. The spine's
width then had to be a whole number of strap pitches (50.4 um) less the
partition's width, because each partition's TopMetal1 straps were laid
symmetric about the partition's own centre line. The east partitions are
mirrored, so their straps met the top's lattice only when the two origins
were a whole pitch apart, and the spine could only be 478.56 or 428.16 um.
The floorplan check put the top at 301,478 um2 of starting cells on
502,799 um2 of rows, so 63% needed about 24,000 um2 fewer rows, or a spine
about 12 um narrower.

Change
------

The partition now lays its straps symmetric about the top's centre line,
which lies 1,625.52 um east of the west partitions' origin
(``strap_axis`` in ``flow/hist_part.tcl``). A mirrored copy then lands on
the same lattice at any spine width, provided the die stays centred there.
The top's floorplan takes ``spine_width`` as given and stops with an error
if the east partitions' straps are off the lattice. In the partition's own
frame the straps did not move (first VDD strap at 12.72 um), so the grid's
connections to the partitions, the five supply taps a rail and the
TopMetal2 straps are as before.

The spine narrows by 12.48 um to 466.08 um, and each partition widens by
6.24 um to 1,392.48 um, so the die stays at 3,317.28 x 2,086.56 um
(6.922 mm2, 1.590:1).

The first try at this width placed badly. The four code table regions
(60 um along each column's pin edge) hold 608 registers in 188,000 um2,
and the placer counts a region as taken for every other cell. With 25,000
um2 fewer rows it saw a free area of 288,667 um2 for 282,656 um2 of cells::

   [INFO GPL-1003] Available Free Area        288666.9210
   [INFO GPL-1004] Minimum Feasible Density        0.9792 (cell_area / free_area)

Global route then gave 11,329 overflows, and the fire logic came out with
unbuffered nets of 3.9 ns slew (-5.01 ns on ``shot_code_q[1]`` to
``fire_pulse[0]``). The regions were filled to only a fifth, so we cut
their depth to 30 um (``code_region_depth``). They are then about 45%
full, the registers sit even nearer their pins, and the placer sees
383,469 um2 free (0.735).

Results
-------

All columns are at global route with ideal clocks, and crossings come from
``make spine-crossings CROSSINGS_STEP=global_route``. The first column is
the layout of e912e4e (release 1.0's flow) rerun through global route on
this machine. The routed figures are the flow's own, from 5965f83.

.. list-table::
   :header-rows: 1

   * -
     - 1.0 (e912e4e)
     - 466.08 um, regions 60 um
     - 466.08 um, regions 30 um (5965f83)
   * - partition (um)
     - 1,386.24 x 990.36
     - 1,392.48 x 990.36
     - 1,392.48 x 990.36
   * - top's rows (um2)
     - 502,799
     - 477,608
     - 477,608
   * - top's starting utilization (floorplan check)
     - 59.96%
     - 63.06%
     - 63.06%
   * - partition's starting utilization
     - 63.58%
     - 63.30%
     - 63.30%
   * - placer's minimum density
     - 0.897
     - 0.979
     - 0.735
   * - overflow at global route
     - 112
     - 11,329
     - 883
   * - die above 100%
     - 0.3%
     - 8.7%
     - 2.0%
   * - WNS, all modes (ns)
     - +0.19
     - -5.01
     - +0.48
   * - worst hold, ideal clocks (ns)
     - -0.55
     - -0.48
     - -0.50
   * - nets across y = 900 and 1,300 um
     - 761, 760
     - not counted
     - 779, 807
   * - detailed route
     - 0 violations
     - not run
     - 0 violations
   * - placed utilization after the flow
     - 69.7%
     - not run
     - 73.5%

The congestion maps at global route show the change, first with regions of
60 um and then of 30 um. Both are drawn by ``make LEVEL=hist_top
global_route`` (``scripts/congestion_picture.tcl``) and show the gcells over
100% of what detailed routing can fill.

.. image:: spine_lattice_regions60.png
   :width: 400
   :alt: congestion at 466.08 um with 60 um regions

.. image:: spine_lattice_regions30.png
   :width: 400
   :alt: congestion at 466.08 um with 30 um regions

The 883 overflows lie at the inner ends of both pairs, where the register,
APB and write buses meet the gap between the pairs, as in 1.0::

   Metal2          175740         58186           33.11%             0 /  3 / 282
   Metal4          253442        104064           41.06%             0 /  2 / 372
   TopMetal1          97086         16176           16.66%             0 /  1 / 181
   Total          1190324        298320           25.06%             2 /  6 / 883

The detailed router cleared them, with no violation after its last pass.
The flow's final report gave +0.76 ns of setup at slow and +0.05 ns of hold
at fast. The core reset's release chain into the readout data flops, the
worst functional path of 1.0 at sign-off, reads +1.96 ns in the flow's
report against +0.65 ns on the 1.0 layout. We did not trace why it
gained.

The top grows about ten points from its start through repair, the clock
tree, hold buffers and the diodes at the partitions' pins, as it did in
1.0 (59.96% to 69.7%). It ended placed at 73.5%, above the floorplan
check's old ceiling of 72%, which was a guess from the first layouts. The
check now holds starting utilization to one point.

Sign-off
--------

The first sign-off of this layout failed the top's slew check on
``test_mode`` (4.25 ns against 2.51 ns), a net that the flow never repaired
because every mode holds it by case analysis. The flow now repairs the test
pins once more with the constants lifted (``flow/test_pins.tcl``). That pass
also buffered the other nets that only the constants had kept quiet, so the
top now ends placed at 74.95% and still routes without a violation. The
floorplan check's ceiling is 76%. Both levels then passed sign-off on
88e801f, the top with +1.117 ns of setup, +0.068 ns of hold and 0.69% and
0.88% of drop on VDD and VSS (``runs/release.rst``).

Not checked
-----------

The narrower RTL cuts and the 428.16 um step were not needed and were not
tried. Each width was placed with one seed. The depth of 30 um was the only
region depth tried at 466.08 um.
