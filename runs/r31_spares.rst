R31 and R32: spare cells in both base layouts
=============================================

Release 1.4 puts spare islands into the 1.0 GHz block and the 1.2 GHz grade
(the plan is in the specification's Floorplan section). The RTL, outline,
banks, pins, grid, clock structure and chains are release 1.3's. R31a and
R31b built the block with ``make THREADS=8 build/qrd/7_eco.gds``, and R31b
then ran ``make signoff SIGNOFF_OPTIONS="-j
7"``. R32a did the same for the grade with ``GRADE=1200``, its sign-off
beside R31b's.

.. image:: r31_islands.png
   :width: 400
   :alt: spare islands of R31b over the placed block

The picture is R31b's placement, drawn by ``scripts/check_floorplan.py
--spare-map`` with the check's own arguments: banks green, the areas closed
to islands dark red (banks with 5 um of clearance, the four bank channels,
the banks' register regions), cells grey, the grid's islands yellow and the
ring island magenta, each island drawn one pixel larger all round.

R31a: the tree stage stopped on a spare flop
--------------------------------------------

Placement inserted 68 islands and the ring island, and the floorplan check
passed on them. The tree stage stopped when it stitched the chains again: the
layout tool refused to connect ``spare_7_sdfh_0/SI`` to a net that did not
exist.

A spare flop's QN drives nothing, so ``stitch_chain`` found no net to carry
the hop on to the next flop. It now gives such a flop a net of its own
(``<flop>_scan``) before it takes the next one. A trial on the same
placement had already shown that the threshold step would stop on the spare
gates, because the database refuses a new master for a dont_touch cell, so ``vt_fixed_cells`` leaves dont_touch cells in their flavour.

R31b: the 1.0 GHz block
-----------------------

The same placement (the spares do not depend on the stitch) went through to
the ECO's GDS in about 8 minutes, and ``make signoff`` gave::

  PASS  equiv        6 of 6 items passed, 629 s
  PASS  slack        45 of 45 items passed, 1965 s
  PASS  rtl          7 of 7 items passed, 2414 s
  PASS  drc          3 of 3 items passed, 3677 s
  SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``structure``, ``crossings``, ``equiv`` and ``rtl`` passed with the 142
spare flops and the floating outputs of the spare gates, with no entry in
the configuration. ``make equiv`` proved the placed netlist, spares
included, equal to the RTL (exit 0). The own checks::

  check-clocks     SS 230.8 to 295.9 ps, skew 65.1 ps; FF 138.8 to 181.9 ps, skew 43.1 ps  PASS
  check-vt         SLVT 2.9% of the standard cells, RVT 77.1%                             PASS
  scan-sim         16 chains of 1,227 to 1,228 flops, 19,641 in all, every chain shifts    PASS
  xsim             870 clk and 84 ring_clk samples, no unknown control output             PASS
  bank-table       written, every bank path 426 ps or more                                PASS
  hold-table       written, 298 delay cells, 68 of them the unused spare HB1xp67         PASS
  check-floorplan  47.86% at the floorplan, 49.67% placed, 69 islands                     PASS

The hold table counted every HB cell on R31b, and listed the spares' under
the class ``none``, since they pad nothing (it has since left them out). The padding itself fell from 431 to 230
cells. Of the 68 hold cells at the bank pins of R21 none is left: with the
new tree each bank's branch found a feed that leaves its inputs 14 to 23 ps
of hold at FF, so the hold repair had nothing to pad there.

The spare flops all stand on ungated leaves of ``clk`` (four or five
buffers below the port) or, for the ring island, on the ring clock
multiplexer's output. The tree stage took them into the chains like any
other flop: the ring island's six flops open the ring domain's run, behind
its lockup latch, and 143 hops run between ungated leaves, none padded.

The hand-off LEF written from R31b equals release 1.3's, and so 1.2's, byte
for byte.

R32a: the 1.2 GHz grade
-----------------------

The grade's placement differs, so its control targets differ too: 47 grid
and 13 control islands and the ring island, 967 spare cells in 119 um2, the
farthest cells 28.3 um and 47.8 um from a spare flop of ``clk``, the ring
island 33 um from the ring hop's median. Its LEF also equals release 1.3's.

``make signoff GRADE=1200 SIGNOFF_OPTIONS="-j 7"`` gave::

  PASS  equiv        6 of 6 items passed, 1865 s
  PASS  slack        45 of 45 items passed, 2269 s
  PASS  rtl          7 of 7 items passed, 3716 s
  SIGNOFF PASS qrd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks::

  check-clocks     SS 242.8 to 312.1 ps, skew 69.2 ps; FF 149.7 to 192.4 ps, skew 42.7 ps  PASS
  check-vt         SLVT 4.6% of the standard cells, RVT 71.5%                             PASS
  scan-sim         16 chains of 1,226 to 1,227 flops, 19,625 in all, every chain shifts    PASS
  xsim             870 clk and 84 ring_clk samples, no unknown control output             PASS
  bank-table       written, every bank path 230 ps or more                                PASS
  hold-table       written, 358 delay cells, 60 of them the unused spare HB1xp67         PASS
  check-floorplan  48.23% at the floorplan, 50.19% placed, 61 islands                     PASS

Global routing ended with 204 gcell edges one track over the adjusted
capacity (344 at first), all with free tracks, against R28's 120 (189).
The router's report after repair lists 185 places, 169 of them in the
column west of the array (x 28 to 60 um, y 60 to 120 um), where R28 had
105 of its 108. Three of the grade's islands stand in that column, and two
of the places name a spare's net. Detailed routing left no violation.

Before and after
----------------

Measured as in ``r21_signoff.rst`` and ``r26_record.rst``. The spares'
leakage by the timer is at SS with every tied input low, on R31b's routed
database.

====================================  ======================  ======================
figure                                R21 (1.0 GHz, 1.2/1.3)  R31b
====================================  ======================  ======================
synthesized cells                     70,796                  70,796
placed cells                          78,514                  79,135, 1,095 spares
standard cell area, placement         13,759 um2              13,897 um2
standard cell area, routed            13,821 um2              13,978 um2
LVT, RVT, SLVT cells                  14,464, 61,806, 2,244   15,804, 61,045, 2,286
leakage by state mean, L, R, SL       247, 147, 245 uW        261, 148, 248 uW
leakage at SS (Liberty view)          1.503 mW                1.518 mW
leakage at FF (Liberty view)          1.066 mW                1.067 mW
leakage at TT, at the workload        1.09 mW                 1.09 mW
power at the workload                 58.54 mW                58.86 mW
static IR drop                        0.833% (5.83 mV)        0.834% (5.84 mV)
setup, func, SS, TT, FF               +63.6, +312.7,          +60.5, +314.6,
                                      +380.3 ps               +382.6 ps
setup, shift, SS, FF                  +4,811, +4,886 ps       +4,680, +4,830 ps
hold, func and shift, SS, TT, FF      +19.8, +12.6, +5.4 ps   +18.9, +12.2, +5.8 ps
worst setup path                      ``s_q[17]`` to          ``valid_pipe[1]`` to
                                      ``high_product[2][16]`` ``low_product[0][21]``
                                      in the rotation cell    in the phase multiplier
delay cells, all                      431                     298, 68 of them spares
on chain hops, at bank pins           31, 68                  17, 0
between registers, other              329, 3                  204, 9
global route, edges over capacity     7 (9 at first)          3 (12 at first)
wire length                           745.6 mm                744.0 mm
clk sinks                             19,377                  19,513
clk insertion, SS                     225.8 to 292.0 ps       230.8 to 295.9 ps
clk insertion, FF                     138.3 to 180.6 ps       138.8 to 181.9 ps
clk skew, SS and FF                   66.2 and 42.4 ps        65.1 and 43.1 ps
every bank path, SS                   409 ps or more          426 ps or more
chains                                1,218 to 1,219 flops    1,227 to 1,228 flops
====================================  ======================  ======================

Every floor of the block holds: setup +60.5 ps at SS (floor +50), hold
+5.8 ps at FF in both modes (+4), bank paths 426 ps (400), 298 delay cells
(461), leakage 1.518 mW (1.55), 0 DRC, LVS passing and no gcell edge short
of tracks. The spares' own leakage, 6.1 uW by the timer, is less than half
of the 14 uW that the block gained. The rest comes from the flavours that
the repairs left on the new placement: besides the 953 spare gates, 387 more
LVT cells and 42 more SLVT cells than R21. Power at the workload rose by
0.3 mW (0.5%), and its split by group was not read.

====================================  ======================  ======================
figure                                R28 (1.2 GHz, 1.3)      R32a
====================================  ======================  ======================
synthesized cells                     72,154                  72,154
placed cells                          80,711                  81,391, 967 spares
standard cell area, placement         13,946 um2              14,105 um2
standard cell area, routed            14,065 um2              14,152 um2
LVT, RVT, SLVT cells                  18,740, 57,734, 4,237   19,455, 58,189, 3,747
leakage by state mean, L, R, SL       318, 138, 449 uW        324, 138, 428 uW
leakage at SS (Liberty view)          1.707 mW                1.692 mW
leakage at FF (Liberty view)          1.085 mW                1.083 mW
leakage at TT, at the workload        1.12 mW                 1.12 mW
power at the workload                 65.38 mW                65.80 mW
static IR drop                        0.911% (6.38 mV)        0.912% (6.39 mV)
setup, func, SS, TT, FF               +60.2, +188.6,          +62.2, +204.7,
                                      +238.4 ps               +252.3 ps
setup, shift, SS, FF                  +4,799, +4,884 ps       +4,615, +4,796 ps
hold, func and shift, SS, TT, FF      +15.4, +13.2, +5.0 ps   +19.2, +11.4, +6.1 ps
worst setup path                      ``column_q[2]`` to      ``phase_q[19]`` to
                                      ``pivot_read_data_q``   ``high_product[1][19]``
                                      in the array            in the phase multiplier
delay cells, all                      280                     358, 60 of them spares
on chain hops, at bank pins           27, 6                   29, 5
between registers, other              246, 1                  262, 2
global route, edges over capacity     120 (189 at first)      204 (344 at first)
wire length                           787.5 mm                784.4 mm
clk sinks                             19,377                  19,497
clk insertion, SS                     228.6 to 297.1 ps       242.8 to 312.1 ps
clk insertion, FF                     134.1 to 181.8 ps       149.7 to 192.4 ps
clk skew, SS and FF                   68.5 and 47.7 ps        69.2 and 42.7 ps
every bank path, SS                   211 ps or more          230 ps or more
chains                                1,218 to 1,219 flops    1,226 to 1,227 flops
====================================  ======================  ======================

Every floor of the grade holds: setup +62.2 ps at SS (+50), hold +6.1 ps
at FF in both modes (+4), bank paths 230 ps (200), 358 delay cells
(1,000), leakage 1.692 mW (1.77), 0 DRC, LVS passing and no gcell edge
short of tracks. The shift mode's hold figures are the functional mode's.

Both ``make signoff`` runs ended with the layouts rebuilt once more, since
a change to the synthesis script landed while they ran (it leaves the base's
netlist unchanged). The rebuilt DEFs carry the signed-off digests
(8cdccda8... for the block, 6adba5f8... for the grade), and so did a build
of the block into an empty folder from the final scripts.

Spare cells
-----------

===========================  ==================  ==================
figure                       R31b (1.0 GHz)      R32a (1.2 GHz)
===========================  ==================  ==================
islands (grid, control)      47, 21, and ring    47, 13, and ring
spare cells                  1,095               967
of the placed cells          1.4%                1.2%
area                         134.1 um2           118.6 um2
flops on clk, ring clock     136, 6              120, 6
farthest cell, outside and   28.0, 47.5 um       28.3, 47.8 um
inside the bank channels
leakage at SS, timer         6.1 uW
leakage at SS, state mean    8.8 uW              7.8 uW
tie nets with an M4 jog      41 of 69            32 of 61
===========================  ==================  ==================

What failed or went unchecked
-----------------------------

The tie nets were meant to stay on M1 to M3. The router put a jog of about
1 um on M4 into 41 of the block's 69 and 32 of the grade's 61, where M2 was
taken between two pins of the island. That is still inside the M1 to M5
that a metal-only fix may change, but neither router takes a layer range for
single nets, and the flow does nothing yet to hold them lower.

The hold table counted the 68 unused spare delay cells with the padding
(298 on R31b). It now leaves a spare delay cell out while its input stays on
its island's tie net, and reads 230 on the same database. The
distance rule is measured to the flops' centres, not along routes, and the
timing cost quoted for a wire to an island is an estimate from the
platform's mean wire. The grade's spares were not timed for leakage alone.
No fix was made on the spares here: the metal revision's own record covers
that. The grade's congestion in the column west of the array grew and was
not mended, because no edge is short of tracks. The bank figures rest on the
SRAM's typical-only view and are estimates.
