Design review
=============

Before design work the architecture was worked through concrete cases, step
by step, against the requirements: ordinary operation, limits and mode
changes, and budgets. Rows 1 to 13 are the faults found then. Rows a to e come
from a second reading, after the first fixes. Every fix is part of the
specification. A run named ``test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Bank 1 takes one hit per cycle from three sources, and two hits on one
       word come three cycles apart. The second finds its word in write-back
       and waits a cycle, the slot is never recovered at full load, and a
       later hit is dropped.
     - serious
     - Every in-flight word takes merges, a word in write-back is forwarded,
       same-cycle hits merge, and each source has a two-entry queue.
     - ``test=workload``, ``test=bursts``, the bank pipeline's Murphi model
   * - 2
     - Receivers 0 and 1 see one wall at bin 100. Both hits go to bank 0,
       word 100, a cycle apart, and one increment per word gives emitter 0
       +2 and emitter 1 nothing.
     - serious
     - An in-flight word carries one increment per 16-bit half, with two
       saturating adders in the merge stage.
     - ``test=bursts``, the Murphi model at two addresses and two halves
   * - 3
     - With P = 700 and code 0,0, a triple 552 cycles after the third fire
       gives D = 1,280 modulo 2^14 and counts in bin 160, a false target at
       47 m.
     - serious
     - A window bit for the first 192 cycles after T0 travels with each
       timestamp and gates eligibility. The arm is high only in the window.
     - ``test=long_period``
   * - 4
     - The fire and epoch paths differ in latency, so targets closer than
       about 1 m wrap to a huge D and are lost, and every bin shifts.
     - moderate
     - T0 is defined at the fire pins, and a signed range_offset is taken
       from D before the range check.
     - ``test=range_edges``
   * - 5
     - core_rst_n falls 0.5 ns before an edge under full load. Write controls
       with an asynchronous reset change inside the SRAM's setup and hold
       window and tear writes. A reset during readout loses cleared words.
     - serious
     - SRAM-driving flops have no asynchronous reset and macro enables fall
       on an edge. A reset during readout abandons the step, and the next
       readout starts at group 0.
     - ``test=resets``, with the wrappers' assertion live
   * - 6
     - BIST launched from the TAP during acquisition raises BIST_EN while
       hits still read and write. A core reset during BIST drops BIST_EN and
       BIST_MEN together.
     - serious
     - A launch is accepted only while acquisition and readout are stopped.
       Enables are low the cycle before and after every BIST_EN change,
       reset included. BIST_EN comes from a core_clk flop, and CLK and
       BIST_CLK share a net.
     - ``test=bist_refuse``, ``test=resets``, ``test=bist_tap``
   * - 7
     - P = 192 with the longest code. A photon at the end of the window is
       still in the pipeline when readout takes both SRAM ports, so its count
       is lost or a zero write is skipped.
     - moderate
     - Readout starts only after every partition and crossing register
       reports empty. The next group is read ahead to keep the stream
       without bubbles.
     - ``test=readout``
   * - 8
     - After a core reset the next epoch comes 511 cycles late, so the first
       shots use timestamps from a TDC counter on the old alignment.
     - moderate
     - The epoch also pulses in the first cycle after reset, and arming
       waits ARM_SETTLE after it.
     - ``test=resets``
   * - 9
     - Photons during core reset were to be dropped and counted, but the
       counters are in reset then, so a testbench would expect an
       impossible count.
     - moderate
     - Valids during core reset are ignored and not counted.
     - ``test=resets``
   * - 10
     - About 5,400 scan flops and 22,600 other cells per partition need 0.8
       to 0.9 mm2 at 63%, against 0.75 mm2, which pushes the die past
       7 mm2.
     - serious
     - Narrow datapaths, pipeline flops only where timing needs them, and
       the flop count watched. HISTORY_DEPTH is the lever.
     - the first synthesis of both levels, with cells, flops and the outline
       at 63% recorded in runs/
   * - 11
     - The top's 1.0% share is about 12 mV. With north-south current only in
       the spine and the ring sides, the far corners of partitions 0 and 3
       drop 15 to 30 mV.
     - serious
     - Partition TopMetal1 straps run its full height and the top joins
       their ends to the ring and channel. Tap positions come from an early
       top IR analysis.
     - the top's IR analysis at its first route, then sign-off IR at both
       levels
   * - 12
     - About 320 long nets per side of the spine would take about 80% of its
       Metal2 and Metal4 tracks before local wiring.
     - serious
     - Timestamps cross in two-cycle halves, settings and BIST results use a
       narrow bus, and code-table writes share one bus.
     - the top's first global route, with overflow and congestion map:
       12,011 overflows with the code columns at the centre (open, see the
       review of the column move below)
   * - 13
     - In mbist mode port B's read data passes XOR and an OR tree to a
       compare flop, 8.2 ns against 7.81 ns.
     - moderate
     - A_DOUT and B_DOUT are captured in flops at the macro pins and
       compared a cycle later.
     - the partition's placed timing in mbist mode at the slow corner
   * - a
     - A hit on a word in write-back needs a second merge and a second write
       in a cycle that has room for one.
     - serious
     - Such a hit takes an ordinary arbiter slot with its read suppressed,
       and its base is forwarded from the write-back register.
     - ``test=workload``, ``test=bursts``, the bank pipeline's Murphi model
   * - b
     - Histograms are not cleared after power-up or a core reset, so the next
       step adds to stale or partial counts.
     - moderate
     - Every bank writes zero to all 512 words after every core reset, and
       no step starts before all partitions report ready.
     - ``test=resets``, ``test=readout``
   * - c
     - An asynchronous core reset clears upstream flops at skewed times, and
       an SRAM-driving flop can launch a torn address or enable.
     - serious
     - The core reset is synchronized on assertion too. Only the flops of
       output ports clear asynchronously.
     - ``test=resets``, with the wrappers' assertion live
   * - d
     - Acquisition starts and code-table writes are not blocked while BIST
       runs, and nothing says what a start and a launch in the same cycle
       do.
     - serious
     - Both are refused with PSLVERR and a sticky status bit. A start and a
       launch together give the start. A BIST run erases the code table and
       the histograms.
     - ``test=bist_refuse``, ``test=apb_code``
   * - e
     - All empty reports can agree for a cycle while a crossing hit is
       between registers, and readout starts early.
     - moderate
     - Readout starts only after all empty reports and crossing registers
       have stayed empty for 8 consecutive cycles, longer than the crossing
       latency plus the report latency.
     - ``test=crossings``, ``test=readout``

The review also checked and held these figures: 512 bins of 1.953 ns give
150 m, the 192-cycle window covers the longest code, the range and the guard,
and the beat order gives 4,096 beats without a zero write meeting a read of
its word. March C- on both ports is about 10,500 cycles with the TAP launch.
The SRAM read capture closes with 0.2 to 0.3 ns with the flop at the pins.
The TDC input budget leaves about 2 ns with capture flops at the pins, and
the fire outputs reach the west edge in 2 to 3 ns against 3.67 ns.

Code-table columns at the spine's ends
--------------------------------------

The top's first global route overflowed where the two code-table columns met
at the centre line, so the columns were moved to the ends of the spine (each
pair 45 um from the core edge) and TopMetal1's global-route adjustment was
set to 0. That is a change to the architecture, and it was reviewed the same
way, from the requirements and the plan alone, with the layout's figures.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - f
     - Every net between the die's halves must still cross the spine at
       y = 860 um, between the south partitions' pin groups and the top of
       the south pair, where the two strips give the same Metal2 and Metal4
       tracks as the old centre line. TopMetal1 at width and spacing 1.64 um
       on a 2.28 um pitch can use only every other track, so the adjustment
       of 0 counts about 100 tracks that the router cannot use, about the
       old shortage per row.
     - serious
     - Restore TopMetal1 to one wire per two tracks, and cut the demand at
       the two crossings: compare each code SRAM's read data beside it and
       return a fail flag and address, and narrow the code-table write bus
       to a byte with a byte select.
     - open: global route at the legal TopMetal1 capacity, with overflow by
       row at y 820 to 900 and 1,340 to 1,420 um, then the top's detailed
       route
   * - g
     - About 270 ``tdc_`` pins lie under the south pair, and the 12 rows
       beneath it hold about 204 scan flops against 480 capture flops and
       256 second-stage flops, so most of the capture spills up the strips
       that carry the crossing traffic.
     - moderate
     - Leave about 40 rows under the south pair, which holds about 680
       flops and needs about a quarter of its sideways tracks.
     - open: the band's congestion map and the ``tdc_`` inputs' placed
       timing at the slow corner
   * - h
     - The die is 3,341.28 x 2,237.76 um, 7.48 mm2 at 1.49:1, over the
       7 mm2 limit (this predates the move).
     - serious
     - At 1.6:1 the partitions must come down to 991 um, which needs about
       7% less partition cell area or a lower history depth.
     - closed: the die is 6.922 mm2 at 1.590:1 since the spine and storage
       cuts (``runs/spine_attempt.rst``, ``runs/partition_area.rst``), and
       the floorplan check's outline row passes in the release run
   * - i
     - The move and the TopMetal1 setting were measured together in one
       placement seed, and the -0.64 ns change in slack lies inside the
       1.6 ns spread between seeds.
     - minor
     - Judge floorplans over three seeds each at the legal TopMetal1
       setting, with the worst path group named.
     - open: a seed table in ``runs/``
   * - j
     - To narrow the spine, each partition gets its own context flops
       beside its code SRAM, and the readout merge chooses between
       partitions 0 and 3 at the south end. A synthesis that drops the
       ``keep`` on that first choice pairs partitions 0 and 1 again and
       puts both south buses back on the spine, with no failing test. The
       per-partition contexts hold 44 bytes (10 for partitions 0 and 3, 12
       for 1 and 2), so they add 96 flops to the 256 of the shared
       register, not the 64 that the spine record gives. Synthesis keeps
       every register as named, so the twelve bytes held twice are not
       merged back.
     - moderate, no RTL fix
     - None in the RTL beyond the ``keep``. The south readout cells are
       checked in the placed layout, and the 96 extra context flops are
       counted in the top's cell area. The four choices of the merge give
       partitions 0, 1, 2 and 3 for ``select_q`` 0 to 3, as before.
     - ``runs/spine_attempt.rst``; all twelve testbench runs, including
       ``test=readout`` and ``test=backpressure``; open: the equivalence
       check on the new top RTL
   * - j1
     - A code-table write and a TAP launch reach the core registers in one
       core cycle. The launch only checks for an access already handed to
       the code table, and the access only checks for a run already active,
       so both are taken. The write then waits behind the whole run (about
       10,300 core cycles, some 4,000 wait states against 15) and lands after
       the run has erased the table, where the interface says the access wins
       and the launch is refused. This predates the spine change.
     - moderate
     - A launch is also refused in the cycle in which a code-table access
       is served (``top_regs``, ``launch_free``).
     - ``test=bist_refuse`` (a code-table write and a TAP launch at twelve
       offsets 5 ns apart), which fails at 230 ns with no PREADY after 400
       wait states
   * - j2
     - The BIST compare of the code table now ends in two flags per macro,
       but faults were planted in code macros 1 and 2 only. Swapping the
       flags or results of macros 0 and 3, or a compare of either that never
       fails, passed all twelve runs.
     - minor
     - None in the RTL. Faults are now planted in all four code macros, with
       both polarities in each pair and in each column, and macro 3's first
       failing address is the higher of its two cells.
     - ``test=bist_tap``, the netlist simulation's ``bist_faults`` run

The change that reduces code-table reads and compares beside their columns
(60319b8) went through the same review, and rows j1 and j2 come from it. The
review worked these cases through and held them. A write of CODE_DATA6 (macro
3, low half) puts its mask and data on pins 63 to 32 of the reversed macro, and
the read is reversed back, so writes, half writes, reads and the fetch are
exact. APB3 has no byte strobes, so there is no finer write. The BIST writes
one data bit to all 64 pins with every mask bit set, so the reversal cannot
change a pattern, and the result carries no bit position. March C- expects
every bit of a read word equal, so a word that is all ones matches exactly
when the all-ones flag is set, and likewise for zeros. The flags therefore
fail on every word that the full compare failed on, a single stuck bit in one
byte included, and the expected value, the check and the address are all
delayed by the same one cycle. The BIST uses no checkerboard or address
pattern. Counted cycle by cycle, a code-table access now takes 8 wait states, or 10 when both
synchronizers take an extra cycle, against 15. The read word in the pair
flops is valid only in the acknowledge cycle, since a fetch issued right
behind the read overwrites it a cycle later, and the register block takes it
in exactly that cycle. The copied BIST data flops load on the same issue as
the original and none has a reset, and the south select copy has the same
synchronous reset and next state as ``select_q[1]``, so the copies stay equal
through every reset, abort and load. Synthesis keeps every register, so the
copies survive. The case in which a code-table access is granted just before
a step starts is still untested by the testbench.

The review checked and held the TDC input budget with capture flops up to
420 um from their pins (at least 2 ns left), the code SRAM read captured at
its pins (1.6 ns left), paths of up to 2.1 mm between the two pairs (at most
4.0 ns), the north end's pins under the pair (22% of its tracks), the 0.11 mW
of code-table reads and the clock trunk lengths to the partition pins.

Test-mode timing
----------------

A later reading of the constraints and the views, with the routed top of
7197ac4, found three faults in how the test modes are timed. The figures are
in ``runs/test_mode_timing.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - k
     - In shift the tester drives core_clk and apb_pclk from one 50 MHz
       clock, but shift kept the asynchronous bound and the hold false path
       between them. No hold check reached the hops between pclk and core_clk
       flops. Timed as one pair, shift hold misses by 1.127 ns at the slow
       corner, on functional D pins of scan flops between the APB and the
       core, whose trees differ by about 0.65 ns.
     - serious
     - Shift gives both clocks one period and waveform and no exception
       between them. The four scan hops, all through lockup latches, meet
       hold by more than 9 ns. The next layout run must repair the D-pin
       misses.
     - open: ``--only timing`` on the next top layout, shift hold at every
       corner
   * - l
     - The partition's Liberty was written with test_mode and scan_en held
       at 0, and the top times shift, capture and mbist with it.
     - minor
     - The views leave test_mode, scan_en and bist_en free. The old views
       already carried the scan_in checks and the scan_out arcs, so the
       top's shift timing held the 24 scan_in hops and the scan_out hops
       before and after. The new views add scan_en's setup and hold arcs.
     - ``--only timing`` on the top with the rebuilt views, flat timing as
       the cross-check
   * - m
     - Flat timing read hold at the TDC capture flops 90 ps lower than
       sign-off on the same path (0.003 against 0.093 ns at the fast
       corner). In the flat netlist the ports' reference counted the
       partitions' registers, and flat timing read the kit's later
       standard-cell Liberty, not the platform's that the layout and
       sign-off use.
     - moderate
     - Flat timing reads the top's constraints resolved in a session of the
       top alone, with the partitions' views, and the platform's Liberty.
       It then reads 0.095 ns on that path.
     - ``make flat-timing``, against the top's sign-off hold at both corners

Partition storage at depth 5
----------------------------

The outline needs about 12% less partition cell area (``floorplan/hist_top/outline``
in the pending list), so storage that the function does not need was taken
out of the matchers and the input stage, at ``HISTORY_DEPTH`` 5. These changes
went to the same review, from the requirements, the plan and the changed
specification. The figures are in ``runs/partition_area.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - s1
     - MATCH goes from 0x362 to 0x240 (fine 0, coarse 4, threshold 2)
       inside a window. A receiver's pair with a first spacing 5 LSB off,
       scored before the write, keeps its 1 point, and the photon that
       completes it after the write earns 2 for an exact second spacing,
       so the triple counts with 3 points. The old setting alone gives the
       same count, but the new one alone gives none. With errors of 6 and
       4 the pair keeps 1 point and the photon earns 1, which meets the new
       threshold of 2, so a triple that neither setting counts on its own
       is counted. The interface states this rule, so it is an outcome at
       the ports, but no run wrote MATCH during a step.
     - minor, no RTL fix
     - The history keeps each pair's code field and its fine and coarse
       points, judged when the newer entry was scored, in place of the
       9-bit difference. A MATCH write reaches older pairs up to 64 cycles
       later. The testbench's model now keeps with every history entry the
       tolerances it was judged under.
     - ``test=long_period`` (pair sweeps at both tolerance edges, and MATCH
       written in a window with 32 straddling triples and 64 later ones),
       ``test=workload``, both levels' bench runs
   * - s2
     - None found. The difference t - (h + 48) modulo 2^14 equals
       t - h - 48 for every pair of values, including a biased time that
       wraps (h = 16,340 is kept as 4, and t = 20 gives 16 either way).
     - none
     - History times are kept with the spacing bias of 48 LSB added, so the
       difference stage subtracts two operands. The result is the same bit
       for bit.
     - both levels' bench runs, the difference saturation case of
       ``test=long_period``
   * - s3
     - The origin takes a flop after the settings register, so a photon in
       the difference stage in the cycle after a RANGE_OFFSET write still
       uses the old offset. The partition's register table says a write
       takes effect at the edge that samples ``reg_wr``, and the interface
       lets the timestamps "around the write" see either value without
       saying how many cycles that is. The same gap holds for MATCH, whose
       tolerances are now read two stages before its threshold. So the
       specification leaves open which photons must see the new value, and
       a testbench can only check photons well away from the write.
     - minor, no RTL fix
     - The input stage registers T0 at ``ctx_commit`` and one delay origin,
       32 (T0 + 4) + range_offset, which the difference stage subtracts,
       and the context keeps c1 + c2 in 5 bits. A RANGE_OFFSET write
       reaches the matchers a cycle later. The interface and the
       partition's register table must give the bound in cycles from the
       write at the pins (and from ``reg_wr`` at the partition).
     - ``test=range_edges`` (RANGE_OFFSET written in a window, with delays
       0 to 16,383 before and after the write), ``test=long_period``, both
       levels' bench runs
   * - s4
     - The difference stage now holds a 14-bit subtract, a 5-bit range
       test and the tolerance compares, where the plan allows one subtract
       and one compare level. The specification was reworded to name the
       range test rather than the stage changed. The stage's worst path
       after routing fell from +1.21 to +0.98 ns, at the old outline.
     - minor, no RTL fix
     - The difference stage judges the photon's spacings against the
       tolerances and registers code fields and points (6 bits) in place of
       9-bit differences. The plan's depth rule is to be brought in line
       with the specification, and the stage timed again at the smaller
       outline.
     - ``test=long_period``, both levels' bench runs, the synthesis timing
       estimate; open: timing at the smaller outline
   * - s5
     - The owner stage now holds the score compares, the winner, a 5-way
       select and a 7-bit subtract, where the plan allows one 5-way select,
       and the specification was again reworded to fit. Its worst path
       after routing fell from +1.43 to +1.19 ns and synthesis's total
       negative slack before sizing from -50 to -145 ns. ``load_owner`` is
       a control flop without a reset, which the specification's reset
       rules do not list. The case it fixes cannot be reached at the ports,
       since after a core reset no windowed photon comes before the next
       ``ctx_commit`` loads both copies again.
     - minor, no RTL fix
     - The owner stage builds only the owner's bin, from the common delay
       bits and a copy of the spacing sums loaded one cycle after the
       scoring stage's copy, whose load enable takes no reset so that the
       two copies stay one cycle apart through a core reset. The scoring
       stage keeps its five delays for the range check. The specification
       is to list ``load_owner`` among the flops without a reset.
     - ``test=range_edges`` (a triple in the last cycle of a 192-cycle shot
       and one in the first cycle of the next) and ``test=readout``, which
       both fail when the owner stage reads the scoring stage's copy, both
       levels' bench runs, the four-state run; open: timing at the smaller
       outline

All five keep the ports' behaviour for every case that the specification
defines. We checked the difference stage's code field, range test and
tolerance compare against the specification's saturated error for every
difference modulo 2^14, every code and every tolerance (4.2 million cases,
no mismatch). At P = 192 the delay origin changes two cycles after
``ctx_commit``, the scoring stage's codes three and the owner stage's copy
four, each the cycle in which the first photon of the new window reaches
that stage, while the photon of the old window's last cycle is one stage
ahead with the old values. The largest spacing sum (30) fits its 5 bits, a
delay in range keeps its upper bits zero so that the owner's 7-bit subtract
gives D[11:5], and the edge candidates' missing emitters stay out through
their context valid bits. T0, the origin and the copies have no reset, but
no windowed photon reaches the matchers after a core reset before the next
commit reloads them. Ages, the 63-cycle use of an entry and the range limit
of 4,096 did not change. Both levels' bench runs passed with the two new
checks, and a copy of the model that judged old pairs under the current
tolerances failed ``test=long_period``.

TAP status view after power-up
------------------------------

The whole-netlist runs from X (``runs/netlist_sim.rst``) found that the TAP's
copy of the BIST status never leaves X. The fix changes what a reset does to
the core's side of the status handshake, so it goes to the same review, with
the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - n
     - All three resets are asserted at power-up with every flop unknown.
       ``view_state_q`` has no reset, and a core reset leaves VIEW_RAISED
       alone, so the state, the valid flag and the TAP's acknowledgment stay
       unknown and every MBIST_STATUS capture is unknown. In silicon the
       loop settles once ``tap_tck`` runs, but no simulation from X can
       check the view.
     - moderate
     - The core reads ``tap_trst_n`` through a synchronizer of its own. A
       core reset closes the view from any state while that copy shows the
       TAP reset asserted too. Otherwise a raised view stays raised until
       it is acknowledged, as before.
     - the four whole-netlist runs on the RTL from X, and on the netlists
       of 2a364c3 from X once the bench holds the resets for four tck
       periods (``runs/netlist_sim.rst``), and on the ECO'd top with a reset
       of 4 core cycles (row o); the ``tap`` run's core reset under a raised
       view with tck stopped
   * - o
     - All three resets are asserted together for the specification's 4 core
       cycles, from X, with no tck edge in that time. The core closes the
       view, but ``u_tap.u_valid_sync`` has no reset, so the core's copy of
       the acknowledgment stays unknown, the view state turns unknown at the
       first edge after the release, and every MBIST_STATUS capture of the
       netlist is unknown. Row n's fix held only because the whole-netlist
       bench kept the resets low for four tck periods.
     - moderate
     - ECO of release 1.2: the pair is cleared through the kit OR gate
       ``u_tap.u_valid_reset`` while the TAP reset and the core's
       asynchronous reset are both asserted. A TAP reset alone leaves it
       following the core's flag, so the hazard of row n does not come back.
       No flop is added.
     - the whole-netlist runs from X with a reset of 4 core cycles on the
       ECO'd top, and from 2.0 on the top built from the RTL with the clear;
       the same bench fails on a top without the clear (in 1.2 the frozen
       top, from 2.0 one synthesized from the RTL without it,
       ``make netlist-reset-case``); the ``reset_orders`` and
       ``reset_alone`` runs of the testbench, and the first of them failing
       on the RTL without the clear (``make reset-bench reset-bench-case``,
       ``tests/cases/reset_clear``)
   * - p
     - The new clear is a crossing that sign-off does not know. In func,
       mbist and tap mode ``u_core_reset.release_chain[1]`` (core_clk) now
       reaches the reset pins of ``u_tap.u_valid_sync.meta`` and
       ``u_tap.u_valid_sync.q`` (tck) through the core reset's bypass
       multiplexer and ``u_valid_reset``. No ``[[crossing]]`` entry of
       ``signoff/hist_top_eco.toml`` names it, so the crossings check fails
       with 2 unlisted crossings in each of the three modes.
     - moderate
     - List it in the ECO's configuration as a reset crossing, from
       ``u_core_reset.release_chain[1]`` to the two synchronizer flops in
       func, mbist and tap, with the reason that the core's reset clears the
       TAP's valid synchronizer only while the TAP reset is asserted too.
       With that entry the same check passes 18 of 18 items. Shift and
       capture need nothing, because the reset pins' ``other`` entry already
       takes the pin paths there.
     - the crossings check of the ECO's configuration on the ECO'd top's
       final layout in 1.2; from 2.0 the entry stands in
       ``signoff/hist_top.toml``, and the top's crossings check passes
   * - q
     - The clear is not limited to the overlap of the pins, and its release
       is not always on tck with the closed flag at the input, as the patch's
       comment says. After power-up with tck stopped, ``tck_rst_n`` stays low
       however long ``tap_trst_n`` has been high. A core reset 300 ns later,
       with the TAP pin high throughout, then clears the synchronizer at
       once. The core sees a core reset alone and keeps its raised view, so
       the clear ends at the core's release, on a core_clk edge, with
       ``view_valid_q`` at 1 at the first flop's D. The same happens when a
       TAP pulse shorter than a core cycle falls inside a core reset and the
       core's copy of the pin misses it (worked by hand). The specification
       still says that the tck domain releases its resets on tck, and row
       n's worked cases still say that the valid synchronizer has no reset.
     - low, no RTL fix
     - None in the RTL. A release with D at 1 can only make the first flop
       metastable, since the second flop's D equals its reset value at that
       moment, and the core holds the raised view until the acknowledgment
       comes. The comment in ``top_tap`` now says that the clear lasts while
       both resets are low and may end on core_clk with the flag high, and
       the specification's reset section names this pair as the one tck
       pair whose clear can end on core_clk.
     - no run of our own reproduces the 300 ns case, whose only effect is a
       later acknowledgment and which is not visible at the pins; the four
       whole-netlist runs from X on the ECO'd netlists, and the
       ``reset_orders`` run of the testbench (``make reset-bench``)

We worked these cases through the handshake. The figures assume the 50 ns
``tap_tck`` period, which is longer than the three core cycles (23.4 ns) that
the synchronized TAP reset may trail the pin.

* Power-up, or both resets together. The view closes while the TAP is held
  in Test-Logic-Reset. The TAP's first Capture-DR of MBIST_STATUS comes 15
  rising tck edges after ``tap_trst_n`` rises at the earliest, and by the
  second edge after the close its valid synchronizer holds only the closed
  flag. A leftover 1 in that synchronizer can at most be taken for the
  acknowledgment of the next view, which is then already loaded.
* Core reset alone, with the view raised and the TAP in Capture-DR. The TAP
  reset is not seen, so the view stays raised until the acknowledgment, and
  the core reloads only after the acknowledgment has fallen.
* TAP reset alone. The view logic uses the TAP reset only during a core
  reset, and the valid synchronizer is not cleared by the TAP reset alone
  (in 1.1 it had no reset, and since the ECO of 1.2 it is cleared only while
  the core reset is asserted too), so the acknowledgment keeps following the
  flag and the handshake goes on.
* Resets that overlap only briefly. The view closes only at a core edge
  where both are seen asserted. The pin was then low at most three core
  cycles earlier, so the TAP is still at least 14 tck edges from a capture.
  Where no edge sees both, the core reset acts alone, as above.

For the ECO (rows o to q) the reviewer worked these cases through the patched
RTL, cycle by cycle, and ran random resets on a copy of it.

* All three resets for exactly 4 core cycles from X, with no tck edge. Both
  inputs of ``u_valid_reset`` fall with the pins, so the pair is 0 at once
  and the core's copy of the acknowledgment holds 0 after two core edges. The
  view closes at the third edge and loads the reset view at the first edge
  after ``rst_sync_n`` rises. Every handshake flop was known from 19.5 ns in
  the RTL run, and the first MBIST_STATUS capture read 0.
* TAP reset alone, in each view state. The core's asynchronous reset stays
  high, so the pair follows the core's flag as before the patch. A TAP reset
  that starts in the two core edges after the core pin rises is the only
  exception, and its clear can only delay an acknowledgment.
* Core reset alone with a running TAP. ``tck_rst_n`` is high, so nothing
  changes, and a raised view stays raised with tck stopped.
* Resets that overlap only briefly, in both orders, and a 3 ns TAP pulse
  inside a core reset. Each edge at which the core closes the view lies
  inside the clear, and the latest comes 23.4 ns after the TAP pin rises,
  while ``tck_rst_n`` rises at least 50 ns after it, so no 1 is left in the
  pair behind a closed view.
* Release order, glitches and test modes. A release through the TAP side is
  timed on tck. A dip of the OR output needs one reset to fall, and the TAP
  is then entering reset or at least 13 edges from a capture. With
  ``test_mode`` at 1 the clear is the OR of the two pins, which the tester
  holds high, and ``u_tap*`` is outside the scan chains.
* Six seeds of 300 random resets each, a third of them with tck stopped, gave
  no view load with a 1 in the pair, no unknown capture and no capture of the
  view from before overlapping resets. The unpatched RTL gave one load with a
  1 in the pair (seed 3).

Power-grid mend and spare cells
-------------------------------

Release 2.0 lays both levels out again with two additions. The floorplan
carries a row's Metal1 rail on under a TopMetal1 strap that lies in a macro's
halo within ``rail_reach`` (8 um) of the row's end, at least
``rail_clearance`` (2 um) from the macro, and joins it there with a copy of
one of pdngen's Metal1 to TopMetal1 stacks. Placement adds groups of spare
cells on a lattice over each level's rows for metal-only changes, and the
hand-off carries a map of them. Both went to the same review, from the
requirements, the specification's Power and Spare cells sections and the
scripts, with the partition's routed 2.0 layout and the top's 2.0 floorplan,
placement and routes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - t1
     - The copy takes every via that pdngen placed at the first VSS point
       holding both a Metal1 and a TopMetal1 via. That point lies under a
       VSS TopMetal2 strap, so each of the top's 958 carried stacks also got
       a TopVia2 with a 1.9 x 2.2 um TopMetal2 pad. Forty-six pads sit on
       VDD TopMetal2 straps (every third one, at y = 147.42 + 151.2k um,
       for example at (1,885.44, 1,961.82) um on the strap from 1,960.72 to
       1,962.92 um) and short VDD to VSS. The other 860 stand alone and are
       narrower than TopMetal2's 2 um minimum. The top's first 2.0 route
       ended with 1,142 violations, all on TopMetal2 at the four halo
       straps (906 minimum width, 190 spacing and 46 shorts), while the
       floorplan check passed, because its grid area looks at each net
       alone.
     - serious
     - The copy keeps only the vias from Metal1 to TopMetal1. The grid area
       must also fail where VDD and VSS shapes overlap on one layer, or
       where a supply via lands on no wire of its own net at its top layer,
       with a bad case of the mended strip that has one TopVia2 under a VDD
       strap.
     - the top's 2.0 route, whose copied stack stops at TopMetal1 (the 52
       TopVia2s left at carried points all lie on VSS straps, and detailed
       routing ends with no violation); the grid area's two new rules, which
       pass on both 2.0 layouts and report 46 shorts and 906 dangling vias on
       a rebuilt copy of the broken floorplan, and ``make
       check-floorplan-case`` with the case ``carried_top_via``; the 2.0
       top's sign-off (LVS, DRC, and IR at 0.65% VDD and 0.66% VSS against
       the 0.75% goal)
   * - t2
     - Each carried stack puts a pad 1.84 to 1.93 um wide on Metal2, Metal3
       and Metal4 at every VSS rail, 7.56 um apart, down the four halo
       straps. These run beside the pin edges of the partitions and code
       tables, where the halos had left vertical tracks free. On the top's
       2.0 placement the stacks take 3,972 Metal2 and 5,016 Metal4 tracks
       from the global router, which ends with 1,072 overflows (Metal2 435,
       Metal4 364, TopMetal1 223) against 340 with the stacks removed (115,
       144 and 77). The gcells over the four halo straps hold 87, 91, 102
       and 83 overflows on Metal2 and Metal4, against 17, 22, 11 and 9.
     - minor
     - None needed while the top routes. Its detailed route ends with no
       violation and +0.90 ns of setup slack. Should a later route fail
       beside these straps, fewer cuts in the carried stacks, or carrying
       only to the partitions' halo straps, must be weighed against the
       top's IR. Release 1.2's what-if gave 0.714% on VSS with the
       partitions' halo straps alone.
     - the top's 2.0 route (no violation left)
   * - t3
     - ``spare_map.py`` writes every connected pin of a spare under
       ``tie_nets``, so a spare flop reads
       ``CLK=clknet_leaf_125_core_clk,D=spare_r00c00_tie_3,RESET_B=spare_r00c00_tie_3``.
       The hand-off check wants every listed net to be a tie net of the
       group, and on maps written from both final layouts it reports
       ``spare_r00c00_dfrbpq_1_0 is on clknet_leaf_125_core_clk, no tie
       net of spare_r00c00`` and the like for all 40 spare flops of the
       partition and all 30 of the top, so the hand-off cannot pass. The
       case set hides this, because its good flop has CLK on the tie net,
       which the specification rules out, and ``untied_spare`` unties CLK.
     - moderate
     - The map gives a flop's clock net in a column of its own and lists
       only tied pins under ``tie_nets``. The hand-off check takes a spare
       flop's clock pin on a net that leads back to ``core_clk``, as
       ``check_spares.py`` does. The case set's flop hangs on ``core_clk``,
       and ``untied_spare`` unties D.
     - ``make handoff-case`` with the mended set, whose new cases
       ``tied_clock`` and ``open_input`` are caught, and ``make handoff`` on
       the 2.0 layouts of both levels
   * - t4
     - None found. The partition's 40 spare flops are 40 of the tree's
       4,286 sinks, and the tree's skew of 168.4 ps passes. D and RESET_B
       share a tie net and Q is open, so Q stays 0. Timing of the final
       partition in func at the slow corner finds no path to either pin of
       ``spare_r00c00_dfrbpq_1_0`` and no unconstrained endpoint. At the
       typical corner a flop held in reset takes about 22 fJ a cycle inside
       and 4 fJ in its 2.8 fF clock pin, 3.3 uW at 128 MHz, so the 190
       spare flops of the chip add about 0.6 mW to release 1.2's 155.6 mW.
     - none
     - None needed. A flop held in reset with a constant D forms no timing
       check and no crossing, and the added power is 0.4%.
     - the sign-off runs of both levels with their spares, each SIGNOFF
       PASS
   * - t5
     - None found. The 1.2 reset clear took one OR2
       (``u_tap.u_valid_reset``, now at (1,457.28, 827.82) um), and the
       top's group ``spare_r05c00``, about 66 um away, holds an
       ``sg13g2_or2_1``. A launch refused in the cycle in which a
       code-table access is served (row j1) adds one term to the launch
       condition, which one NOR2 or A21OI makes. A spare at the 150 um
       limit can lie 212 um away along the wires, about 37 fF each way on
       Metal2 and Metal3. At the slow corner the OR2 then takes about
       0.33 ns and the first driver about 0.16 ns more, so such a change
       costs about 0.5 ns, against +0.39 ns on the partition's worst path.
     - none
     - None needed. A group makes a change of one or two gates and one
       state bit in 0.5 ns or less. A change on a path with less slack
       needs a nearer group, and a change of several bits needs as many
       groups and is left to a new layout.
     - ``check_spares.py`` on both final layouts (largest distance
       121.89 um in the partition and 112.34 um in the top)
   * - t6
     - The specification's lattice table still reads TBD for the top, and
       the top's settings expect about 30 groups at 1.6% on the spine and
       channel rows. The top has rows only in the spine (the channel rows
       are cut back to it), and its final layout holds 30 groups on a
       3 x 13 lattice with a step of 155.4 x 155.3 um, 5,878.66 um2, 1.624%
       of the other placed cells. The Power section says a carried rail is
       joined by a stack from Metal1 to TopMetal1, which the code did not
       do (row t1), and the Spare cells section says the map gives tie
       nets, where it also gives the flops' clock nets (row t3).
     - minor
     - Fill in the top's row from its final layout, with the step as for
       the partition, and reword the comment in the top's settings. Both
       sections follow the fixes of rows t1 and t3.
     - ``make check-spares LEVEL=hist_top`` on the top's final layout, whose
       figures now stand in the specification's table; the settings' comment
       is reworded with the Power and Spare cells text

We worked these cases through the layouts.

* Carried rails in the top. The floorplan carries 958 VSS rails and no VDD
  rail, since both VDD straps of each side strip (1,457.04 and 1,507.44 um
  in the west) lie over its rows. 266 rails run 4.94 um on under each of
  the partitions' halo straps (1,431.84 and 1,885.44 um) and end 5.14 um
  from the partition. 213 run 6.38 um on under each of the code tables'
  halo straps (1,532.64 and 1,784.64 um) and end 3.70 um from tables 0
  and 1 and 3.96 um from tables 2 and 3. The east straps are the mirror
  images of the west about x = 1,658.64 um, and the north and south halves
  are alike, so every instance of the partition sees the same reach, at
  least 1.62 um inside the 8 um, and at least 3.70 um of clearance.
* Rules of the carried rail. It is 0.44 um wide and at least 4.94 um long
  (2.2 um2 against Metal1's minimum area of 0.09 um2), and the Via1 pad
  (1.93 x 0.44 um) lies inside it, as in pdngen's own stacks. The stack
  stands on the strap's own width, so it keeps the rail's clearance to the
  macro. No VDD Metal1 comes within 0.18 um of a carried rail, so none
  joins the wrong net, and each stays at the height of its own rail, so
  none reaches a second row. The floorplan check's grid area passes on the
  top, with at least 2 stacks on every VDD rail and 3 on every VSS rail.
* The partition carries no rail. Its 55 straps cross the rows with a stack
  at each of their 3,823 crossings, and the least-served rail has 27
  stacks, so ``rail_reach`` and ``rail_clearance`` have no effect there.
* Spares and the four instances. A partition spare is changed once in the
  one partition layout, so the change reaches all four instances, and a
  change for one instance alone must use the top's spares. The map places
  each partition spare in each instance. ``spare_r00c00_a21oi_1_0`` at
  (76.80, 302.40) um, FS, lands in ``u_part1`` (FS) at
  (109.92, 1,746.36) um, N, which is 1,062.18 + 990.36 - 302.40 - 3.78,
  and in ``u_part2`` (S) at (3,204.96, 1,746.36) um, FN, which is
  1,891.68 + 1,392.48 - 76.80 - 2.40.
* What the map gives. For each spare it gives the name, cell, lower-left
  corner, orientation and the tie net of each input, and for the partition
  the place in each instance. With the pins from the kit's LEF that is
  what a metal-only change needs, once the flops' clock net stands apart
  (row t3).
* Ties and open outputs. A group's 28 inputs hang on 4 ties with 8, 8, 8
  and 4 loads, and every output is open. The partition's sign-off LVS,
  antenna, electrical and equivalence checks passed with its 720 spare
  cells. The netlist has the same open outputs as the layout, and each tie
  net stays inside its group.
* Area. The partition's 40 groups take 7,838.21 um2, 1.541% of its other
  cells, and the top's 30 take 1.624%, both within 1% to 2%.

Settings refusal and the metal-only change
------------------------------------------

Release 2.1 refuses a settings write while a step runs or reads out, and
makes the change on the routed 2.0 top with its spare cells, wired on Metal1
to Metal4. The change and its mapping (the patch search, the spare assignment,
and the edit and route of the touched nets) went to the same review, from the
requirements, the interface text and the scripts, with the 2.0 top's layout
and the first metal-only layout built from them. Cell delays come from the
kit's slow Liberty, and wires take the platform's 0.173 fF/um and 2.07 ohm/um,
with the capacitance scaled by 1.12 for the slow corner as the flow does.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - u1
     - RUN is 1 and READY is 0, so the next step waits for ARM_SETTLE.
       Software reads RUNNING 0 and writes STEP_SHOTS = 3 over 1, and READY
       rises while the write is in the APB crossing. Served in the cycle C
       in which the step starts, the write is taken, since the state is
       still idle, and at the edge that ends C ``shots_q`` takes 3 while the
       sequencer loads its count from the old 1. The step fires one shot,
       STEP_SHOTS reads 3 and the next step fires three. Served in C + 1 the
       same write ends with PSLVERR. SHOT_PERIOD, MATCH, RANGE_OFFSET and
       CHAN_MASK taken in C are in force for the whole step, because the
       period is loaded with the first code entry and the settings bus and
       ``tdc_mask`` follow within two cycles, before the first window.
     - minor, no RTL fix
     - None. Either outcome is defined, and only a host that writes a
       setting with RUN at 1 can meet it, against the interface's rule to
       write settings first. The interface's table states the STEP_SHOTS
       case. Its "from the run's next step" should read "from the next
       step", since clearing RUN in that step makes the next step the first
       of a new run.
     - ``test=settings_refuse``: RUN set while READY is 0 and STEP_SHOTS
       served a cycle before, in and a cycle after the start cycle (taken
       with 3 shots, taken with 1 shot then 3 in the next step, refused with
       STATUS[11]); the last fails on the 2.0 netlist
       (``metal-bench-case``)
   * - u2
     - None found. The last beat transfers at the edge that ends cycle L,
       and ``ro_done`` is high in L + 1 with the state still READOUT, so a
       write served in L + 1 is refused. One served in L + 2 is taken with
       RUN at 0 and refused with RUN at 1, where the state is WAIT or LOAD.
       A clearing write of bit 11 and a refusal both need the one access
       being served, so they never meet, and the set term wins anyway. A
       refused MATCH leaves ``reg_wr_q`` at its default 0 and ``reg_addr_q``
       and ``reg_wdata_q`` as they were. The write enable that the patch
       gates or replaces (``_02366_``, 8 loads) also serves CTRL and
       CODE_INDEX, whose addresses hold the refusal term at 0.
     - none
     - None needed.
     - ``test=settings_refuse`` (the readout-end trial at L + 1 and L + 2,
       clearing writes just before and after a refusal, MATCH and
       RANGE_OFFSET read back and photons binned with the held values,
       CODE_INDEX written and RUN cleared in a step); the proof in
       ``scripts/metal_patch.py`` at ``reg_wr_q``, ``reg_addr_q``,
       ``reg_wdata_q``, ``run_q`` and ``index_q``
   * - u3
     - None found. A MATCH write is refused in cycle S, so ``csr_error_q``
       and SETTINGS_REFUSED are 1 from the edge that ends S, and the
       acknowledge level rises at the end of S + 1. A core reset seen at an
       edge up to the end of S + 1 leaves no trace of the write and drops
       ``core_up`` before the acknowledge leaves, and pclk answers PSLVERR
       on the lost core. One seen at the end of S + 2 cuts the acknowledge
       after one core cycle, which pclk may or may not sample, and both
       answers are PSLVERR, since the held response is an error. The host
       always sees PSLVERR, and the bit reads 0 after the reset, as the
       interface's core reset table gives.
     - none
     - None needed.
     - ``test=settings_refuse``: a core reset 0 to 3 cycles after the serve
       of a refused MATCH write gives PSLVERR, SETTINGS_REFUSED 0 and MATCH
       at 0x362 each time. At the pins this cannot tell a refusal from the
       reset's own PSLVERR, since both clear the bit; the 2.0 netlist takes
       the write at 1 to 3 cycles and fails.
   * - u4
     - A spare at the 150 um reach can lie 212 um away along the wires,
       41 fF plus a 2.8 fF pin. With a 0.15 ns input slew an inv_1, and2_1
       and a21oi_1 then take 0.29, 0.36 and 0.52 ns, against 0.08, 0.17 and
       0.14 ns beside their load, and pass on slews of 0.29 to 0.58 ns. The
       wire's own RC adds about 0.01 ns. Timed on the 2.0 netlist with its
       slow parasitics, the settings registers keep +2.23 ns from
       ``hold_addr_q`` (``mask_q[17]``) and +2.51 ns on core_clk, and
       ``reg_wr_q`` +3.65 ns. The refusal puts four or five spares in series
       between the address decode and the write enable, so hops at the
       reach can add 2.5 to 3 ns, while the first mapping's placement at
       175 um adds about 1 ns. Within 150 um no placement exists, because
       the four groups in reach of the register file hold one and2_1 and one
       or2_1 each. The first metal-only layout, with hops up to 237.5 um
       over five groups, gets the enable at 5.20 ns where 2.0 got it at
       2.92 ns. It misses setup at 13 endpoints (``reg_wr_q[3]`` -0.63 ns,
       ``mask_q[17]`` -0.21 ns, TNS -2.61 ns), 1.60 ns below the top's
       +0.970 ns, and one hop is routed 275 um for cells 166 um apart.
     - serious
     - Bound paths, not hops. Map the patch with the kinds of the two groups
       beside the register file (``r06c00`` and ``r07c00``, 70 to 115 um
       away) as its limits, keep each chain inside them, use a group's
       buf_2 where a net must leave, and time the edited netlist with
       estimated wires before routing, failing where an endpoint loses more
       than its 2.0 slack. A patch that adds under about 1.2 ns to these
       paths leaves the top's +0.970 ns as it is.
     - Tried as the fix says and run (``runs/metal_2_1.rst``): an annealed
       placement weighted by chain length reached -0.357 ns, and no mapping
       without the scarce kinds placed within 250 um. The patch met timing
       once it could tap ``_01280_`` and ``_08176_`` (row u6): the finish
       step's setup is +0.912 ns as in 2.0, and sign-off's slack check on
       ``signoff/hist_top_metal.toml`` passes in every mode at slow and
       fast
   * - u5
     - The write enable itself holds. An and2_1 about 80 um from its 8
       loads, which lie within 50 um of one another, drives some 150 um of
       wire and 22 fF of pins, 51 fF in all, in 0.39 ns with a 0.33 ns
       slew, against the kit's 2.51 ns and 0.3 pF, and its fanout of 8 is at
       the limit of 8. 2.0's nor2b_1 gave the same net a 0.57 ns slew, and
       the spare nor2_1 that drives it in the first metal-only layout gives
       0.95 ns. The drivers that the patch taps fail instead. In the first metal-only
       layout the TAP decode nor3_1 ``_09292_`` at (1,470.24, 797.58) um
       drives a net rerouted to 600 um for three spares in ``r06c00`` and
       ``r06c01``, and its slew is 2.96 ns at 9 pins against 2.51 ns. The
       nor2_1 ``_10744_`` went from 31 fF, a 0.44 ns slew and 0.52 ns to
       110 fF, 1.38 ns and 1.22 ns. The first mapping took ``_01280_``, an
       or2_1 already at 79 fF, to a fanout of 8.
     - serious
     - The assignment must count what each tap adds to its driver, prefer a
       nearer or stronger equal net (the patch search may take any) or a
       spare buf_2 at the tap, and refuse a slew, load or fanout over the
       kit's limits before routing.
     - The layout that sign-off judges taps ``_09292_`` no more, and the
       finish step's limits check and sign-off's electrical check on
       ``signoff/hist_top_metal.toml`` pass. The assignment still does not
       count what a tap adds to its driver, which the README lists
   * - u6
     - A net that gains or loses a pin loses all its wires in the edit and
       is routed again on Metal1 to Metal4, so a wire of it on Metal5 or
       above would change a held mask. We counted the wires of the 19 nets
       that the first patch named, inputs and moved-from nets, in the 2.0
       DEF. Three inputs have such wires. ``_01153_``, the core's
       synchronous reset, has 95.7 um of Metal5, 423.4 um of TopMetal1,
       10 TopVia1 and 2 Via4. ``_01280_`` (not idle) has 18.7 um of Metal5
       and 2 Via4, and ``_08176_`` (the IDCODE capture select) 10.4 um of
       Metal5 and 4 Via4. None of the six moved-from nets and none of the
       120 tie nets has any. 2,659 of the top's 18,592 nets have wires on
       Metal5 or above.
     - serious
     - The edit step refuses such a net. The patch search now reads the DEF,
       leaves those 2,659 nets alone and takes an equal net below them (the
       reset from a buffered copy, for example). The current patch's edit
       then passes, with 74 nets losing their wires and none on a held
       layer. An equal net can be weaker or farther away, which is row
       u5's case.
     - ``make metal-eco-case`` (``held_layer``, now a TopMetal1 net), the
       edit step on every patch. Holding Metal5 failed timing three times
       (row u4), so ``_01280_`` and ``_08176_`` lose 29.1 um of Metal5 and
       two Via4, which sign-off's frozen check reports and
       ``signoff/pending`` lists; the 2.1 hand-off's mask list shows the
       change
   * - u7
     - The new bit sits on a spare dfrbpq_1 on no chain. In capture, scan
       can neither load nor unload it, and ``core_rst_n``, which the tester
       holds high, reaches its D through the reset bypass as it reaches
       every synchronous reset of ``u_regs``, so the bit stays unknown
       through a pattern. Its Q reaches only its own D and STATUS bit 11's
       read path, where a read of any other address blocks it, so the other
       captures are untouched. The flop, its two D gates and the read gate
       cannot be tested by scan, a few of the top's 19,977 cells. RESET_B is
       held at 1 by a spare inv_1 on the tie-low net, a constant with no
       timing check. D is an a21oi_1 with the reset on B1, and the kit's
       model (and, or and not primitives) gives 0 with B1 at 1 whatever A1
       and A2 hold. From power-up the bit is known by the third edge of a
       4-cycle core reset, and it reads 0 after every core reset.
     - minor, no RTL fix
     - None. No spare is a scan flop, and the bit is a status flag that the
       bench checks. Test engineering treats it as unknown in capture, as
       it treats the TAP flops.
     - ``test=settings_refuse`` (SETTINGS_REFUSED at 0 after 13 core
       resets) on the RTL and, by ``metal-bench-case``, on the metal-only
       netlist; the four-state run and the scan shift run (24 chains, 844
       to 845 flops) on that netlist; the equivalence check with the
       patched RTL, which pairs the spare flop with
       ``u_regs.settings_refused_q``

Tapped nets of the metal-only change
------------------------------------

From 2.2 at 02700c5, a net that only gains pins keeps its wires and gains a
branch from its kept wire nearest to the new pins (``runs/metal_2_2.rst``,
Tapped layout), which holds Metal5 and Via4 where row u6 could not. The
change (the edit step's split, the routing step's anchor blocks, the marker
judgement and the splice) went to review from the scripts and the candidate
build of c0df1e6, by reading and by runs of the review's own on copies of
that build: a strict reading of every net statement of the spliced DEF, a
connection check of every tapped and rerouted net from the LEFs' geometry,
and a spacing check of the new shapes against their neighbours. Those found
every tapped net one connected group with all its pins, each kept wiring
equal to 2.0's byte for byte, no shape from Metal5 up changed, and no short
or spacing below the LEFs' rules against another net.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - v1
     - The marker judgement let stand any marker that named a tapped net,
       alone or with its branch, on the anchor's layer and touching the
       anchor: a spacing, end-of-line, notch or min-step marker, or a short
       running past the wire's end, put into a copy of the report, all
       passed. A marker against a third net could not pass, but a gap or
       notch of the branch against its own net's shapes could, which is
       real once the two merge.
     - serious
     - Only shorts and minimum-area markers within the net's kept shapes
       beside the anchor on its layer stand, read from the patched DEF; all
       82 of the 2.2 route still do.
     - ``make metal-eco-case``: two markers put at an anchor's end, a
       short with another tapped net and a spacing marker, must count; the
       finish step's DRC check and sign-off's DRC on the spliced layout
       (README, known limitations)
   * - v2
     - The splice took a path point on the anchor's layer inside its box as
       reaching it: a VIRTUAL point passed, and a branch meeting the anchor
       only through a RECT patch or by crossing it failed.
     - minor
     - The branch's wires, patches and via boxes are built from the LEFs
       (``scripts/def_geometry.py``) and one must meet the anchor by an
       area or an edge. Whole-net connection stays with sign-off's LVS.
     - ``make metal-eco-case``: the splice fails with the anchors moved
       50 um, and on a small DEF pair (``tests/cases/def_splice``) with the
       branch's via 2 um off its anchor; sign-off's LVS
   * - v3
     - The splice compared the new pins' instance names unescaped with the
       DEF's escaped ones, so a load moved from a cell whose name has
       brackets (``u_regs.mask_q\[3\]$_DFF_P_``) made it refuse a right
       branch.
     - serious
     - Names are compared as both files write them.
     - ``make metal-eco-case``: on the small DEF pair, a branch to a pin of
       ``u_regs.mask_q\[3\]$_DFF_P_`` splices
   * - v4
     - Without ``--taps`` and ``--tapped`` the splice dropped every branch
       and passed, leaving the new pins open.
     - serious
     - Both are required, and a branch net of the scratch DEF that the list
       does not name fails.
     - ``make metal-eco-case`` (the routed-above case gives empty lists)
   * - v5
     - A net that only gains pins but has no straight wire of 0.8 um on
       Metal2 or Metal3, or of 2 um on Metal4, would stop the routing step
       after the edit had passed.
     - minor
     - The edit and routing steps share the anchor rule
       (``eco/metal_anchor.tcl``); the edit step routes such a net again,
       under the held-layer refusal. The routing step also fails on a net
       left without wires and on an anchor wire that stands twice.
     - the 2.2 edit (every tapped net has an anchor wire)
   * - v6
     - Each tapped net's new pins share one branch from the anchor nearest
       to any of them; a second pin may be reached from further than the
       net's own nearest wire to it. The 2.2 anchors lie 37.6 to 238.1 um
       from the new pins.
     - minor, no fix
     - None; sign-off's timing judges the longer branches, and the top's
       setup rose from +0.369 to +0.463 ns against the first 2.2 data.
     - README, known limitations
