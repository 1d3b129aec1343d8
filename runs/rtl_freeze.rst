RTL freeze
==========

The RTL is frozen as it stands at 91f72a7, the last commit that changed
``rtl/``. From here an RTL change needs a reason from a report, a review or
a failing test, and its commit names that reason.

Both levels were routed to GDS on that RTL (``runs/top_route.rst``) and
their timing closed with margin, so the layout runs called for no further
RTL change. ``HISTORY_DEPTH`` stays at 5, which gives 123,400 cells in all,
the nearest of the depths to the planned 128,000.

Outline at 63%
--------------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - area
     - starting utilization
   * - ``hist_part``
     - 1,410.24 x 1,065.96 um
     - 1.503 mm2
     - 63% of the rows beside its four SRAMs
   * - ``hist_top``
     - 3,442.08 x 2,237.76 um, 1.538:1
     - 7.703 mm2
     - 39.3% of the top's own rows (spine and channels)

The partition's outline follows from its cells at 63%. The top's follows
from four partitions, a spine of 555.36 um and channels of 37.8 um, and
its spine is as wide as the wires beside the code table need, not as its
cells need. A top at 63% in its own area would have a spine of about
420 um, narrower than the plan's, which the wiring does not allow today.

The outline misses the specification (at most 7 mm2, 1.6:1). Depth 4 alone
would not close it any more: the partitions would come down to about 983 um
and the die to about 7.13 mm2 at 1.66:1, because the wider spine now sets
the width. Meeting 7 mm2 at 1.6:1 needs both a spine of 454.56 um, which
needs the code table's read data and contexts kept beside their memories
(``runs/top_route.rst``), and about 12% less partition cell area. Both stay
open in ``signoff/pending`` as ``floorplan/hist_top/outline`` and
``floorplan/hist_top/utilization``.

The first change after the freeze moved the shot contexts and the readout
of partitions 0 and 3 off the spine's cut, for this outline row
(``runs/spine_attempt.rst``). It brought the narrowest spine that routes
globally to 504.96 um, so the outline stays open.

The second change reduced the code table's register reads and BIST compares
beside the SRAM columns, wired the east macros' data pins in reverse so that
both columns of a pair line up bit for bit, and gave the BIST data and the
readout's south choice flops of their own. With the smaller partition and
regions that hold each column's flops beside it, a 478.56 um spine gives a
die of 6.922 mm2 at 1.590:1 and 61.1% starting utilization of the top's own
rows, with 583 overflows at global route (``runs/spine_attempt.rst``).

Second freeze
-------------

The RTL is frozen again at e63f426, the commit that last changed ``rtl/``. Since the first freeze it holds the matcher storage
cut (``runs/partition_area.rst``), the two spine changes
(``runs/spine_attempt.rst``), the TAP status view's reset from an unknown
start (``runs/netlist_sim.rst``) and the launch refused beside a code-table
access (``doc/design_review.rst``, row j1), and the reset synchronizers' test bypass built from kit multiplexers (e63f426), which the crossing check on the routed top called for. Each went through the design
review, and every row it opened is closed or listed.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - area
     - starting utilization
   * - ``hist_part``
     - 1,386.24 x 990.36 um
     - 1.373 mm2
     - 63.6% of the rows beside its four SRAMs
   * - ``hist_top``
     - 3,317.28 x 2,086.56 um, 1.590:1
     - 6.922 mm2
     - 60.5% of the top's own rows (spine and channels)

``HISTORY_DEPTH`` stays at 5. At synthesis the partition holds 23,555 cells,
of which 4,224 are flops, against 27,987 and 4,748 at the first freeze.

The outline now closes at depth 5, so the third way out, a smaller
``HISTORY_DEPTH``, was not taken. The die is within 7 mm2 at 1.6:1 within
1%, and both levels start within the floorplan check's 3 points of 63%.
The figures come from the layouts of 7afd3d1 (``make check-floorplan`` at
both levels), and the floorplan rows of ``signoff/pending`` are closed.
