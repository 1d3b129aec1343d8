Whole final netlist in simulation
=================================

Until now no run simulated the whole final netlist. Sign-off's gate-level runs
take the partitions as RTL under the top's netlist, and the scan shift and
four-state runs check neither BIST nor the TAP's registers. ``make
netlist-sim`` (bench commit 3d8521a) puts the top's final netlist together
with the partition's final netlist in all four instances and the SRAM models,
and drives it at the pins of ``hist_top`` only.

The netlists are those of the CI build of commit 7197ac4, taken with
``NETLIST_BUILD`` from that build's folder. Nothing in ``rtl/``,
``constraints/`` or ``flow/`` has changed since. The partition's GDS in that
build is the one recorded in the top's finish stamp, so both netlists come
from one build. The runs are zero-delay with the kit's cell models, because
timing is signed off by static analysis, and every run used 4 threads.

Results
-------

=================  ===============  ==================  ===========  ========
run                start            result              core cycles  run time
=================  ===============  ==================  ===========  ========
``bist_tap``       X                FAIL, 3 errors      14,701       4 s
``bist_faults``    X                FAIL, 3 errors      14,701       3 s
``bist_apb``       X                FAIL, 2 errors      18,116       4 s
``tap``            X                FAIL, 4 errors      25,407       4 s
``bist_tap``       random, seed 1   PASS                14,701       195 s
``bist_faults``    random, seed 1   PASS                14,701       186 s
``bist_apb``       random, seed 1   PASS                18,116       218 s
``tap``            random, seed 1   PASS                25,407       401 s
planted faults     X                caught              14,701       4 s
=================  ===============  ==================  ===========  ========

BIST launched from the TAP took 10,331 core cycles from the tck edge that
enters Update-DR to the poll that saw done (``FIGURE bist_tap_cycles 10331``),
against a limit of 15,000. The RTL bench measures 10,314 on its own bench,
whose poll falls at a different tck edge. From APB, the launch's write to the
read that saw BIST_DONE took 10,284 cycles. With planted faults, macros 0, 1,
2, 14 and 16 to 19 reported their fail flags and first failing addresses
(0x0AA, 0x155, 0x063, 0x1A5, 0x0FF, 0x064, 0x03C and 0x0C3) through the TAP
and APB, and the other 12 passed. The planted-fault case checks six of them.

The random start draws every flop and SRAM word of ``hist_top`` once. The
simulator then runs the design in two states, about 50 times slower than from
X. A run with ``+start=random`` but no random draw failed at once (``outputs
unknown before any reset in a run from a random state``), and a build folder
whose top stamp names another partition GDS was refused before any run.

The four runs from X and the planted-fault case take about 20 s together,
which fits CI's remaining 15 minutes. The four runs from a random state take
16 m 42 s in a row and do not fit. ``bist_tap`` alone from a random state
(195 s) would.

Runs from X
-----------

Every check that goes through APB passes from X, and so do IDCODE, BYPASS,
the IR capture and the TAP resets. Every read of MBIST_STATUS fails:

::

   ERROR at 15432.1 ns: before the launch: MBIST_STATUS has unknown bits, xxxx...
   ERROR at 17082.1 ns: MBIST_STATUS done and busy xx in poll 1, done read over APB instead
   ERROR at 106982.1 ns: after the run: MBIST_STATUS has unknown bits, xxxx...

The status view that the TAP captures is guarded by a handshake between
``view_state_q`` in ``top_regs`` and the TAP's synchronized valid flag. The
state flop has no reset, and a core reset closes the view only when the state
is not VIEW_RAISED, which is unknown from X. So the loop never leaves X in a
four-state run, and the TAP captures an unknown status. In silicon any
power-up state leads to a closed view within a few cycles, and the runs from a
random state pass. The same bench on the RTL from X reads busy alone forever,
so the RTL has the same hole.

RTL change
----------

The core now reads ``tap_trst_n`` through a synchronizer of its own, and a
core reset closes the view from any state while the TAP reset is asserted
as well. A core reset alone still leaves a raised view raised until the TAP
acknowledges it. The safety cases are in the design review (row n).

We ran the same bench with the RTL files of ``design.json`` in place of the
two netlists, from X, before and after the change. Before it every read of
MBIST_STATUS captured busy alone (``bist_tap``):

::

   ERROR at 15432.1 ns: before the launch: MBIST_STATUS done, busy, refused, fail 0010, expected 0000
   ERROR at 1416732.1 ns: MBIST_STATUS done not seen in 4000 polls

===============  ================  ========  ===========
run on the RTL   before            after     core cycles
===============  ================  ========  ===========
``bist_tap``     FAIL, 2 errors    PASS      14,701
``bist_faults``  FAIL, 2 errors    PASS      14,701
``bist_apb``     FAIL, 2 errors    PASS      18,116
``tap``          FAIL, 2 errors    PASS      25,407
===============  ================  ========  ===========

After the change ``bist_tap`` measured 10,331 core cycles from Update-DR to
done, as on the netlist. All 12 runs of the top-level testbench passed in
sign-off's bench check, and so did the four-state check on the RTL. The new
crossing is declared in ``signoff/hist_top.toml``, but sign-off's crossings
check was not run, because it reads the final layout and this change has
none yet.

The netlists of 7197ac4 predate the change, so the four runs from X must be
repeated on the netlists of the next layout. ``netlist_sim/x`` stays in
``signoff/pending`` until they pass.

Runs from X after the view-reset fix
------------------------------------

On the netlists of e506c32, which hold the view-reset fix, the four runs
from X still failed on every read of MBIST_STATUS. A probe on the top's
netlist showed why. The TAP's copy of the view valid (``u_tap.u_valid_sync``)
has no reset, by design, and becomes known only two tck edges after the
core's flag. The bench released the core reset after ten core cycles (78 ns),
when only one tck edge had passed. The core then left reset with an unknown
acknowledge, ``view_load`` and ``view_stale_q`` went unknown, and the view
stayed unknown for the rest of the run:

::

   90000 rst=1 tap_trst=1 state=00 valid=0 ack=x trstsync=0 stale=1
   98000 rst=1 tap_trst=1 state=0x valid=x ack=0 trstsync=1 stale=x

In silicon the acknowledge is 0 or 1, and either value leads to a closed and
reloaded view, which is what the runs from a random state show. The RTL
passes from X only because an unknown ``if`` condition takes the else
branch there. The bench now holds all three resets for four tck periods, so
the acknowledge is known when the core leaves reset. No design file changed.

=================  ===============  ========  ===========  ========
run                start            result    core cycles  run time
=================  ===============  ========  ===========  ========
``bist_tap``       X                PASS      14,726       3 s
``bist_faults``    X                PASS      14,726       2 s
``bist_apb``       X                PASS      18,154       3 s
``tap``            X                PASS      25,420       3 s
``bist_tap``       random, seed 1   PASS      14,726       203 s
``tap``            random, seed 1   PASS      25,420       345 s
planted faults     X                caught    14,726       3 s
=================  ===============  ========  ===========  ========

On the release candidate's build of 2a364c3, whose layout is that of
e506c32, all four runs from X, all four from a random state and the
planted-fault case passed again (``runs/release.rst``). BIST from the TAP
still takes 10,331 core cycles from Update-DR to done. The
runs are 25 to 38 cycles longer than before because of the longer reset.
``make signoff`` and CI now run all four from X and the planted-fault case
from X. ``make signoff`` also runs all four from a random state, and CI only
``bist_tap``, which fits its time.

The testbench's code-table SRAM model now plants only stuck-at-0 cells in
the first BIST run (the second run of the RTL bench checks the other
polarity). In the whole-netlist runs, which launch once, the planted faults
are then reported in macros 0, 1, 2 and 14 of the partitions and in all four
code-table macros 16 to 19, at first failing addresses 0x0AA, 0x155, 0x063,
0x1A5, 0x0FF, 0x064, 0x03C and 0x007.

Runs from X with a reset of 4 core cycles (release 1.2)
--------------------------------------------------------

Holding the resets for four tck periods hid a reset rule that the
specification does not state. The bench is now patched (``eco/netlist_sim.patch``,
applied to a copy in ``build/eco``): ``reset_all`` waits for a rising tck edge
and the next core edge, asserts all three resets 1.1 ns later, holds them for
exactly 4 core periods and releases them with the old staggers, so no rising
tck edge falls inside any reset. On the frozen 1.1 top every MBIST_STATUS read
of the ``tap`` run is then unknown, which is kept as the bad case
``tests/cases/netlist_sim/frozen_top_reset`` (``make netlist-reset-case``):

::

   ERROR at 44232.1 ns: MBIST_STATUS after reset: captured 0000000000000xxxxxxxxxxxxxxxxxxx..., expected 0000...
   FATAL: build/eco/tests/netlist_sim/netlist_tb.sv:122: NETLIST SIM FAIL: run tap from x, 4 errors

The ECO of release 1.2 clears the TAP's valid synchronizer while both resets
are asserted (``runs/eco.rst``). On the candidate's build of the ECO'd top
every run passed. BIST from the TAP takes 10,330 core cycles from Update-DR to
done, one fewer than with the longer reset.

=================  ===============  ========  ===========  ========
run                start            result    core cycles  run time
=================  ===============  ========  ===========  ========
``bist_tap``       X                PASS      14,688       5 s
``bist_faults``    X                PASS      14,688       5 s
``bist_apb``       X                PASS      18,108       4 s
``tap``            X                PASS      25,382       6 s
``bist_tap``       random, seed 1   PASS      14,688       308 s
``bist_faults``    random, seed 1   PASS      14,688       270 s
``bist_apb``       random, seed 1   PASS      18,108       274 s
``tap``            random, seed 1   PASS      25,382       407 s
planted faults     X                caught    14,688
frozen top         X                caught    ``tap``
=================  ===============  ========  ===========  ========

Not covered
-----------

* Timing. The runs are zero-delay and take no SDF.
* Function beyond BIST, the TAP and the APB registers that they use. Photons,
  matching and histograms are left to the RTL bench and sign-off's gate-level
  runs.
* Scan and test mode, which ``scan-shift`` covers.
* Other random seeds than 1, and a core reset during BIST on the netlist.
