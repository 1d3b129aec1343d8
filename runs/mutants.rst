Mutants
=======

The first mutant check of the top, on commit bd07965 with every testbench
run passing, caught 21 of 30 mutants over all modules (bar 26) and 13 of 20
in control (bar 14), in 11 minutes with 4 threads. The survivors showed what
the twelve runs never did:

* a tolerance compare with bit 3 of ``tol_coarse`` stuck, and the sign of a
  spacing error inverted, because no test put an error right at either edge
  of both tolerances
* the second entry of a bank queue, because no source ever had its head wait
  while a new hit came in on the other half of another word
* the TAP's Pause-DR and Exit2-DR states, because every scan went straight
  through
* the first failing address of each memory and the code-table compare,
  because a healthy SRAM never fails
* a settings-bus read decode stuck on the BIST addresses, because only one
  partition's drop counter was ever read

The testbench got a test for each. BIST failures come from the testbench's
own behavioural SRAM models, which plant stuck-at faults in six macros in
the ``bist_tap`` run only. The same draw then gave:

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - hist_top
     - 21 / 30
     - 30 / 30
     - 13 / 20
     - 18 / 20
   * - hist_part
     - 24 / 30
     - 29 / 30
     - 16 / 20
     - 18 / 20

Five survivors are left. Two lose a synchronous reset of a flop that clears
itself within three edges, shorter than the shortest reset the specification
allows (four cycles), and a test at that minimum shows nothing. One changes
``part_empty`` only while the partition is in reset. One adds port A reads
whose data nothing uses. One rewrites the range offset with the value it
already holds, because the top changes ``reg_wdata`` only with
``reg_addr``. The twelve runs take 5.7 s together on the RTL. Count
saturation at 65,535 was untested then, since it needs too many cycles by
photons alone.

Count saturation
----------------

The ``range_edges`` run now ends with words preloaded just below 65,535
through the SRAM models and hit until they saturate (``tb/README.rst``). A
copy of the reference model that wraps instead fails it (12 errors, the first
"emitter 10 bin 100 holds 3 in the model, expected 65535"). In the whole
sign-off run on 7197ac4 the top's coverage reached 98.5% of lines and 96.4%
of branches, and its mutant check caught 30 of 30 and 18 of 20 in control,
with the same two survivors as before.

Code-table compare and the TAP view over a core reset
-----------------------------------------------------

A later draw of the top left two mutants that no test answered:

* ``rtl/top_mbist.sv:271``, bit 1 of ``~code_ones_q`` stuck at 0, so code-table
  macro 1 never flags a cell that reads 0 where 1 was written. Macro 1 had
  only stuck-at-1 cells, and March C- reads every zero before any one, so its
  first failure never came from the ones compare. Macro 3 hid the same
  mutant for bit 3 behind its stuck-at-1 cell.
* ``rtl/sync_2ff.sv:13``, ``u_regs.u_tap_reset_sync.q`` stuck at 0, so the
  core takes the TAP for held in reset and a core reset closes a raised view
  at once. No run reset the core while the view was raised, and with tck
  running the TAP acknowledges so soon that no capture shows the difference.

The ``bist_tap`` run now launches BIST twice. The first run has only
stuck-at-0 cells in the code table and the second only stuck-at-1 cells, with
macro 3 keeping a stuck-at-0 cell below its stuck-at-1 one, so each compare
polarity of every code-table macro decides a fail flag or a first failing
address (``tb/README.rst``). The ``tap`` run stops tck so that a raised view
is still unacknowledged when the core is reset, and the first capture after
tck resumes must show that view (busy and refused, ``0110``). It then sweeps
41 pairs of core resets with tck running. A probe bound into the design in
our own builds only asserts that the view is never loaded while the TAP's
valid synchronizer holds a 1. On the RTL it stayed silent and counted 9 core
resets that met a raised view with the valid in flight.

The mutant check on 86e077f (``--only mutants -j 3``, 919 s) caught both. Its
draw is the earlier one but for mutant 22, whose line in the reset
synchronizer has changed since, and which both checks caught.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - hist_top
     - 28 / 30
     - 30 / 30
     - 18 / 20
     - 18 / 20

Mutant 14 now fails ``test=bist_tap`` and mutant 18 ``test=tap``. The two
control survivors are the ones described above (92 and 106, a lost reset of
``score_valid`` and of ``flight_q``), and no mutant caught before survives.
The ``tap`` run grew from 5,800 to 19,100 core cycles and ``bist_tap`` from
19,800 to 32,100.

Both mutants were also applied by hand to a copy of the RTL under build/ and
run with ``files.f``, probe included. With mutant 18 the ``tap`` run failed
with "first MBIST_STATUS after a core reset under a raised view: low bits
0000", and in the sweep the probe fired with "view loaded while the TAP valid
synchronizer holds 10". With mutant 14 ``bist_tap`` failed with
"MBIST_STATUS fail flags d4007 in BIST run 0, expected f4007". The top's
testbench passed all 12 runs through ``make bench`` (263 s with its build),
and so did the partition's.

Partition survivors on 3a4e770
------------------------------

The partition's mutant check on 3a4e770 (``signoff run
signoff/hist_part.toml --only mutants -j 3``) caught 29 of 30 mutants over
all modules and 18 of 20 in control, against bars of 26 and 14, in 565 s::

   PASS  mutants      2 of 2 items passed, 565 s
     survivor 13 (all): rtl/part_matcher.sv:201: bit 2 of a constant inverted in
       'eligible_q <= '0;', in the logic of g_matcher[3].u_matcher.eligible_q
     survivor 93 (control): rtl/part_bank.sv:229: 'grant & ~grant_forward' stuck
       at 1, in the logic of g_bank[1].u_bank.a_men_q
     survivor 105 (control): rtl/part_regs.sv:50: u_regs.reg_wr stuck at 1 as the
       condition of 'end else if (reg_wr) begin', in the logic of u_regs.range_offset

None of the three can show at the top's pins within the specification, so
the bench got no new test and the counts stand. The benches of both levels
passed on the same commit (15 of 15 items for the partition, 17 of 17 for
the top).

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - all
     - control
     - survivors
   * - hist_part
     - 3a4e770
     - 29 / 30
     - 18 / 20
     - 13, 93, 105

Survivor 13 resets matcher 3's eligibility flags to 5'b00100, so the own
emitter looks eligible from the first reset edge until the first edge after
the release. The flags reach two places. In the owner stage a candidate
passes only when its ``score_q`` is at least ``required``, which is never
below 1. ``score_q`` has no reset, but it loads ``score`` at every edge,
and ``score`` is 0 from the first reset edge on, because that edge clears
the history's ``entry_valid`` and no pair is live after it. A passing score
caught by the first reset edge is overwritten by the second, and the owner
stage sees 0 while the flags are wrong. The partition's reset is the pin
through the top's two-flop synchronizer and one more flop, so the pin's
4-cycle minimum gives the partition 3 or more reset edges, where 2 are
enough. The other place is ``matcher_idle``, which the wrong flag holds low
in reset, and with it ``part_empty``. The sequencer reads ``part_empty``
only in its drain state. After a core reset it stays idle until RUN is
written and the banks' 512-cycle clear is done, and the flags are right
again from the partition's first edge out of reset.

Only a one-edge partition reset would let a stale passing score through.
To check the argument we built the bench on a scratch copy of the RTL with
the mutant put in by hand and a probe in every matcher, and ran
``resets``, ``range_edges`` and ``bist_refuse``. All three passed. At the
core reset in traffic of ``resets`` three matchers loaded a nonzero score
at the first reset edge, and at all 14 releases of the three runs every
``score_q`` of the 32 matchers was 0 and no candidate passed.

Survivor 93 enables port A in every cycle outside BIST. The extra reads are
of the granted word of a forwarded hit, and of word 0 in every cycle
without a grant or a readout read. Their data reach only ``a_dout_q``,
which the merge stage uses only for a granted word that is not forwarded,
the readout only in the cycles its flight pipeline marks, and the BIST
compare only in BIST, when ``bist_hold`` holds the enable low. This is the
case of port A reads whose data nothing uses. The bank's assertion against
a read and a write of one word at one edge would fire in the first cycle of
the post-reset clear, where both ports address word 0, but the mutant check
simulates a Yosys netlist of the partition, which keeps no assertions.

Survivor 105 loads RANGE_OFFSET whenever the settings bus addresses it,
without the write strobe. The top sets ``reg_addr`` to the range offset
only for a RANGE_OFFSET write, with the written value on ``reg_wdata``.
Otherwise ``reg_wdata`` changes only in a MATCH write or a drop counter
access, and both move ``reg_addr`` away. So the register is only reloaded
with the value it holds, as explained above. A core reset changes nothing
here, because the top's registers clear one edge before the partition's.

The top's mutant check on the same commit caught 28 of 30 and 18 of 20 in
control, in 1048 s. Its control survivors are 92 and 106, two lost
synchronous resets in the partition (``score_valid`` of matcher 0 and
``flight_q`` of the readout), which are the flops that clear themselves
within a few edges. Survivors 14 and 18 are those of the section above,
which its tests now catch.

