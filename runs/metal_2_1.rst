Release 2.1 metal-only change
=============================

Release 2.1 refuses settings writes during a step and sets the new sticky
STATUS[11], and its IDCODE reads version 2. The change is made on the routed
2.0 top from its spare cells, with new wiring on Metal1 to Metal4. The 2.0
partition and the 2.0 top are rebuilt from the locked scripts and are not
laid out again. The figures below come from the candidate build at
``THREADS=4``, on the working checkout whose scripts are those of the commit
that records this file.

Patch
-----

``scripts/metal_patch.py`` compared the 2.0 top's routed netlist with a
synthesis of the patched RTL. The solver proved 9,450 of 9,584 register
inputs, macro inputs and outputs equal and gave a pattern for each of the
other 134: the six settings registers (105 bits with ``shots_zero_q``), the
register bus (``reg_wr_q``, ``reg_addr_q``, ``reg_wdata_q``), ``csr_error_q``,
STATUS bit 11 of the read data and IDCODE bits 28 and 29. The rectification
rounds then found six nets and one new register:

.. list-table::
   :header-rows: 1

   * - net
     - new function
     - points mended
   * - ``_02366_``, the shared settings write enable
     - a cone of the patched synthesis that adds the refusal term
     - 126
   * - ``_03706_``, the register bus strobe
     - OR with ``_01280_``
     - 4
   * - ``_09130_``, behind ``csr_error_q``
     - AND with the refusal term
     - 1
   * - ``_08301_``, IDCODE bit 28
     - OR with ``_08176_``
     - 1
   * - ``_08307_``, IDCODE bit 29
     - AND with the complement of ``_08176_``
     - 1
   * - ``_01547_``, STATUS bit 11 of the read data
     - OR with the new register behind a read decode
     - 1

The new register ``u_regs.settings_refused_q`` takes the input cone of the
patched synthesis. The solver then proved all 9,586 points of the rectified
netlist equal to the patched synthesis. Synthesis mapped the 16 gates onto
the spare kinds as 20 cells, and with the flop and the inverter that holds
its reset pin high the change uses 22 spares.

Holding Metal5
--------------

A net that gains or loses a pin is routed again on Metal1 to Metal4, so a
net with wires above Metal4 cannot take part without changing a held mask.
The first tries left every such net alone, 2,659 of the top's 18,592. The
patch then had to rebuild the refusal term and the IDCODE select from
further back, grew to 27 spares, and outran the four spare groups beside the
register file. No placement within 150 um or 200 um existed, so the reach
went to 250 um.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - setup at slow (flow's report)
     - other
   * - 1
     - every Metal5 net held; first placement from the loads backwards
     - -0.632 ns at ``reg_wr_q[3]``, 13 endpoints, TNS -2.61 ns
     - two shorts under held Metal2 wires at spare pins
   * - 2
     - annealed placement weighted by chain length, the two blocked spares
       left out
     - -0.357 ns at ``reg_wr_q[3]``, TNS -0.71 ns
     - slew 3.02 ns against 2.51 ns on ``_09292_``, which the patch taps
   * - 3
     - the kinds that ran out near the register file (a21oi, then o21ai, or2
       and and2) mapped away, and the TAP's nets weighted down
     - no placement within 250 um for any of these mappings; with the kinds
       kept, the TAP weighting gave try 2's placement again
     - 
   * - used
     - Metal5 nets may take part; TopVia1 and above held
     - +0.912 ns, as 2.0
     - 22 spares, 226.8 um the widest reach, no limit over

The failing path of try 2 ran from ``hold_addr_q[2]`` through the address
decode and four spares in series, through groups ``r07c00``, ``r06c00`` and
``r05c00``, 166 to 222 um apart, with slews of 0.8 to 0.9 ns at their
outputs:

::

   1.68 v _09495_/Y (sg13g2_nor2_2)
   2.40 ^ spare_r07c00_nor2_1_1/Y (sg13g2_nor2_1)
   3.03 ^ spare_r06c00_and2_1_0/X (sg13g2_and2_1)
   3.98 v spare_r05c00_a21oi_1_0/Y (sg13g2_a21oi_1)
   4.97 ^ spare_r06c00_nor2_1_1/Y (sg13g2_nor2_1)
   7.68 ^ u_regs.reg_wr_q[3]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
   -0.36   slack (VIOLATED)

With the two Metal5 nets ``_01280_`` and ``_08176_`` allowed, the refusal
term and the IDCODE select are taps of existing nets, and the patch fits the
groups beside the register file. Those two nets lose 29.1 um of Metal5 and
two Via4, and are routed on Metal1 to Metal4. Sign-off's frozen check reports
exactly that, and ``signoff/pending`` lists Metal5 and Via4 with this reason.
TopMetal1 and TopMetal2, and every base layer, are held.

Layout
------

The edit frees 80 pins, creates 22 nets and takes the wires off 55. The
scratch session held 18,559 nets as special wiring, 389,528 shapes, and
routed the 55 on Metal1 to Metal4. Its first try left one short where a held
Metal2 wire of another net crosses a spare's pin, so ``spare_r06c00_inv_1_1``
and ``spare_r06c00_nor2_1_1`` were left out and the assignment ran again,
after which the router left no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (release run, 7e84133)
     - 2.1 (candidate)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted (bound 56)
     - 
     - 55
   * - spares used, left at the top
     - 0, 540
     - 22, 518
   * - setup at slow, top
     - +0.970 ns
     - +0.968 ns
   * - hold at fast, top
     - +0.059 ns
     - +0.059 ns
   * - power, top
     - 157.40 mW
     - 157.40 mW
   * - IR drop, top (worst rail)
     - 0.66%
     - 0.656% (7.88 mV)
   * - DRC, LVS, antenna
     - 0, pass, 0
     - 0, pass, 0
   * - equivalence with the RTL
     - equivalent
     - equivalent to the patched RTL (own check and sign-off)

Sign-off on the candidate (``signoff run signoff/hist_top_metal.toml
--record``) ended SIGNOFF OPEN: 30 checks passed, among them slack in every
mode at slow and fast, electrical, equivalence, gate simulation, DRC, LVS,
antenna, IR drop and the goals (cells added, removed, moved and resized 0,
nets rerouted 55 against a bound of 56), and the frozen check is open on the
two pending items:

::

   OPEN  frozen       9 of 11 items passed
         fail layer/Metal5: 2 changes: _01280_ (Via4_YX gone from 1516.89 1041.18),
              _08176_ (Via4_YX gone from 1494.07 1051.68)
   PASS  goals        10 of 10 items passed
   SIGNOFF OPEN hist_top_metal (not signed off): 30 passed; open: frozen

The ECO'd netlist is equivalent to the patched RTL in the own check
(``make LEVEL=hist_top_metal equivalence``), with the spare flop paired to
``u_regs.settings_refused_q``.

Not checked here
----------------

Only the change's own timing paths were looked at by hand. The spare flop is
on no scan chain, so the capture patterns see it as an unknown (design review
row u7).
