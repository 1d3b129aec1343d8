TAP registers
=============

The block's TAP is a 1149.1 controller on ``tap_tck`` with a 4-bit instruction
register and three data registers. Test engineering uses it to identify the
block, to launch the memory BIST and to read the result of every one of the 20
SRAMs. The pins, their edges and the TAP reset are described in the
`interface document <interface.rst>`_ (sections TAP and TAP reset), and what a
BIST run does in its section Memory BIST.

Every register shifts LSB first: the bit nearest ``tap_tdo`` is bit 0, and
``tap_tdi`` enters at the top bit of the selected register.

Instructions
------------

The instruction register captures 4'b0001 in Capture-IR, so the first four
bits out of ``tap_tdo`` in Shift-IR are 1, 0, 0, 0. A TAP reset, from
``tap_trst_n`` or from five rising edges of ``tap_tck`` with ``tap_tms`` high,
selects IDCODE.

============  ======  ==========  ======  =====================  ======================
instruction   code    register    length  captures               Update-DR
============  ======  ==========  ======  =====================  ======================
IDCODE        0001    IDCODE      32      32'h3484_9001          no effect
MBIST_CTRL    1000    MBIST_CTRL  1       0                      1 launches BIST
MBIST_STATUS  1001    STATUS      204     the BIST view (below)  no effect
BYPASS        1111    BYPASS      1       0                      no effect
============  ======  ==========  ======  =====================  ======================

Every other code, 0000 included, selects the bypass register. The block has
no boundary-scan register, so EXTEST, SAMPLE and PRELOAD are not provided.

The IDCODE value holds these fields.

=====  ============  ======
bits   field         value
=====  ============  ======
31:28  version       3
27:12  part number   0x4849
11:1   manufacturer  0x000
0      fixed         1
=====  ============  ======

Every metal revision of the block must step the version, so that a test
program can tell the revisions apart. Release 2.0 reads 32'h1484_9001
(version 1) and 2.1 reads 32'h2484_9001 (version 2).

The data registers have no reset. Each shift starts with a Capture-DR, which
loads the values in the table, so a reset value is never seen at
``tap_tdo``.

Launching BIST
--------------

An Update-DR with MBIST_CTRL selected and bit 0 at 1 sends one launch request
to the core, which accepts or refuses it under the same conditions as a
CTRL.BIST_START write from APB (interface document, section CTRL writes). Each pass through Update-DR with
a 1 is a new request, so a second one during a run is refused and sets the
refused bit. An Update-DR with a 0 does nothing.

For example, after a TAP reset, a launch takes these steps:

#. Shift-IR 0, 0, 0, 1 (code 1000, LSB first), then Update-IR.
#. Shift-DR one bit at 1, then Update-DR. The run starts.
#. Shift-IR 1, 0, 0, 1 (code 1001), then Update-IR.
#. Wait in Run-Test/Idle, then Capture-DR and shift out 204 bits. Bit 0
   (done) comes first.

A run issues one March C- operation each core cycle, 10 for each address.
The port A half takes 5,120 cycles on the 512 addresses of the histogram
macros, and the code-table macros take part on their 256. The port B half
takes another 5,120 on the histogram macros alone, so a run lasts 10,240
core cycles plus a few for entry, exit and the collection of results. The
testbench measured 10,314 (figure ``bench_bist_cycles`` of the sign-off
bench, run on commit 7197ac4). The interface bounds a run at 15,000 core
cycles, which is 2,344 periods of a 20 MHz ``tap_tck``, so waiting 2,400 tck
cycles also covers the 8 cycles of the status crossing.

Status register
---------------

MBIST_STATUS captures the core's view of the last BIST run.

============  =========  =====================================================
bits          name       value
============  =========  =====================================================
0             done       1 once a run has finished and its results are
                         collected, 0 from the next accepted launch
1             busy       1 from an accepted launch until done
2             refused    the last launch attempt, from the TAP or from APB,
                         was refused, and an accepted launch clears it
3             fail       any macro failed in the last run
23:4          fail[m]    macro m failed, at bit 4 + m
203:24        address    first failing address of macro m, at bits
                         24 + 9m + 8 to 24 + 9m
============  =========  =====================================================

The per-macro fields read 0 until done is 1. After a core reset every bit
reads 0. The view crosses from the core in a handshake, so after a change in
the core (a launch attempt, the end of a run or a core reset) Capture-DR
loads the new view at most 8 tck cycles later. Until then it loads either
the previous view or busy alone (4'b0010 in bits 3:0, every other bit 0).
The same results are read over APB in STATUS and BIST_RESULT0 to 19.

A macro's address is the first address at which its read data differed from
the expected value, in the order of the March. For a histogram macro the
port A half runs first, so a port B address is kept only when port A passed.
The field does not say which port failed. A code-table macro has 256 words,
so bit 8 of its address is 0.

Macros
------

Macro m is bank b of partition p at m = 4p + b, and code-table macro k at
m = 16 + k. The code-table macro k holds the code bytes of emitters 8k to
8k + 7. The instance names are those of the final netlist.

==  =======================================  =====  ============  ========  ============
m   macro instance                           words  BIST_RESULTm  fail bit  address bits
==  =======================================  =====  ============  ========  ============
0   u_part0/g_bank[0].u_bank.u_sram.u_macro  512    0x0C0         4         32:24
1   u_part0/g_bank[1].u_bank.u_sram.u_macro  512    0x0C4         5         41:33
2   u_part0/g_bank[2].u_bank.u_sram.u_macro  512    0x0C8         6         50:42
3   u_part0/g_bank[3].u_bank.u_sram.u_macro  512    0x0CC         7         59:51
4   u_part1/g_bank[0].u_bank.u_sram.u_macro  512    0x0D0         8         68:60
5   u_part1/g_bank[1].u_bank.u_sram.u_macro  512    0x0D4         9         77:69
6   u_part1/g_bank[2].u_bank.u_sram.u_macro  512    0x0D8         10        86:78
7   u_part1/g_bank[3].u_bank.u_sram.u_macro  512    0x0DC         11        95:87
8   u_part2/g_bank[0].u_bank.u_sram.u_macro  512    0x0E0         12        104:96
9   u_part2/g_bank[1].u_bank.u_sram.u_macro  512    0x0E4         13        113:105
10  u_part2/g_bank[2].u_bank.u_sram.u_macro  512    0x0E8         14        122:114
11  u_part2/g_bank[3].u_bank.u_sram.u_macro  512    0x0EC         15        131:123
12  u_part3/g_bank[0].u_bank.u_sram.u_macro  512    0x0F0         16        140:132
13  u_part3/g_bank[1].u_bank.u_sram.u_macro  512    0x0F4         17        149:141
14  u_part3/g_bank[2].u_bank.u_sram.u_macro  512    0x0F8         18        158:150
15  u_part3/g_bank[3].u_bank.u_sram.u_macro  512    0x0FC         19        167:159
16  u_code_table.g_macro[0].u_sram.u_macro   256    0x100         20        176:168
17  u_code_table.g_macro[1].u_sram.u_macro   256    0x104         21        185:177
18  u_code_table.g_macro[2].u_sram.u_macro   256    0x108         22        194:186
19  u_code_table.g_macro[3].u_sram.u_macro   256    0x10C         23        203:195
==  =======================================  =====  ============  ========  ============

For example, if bank 2 of partition 1 (m = 6) first fails at address 0x1A3,
then bits 3 and 10 are 1 and bits 86:78 hold 0x1A3, and BIST_RESULT6 at 0x0D8
reads 0x8000_01A3.
