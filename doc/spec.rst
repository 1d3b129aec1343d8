Maracaibo-HIST specification
============================

The histogrammer sits behind the TDC array of a 32-channel spinning-lidar
receiver in IHP SG13G2. Every emitter fires a three-pulse code, and every
receiver channel delivers 14-bit timestamps. For each photon the block finds
the emitter whose code the photon completes, among the receiver's own emitter
and two neighbours on each side, and adds one to that emitter's range
histogram. At the end of each azimuth step it streams all 32 histograms out
and clears them. Everything runs on one core clock of 128 MHz (7.8125 ns),
with APB and TCK as separate asynchronous domains.


Levels
------

The top level ``hist_top`` holds four instances of one hardened partition,
``hist_part``, named ``u_part0`` to ``u_part3`` and instantiated with no
parameter override. Partition p serves receivers 8p to 8p+7 and owns the
histograms of emitters 8p to 8p+7. Receiver r's own emitter is emitter r.

The top captures the timestamps, runs the shot sequencer and the code table,
passes attributions between neighbouring partitions, merges the readout
stream, and holds the APB registers, the 1149.1 TAP and the memory BIST
controller.


Time base and codes
-------------------

A timestamp is 14 bits with an LSB of T/32 (244.14 ps). Its upper 9 bits
count core cycles modulo 512 on the block's time base, and its lower 5 bits
are the TDC's fine time. The time base is a 9-bit counter in the top. Its
value is 0 in the cycle in which ``tdc_epoch`` is high at the pins, which
happens every 512 cycles and also right after a core reset, so the TDC array
can align its coarse count. All differences of timestamps are taken modulo
2^14.

A shot starts at T0, the time-base value of the cycle in which ``fire_shot``
is high at the pins, so the block's own output latency is folded into T0.
Emitter e fires at T0, T0 + S1(e) and T0 + S1(e) + S2(e), where each spacing
is S = 2 + c cycles. The code byte of the emitter holds c1 in bits 3:0 and c2
in bits 7:4. For example, byte 0x53 gives S1 = 5 and S2 = 7, and the emitter
fires at T0, T0 + 5 and T0 + 12. The longest code (0xFF) spans 34 cycles.

A code entry is 32 bytes, one per emitter, and the table has 256 entries. The
sequencer moves to the next entry at every shot, so shot k of a run uses
entry k mod 256, counting from the first shot of a step that starts from
idle. RUN cleared and set again before the readout ends continues the run and
its count.

The shot period P comes from an APB register with a floor of 192 cycles and
no ceiling. The shot window is the first 192 cycles after T0. It covers the
longest code (34 cycles), the full range (4,096 LSB, which is 128 cycles) and
a guard of 30 cycles for TDC latency and the input pipeline. ``tdc_arm`` is
high in the window only. A window bit travels with each timestamp from the
input stage. It is set when the timestamp was presented at the pins inside a
window, and it gates eligibility. Without it, a photon that arrives 512 cycles
after a shot would alias back into range whenever P is long. The shot context
(T0 and the codes) stays constant for P cycles.

An azimuth step is STEP_SHOTS shots, followed by readout-and-clear of all
histograms.


Matching
--------

Each receiver keeps a history of its newest HISTORY_DEPTH timestamps, each
with a small age count. Every valid timestamp of an unmasked channel enters
its receiver's history, whether or not it is attributed. The only exception is
a timestamp that reaches its partition during readout, which is dropped and
counted. An entry that arrived in cycle a is usable by a photon that arrives
in cycle c when c - a <= 63, and it expires after that, so a stale entry
cannot alias across the 512-cycle wrap. Because a receiver sends at most one
timestamp every two cycles, a photon always sees every usable earlier photon
of its receiver.

For a photon at time t on receiver r, the matcher scores every candidate
emitter e from r-2 to r+2 that exists (0 to 31). It looks at every pair of
usable history entries h_a and h_b, with h_a the newer:

* err2 = (t - h_a) - 32 S2(e) and err1 = (h_a - h_b) - 32 S1(e), in LSB.
  The differences t - h_a and h_a - h_b saturate at 1,023. The longest
  spacing plus the widest tolerance is 559 LSB, so 10 bits are enough.
* A spacing earns 2 points when abs(err) <= tol_fine, 1 point when
  abs(err) <= tol_coarse, and 0 points otherwise.
* A pair scores the sum of its two spacings' points when both earn at least 1
  point, and 0 otherwise. The candidate's score is its best pair (0, 2, 3
  or 4).

The delay of a candidate is D = (t - 32 (T0 + S1(e) + S2(e)) - range_offset)
modulo 2^14, where range_offset is a signed register in LSB that takes out the
fixed latencies of the fire controller and the TDC. D is in range when it is
below 4,096, and the bin is D[11:3]. That gives 512 bins of 1.953 ns, each
0.293 m of range, and 150 m in all.

A candidate is eligible when its score is at least the threshold, its D is in
range and the photon's window bit is set. The owner is the eligible candidate
with the highest score. A tie goes to the own emitter, then to the nearer
neighbour, then to the lower emitter number. With no eligible candidate there
is no update. Note that the bin comes from the owner's own code, so two
candidates with different codes give different bins for the same photon.

Worked example
~~~~~~~~~~~~~~

Take receiver 9 (partition 1, local receiver 1) in a shot with T0 = 100,
range_offset = 40 and the default tolerances (tol_fine 2, tol_coarse 6,
threshold 3). The shot's entry gives these codes to the five candidates.

========  =========  ====  ====  ===========================
emitter   code byte  S1    S2    spacings in LSB
========  =========  ====  ====  ===========================
7         0x71       3     9     96, 288
8         0x2A       12    4     384, 128
9         0x53       5     7     160, 224
10        0x35       7     5     224, 160
11        0x0C       14    2     448, 64
========  =========  ====  ====  ===========================

Emitter 9 fires at cycles 100, 105 and 112, that is at 3,200, 3,360 and
3,584 LSB. A target about 30 m away returns three photons at 4,061, 4,220
and 4,442 LSB, which reach the pins in cycles 132, 137 and 144. When the
third arrives, the history holds h1 = 4,220 and h2 = 4,061.

========  ========  ========  =======  =======  ========  =====
emitter   t - h1    h1 - h2   err2     err1     points    score
========  ========  ========  =======  =======  ========  =====
7         222       159       -66      63       0, 0      0
8         222       159       94       -225     0, 0      0
9         222       159       -2       -1       2, 2      4
10        222       159       62       -65      0, 0      0
11        222       159       158      -289     0, 0      0
========  ========  ========  =======  =======  ========  =====

Emitter 9 owns the photon with a score of 4. Its delay is
D = 4,442 - 3,584 - 40 = 818, in range, and the bin is 818 / 8 = 102
(29.9 m). Emitter 9 is local emitter 1 of partition 1, so the update goes to
bank 0, bits 31:16, address 102. Had emitter 7 won instead, the hit would
have left partition 1 on its lower crossing lane 1 (receiver 1, emit bit 1)
and landed in bank 3 of partition 0.

Reference model
~~~~~~~~~~~~~~~

``model/hist_model.py`` implements the time base, shots, window, history,
matching, saturating counts and readout order, without pipeline timing,
queues or drops. ``model/test_hist_model.py`` checks it on hand-worked cases,
this example among them (``tests/cases/worked_example.json``). It needs only
the standard library of Python 3.11, and ``python3 model/hist_model.py CASE
--beats FILE`` writes the 4,096 beats that a case should produce.


Partition
---------

========================  ==================================================
unit                      job
========================  ==================================================
input stage               rebuilds the eight timestamps from their two-cycle
                          halves and registers the shot context of emitters
                          8p-2 to 8p+9, each with a valid bit
settings and status       a narrow register bus from the top for tolerances,
                          threshold, range offset, drop counters and BIST
                          results
history (8)               keeps HISTORY_DEPTH entries per receiver with their
                          ages
matcher (8)               pair differences, spacing points, scores, delays
                          and the owner for five candidates
bank router               sends an own attribution to its bank and an
                          attribution to a neighbour partition's emitter to a
                          crossing lane
bank (4)                  read-modify-write pipeline around one SRAM, with
                          arbitration, merge, saturating add, write-back and
                          readout-and-clear
readout                   reads bank pairs (0, 1) then (2, 3) and streams
                          64-bit beats to the top
BIST interface            drives the four SRAMs' BIST ports from the
                          controller's broadcast and keeps each macro's
                          result
========================  ==================================================

Timestamps cross from the top in two halves on consecutive cycles, 7 bits and
a start bit per receiver. That is 64 wires per partition in place of 120, and
it loses nothing because a receiver sends at most one timestamp every two
cycles.

HISTORY_DEPTH is a package parameter, set at 5, with 2 the lowest and 6
the highest. It is the sizing parameter. At depth H each candidate needs H
second-spacing errors and H(H-1)/2 first-spacing errors. A first spacing is
the difference of two history entries, so it is judged once, when its newer
entry is the photon being scored. The history then keeps, for each pair, the
spacing's code field (4 bits) and its points (2 bits) rather than the 9-bit
difference, and a matcher judges only its photon's H-1 spacings against the
tolerances in each cycle. Datapaths are
kept to the widths the function needs and pipeline flops to the stages that
timing needs, because scan flops (63.5 um2) dominate the area. No matcher
stage holds more than one subtract followed by its range test and one
compare level, or one 5-way select followed by a 7-bit subtract.

The five delays share their upper bits, t - 32 (T0 + 4) - range_offset, which
the difference stage forms once per photon from a delay origin that the input
stage keeps for the partition. Each candidate then subtracts 32 (c1 + c2), and
the scoring stage needs only the range check from it. The owner stage builds
the owner's bin alone, from a second copy of the spacing sums c1 + c2 that is
loaded one cycle after the scoring stage's copy, so a photon still in the
owner stage when a new shot's context is loaded keeps its own shot's codes.

Crossing lanes
~~~~~~~~~~~~~~

Receivers 0 and 1 can attribute to the two emitters below the partition, and
receivers 6 and 7 to the two above. Each direction has two lanes, one per
boundary receiver, and each lane carries a valid, an emitter bit and a 9-bit
bin. The top registers every lane once, so a crossing is flop to flop through
the top. Incoming lanes from the partition below feed bank 0, and those from
above feed bank 3. The lanes of partition 0 downward and partition 3 upward
are left open, and the context valid bits already exclude those emitters.

Banks
~~~~~

Local emitter e is counted in bank e/2, in bits 15:0 for even e and 31:16 for
odd e, at the address of its bin. Each bank has six sources.

======  ===================================================
bank    sources
======  ===================================================
0       receivers 0 to 3, lower crossing lanes 0 and 1
1       receivers 0 to 5
2       receivers 2 to 7
3       receivers 4 to 7, upper crossing lanes 0 and 1
======  ===================================================

Each source has a two-entry queue served oldest first. A hit that finds its
queue full is dropped and counted. Every cycle the arbiter grants one new
word, round robin over the sources whose oldest hit needs one. Hits on one
word in the same cycle merge into one slot. A hit whose word is already in
flight, before write-back, merges into it and needs no slot. An in-flight
word carries a separate increment for each 16-bit half, and the merge stage
has two saturating adders, so both emitters of a pair can hit one bin in the
same cycles.

The pipeline has four stages. With arbitration in cycle c:

1. Issue (c+1). The granted address sits in the flops that drive port A, and
   the SRAM samples it at the end of the cycle.
2. Read (c+2). DOUT comes out of the SRAM and goes into a flop with no logic
   in between, since the SRAM's clock-to-output is 6.6 ns at the slow corner.
3. Merge (c+3). A 2:1 choice of base and two saturating 16-bit adds.
4. Write-back (c+4). The write-back flops drive port B, and the write lands
   three cycles after the read (the limit is five).

All address compares happen at arbitration, so the merge stage stays
shallow. The head of each queue is compared with the words in issue, read
and merge and with the other heads:

* A head on the word in issue or read merges into it and leaves its queue
  without a slot.
* A head on the word in merge is too late to join it. It takes an ordinary
  slot with its read suppressed, and its base is forwarded from the
  write-back flops when that word gets there. Two forward registers carry
  the base, because forwards can come back to back.
* A head on the word in write-back gets an ordinary read, which samples one
  edge after that write lands.

So every update lands, one new word per bank per cycle, no hit waits for a
write, and a read never meets a write of the same word at one edge. The
SRAM has no conflict handling of its own. The increments of an in-flight
word are 3, 4 and 5 bits wide in issue, read and merge (at most 6, 12 and 18
hits). A hit always enters its queue first. It is accepted when its queue
has a free entry after this cycle's departure, else it is dropped and
counted. A hit entering a queue in cycle c lands at the end of c+5.

Grants stop during the post-reset clear, while a readout word is in issue or
read, and while a BIST run holds the memories. Readout takes the bank's own
issue and write-back flops, and only while the bank is empty.

Model checking
~~~~~~~~~~~~~~

We checked the bank pipeline and the readout handshake in Murphi before
writing their RTL (``model/``, run by ``make model``). The bank model runs
three sources with two-entry queues, two words and both halves, with every
input combination and a core reset possible in every cycle. It found no error
in 1,315,971 states, checking that every accepted hit is counted once, that
no read sees a word whose write has not landed, that no read and write of one
word share an edge, and that no slot stays idle while a hit waits. To stay
under five minutes only half 0 of word 0 carries a count, since the control
never looks at data. Round-robin fairness and liveness are left to the
testbench. The readout model runs four partitions of six beats at the real
latencies and buffer sizes, with random back-pressure, a core reset in
mid-readout and a hit crossing a boundary at the end of a step (332 states).

Each counterexample that an earlier version of the pipeline gave became a
rule above and a testbench case:

=====================================================  =============================================
case                                                   rule
=====================================================  =============================================
bin B at t, both halves of A at t+2, B again at t+3     a hit never waits for its word's write-back
A at t, B and A at t+1, A at t+3                        forward, never a second read of a landing word
A half 1 at t, B at t+1, A half 0 at t+2 and t+3        the forwarded base, not a stale read
empty reports held for 1 cycle                          readout waits for 8 empty cycles
a partition buffer of 3 beats                           4 beats, output register included
a read decision blind to this cycle's departing beat    count the departing beat
top ready raised without room                           the top's ready is a flop set only with room
=====================================================  =============================================

Readout-and-clear
~~~~~~~~~~~~~~~~~

Readout runs only while acquisition is stopped. After ``ro_start`` the
partition reads banks 0 and 1 at one address per cycle, bins 0 to 511, and
then banks 2 and 3. Each word is read once on port A and zero is written on
port B two cycles later. The next group is read ahead into the output buffer,
so the stream has no bubble between groups. A beat is
{bank 2g+1 word, bank 2g word} for local group g, which puts the lowest
emitter in bits 15:0.

After every core reset each bank writes zero to all 512 words on port B and
then raises ``part_ready``. The sequencer starts no step until every
partition is ready, so a histogram never carries power-up contents or a
partial step across a reset.

BIST interface
~~~~~~~~~~~~~~

The partition applies the controller's broadcast op to port A or port B of
all four SRAMs. It captures A_DOUT and B_DOUT in flops at the macro pins and
compares them a cycle later, keeping a fail flag and the first failing
address of each macro. The capture at the pins keeps the 6.6 ns read out of
the compare logic.


Top
---

======================  ====================================================
unit                    job
======================  ====================================================
TDC capture             registers all 480 timestamp bits at the south pins,
                        then one more stage toward each partition
time base and           9-bit time base, shot timing, code fetch for the
sequencer               next shot, shot context to the partitions, fire
                        pulses and TDC arm
code table              four 256x64 single-port SRAMs, SRAM k holding
                        emitters 8k to 8k+7, written over APB on one shared
                        write bus while the sequencer is idle
crossing registers      one stage on each of the 12 lanes between
                        neighbouring partitions
readout merge           streams the partitions in turn over ``readout_*``
                        and passes back-pressure to them
APB registers           control, settings, status, drop counters, code table
                        window, BIST results and ID, behind a pclk to core
                        crossing
TAP                     1149.1 controller with BYPASS, IDCODE, MBIST_CTRL
                        and MBIST_STATUS
MBIST controller        March C- over all 20 macros in parallel through their
                        BIST ports
scan segments           the top's flops in 24 segments that continue the
                        partitions' chains
======================  ====================================================

A step runs as follows. The sequencer fetches each shot's entry ahead of its
T0, loads the context of emitters 8p-2 to 8p+9 into partition p together with
the window's first cycle, pulses ``fire_shot`` and ``fire_pulse`` and holds
``tdc_arm`` for the window. After the last shot's period it waits until all
four partitions and all twelve crossing registers have reported empty for 8
consecutive cycles. Only timestamps with the window bit set, and the hits
they make, count as in flight. The wait is longer than the crossing latency
plus the report latency, so a hit on its way across the top cannot slip past
it. The sequencer then pulses ``ro_start`` to all partitions at once, and the
readout merge streams partition 0, 1, 2 and 3 in turn with no bubble, 4,096
beats in all. Partition p supplies groups 2p and 2p+1.

The APB side decodes the address in the pclk domain, answers ID there, and
hands every other access to the core through a request and acknowledge
crossing. The code table serves a granted access before any waiting fetch of
the sequencer, so an access and a step start never meet on a macro, and a
step that starts meanwhile uses the written value.


Memories
--------

=================================  =====  =========  ===========================  ==================
macro                              count  level      use                          size (um)
=================================  =====  =========  ===========================  ==================
RM_IHPSG13_2P_512x32_c2_bm_bist    16     partition  histogram bank, address =    685.49 x 219.77
                                                     bin, word = one bin of an
                                                     emitter pair
RM_IHPSG13_1P_256x64_c2_bm_bist    4      top        code table, address = entry  784.48 x 118.78
=================================  =====  =========  ===========================  ==================

All pins sit on one long edge, on Metal2, and the macros block Metal1 to
Metal4. A_DLY and B_DLY are tied to 1. Every macro sits behind a wrapper
(``sram_2p_512x32``, ``sram_1p_256x64``), and so do clock gates
(``clock_gate``) and synchronizers (``sync_2ff``, ``reset_sync``). In the
two-port wrapper port A only reads and port B only writes. Read data is valid
in the cycle after the edge that samples the address.


Clocks, resets and modes
------------------------

==========  =============  ===========================  =====================
clock       port           period                       domain
==========  =============  ===========================  =====================
core_clk    core_clk       7.8125 ns (20 ns in shift)   all but APB and TAP
pclk        apb_pclk       20 ns                        APB slave
tck         tap_tck        50 ns                        TAP
==========  =============  ===========================  =====================

The three clocks are asynchronous to one another in function. Each reset
(``core_rst_n``, ``apb_presetn``, ``tap_trst_n``) passes through its own
``reset_sync``, which gives an output that asserts at once and releases on a
clock edge and one that asserts and releases on clock edges.

In the core domain every flop takes the fully synchronous reset, as a clear
in its D logic. The only exceptions are the flops that drive the output ports
``readout_valid``, ``readout_data``, ``readout_last``, ``fire_*``, ``tdc_arm`` and
``tdc_epoch``, which clear at once so that a port falls as soon as the pin is
asserted. We do it this way because an asynchronous clear of an upstream flop
can change the D input of an SRAM-driving flop just before an edge, and that
flop can then launch a mix of old and new address and enable bits. The top
registers the synchronous reset once more for each partition, and inside the
partition it is used only in D logic. The flops that drive SRAM pins may have
no reset at all, and so may the matcher's second copy of the spacing sums
and its load enable (``load_owner``), which follow ``ctx_commit`` one cycle
late. No windowed photon reaches the matchers after a core reset before the
next commit reloads both copies. The core clock must run during reset, and the reset must be
held for at least 4 core cycles. In ``test_mode`` both outputs of every
``reset_sync`` follow the pin, so that scan controls reset.

The pclk and tck domains use the asynchronous assertion and the synchronized
release. One tck pair is the exception. The TAP's copy of the core's view
valid flag (``u_tap.u_valid_sync``) is cleared while the TAP reset and the
core's asynchronous reset are both asserted, through the kit OR gate
``u_tap.u_valid_reset``, so that resets of the specification's 4 core cycles
leave the status view known without a tck edge. That clear may end on a
core_clk edge, with the valid flag high at the first flop's input. Only that
first flop can then go metastable, as in any synchronizer. A TAP reset alone
leaves the pair following the core's flag. Release 1.2 adds the gate as an
ECO on the routed 1.1 top (``runs/eco.rst``).

Resetting one domain alone leaves the others running. In short, a core reset
returns all core state to reset, aborts BIST and any readout, keeps the code
table and clears the banks afterwards. An APB reset abandons the access in
flight and nothing else. A TAP reset returns the TAP to Test-Logic-Reset and
lets a BIST run go on. `Interface <interface.rst>`_ gives what each port
shows during and after each reset, and the outcome wherever requests meet.

=======  =========  =======  ================================  =====================
mode     test_mode  scan_en  clocks (ns)                       what is timed
=======  =========  =======  ================================  =====================
func     0          0        core 7.8125, pclk 20, tck 50      function
shift    1          1        core_clk and pclk 20 from one     scan chains
                             tester clock, tck 50
capture  1          0        core 7.8125, pclk 20, tck 50      at-speed capture
mbist    0          0        core 7.8125, BIST enable held     controller to macro
                                                               BIST ports
tap      0          0        tck 50, core 7.8125               TAP launch and status
=======  =========  =======  ================================  =====================

In shift the two clocks from the tester are one synchronous pair, with the
same period and waveform and no exception between them, so every scan hop
between pclk and core_clk flops has setup and hold checks. In every other
mode pclk and core_clk are asynchronous. The partition has the modes func,
shift, capture and mbist.

The tester must hold ``core_rst_n``, ``apb_presetn`` and ``tap_trst_n`` high
through shift and capture. With ``test_mode`` at 1 the core reset bypasses
its synchronizer, so ``core_rst_n`` reaches the partition reset flops, the
capture's live flag and the BIST reset-seen flags as data. Those paths are
bounded by one core period and have no hold check, which is safe only with
the pin held steady.


Memory BIST
-----------

The controller runs March C- on all 20 macros in parallel:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). Each
element runs over all addresses on port A and then on port B of the two-port
macros. The code-table macros have port A only and 256 words, so they finish
each element early and wait. That is 2 x 10 x 512 = 10,240 op cycles, about
10,500 cycles with the TAP launch and the result collection, against a limit
of 14,999. A run ends with every memory at zero, so it erases the histograms
and the code table.

Each partition returns four fail flags, four first failing addresses and a
done bit. The top collects the addresses over the settings bus before it
reports done. The macro datasheet forbids any access in the cycle before and
the cycle after a change of BIST_EN. So the functional and BIST enables are
low in those cycles on entry, on exit and on a core reset, when BIST MEN
falls at the first reset edge and BIST_EN one edge later. BIST_EN comes from
a flop on ``core_clk``, each macro's CLK and BIST_CLK share one net, and the
wrappers assert the rule in simulation.

A launch, from the TAP or from APB, is accepted only while no step is running
or reading out, no bank clear or BIST run is in progress, RUN is 0 and no
code-table access is unfinished. Otherwise it is refused, and the refusal
shows in the status.


Scan
----

There are 24 chains, six per partition, each continued through a segment of
top flops. Chain k starts at ``scan_in[k]``, runs through chain k mod 6 of
partition k div 6 and then through top segment k, and leaves at
``scan_out[k]``. A lockup latch ends each partition chain inside the
partition, and another stands wherever a top segment changes clock domain.
Chains are ordered by placement. TAP flops are not scanned. Clock gates are
the kit's scan-enabled gate, with the test enable on ``scan_en``. The RTL
declares the scan ports and ties the scan outputs to 0, and the flow stitches
the chains.

The stitching cuts each partition into six bands of equal flop count, and
each chain runs out along the lower half of its band and back along the
upper half, so it starts and ends at the scan pins. A partition chain holds
704 flops. Each top segment is sized to bring its whole chain to the same
length, so the 24 chains hold 844 or 845 flops (0.1% apart) and a load
takes about 17 us at 50 MHz. The top's pclk flops form blocks of their own,
each followed by a lockup latch before the chain returns to core_clk flops.
The chain map for test engineering is in ``chain_map.rst``.


Floorplan
---------

The die is a landscape 1.6:1 rectangle of at most 7 mm2, with a power ring in
a margin of 33 um, rounded up to the site width on the east and west sides
and to the row height on the north and south. A vertical spine of top logic
runs the full height of the core at its centre. The four partitions sit in
the quadrants with their pins on the edge that faces the spine.

=========  ========  ===========  ===========
partition  quadrant  orientation  pin edge
=========  ========  ===========  ===========
0          SW        R0           east
1          NW        MX           east
2          NE        R180         west
3          SE        MY           west
=========  ========  ===========  ===========

Sizes
~~~~~

The partition's width is set by its SRAM strips and its height by its cell
area. The four SRAMs form two strips of two, one along the north edge and one
along the south edge, with their pins facing the logic band between them.
Two macros side by side take 1,370.98 um, and the partition is 1,392.48 um
wide, so its rows are 1,382.88 um long between the 4.80 um side margins. In
height, the 3.78 um margins, the two strips of 219.77 um and a 10 um halo on
the band side of each strip take 468.72 um once macros and rows are snapped
to their grids. The band holds 138 rows of 3.78 um (521.64 um), which makes
the partition 990.36 um tall with 721,366 um2 of rows.

Starting utilization is the cell area of the scan-swapped netlist over the
area of the rows, with every flop at its scan flop's area, as
``scripts/check_floorplan.py`` counts it. At HISTORY_DEPTH 5 synthesis gives
395,130 um2 of cells, and the scan swap adds about 14.5 um2 to each of the
4,224 flops, which makes 456,599 um2. The partition therefore starts at
63.30% (floorplan and scan swap on e912e4e at the 1,392.48 um width,
``runs/history_depth.rst``). Each row adds 5,227 um2 of rows, room for
3,293 um2 of cells at 63%, and 7.56 um of die height.

The spine is 466.08 um wide. Its code-table SRAMs turned a quarter turn take
2 x 118.78 um plus a 4.80 um gap between the pair, 242.36 um in all, which
leaves a strip of 111.86 um on each side. Its width follows the north-south
wires that pass the code-table columns, not the top's own cells
(``runs/spine_attempt.rst``).

============  ======================  ==========================================
item          size (um)               derivation
============  ======================  ==========================================
partition     1,392.48 x 990.36       SRAM strips plus a band of 138 rows
spine         466.08 x 2,018.52       code SRAM columns plus two 111.86 um
                                      strips
channel       37.80                   between the two west partitions and
                                      between the two east ones
core          3,251.04 x 2,018.52     2 x 1,392.48 + 466.08 wide,
                                      2 x 990.36 + 37.80 tall
die           3,317.28 x 2,086.56     core plus the ring margins, 33.12 um
                                      east and west, 34.02 um north and south
============  ======================  ==========================================

The die is 6.922 mm2 at 1.590:1 (floorplan check, release 1.1 run). Its
width is fixed by the SRAMs and the spine, so the aspect limit binds before
the area does. At 1.584:1, the lower end of 1.6:1 within 1%, the die may be
2,094.24 um tall, while 7 mm2 would allow 2,110.17 um. Every row added to the
partition costs 7.56 um of die height, so one more row (partition 994.14 um,
die 2,094.12 um, 6.947 mm2 at 1.584:1) still fits and a second does not.

History depth
~~~~~~~~~~~~~

HISTORY_DEPTH sets the size of the matchers and their histories, and through
them most of the partition. We synthesized the partition at depth 5 and, on a
copy of the RTL with only the parameter changed, at depth 6, both on
e912e4e. The depth 6 copy was also taken through the floorplan and scan swap
steps, once on the release 1.0 partition of 1,386.24 x 990.36 um, where it
starts at 72.44%, and once at the height that its cells need
(``runs/history_depth.rst``).

======================================  ======================  ======================
figure                                  depth 5                 depth 6
======================================  ======================  ======================
cells at synthesis                      23,551                  27,681
flops                                   4,224                   4,680
cell area at synthesis (um2)            395,130                 452,045
starting cell area, scan flops (um2)    456,599                 520,194
band rows at 63%, 1,392.48 um wide      138 (63.30%)            158 (62.98%)
partition height (um)                   990.36                  1,065.96
die (um)                                3,317.28 x 2,086.56     3,317.28 x 2,237.76
die area and aspect                     6.922 mm2, 1.590:1      7.423 mm2, 1.482:1
======================================  ======================  ======================

Depth 6 misses both the 7 mm2 and the aspect. Its 520,194 um2 of cells need
825,705 um2 of rows at 63%. Even with the partition's width left free, the
largest partition of a 7 mm2 die at 1.6:1 within 1% is 1,398.72 x 997.92 um
with 140 rows and 735,122 um2, 11% short. Depth 5 is therefore the largest
depth that fits the outline. At depth 6 the total would be 122,876 cells,
nearer the requirements' estimate of about 128,000 than depth 5's 106,356,
but the outline rules it out.

SRAM placement
~~~~~~~~~~~~~~

The macros have their pins on the south edge at R0. In the partition's own
frame the north strip is placed R0 and the south strip MX, so both pin edges
face the band. Each bank's pipeline sits at the centre of its SRAM's pin
edge, and the input stage and matchers sit near the inner edge.

In the spine the four code-table SRAMs form two pairs, back to back, one near
each end of the spine and 45 um from the core's edge, so the stretch around
the centre line is open for the wires that join the die's halves. The east
macros are placed R90 and the west ones R270, so the pins face out toward the
logic on each side. SRAM k sits on the side of partition k. The east macros'
data pins are wired in reverse order, so bit i of every macro lies at the
same height along its pair. Each macro's read data flops, the shot code
bytes it holds and the fire pulse flops of its emitters are held in a 60 um
strip along its pin edge. A register read is chosen down to 32 bits in flops
beside each pair, and the BIST compare reduces each word to two flags there,
so only narrow results leave a column. The first layout
had the two pairs meeting at the centre, where the top's global route
overflowed (``runs/top_congestion.rst``).

Pins
~~~~

==============================  ======  ===============================================
group                           edge    placement
==============================  ======  ===============================================
``tdc_*``, ``core_clk``,        south   within the spine's 466 um, channels 0 to 15 in
``core_rst_n`` (516 pins)               the west half and 16 to 31 in the east half,
                                        on Metal2 and Metal4 at about 1.7 um per layer
``readout_*``, ``apb_*``        north   at the spine's north end, over the readout
(150 pins)                              merge and the APB slave
``fire_*``, ``scan_*``,         west    at the west end of the west channel
``test_mode``, ``tap_*``
(88 pins)
partition signals (416 pins)    inner   on Metal3 and Metal5, next to the units they
                                        serve, clock at the middle of the edge
==============================  ======  ===============================================

The TDC capture sits at the spine's south end over its pins, and the readout
merge and APB slave at its north end. The crossing pins of the partition sit
at the south end of its inner edge, in the partition's own frame. So crossings
0-1 and 2-3 run the full height of the spine's sides, and crossing 1-2 runs
across its north end.

Spine wiring
~~~~~~~~~~~~

North-south wiring in the spine is the scarce resource, because the partitions
block every layer up to TopMetal1 and the code SRAMs block Metal1 to Metal4
in the middle. The spine's width is therefore set by its wires, not by its
cells. At global route on the layout of 5965f83, 779 nets cross the spine at
y = 900 um and 807 at y = 1,300 um (``make spine-crossings``). The largest
groups at y = 900 um are the timestamp halves of partitions 1 and 2 (56
each), the south readout (55) and the code table's write data (33). The
router's overflow lies at the inner ends of the two column pairs, where the
register, APB and write buses meet the gap between them
(``runs/spine_lattice.rst``).

Plain channels between instances are at most 40 um wide. Fire and test pins
enter at the west end of the west channel and run along it to the spine.


Clocking
--------

The core clock enters at the south edge in the spine, next to the TDC capture,
where the 65% input budget leaves the least time. The top's tree runs up the
spine to the four partition clock pins, at the middle of their inner edges,
and to the top's own flops. Each partition builds its own tree, and the top
balances its tree against the partitions' insertion delays from their timing
views.

The SRAM read path is the tightest in the partition. The clock-to-output of
the two-port macro is 6.64 ns at the slow corner with a 34 fF load, or 6.97 ns
with the 5% OCV derate. Adding the 0.23 ns setup uncertainty and the 0.19 ns
setup of a flop leaves 0.42 ns for the wire from DOUT and for clock skew. The
capture flop therefore sits at the pins, and the SRAM clock pins may be
clocked a little early. In mbist mode the same capture flops keep the compare
logic out of this path.

``apb_pclk`` enters at the north edge with the APB pins and clocks only the
APB slave. ``tap_tck`` enters at the west edge and clocks only the TAP.


Power
-----

The ring is TopMetal1 on the west and east sides and TopMetal2 on the north
and south sides. Supply enters at five taps per rail on TopMetal2, three on
the north side and two on the south. The top has TopMetal2 straps across the
die and TopMetal1 straps in the spine, the channels and the ring.

A partition's grid is Metal1 rails, Metal5 straps across the SRAMs' Metal4
supply pins, and TopMetal1 straps that are its supply pins. These straps run
the partition's full height, and the top joins their ends to the ring and to
the channel's TopMetal1. Then north-south current does not all crowd into the
spine and the sides of the ring.

The IR limit is 2% at 1.25 times the power of the sustained workload, which
draws the most. Static drop scales with current, so this is 1.6% at the
workload's own power. The drops of the two levels add, so we share it as 0.6%
in the partition and 1.0% in the top, about 7 mV and 12 mV at 1.2 V.

To size the straps we treat the grid as a sheet fed from the north and south
sides of the ring. Sign-off's power analysis gives 157 mW at the workload
(candidate run on 88e801f), about 131 mA, so over the 6.6 mm2 core the
current density J is 2.0e-8 A/um2. A sheet of north-south resistance R fed
along two edges H = 2,020 um apart drops J R (H/2)^2 / 2 at the middle,
which is 10 mV for each ohm per square. The partition's TopMetal1 straps are
2.2 um wide at a pitch of 50.4 um for each rail, which gives
0.021 x 50.4 / 2.2 = 0.48 ohm per square and 4.8 mV. The rest of the top's
share covers the spread from five taps a rail on the ring, three on the north
side and two on the south side. Sign-off measured 0.65% on VDD and 0.66% on
VSS at the top with the partitions' power included, and 0.08% and 0.15%
inside the partition (2.0 candidate, ``runs/base_2_0.rst``; 1.2 read 0.69%
and 0.88% at the top, before the rails were carried to the halo straps).

Every strap of a level that crosses standard-cell rows reaches them through
a via stack from Metal1 to TopMetal1 on each rail of its net, and in every
row each rail drains through at least two stacks. Where a strap lies just
past a row's end, in a macro's halo, the rail is carried on in Metal1 under
it, at least 2 um from the macro, and joined by a stack (``rail_reach`` of
8 um in the level's settings). In the top this takes in the spine's outer
VSS straps in the partitions' halos and the VSS straps in the code tables'
halos, so each row of the spine's side strips drains VSS through three
stacks and VDD through two. The floorplan check holds both rules at both
levels. The project's own goal for the top's drop is 0.75% on either rail.

The partition routes on Metal1 to Metal5 and TopMetal1, and the top through
TopMetal2.


Spare cells
-----------

Both levels carry spare cells for metal-only changes. The partition's spares
serve all four instances, so a change made there changes every partition.

Each group holds cells for the changes this block is likely to need: an
inverted or buffered signal, a two-input gate, an AND-OR or OR-AND term for
an added enable or clear, a mux for a new select, an XOR for a parity or
compare, and a flop with reset for a new state bit.

===================  =====  ===========================================
cell                 count  use
===================  =====  ===========================================
sg13g2_inv_1         2      inversion
sg13g2_buf_2         1      buffer, or a repeater on a rerouted net
sg13g2_nand2_1       2      two-input gates
sg13g2_nor2_1        2
sg13g2_and2_1        1
sg13g2_or2_1         1      a reset or clear of two sources
sg13g2_a21oi_1       1      AND-OR, inverted
sg13g2_o21ai_1       1      OR-AND, inverted
sg13g2_mux2_1        1      a new select
sg13g2_xor2_1        1      parity, compare
sg13g2_dfrbpq_1      1      a state bit with asynchronous reset
sg13g2_tielo         4      ties, at most 8 inputs each
===================  =====  ===========================================

A group is 14 cells and 4 ties, 195.96 um2 with its ties. Every input is
tied low through the group's own tie cells and every output is left open.
The gates and ties are ``dont_touch``. The flop hangs on the core clock
port's net, so that the clock tree reaches it and a change need not route a
clock, and is left free, since the tree builder stops at a ``dont_touch``
flop. Its data and reset are tied low, so it sits in reset, and it is on no
scan chain.

Groups stand on a lattice over each level's rows, placed after the first
global placement. The lattice spans the rows' bounding box, with its pitch
rounded so that a whole number of lattice cells fits across it, and a group
stands at the middle of each cell. A point that falls off the rows moves to
the nearest point on a row within half a lattice step, and is dropped
otherwise, as over an SRAM.

=========  ===============  =======================  ======  ==============
level      pitch setting    lattice                  groups  spare area
=========  ===============  =======================  ======  ==============
partition  140 x 140 um     10 x 4, 138.3 x 130.4    40      7,838 um2
top        160 x 160 um     3 x 13, 155.4 x 155.3    30      5,879 um2
=========  ===============  =======================  ======  ==============

On the 2.0 layouts the spares are 1.54% of the partition's other standard
cells and 1.62% of the top's (``make check-spares`` on each level's final
layout). The top's rows lie only in the spine, since the channel rows are cut
back to it.

The spare area is held between 1% and 2% of the level's standard-cell area,
and no logic cell may stand more than 150 um from the nearest group's
centre. ``scripts/check_spares.py`` measures both, with the count by kind,
on the final layout of each level. The starting utilization is still that of
the synthesized netlist, before spares, and the check reports the placed
utilization with and without them. The hand-off set carries a map of every
spare (``hist_part_spares.tsv``, ``hist_top_spares.tsv``) with its cell,
location, tie nets and, for a flop, its clock net; the partition's map also
gives each spare's place in each of the four instances.


Timing budgets
--------------

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5%
OCV. Every input is driven by sg13g2_buf_4 and every output sees 20 fF. Every
port goes straight into or out of a flop, except ``readout_ready``, which may
pass one gate level. Budgets are the outside share of the period.

================  ======  ==========  =======  ============  ===========  ===========
interface         clock   period      outside  outside (ns)  inside (ns)  inside less
                          (ns)                                            uncertainty
================  ======  ==========  =======  ============  ===========  ===========
``tdc_*``         core    7.8125      65%      5.08          2.73         2.50
``readout_*``     core    7.8125      45%      3.52          4.30         4.06
``fire_*``        core    7.8125      50%      3.91          3.91         3.67
``apb_*``         pclk    20          40%      8.00          12.00        11.40
``scan_*``,       shift   20          50%      10.00         10.00        9.40
``test_mode``
``tap_*``         tck     50          50%      25.00         25.00        23.50
partition ports   core    7.8125      50%      3.91          3.91         3.67
================  ======  ==========  =======  ============  ===========  ===========

The TDC interface is the tight one. Its 2.50 ns covers the input buffer, the
wire to a capture flop at the pins and the flop's setup for 480 bits, which
is why the capture sits over the pins and the clock enters there. The fire
outputs travel about 1.5 mm along the west channel within 3.67 ns.
``tap_tdo`` is launched on the falling edge of ``tck``, and its budget is
taken from that edge.

The partition budget is half the period on each side. Every partition
signal is registered in the top, so the top's half covers a clock-to-output
and a spine route of up to about 1.9 mm (the 0-1 and 2-3 crossing lanes).


Budgets and figures
-------------------

Cell counts are those of the synthesized netlists on e912e4e, as sign-off
records them in ``synth_cells``: every standard cell, buffers and ties
included, and no SRAM or partition. The top is synthesized against the
partition's timing view from its routed layout. ``make synth`` holds the
count without buffers and ties to the limit, and the line it prints still
counts the macros (22,590 in the partition, 11,251 in the top). The other
measured figures are the release run's on 7e43d47.

==========================  ==============================  ==============================  ==============================
item                        measured                        run                             limit
==========================  ==============================  ==============================  ==============================
partition cells             23,551, of them 4,224 flops     ``make LEVEL=hist_part synth``  56,000 without buffers and
                            and 963 buffers, 395,130 um2    on e912e4e                      ties
top's own cells             12,152, of them 3,590 flops     ``make LEVEL=hist_top synth``   32,000 without buffers and
                            and 907 buffers, 252,532 um2    on e912e4e                      ties
total cells                 106,356 at depth 5              4 x 23,551 + 12,152             the largest depth that fits
                                                                                            the outline
partition at depth 6        27,681, of them 4,680 flops     synthesis of a copy with        does not fit the outline
                            and 1,215 buffers,              HISTORY_DEPTH 6, e912e4e        (see History depth)
                            452,045 um2                     (``runs/history_depth.rst``)
bank throughput             1.0 update per bank per cycle   release run, 7e43d47            ``bench_bank_updates_per_cycle``
                                                                                            at least 1.0
readout                     4,096 cycles                    release run, 7e43d47            ``bench_readout_cycles`` at
                                                                                            most 4,096
BIST                        10,314 core cycles              release run, 7e43d47            ``bench_bist_cycles`` at most
                                                                                            14,999
static IR drop              partition 0.08% VDD and 0.15%   2.0 candidate                   ``ir_drop_pct``, 0.6%
                            VSS, top 0.65% VDD and 0.66%                                    partition and 1.0% top
                            VSS
die                         3,317.28 x 2,086.56 um,         floorplan check, release 1.1    7 mm2, 1.6:1 within 1%
                            6.922 mm2 at 1.590:1            run
==========================  ==============================  ==============================  ==============================

The testbench prints ``FIGURE bank_updates_per_cycle``, ``FIGURE
readout_cycles`` (first beat to last beat, inclusive, with ready held high)
and ``FIGURE bist_cycles`` (TAP launch to done). The sustained workload
offers every bank one attributed hit per cycle within each shot's window, and
it gives the activity for power.
