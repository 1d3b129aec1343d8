Top sign-off
============

On the 7 mm2 outline
--------------------

The partition and the top were built from a fresh clone into an empty build
folder (``make signoff THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RECORD=--record``
on 7afd3d1). The partition's whole run passed. The top's first whole run on
that build failed on two faults that the new layout brought out, both fixed
at their cause before the top was built again on the same folder:

* ``crossings``: core_rst_n reached the D pins of 1,043 core registers in
  function mode. Synthesis had mapped each reset synchronizer's test bypass
  into gates in which the pin reconverges, so test_mode held at 0 blocks
  nothing in the timing graph. The bypass is now a kit multiplexer
  (e63f426).
* ``drc``: 16 TopMetal2 tap edges lay off the 5 nm grid at the new die
  width. A tap's centre now lands on twice the manufacturing grid (7afd3d1).

The top's next run, on e506c32, then found chain 17 ending on a pclk flop,
``u_apb.hold_wdata_q[5]``, which drives ``scan_out[17]`` in every mode. That
output is read only in shift, where pclk and core_clk are one clock, so it is
listed as a crossing with its reason.

Partition, whole run on the clean build of 7afd3d1 (excerpt)::

   PASS  bench        15 of 15 items passed, 256 s
   PASS  slack        60 of 60 items passed, 341 s
   PASS  lvs          10 of 10 items passed, 503 s
   PASS  coverage     3 of 3 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  drc          3 of 3 items passed, 1204 s
   SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_workload_start_ns=16501 bench_workload_end_ns=25467 bench_bank_updates_per_cycle=1 bench_readout_cycles=4096 bench_bist_cycles=10314 synth_cells=23551 die_area_um2=1.3729e+06 core_area_

Top, whole run on e506c32, same build (excerpt)::

   PASS  crossings    16 of 16 items passed, 147 s
   PASS  electrical   46 of 46 items passed, 634 s
   PASS  slack        114 of 114 items passed, 636 s
   PASS  lvs          11 of 11 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 1380 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL hist_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
           fail hist_part: build/signoff/hist_part/report.json says PASS, but changed since: rtl/reset_sync.sv

The partition's whole run was then repeated on e506c32 on the same build
and passed again, now with its figures compared with the record::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

A second whole run of the top, started beside it, had passed crossings,
slack and electrical when this record was written but had not finished, so
the top's levels check stays open.

Our own checks on the same build: the floorplan check and the scan shift
simulation at both levels, the four-state runs on the RTL and on the final
netlists, the whole-netlist runs from a random start state with the planted
fault case, flat timing, the strict antenna check and the hand-off set.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, both levels
     - pass; the top's starting utilization of 60.0% is the listed open row
   * - scan shift, both levels
     - pass, 24 chains of 844 to 845 flops at the top, 6 of 704 in the partition
   * - four-state, RTL and final netlists, with its bad case
     - pass
   * - whole-netlist runs from a random start state, with the planted faults
     - pass: bist_tap (10,331 cycles launch to done), bist_faults, bist_apb
       and tap, 189 to 305 s each; the planted-fault case is caught
   * - flat timing, slow and fast, every mode
     - pass: setup +0.445 ns at slow, hold +0.066 ns at fast, equal to the
       top's sign-off hold
   * - hand-off set
     - pass, 20 files, after ``make chain-map`` brought ``doc/chain_map.rst``
       up to this layout (the first ``make handoff`` failed on that)
   * - strict antenna
     - pass, 31 rules and 0 markers on the top's GDS

The top's mutant check passed (93% of all mutants and 90% of control
mutants killed). Survivors 14 and 18 are new and listed in the README.

Earlier outline
---------------

Both levels are signed off on 7197ac4. The partition's whole run and then
the top's end in SIGNOFF PASS, with every check passed and the figures
within 2% of ``runs/signoff.csv``. The top's DRC, LVS and levels checks read
the partition's report from the same build. The first signed-off pair was
the partition on 9348b5e and the top on c21b060. 7197ac4 adds only the count
saturation test to the bench, and its runs gave the same figures.

How it got there
----------------

The first whole top run, on a46807a, passed every item of every check but
failed on three rows of ``signoff/pending`` (drc, lvs, levels) that no
longer had anything under them, and was made without ``--record``. Those
rows were removed.

On 9348b5e, a clean clone was built by ``.ci/run`` (23 of 23 steps passed,
15 minutes 13 seconds, 4 threads a job) and ``make signoff
SIGNOFF_RECORD=--record SIGNOFF_THREADS=14`` then ran both levels. The
partition passed (49 minutes, 28 of them in DRC). The top wrote its 18
figures to ``runs/signoff.csv`` and failed only on the row
``hist_top:record``, which it asked to have removed. With that row gone
(c21b060), the top's whole run was made again on the same build, this time
comparing its figures with the record.

Partition, whole run on 9348b5e (excerpt)::

   PASS  lvs          10 of 10 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1699 s
   SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, whole run on c21b060 (excerpt, 14 threads, 25 minutes)::

   PASS  slack        114 of 114 items passed, 188 s
   PASS  bench        17 of 17 items passed, 407 s
   PASS  clocks       55 of 55 items passed, 616 s
   PASS  gatesim      24 of 24 items passed, 633 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1423 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults

The layout for 7197ac4 was built from an empty folder by ``.ci/run`` on
001cf40, whose layout inputs are the same. That CI run failed its two bench
steps, because the saturation test stood as a thirteenth bench run and
sign-off's design check allows twelve; 7197ac4 moves it into ``range_edges``.
``make signoff SIGNOFF_THREADS=14`` then ran both levels and our own checks
on 7197ac4::

   PASS  gatesim      24 of 24 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 602 s
   PASS  drc          3 of 3 items passed, 1427 s
   SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's coverage reached 98.5% of lines and 96.4% of branches, and its
mutant check caught 30 of 30 and 18 of 20 in control.

.. list-table::
   :header-rows: 1

   * - figure (top, c21b060 and 7197ac4)
     - value
   * - setup slack, worst mode, slow corner
     - +1.019 ns
   * - hold slack, worst mode, fast corner
     - +0.054 ns
   * - power on the sustained workload, partitions included
     - 170.8 mW
   * - die, core and the top's own standard-cell area
     - 7.703 mm2, 1.205 mm2, 352,315 um2
   * - static drop of the top's grid, partitions' power included, five taps a rail
     - VDD 0.68%, VSS 0.72% (specification 1.0%)
   * - timed endpoints, of them under an exception
     - 43,848, 9,546 (17 exceptions)

Our own checks on the same build
--------------------------------

Slack at the top is timed on the partition's Liberty views, so it leaves
out paths inside the partitions. Flat timing (``make flat-timing``, both
levels' extracted parasitics, on 9348b5e and again on 7197ac4) passed every mode: setup
+0.360 ns and hold +0.021 ns at slow, hold +0.003 ns at fast, the last on
the TDC capture flops fed from the ``tdc_*`` ports. The four-state
simulation of both final netlists passed (12 outputs known through 6
resets), and CI's scan shift of the top's 24 chains (923 to 924 flops,
1,864 cycles) passed.

The kit's antenna deck counts a diode that only a higher metal joins, so a
net across a partition's edge could pass it while its lower metals are
etched unprotected. ``make strict-antenna`` runs a copy of the deck, made at
run time, that takes each metal as it stands when etched. On the top's GDS
of 9348b5e it found no marker in 31 rules (40 minutes on one thread), and
again on that of 7197ac4 within ``make signoff``. Its bad input (``make
strict-antenna-case``) is caught.

Not checked
-----------

Sign-off's DRC leaves out the kit's density rules, and the flow places
filler cells but draws no metal or Activ fill. Density is left to the fill
of the chip that takes the block.
