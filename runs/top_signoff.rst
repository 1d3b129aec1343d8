Top sign-off
============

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
