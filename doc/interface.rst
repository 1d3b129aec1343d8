Maracaibo-HIST interface
========================

``hist_top`` talks to five neighbours in function: the TDC array, the laser
fire controller, the readout sink, an APB master and a 1149.1 tester. Every
input is sampled at the rising edge of its clock, and every output changes
just after one, except ``tap_tdo``. A cycle runs from one rising edge to the
next, and an input presented in a cycle is sampled at the edge that ends it.
All core-domain times are given at the pins.


Ports
-----

=================  ===  =====  =======  ===============================================
port               dir  width  clock    meaning
=================  ===  =====  =======  ===============================================
core_clk           in   1               core clock, 7.8125 ns
core_rst_n         in   1      async    core reset, active low
tdc_valid          in   32     core     timestamp valid, one bit per channel
tdc_time           in   448    core     channel c at [14c+13:14c], bits 13:5 coarse
                                        cycles modulo 512, bits 4:0 fine (T/32)
tdc_arm            out  1      core     high in the cycles of every shot window
tdc_mask           out  32     core     CHAN_MASK register
tdc_epoch          out  1      core     high in every cycle whose time base is 0
fire_pulse         out  32     core     one-cycle pulse per fire of emitter e
fire_shot          out  1      core     high in the cycle T0 of each shot
readout_valid      out  1      core     beat valid
readout_ready      in   1      core     sink ready
readout_data       out  64     core     one bin of four emitters, lowest in [15:0]
readout_last       out  1      core     final beat of a readout
apb_pclk           in   1               APB clock, 20 ns
apb_presetn        in   1      async    APB reset, active low
apb_psel           in   1      pclk     APB3 select
apb_penable        in   1      pclk     APB3 enable
apb_pwrite         in   1      pclk     APB3 write
apb_paddr          in   12     pclk     byte address, bits 1:0 ignored
apb_pwdata         in   32     pclk     write data
apb_prdata         out  32     pclk     read data
apb_pready         out  1      pclk     transfer done
apb_pslverr        out  1      pclk     transfer error, valid with apb_pready
scan_in            in   24              chain inputs
scan_out           out  24              chain outputs
scan_en            in   1               scan shift enable
test_mode          in   1               test mode (scan and reset control)
tap_tck            in   1               TAP clock, 50 ns
tap_trst_n         in   1      async    TAP reset, active low
tap_tms            in   1      tck      test mode select
tap_tdi            in   1      tck      test data in
tap_tdo            out  1      tck      test data out, changes on the falling edge
=================  ===  =====  =======  ===============================================

Every output comes straight from a flop. Every input goes straight into a
flop, except ``readout_ready``, which may pass one gate level first. The
budgets and loads are in the specification (section Timing budgets).


Time base, fire and TDC
-----------------------

The time base counts core cycles modulo 512. Its value is 0 in every cycle in
which ``tdc_epoch`` is high, and the coarse field of a timestamp is read on
the same count. T0 of a shot is the time-base value of the cycle in which
``fire_shot`` is high. In that cycle ``fire_pulse`` is high for every emitter,
and emitter e pulses again in cycles T0 + S1(e) and T0 + S1(e) + S2(e), where
S = 2 + c and c1, c2 are bits 3:0 and 7:4 of its code byte. The pulses of one
emitter never touch, because S is at least 2.

``tdc_arm`` is high in cycles T0 to T0 + 191 of every shot, and a timestamp
presented in one of those cycles has its window bit set. The shot period is
P = max(SHOT_PERIOD, 192), so with P = 192 the arm stays high from shot to
shot. ``fire_*`` and ``tdc_arm`` are low outside steps.

This is shot 0 of a step in which emitter 9 has code 0x53 and emitter 10 code
0x35, with P = 200.

===========  =========  =============  ==============  =======
cycle        fire_shot  fire_pulse[9]  fire_pulse[10]  tdc_arm
===========  =========  =============  ==============  =======
T0 - 1       0          0              0               0
T0           1          1              1               1
T0 + 5       0          1              0               1
T0 + 7       0          0              1               1
T0 + 12      0          1              1               1
T0 + 191     0          0              0               1
T0 + 192     0          0              0               0
T0 + 200     1          1              1               1
===========  =========  =============  ==============  =======

A channel may present a timestamp (``tdc_valid`` high) in at most one of any
two consecutive cycles. The presentation cycle decides the window bit and the
entry's age. A channel whose CHAN_MASK bit is set is ignored entirely, so its
timestamps neither enter the history, nor count, nor count as drops. Each
accepted timestamp is matched as the specification describes (section
Matching).


Normal operation
----------------

After a core reset the time base starts and every bank clears its 512 words,
which ends 516 cycles after ``core_rst_n`` rises. STATUS.READY is 1 while
every partition has finished its clear, at least ARM_SETTLE cycles have
passed since the first ``tdc_epoch`` pulse, no step is in progress and no
BIST run is busy.

Software then writes the settings and the code table (CODE_INDEX followed by
CODE_DATA0 to CODE_DATA7 for each entry) and sets CTRL.RUN. Both must be
written before the step starts, because the block refuses settings writes and
code-table accesses while a step is running or reading out. A step starts
when RUN and READY are both 1. A step that starts from idle resets the code
entry pointer, so shot k of the run uses entry k mod 256, and later steps of
the same run continue the count. RUN cleared and set again before the
readout ends continues the run and its count. The first ``fire_shot`` comes
6 cycles after the step starts, so with RUN stored before READY and
ARM_SETTLE at 0 it comes 523 cycles after ``core_rst_n`` rises, or 524 when
the first fetch waits for a code-table access (section Where requests meet).
Shots follow every P cycles, STEP_SHOTS of them (0 acts as 1).
STATUS.RUNNING is 1 from the start of the step until its readout starts.

After the last shot's period, the sequencer waits until all partitions and
crossing registers have been empty for 8 consecutive cycles and then starts
the readout, with STATUS.READOUT at 1 until the cycle after the last beat is
accepted. With nothing in flight the first beat comes 13 cycles after the
end of the last shot's period or 208 cycles after its ``fire_shot``,
whichever is later, and later while hits drain. If RUN is still 1, the next
step's first ``fire_shot`` comes 8 cycles after the last beat is accepted.
Clearing RUN lets the current step finish, shots and readout, and then the
block stays idle.


Readout stream
--------------

A beat transfers at a rising edge at which ``readout_valid`` and
``readout_ready`` are both high. Once ``readout_valid`` is high it stays high,
and ``readout_data`` and ``readout_last`` hold, until the beat transfers. The
only exception is a core reset, which drops ``readout_valid`` at once. The
block raises ``readout_valid`` without waiting for ``readout_ready``, and the
sink may change ``readout_ready`` in any cycle. ``readout_valid`` is low
outside readouts.

A readout has 4,096 beats. Beat n carries bin n mod 512 of group n div 512,
and group g is emitters 4g to 4g+3, with emitter 4g+i in bits 16i+15 to 16i.
``readout_last`` is high on beat 4,095 only. With ``readout_ready`` held high
the beats come in 4,096 consecutive cycles. Counts saturate at 65,535. Every
bin read is zero for the next step.

For example, a step whose only hit is the worked example of the specification
(emitter 9, bin 102) reads out zeros except beat 2 x 512 + 102 = 1,126, which
is 0x0000_0000_0001_0000.

Timestamps during readout
~~~~~~~~~~~~~~~~~~~~~~~~~

A timestamp that reaches partition p between the start of the readout and
the hand-over of the partition's last beat to the top is dropped, does not
enter the history, and counts in DROP_READOUTp. Every partition starts at
once, and partition p's stream is beats 1,024p to 1,024p + 1,023 at the pins.
For a channel of partition p this gives the following at the pins.

=================================================  ===================================
timestamp presented                                outcome
=================================================  ===================================
before the end of the last shot's period           accepted
from then until the cycle before the first beat    accepted, or dropped and counted
                                                   (free)
from the cycle of the first beat through the       dropped and counted
cycle in which beat 1,024p + 1,008 is accepted
from then through the 16th cycle after beat        accepted, or dropped and counted
1,024p + 1,023 is accepted, or until the cycle     (free)
before the next step's first ``fire_shot`` if
that is sooner
later                                              accepted
=================================================  ===================================

The readout window closes on every partition before the next step's first
shot, so a drop never removes a photon from a window.


APB
---

The slave follows APB3. A transfer has a setup cycle (``apb_psel`` high,
``apb_penable`` low) and then access cycles (both high) until a cycle in which
``apb_pready`` is high. The master holds address, direction and write data
steady until then. ``apb_pslverr`` and, for reads, ``apb_prdata`` are valid
in that last cycle. ``apb_prdata`` is 0 for writes and for errors.

================================================  ============  ============================
access                                            wait states   response
================================================  ============  ============================
ID                                                1             ID value
unmapped address                                  1             PSLVERR, PRDATA 0
any core-side register while the core is in       1             PSLVERR, PRDATA 0
reset
core-side register                                up to 15      value, or PSLVERR if refused
================================================  ============  ============================

The slave takes every input into a flop and drives ``apb_pready`` from a
flop, so its quickest answer comes after one wait state. ID and unmapped
addresses are decoded on the pclk side. A core-side access crosses to the
core and back, and never takes more than 16 access cycles. Writes to
read-only registers and read-only fields are ignored without an error.
Reserved bits read 0.

Registers
~~~~~~~~~

=============  =================  ==========================================  ======  ============
address        name               fields                                      access  reset
=============  =================  ==========================================  ======  ============
0x000          ID                 32'h4849_5354, answered in the pclk domain  RO      32'h4849_5354
0x004          CTRL               [0] RUN, [1] BIST_START (writing 1          RW      0
                                  launches, reads 0)
0x008          STATUS             [0] RUNNING, [1] READOUT, [2] READY,        RO,     0
                                  [3] BIST_BUSY, [4] BIST_DONE,               W1C
                                  [5] BIST_FAIL, [8] START_REFUSED,
                                  [9] BIST_REFUSED, [10] CODE_REFUSED,
                                  [11] SETTINGS_REFUSED
0x00C          SHOT_PERIOD        [15:0] cycles, a write below 192 stores     RW      192
                                  192
0x010          STEP_SHOTS         [15:0] shots per step, 0 acts as 1          RW      1
0x014          ARM_SETTLE         [15:0] cycles after the first epoch         RW      0
0x018          MATCH              [3:0] tol_fine, [7:4] tol_coarse,           RW      0x362
                                  [10:8] threshold
0x01C          RANGE_OFFSET       [13:0] signed, LSB                          RW      0
0x020          CHAN_MASK          [31:0] one bit per channel                  RW      0
0x024          CODE_INDEX         [7:0] entry for CODE_DATA accesses          RW      0
0x040 - 0x05C  CODE_DATA0 - 7     code bytes of emitters 4w to 4w+3 of the    RW      none
                                  entry, lowest emitter in [7:0]
0x080 - 0x08C  DROP_QUEUE0 - 3    [15:0] hits of partition p dropped on a     R, W    0
                                  full queue                                  clears
0x090 - 0x09C  DROP_READOUT0 - 3  [15:0] timestamps of partition p dropped    R, W    0
                                  during readout                              clears
0x0C0 - 0x10C  BIST_RESULT0 - 19  [31] fail, [8:0] first failing address      RO      0
=============  =================  ==========================================  ======  ============

STATUS bits 0 to 5 follow the block's state. RUNNING and READOUT together
cover a whole step. BIST_DONE rises at the end of a run and falls at the next
launch, and BIST_FAIL is 1 when any macro failed in the last run. Bits 8 to
11 are sticky and cleared by writing 1. A refusal in the same cycle as the
clearing write leaves the bit set. The register file serves APB accesses one
at a time, so only a refused TAP launch (bit 9) can meet a clearing write in
one cycle.

The threshold is stored as written, but 0 acts as 1 and 5 to 7 act as 4.
RANGE_OFFSET is two's complement, so 0x3FD8 is -40 LSB. MATCH and
RANGE_OFFSET are copied to all four partitions, and reads return the top's
copy.

CODE_DATAw accesses entry CODE_INDEX, in macro w div 2, half w mod 2. It is
refused (PSLVERR, CODE_REFUSED, no access) while STATUS.RUNNING, READOUT or
BIST_BUSY is 1. It is allowed during the post-reset clear. The code table
has no reset, and its contents are unknown after power-up.

The drop counters saturate at 65,535. Any write clears one, whatever the
data. A drop in the same cycle as the clearing write may or may not count.

Macro m is numbered as in the TAP register description (section Macros),
which also gives each macro's first failing address. The results are cleared
at a launch and valid once BIST_DONE is 1.

CTRL writes
~~~~~~~~~~~

A write with BIST_START = 1 is a launch. It is allowed only when no step is
running or reading out, no bank clear is in progress, BIST is not busy, RUN
is 0 before the write and no code-table access is unfinished.

==========================  ====================  ==================================  =======
write                       condition             effect                              PSLVERR
==========================  ====================  ==================================  =======
RUN = 0, BIST_START = 0     any                   RUN cleared, the current step       no
                                                  finishes
RUN = 1, BIST_START = 0     BIST idle             RUN set                             no
RUN = 1, BIST_START = 0     BIST busy             nothing, START_REFUSED set          yes
RUN = 0, BIST_START = 1     launch allowed        BIST starts                         no
RUN = 0, BIST_START = 1     launch not allowed    nothing, BIST_REFUSED set           yes
RUN = 1, BIST_START = 1     BIST idle             RUN set, launch refused,            yes
                                                  BIST_REFUSED set
RUN = 1, BIST_START = 1     BIST busy             nothing, START_REFUSED and          yes
                                                  BIST_REFUSED set
==========================  ====================  ==================================  =======

SHOT_PERIOD, STEP_SHOTS, ARM_SETTLE, MATCH, RANGE_OFFSET and CHAN_MASK are
the settings. A write to one of them is refused while STATUS.RUNNING or
READOUT is 1. No register changes, nothing is sent to the partitions, the
access ends with PSLVERR and SETTINGS_REFUSED is set. The register file
decides in the core cycle in which it serves the access, from RUNNING and
READOUT in that cycle. Reads are never refused, and CODE_INDEX is not a
setting. Release 2.0 accepted settings writes during a step, so the shots
and timestamps around such a write could see either value.

Timestamps enter the histories between steps too, and a pair of history
entries keeps the points that its spacing earned under the tolerances in
force when its newer entry was scored. So for up to 64 cycles after a MATCH
write, a photon can judge its own spacing under the new tolerances and an
older pair under the old ones. This can only affect a step that starts
within those 64 cycles.


TAP
---

The TAP follows 1149.1. ``tap_tms`` and ``tap_tdi`` are sampled at the rising
edge of ``tap_tck``, and ``tap_tdo`` changes on the falling edge. It is low
outside Shift-IR and Shift-DR. The instructions, the data registers and the
layout of the BIST status are given in the `TAP register description
<tap.rst>`_. A TAP reset neither launches nor aborts a BIST run.


Memory BIST
-----------

A launch from APB or the TAP that is accepted sets BIST_BUSY, clears
BIST_DONE, the results and the TAP refused bit, and runs March C- on all 20
macros. It ends, with BIST_BUSY at 0 and BIST_DONE at 1, less than 15,000
core cycles after the TAP's Update-DR. A run leaves every histogram and every
code-table entry at zero, so every code byte reads 0 and every spacing is 2
cycles. During a run ``readout_valid``, ``fire_*`` and ``tdc_arm`` stay low
and timestamps enter the histories only.


Where requests meet
-------------------

===============================================  ==============================================
requests                                         outcome
===============================================  ==============================================
hits on one word in the same cycle, from any     one slot, and each half gets the sum of its
sources                                          increments, saturating at 65,535
a hit on a word in flight before write-back      merges, no slot, counted once
a hit on a word in write-back                    takes an ordinary slot with its read suppressed
                                                 and its base forwarded from the write-back
                                                 register, counted once
hits on both halves of one word                  each half gets its own increments in one write
more hits than a bank can take                   each source queues two, a third is dropped and
                                                 counted in DROP_QUEUE of the partition that
                                                 owns the bank
zero write and a read of one word                cannot meet, since readout reads each word once
                                                 and all hits have landed
last hits of a step and its readout              readout starts only after 8 consecutive empty
                                                 cycles, so every hit lands first
timestamps and readout                           dropped and counted (table above)
timestamps with the window bit clear             enter the history only, and never delay the
                                                 readout
code-table access and a running step             refused with PSLVERR and CODE_REFUSED
code-table access granted just before a step     the access finishes first, and the step's
starts                                           first fetch waits for it and sees its value
code-table access and BIST                       refused with PSLVERR and CODE_REFUSED
RUN = 1 and BIST                                 refused with PSLVERR and START_REFUSED
BIST launch and a step, readout, bank clear,     refused, BIST_REFUSED and the TAP refused bit
RUN = 1 or a code-table access                   set, PSLVERR for an APB launch
RUN write and TAP launch in one core cycle       RUN wins and the launch is refused
APB launch and TAP launch in one core cycle      one launch, accepted or refused as a whole
code-table access and a launch in one cycle      the access wins and the launch is refused
RUN = 1 before READY                             RUN is stored and the step starts at READY
settings write while RUNNING or READOUT is 1     refused with PSLVERR and SETTINGS_REFUSED, no
                                                 register changes and nothing goes to the
                                                 partitions
settings write and the start of a step           accepted if served in or before the cycle in
                                                 which the step starts, refused from the next
                                                 cycle. With READY at 1 the step starts in the
                                                 cycle after the CTRL write that sets RUN is
                                                 served, so RUNNING reads 1 two cycles after
                                                 that write, before the next APB access can
                                                 reach the register file, and every settings
                                                 write after it is refused. With RUN stored
                                                 before READY, a write served in the cycle in
                                                 which the step starts is in force for the
                                                 whole step, except STEP_SHOTS, whose new count
                                                 applies from the next step, because the
                                                 step takes its count at the same edge.
settings write and the end of a readout          refused if served up to cycle L + 1, where the
                                                 last beat transfers at the edge that ends
                                                 cycle L at the pins, since READOUT reads 1
                                                 until then. From L + 2 the write is accepted
                                                 if RUN is 0. If RUN is 1, RUNNING reads 1 from
                                                 L + 2, whether the next step starts at once or
                                                 waits for READY, so the write stays refused.
settings write and a clearing write of bit 11    never in one cycle, since APB accesses are
                                                 served one at a time. A clearing write clears
                                                 a refusal served before it, and a refusal
                                                 served after it sets the bit again.
settings write starting just after a core reset  PSLVERR from the APB slave (no register
                                                 changes, SETTINGS_REFUSED stays 0) or
                                                 accepted, which one is free within 12 pclk
                                                 cycles of the release (section Core reset).
                                                 The register file never refuses it, because a
                                                 reset leaves RUN, RUNNING and READOUT at 0,
                                                 also through the post-reset clear.
settings write and timestamps between steps      timestamps presented from 4 core cycles before
                                                 the write's setup cycle through its last access
                                                 cycle see either value (free), earlier ones the
                                                 old value and later ones the new
drop and the counter's clearing write            counted or not (free)
refusal and its bit's clearing write             the bit stays set
===============================================  ==============================================

For every partition, the counts of its emitters plus its DROP_QUEUE equal the
attributions to its emitters, as long as no count saturates.


Resets
------

A reset alone leaves the other domains running. No port accepts a transfer
while the logic behind it is in reset.

Core reset
~~~~~~~~~~

When ``core_rst_n`` falls, ``readout_valid``, ``readout_data``,
``readout_last``, ``fire_*``, ``tdc_arm`` and ``tdc_epoch`` go to 0 at once.
The rest of the core is in reset within four rising edges after the pin
falls, and ``tdc_mask`` is 0 from the fifth. The pin must stay low for at
least 4 cycles with ``core_clk`` running.

=====================  ========================================================
what                   during and after a core reset
=====================  ========================================================
timestamps             ignored and not counted while the pin is low and in the
                       two cycles after it rises, accepted from the first
                       ``tdc_epoch`` pulse, either in between (free)
``readout_ready``      ignored
time base              0 in the cycle of the first ``tdc_epoch`` pulse, which
                       comes in one of the first four cycles after the pin
                       rises
step and readout       abandoned, so a readout stops without ``readout_last``,
                       and the next one starts at beat 0
BIST run               aborted, MEN low at the first reset edge and BIST_EN
                       one edge later
registers              reset values, RUN 0, STATUS 0, drop counters 0, BIST
                       results 0
histograms             cleared by the post-reset clear, READY after it
code table             kept, except that a word written by an APB access in
                       flight at the reset may hold either value
APB                    core-side accesses end with PSLVERR and PRDATA 0, an
                       access waiting for the core included, except one that
                       the core served before its reset took hold, which may
                       end normally, and ID still answers
TAP                    keeps running, MBIST_STATUS reads 0 within 8 tck
                       cycles after the core leaves reset. A status view
                       that is raised but not yet acknowledged stays until
                       the TAP acknowledges it, so with tck stopped through
                       the reset the first capture after it shows that view.
                       A launch that reaches the core while it is in reset
                       is ignored.
=====================  ========================================================

An APB access whose setup cycle begins 12 or more pclk cycles after
``core_rst_n`` rises is handled normally. One that begins earlier may still
end with PSLVERR, since the pclk side has not yet seen the release. An access
whose setup cycle begins 6 or more pclk cycles after ``core_rst_n`` falls,
and that ends before it rises, gets PSLVERR after one wait state.

APB reset
~~~~~~~~~

While ``apb_presetn`` is low the slave ignores its inputs and drives
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` low. An access in flight is
abandoned. If its request had already crossed to the core, the core completes
it (a write takes effect and a refusal sets its sticky bit), and the late
acknowledgement is discarded. The core and its registers are untouched. An
access that starts in the first cycle after the pin rises completes
normally, after extra wait states while the slave leaves reset.

TAP reset
~~~~~~~~~

While ``tap_trst_n`` is low the TAP is held in Test-Logic-Reset with IDCODE
selected and ``tap_tdo`` low. A BIST run goes on, and a launch that had
already crossed to the core is decided there as usual. The TAP follows
``tap_tms`` from the third rising edge of ``tap_tck`` after the pin rises.
When ``core_rst_n`` is low at the same time, the core withdraws the TAP's
status view, so after both pins rise MBIST_STATUS captures busy alone until
it captures the reset view (every bit 0), and never the view from before the
resets.


Partition integration
---------------------

The top drives every partition input from a flop and takes every partition
output into a flop. All partition signals are on ``core_clk``, and the
partition's ``core_rst_n`` is a synchronous reset registered in the top. The
budget at the partition boundary is in the specification (section Timing
budgets).

=====================  ===  =====  =====================================================
port                   dir  width  meaning
=====================  ===  =====  =====================================================
core_clk               in   1      core clock
core_rst_n             in   1      synchronous reset, active low
test_mode, scan_en     in   1      test controls
scan_in, scan_out      i/o  6      chain ends, outputs tied 0 in the RTL
ts_start               in   8      receiver i: 1 in the first cycle of a timestamp
ts_half                in   56     receiver i at [7i+6:7i]: time[13:7] in the start
                                   cycle, time[6:0] in the next
ts_window              in   1      window bit of the timestamps starting this cycle
ctx_code               in   96     code byte of context emitter j (global 8p-2+j) at
                                   [8j+7:8j]
ctx_valid              in   12     context emitter j exists
ctx_t0                 in   9      T0 of the shot
ctx_commit             in   1      one-cycle pulse in the cycle in which ts_window first
                                   rises for a new shot
ro_start               in   1      one-cycle pulse, start readout-and-clear
ro_valid               out  1      beat valid
ro_ready               in   1      top ready, from a flop in the top
ro_data                out  64     {bank 2g+1 word, bank 2g word} for local group g
ro_last                out  1      last of the partition's 1,024 beats
part_empty             out  1      no hit and no windowed timestamp in flight
part_ready             out  1      post-reset clear done and no BIST run
reg_wr                 in   1      settings write strobe
reg_addr               in   4      settings address
reg_wdata              in   16     settings write data
reg_rdata              out  16     register at reg_addr, one cycle later
xout_lo_valid, _emit,  out  2, 2,  lanes k = 0, 1 (receivers 0, 1) to emitters 8p-2
_bin                        18     (emit 0) and 8p-1 (emit 1), bin k at [9k+8:9k]
xout_hi_valid, _emit,  out  2, 2,  lanes k = 0, 1 (receivers 6, 7) to emitters 8p+8
_bin                        18     (emit 0) and 8p+9 (emit 1)
xin_lo_valid, _emit,   in   2, 2,  partition p-1's xout_hi through one top register,
_bin                        18     local emitter 0 or 1, bank 0
xin_hi_valid, _emit,   in   2, 2,  partition p+1's xout_lo through one top register,
_bin                        18     local emitter 6 or 7, bank 3
bist_en                in   1      BIST_EN of all four macros, both ports
bist_port              in   1      0 for port A, 1 for port B
bist_men, bist_wen,    in   1      the op
bist_ren
bist_addr              in   9      op address
bist_data              in   1      write data (replicated to 32 bits) or expected bit
bist_clear             in   1      one-cycle pulse at run start, clears the results
bist_end               in   1      one-cycle pulse one cycle after the last op
bist_fail              out  4      per macro (bank b), sticky until bist_clear
bist_done              out  1      bist_end has passed the compare, cleared by
                                   bist_clear
=====================  ===  =====  =====================================================

A timestamp crosses in two halves. For example, 0x2ABC on receiver 3 gives
ts_start[3] = 1 and ts_half[27:21] = 0x55 in one cycle, and
ts_half[27:21] = 0x3C in the next, with ts_start[3] = 0. Its arrival cycle
for the age count is the cycle of the start half. ``ctx_*`` hold the new
shot's context from the cycle of ``ctx_commit`` until the next one.

A readout beat transfers at an edge at which ``ro_valid`` and ``ro_ready``
are both high. Because the top drives ``ro_ready`` from a flop, the partition
sees it one cycle late, and it keeps enough buffer behind its read-ahead that
no beat is lost when ``ro_ready`` falls. The partition streams local group 0,
bins 0 to 511, then local group 1.

A crossing lane carries one hit per cycle at most. ``part_empty`` is high
when the input stage, matchers, router, queues, bank pipelines and outgoing
lanes hold neither a hit nor a timestamp with its window bit set.

The BIST op on the ports applies to all four macros on the selected port.
The partition registers it once before the macro pins, captures the read data
at the pins, and compares it in the next cycle.

Settings registers
~~~~~~~~~~~~~~~~~~

A write takes effect at the edge that samples ``reg_wr``. The top writes all
four partitions together for MATCH and RANGE_OFFSET, and one partition to
clear a counter.

====  ==============  ==================================================  ============  =====
addr  name            bits                                                access        reset
====  ==============  ==================================================  ============  =====
0     MATCH           [3:0] tol_fine, [7:4] tol_coarse, [10:8] threshold  RW            0x362
1     RANGE_OFFSET    [13:0] signed, LSB                                  RW            0
2     DROP_QUEUE      [15:0] saturating count of hits dropped on a full   R, W clears   0
                      queue
3     DROP_READOUT    [15:0] saturating count of timestamps dropped       R, W clears   0
                      during readout
4-7   BIST_ADDR0-3    [8:0] first failing address of bank 0 to 3,         R             0
                      [15] fail
====  ==============  ==================================================  ============  =====
