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
