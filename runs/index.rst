Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) and, before the clock tree, with ideal clocks and placement
parasitics. Overflow is the global router's estimate at that stage. Area is
the standard-cell area with scan flops, SRAMs excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `first synthesis <first_synthesis.rst>`_
     - f3e5a17
     - hist_part
     - synthesis
     - 0.03 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 525,800
   * - `first synthesis <first_synthesis.rst>`_
     - f3e5a17
     - hist_top
     - synthesis
     - not recorded
     - not recorded
     - not timed
     - not run
     - not run
     - not recorded
   * - `first placement <first_placement.rst>`_
     - 9e6fef0
     - hist_part
     - placement
     - +0.28 (func, capture, mbist)
     - 0
     - not closed before the tree
     - 14
     - not run
     - 549,700 placed
   * - `first placement <first_placement.rst>`_
     - 9e6fef0
     - hist_top
     - placement
     - +0.32 (capture)
     - 0
     - not closed before the tree
     - 10,706
     - not run
     - 278,100
   * - `top congestion <top_congestion.rst>`_
     - 1ab3279
     - hist_top
     - global route
     - -1.59 (before repair)
     - not recorded
     - not closed before the tree
     - 3,869
     - not run
     - not recorded
   * - `partition routing <part_route.rst>`_
     - 08fc583
     - hist_part
     - GDS, views
     - +0.42 (sign-off, slow)
     - 0
     - +0.07 (sign-off, fast)
     - 66 at global route, with free tracks left
     - 0
     - 583,440
   * - `scan stitching <scan_stitch.rst>`_
     - f7fd5d1
     - both
     - placement
     - +0.28 (partition)
     - 0
     - not timed
     - 15 (partition)
     - not run
     - +2,296 (partition)
   * - `mutants <mutants.rst>`_
     - 780ca26
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - `partition sign-off <part_signoff.rst>`_
     - 5a0bc69
     - hist_part
     - whole sign-off, SIGNOFF PASS
     - +0.425
     - 0
     - +0.074
     - 
     - 0
     - 583,440
   * - `top routing <top_route.rst>`_
     - 9622408
     - hist_top
     - GDS
     - +0.909 (extracted, slow)
     - 0
     - +0.054 (extracted, fast)
     - 22 to 205 at global route over three seeds, 117 after repair
     - 0
     - 352,300 final
   * - `RTL freeze <rtl_freeze.rst>`_
     - 91f72a7
     - both
     - RTL frozen
     - 
     - 
     - 
     - 
     - 
     - 
   * - `top sign-off <top_signoff.rst>`_
     - a46807a
     - both
     - whole sign-off; partition PASS, top every item passed, record open
     - +1.019 (top, sign-off check); +0.360 flat
     - 0
     - +0.054 (top); +0.003 flat
     - 
     - 0 at both levels
     - 
   * - `top sign-off <top_signoff.rst>`_
     - 9348b5e, c21b060
     - both
     - whole sign-off, recorded; SIGNOFF PASS at both levels
     - +1.019 (top); +0.425 (partition); +0.360 flat
     - 0
     - +0.054 (top); +0.074 (partition); +0.003 flat
     - 
     - 0 at both levels
     - 352,315 (top's own)
   * - `top sign-off <top_signoff.rst>`_
     - 7197ac4
     - both
     - whole sign-off with the saturation test; SIGNOFF PASS at both levels
     - +1.019 (top); +0.425 (partition); +0.360 flat
     - 0
     - +0.054 (top); +0.074 (partition); +0.003 flat
     - 
     - 0 at both levels
     - 352,315 (top's own)
   * - `test-mode timing <test_mode_timing.rst>`_
     - 7197ac4 layout, 84bb81e and b2007f2
     - hist_top
     - timing of the routed top with shift timed as one clock pair and the new views; slack fails in shift hold
     - +1.019 (top); +0.434 flat
     - 0
     - -1.127 (top, shift); -1.133 flat (shift); +0.054 (top and flat, function)
     - 
     - not run
     - 352,315 (top's own)
   * - `narrower spine <spine_attempt.rst>`_
     - ade958e
     - hist_top
     - global route at spines of 555.36, 504.96 and 454.56 um
     - +0.89 / +0.58 / +0.21
     - 0
     - -0.47 / -0.52 / -0.53 (ideal clocks)
     - 7 / 103 / 2,507
     - not run
     - 301,867 (top's own)
   * - `partition area <partition_area.rst>`_
     - 369da6d
     - hist_part
     - finish at the old outline
     - +0.41
     - 0
     - +0.10
     - not recorded
     - 0
     - 456,418 (synthesis)
   * - `whole-netlist simulation <netlist_sim.rst>`_
     - 7197ac4 netlists, bench 3d8521a
     - both
     - final netlists simulated together; PASS from a random state, FAIL from X
     - 
     - 
     - 
     - 
     - 
     - 
   * - `spine of 478.56 um <spine_attempt.rst>`_
     - a5d92ca
     - hist_top
     - global route at spines of 478.56 um (before and after) and 528.96 um, partition views from placement
     - +0.05 / -0.05 / +0.67
     - 0 / -0.08 / 0
     - -0.62 / -0.50 / -0.62 (ideal clocks)
     - 3,395 / 583 / 15
     - not run
     - 301,412 / 307,218 / 307,218 (top's own)
   * - `sign-off on the 7 mm2 outline <top_signoff.rst>`_
     - 7afd3d1
     - hist_part
     - whole sign-off run, clean build, SIGNOFF PASS
     - +0.450
     - 0
     - +0.080
     - 0
     - 0
     - 507,020
   * - `sign-off on the 7 mm2 outline <top_signoff.rst>`_
     - e506c32
     - hist_top
     - whole sign-off run, clean build; every check passed but levels
     - +0.572
     - 0
     - +0.066
     - 104 at global route, none after routing
     - 0
     - 363,320 (top's own)
   * - `release candidate <release.rst>`_
     - 2a364c3
     - hist_part
     - whole sign-off run with the release bars, clean build; SIGNOFF PASS
     - +0.450
     - 0
     - +0.080
     - none after routing
     - 0
     - 507,020
   * - `release candidate <release.rst>`_
     - 2a364c3
     - hist_top
     - whole sign-off run with the release bars, same build; SIGNOFF PASS
     - +0.572
     - 0
     - +0.066
     - none after routing
     - 0
     - 363,320 (top's own)
   * - `mutants <mutants.rst>`_
     - 86e077f
     - hist_top
     - mutant check; 30 of 30 and 18 of 20 in control
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - `release run <release.rst>`_
     - 7e43d47
     - both
     - ``make signoff`` with the release bars, clean build; SIGNOFF PASS at both levels, tagged v1.0
     - +0.450 / +0.572
     - 0
     - +0.080 / +0.066
     - none after routing
     - 0
     - 507,020 / 363,320
   * - `unconstrained endpoints <flat_endpoints.rst>`_
     - 1e6c455
     - both, flat
     - placement, flat timing on placement estimates without a clock tree; 4 and 14 unconstrained endpoints, all listed
     - -102.886 (no clock tree)
     - not reported
     - -249.199 at slow (no clock tree)
     - not run
     - not run
     - not measured
   * - `unconstrained endpoints <flat_endpoints.rst>`_
     - 1e6c455
     - both, flat
     - final layouts, flat timing with extracted parasitics; FLAT TIMING PASS with every endpoint listed
     - +0.445
     - not reported
     - +0.066
     - not run
     - not run
     - not measured
   * - `history depth 6 <history_depth.rst>`_
     - e912e4e
     - hist_part
     - synthesis, floorplan and scan swap of a copy at HISTORY_DEPTH 6; does not fit the outline
     - +0.003 (estimate)
     - -117.8 (before sizing)
     - not timed
     - not run
     - not run
     - 520,194 scan-swapped
   * - `spine off the strap lattice <spine_lattice.rst>`_
     - e912e4e / 5965f83
     - hist_top
     - global route at 478.56 um (1.0), then 466.08 um with code table regions of 60 and 30 um; the last routed in detail
     - +0.19 / -5.01 / +0.48
     - not reported
     - -0.55 / -0.48 / -0.50 (ideal clocks)
     - 112 / 11,329 / 883
     - 0 after routing (last)
     - 301,478 / 301,180 / 301,180 starting (top's own)
   * - `1.1 candidate <release.rst>`_
     - 88e801f
     - hist_part
     - whole sign-off run with --record, SIGNOFF PASS
     - +0.414
     - 0
     - +0.051
     - 0
     - 0
     - 511,109
   * - `1.1 candidate <release.rst>`_
     - 88e801f
     - hist_top
     - whole sign-off run with --record, SIGNOFF PASS; 5965f83 failed crossings and slew first
     - +1.117
     - 0
     - +0.068
     - 883 at global route, none after routing
     - 0
     - 370,570 (top's own)
   * - `reset ECO, first routing <eco.rst>`_
     - uncommitted, before ed84fb9
     - hist_top_eco
     - ECO through detailed routing and finish, gate at the mean of its nets' pins
     - +0.923 (flow's report, func slow)
     - 0
     - +0.060 (flow's report, func fast)
     - 3 in the incremental global route
     - 0 after routing; 17 nets rerouted, over the goal of 8
     - 370,570 + 9 (top's own)
   * - `1.2 candidate <eco.rst>`_
     - c178482
     - hist_top_eco
     - ECO with the gate beside its flops; whole sign-off run with --record, SIGNOFF PASS
     - +1.117
     - 0
     - +0.068
     - none in the incremental global route
     - 0; 1 cell added, 6 nets rerouted
     - 370,578 (top's own)
   * - `2.0 base, first top route <base_2_0.rst>`_
     - uncommitted, before 3e04b7f
     - hist_top
     - detailed routing; the carried stacks brought lone TopVia2 pads
     - +0.702 (flow's report, func slow)
     - 0
     - +0.069 (flow's report, func fast)
     - at global route, not recorded
     - 1,142 on TopMetal2, route stopped
     - not recorded
   * - `2.0 candidate <base_2_0.rst>`_
     - 82d5fd4 and later
     - hist_part
     - whole sign-off run with --record, SIGNOFF PASS; 40 spare groups
     - +0.399
     - 0
     - +0.107
     - 38 at global route, none after routing
     - 0
     - 516,483
   * - `2.0 candidate <base_2_0.rst>`_
     - 82d5fd4 and later
     - hist_top
     - whole sign-off run with --record, SIGNOFF PASS; 30 spare groups, IR 0.65% / 0.66%
     - +0.970
     - 0
     - +0.059
     - 1,487 at global route, none after routing
     - 0
     - 367,948 (top's own)
   * - `ECO flow on the 2.0 top <base_2_0.rst>`_
     - 82d5fd4 and later
     - hist_top_eco
     - test patch through detailed routing, finish and equivalence
     - setup pass (flow's report)
     - 0
     - hold pass (flow's report)
     - none in the incremental global route
     - 0; 11 cells added, 2 removed, 18 nets rerouted
     - not recorded
   * - `2.1 metal-only change, Metal5 held <metal_2_1.rst>`_
     - uncommitted, before 2778b32
     - hist_top_metal
     - three tries through routing and finish, 27 spares
     - -0.632, then -0.357 (flow's report, func slow)
     - -2.61, then -0.71
     - +0.059 (flow's report)
     - none in the scratch route
     - 0 after the blocked spares were left out
     - 367,948 (no cell added)
   * - `2.1 candidate <metal_2_1.rst>`_
     - 2778b32 and later
     - hist_top_metal
     - whole sign-off run with --record, SIGNOFF OPEN on Metal5 and Via4 (pending); 22 spares, 55 nets rerouted
     - +0.968
     - 0
     - +0.059
     - none in the scratch route
     - 0
     - 367,948 (no cell added)
   * - `2.2 metal-only change, search and layout tries <metal_2_2.rst>`_
     - uncommitted, before 8809be9 (tries 1 to 7) and a80e817 (try 8)
     - hist_top_metal
     - eight searches, six through routing and finish, 25 to 33 spares
     - -1.098, -0.430, -0.059, -0.057, then +0.227 and +0.245 (flow's report, func slow)
     - -4.08 (try 1), one endpoint in tries 4 and 6, 0 from try 7
     - +0.059 (flow's report)
     - none in the scratch route
     - 0 after the blocked spares were left out
     - 367,948 (no cell added)
   * - `2.2 candidate <metal_2_2.rst>`_
     - bd58f0c and later
     - hist_top_metal
     - whole sign-off run with --record, SIGNOFF OPEN on Metal5 and Via4 (pending); 33 spares, 80 nets rerouted
     - +0.369
     - 0
     - +0.059
     - none in the scratch route
     - 0
     - 367,948 (no cell added)
   * - `2.2 tapped layout, tries <metal_2_2.rst#tapped-layout>`_
     - uncommitted, before c0df1e6
     - hist_top_metal
     - three scratch routes of the 2.2 edit list with tapped nets
     - not timed
     - not timed
     - not timed
     - none in the scratch route
     - 84, then 181 markers at the tapped nets' anchors, then no access point on one anchor
     - 367,948 (no cell added)
   * - `2.2 tapped candidate <metal_2_2.rst#tapped-layout>`_
     - c0df1e6
     - hist_top_metal
     - whole sign-off run with --record, SIGNOFF PASS; 33 spares, 57 nets routed again and 23 tapped, Metal5 and Via4 held
     - +0.463 (+0.298 flow's report)
     - 0
     - +0.059
     - none in the scratch route
     - 0 (82 markers of the scratch route at the cut anchor wires)
     - 367,948 (no cell added)
   * - `2.2 release run <release.rst>`_
     - 02700c5
     - hist_part, hist_top_metal
     - ``make signoff`` with the release bars, clean build; SIGNOFF PASS at both levels, Metal5 and Via4 held
     - +0.399 (partition), +0.463 (top)
     - 0
     - +0.107 (partition), +0.059 (top)
     - none in the scratch route
     - 0
     - 367,948 at the top (no cell added)
