R21: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean checkout of
commit 6ad92fd, with an empty build folder: synthesis of the RTL frozen at
aacbba1, the layout on the outline frozen at c965466 with the threshold
voltage chosen by slack, the chains grouped by clock gate and the row
buffer's word registers padded (``r20_threshold_voltage.rst``), the timing
ECO, GDS, the whole sign-off command, our own checks and the hand-off
views. The layout is R20m's: the placed, tree stage and ECO DEFs have the
same content.

The verdict
-----------

::

  PASS  slack        45 of 45 items passed, 846 s
  PASS  drc          3 of 3 items passed, 1514 s
  PASS  ir           2 of 2 items passed, 2049 s
  PASS  clocks       13 of 13 items passed, 2084 s
  PASS  routing      5 of 5 items passed, 2260 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty, and ``record`` wrote ``runs/signoff.csv``.
The own checks, run by ``make signoff`` after the command::

  check-clocks     SS 225.8 to 292.0 ps, skew 66.2 ps; FF 138.3 to 180.6 ps, skew 42.4 ps  PASS
  check-vt         SLVT 2.9% of the standard cells, RVT 78.7%                            PASS
  scan-sim         16 chains of 1,218 to 1,219 flops, every chain shifts                 PASS
  xsim             870 clk and 84 ring_clk samples, no unknown control output            PASS
  bank-table       written, r21_bank_paths.rst                                           PASS
  hold-table       written, r21_hold_paths.rst                                           PASS
  check-floorplan  47.86% at the floorplan, 49.31% placed, aspect 1.10                   PASS

``make handoff`` then wrote every view, and ``make signoff`` returned 0
after 53 minutes.

Before and after
----------------

Cells and leakage by flavour come from ``make check-vt``, whose leakage is
the mean of each cell's leakage states in the SS libraries. Leakage at SS
is the one written into the hand-off Liberty view (the timer, with
sign-off's SS extraction), and at the workload's corner (TT) it is
sign-off's. Power is sign-off's at the workload, with each bank at its
Liberty power plus 3 mW. Delay cells are counted by the hold table, by the
class of the pins that they pad, with the ECO's cells included.

====================================  ======================  ======================
figure                                R18 (release 1.1)       R21
====================================  ======================  ======================
LVT cells, leakage by state mean      68,213, 1,114.9 uW      14,464, 247.2 uW
RVT cells                             0                       61,806, 146.5 uW
SLVT cells                            9,629, 1,162.4 uW       2,244, 244.8 uW
leakage at SS (Liberty view)          2.75 mW                 1.50 mW
of which the banks (their view)       1.03 mW                 1.03 mW
leakage at FF (Liberty view)          1.16 mW                 1.07 mW
leakage at TT, at the workload        1.28 mW                 1.09 mW
power at the workload                 59.79 mW                58.54 mW
of which the banks                    46.59 mW                46.59 mW
of which the clock tree               3.78 mW                 3.22 mW
of which the rest                     9.42 mW                 8.73 mW
setup, func, SS                       +133.9 ps               +63.6 ps
setup, func, TT                       +337.6 ps               +312.7 ps
setup, func, FF                       +390.2 ps               +380.3 ps
setup, shift, SS                      +4,848 ps               +4,811 ps
setup, shift, FF                      +4,895 ps               +4,886 ps
hold, func and shift, SS              +18.6 ps                +19.8 ps
hold, func and shift, TT              +10.8 ps                +12.6 ps
hold, func and shift, FF              +5.4 ps                 +5.4 ps
delay cells, all                      461                     431
on chain hops                         81                      31
in front of bank pins                 23                      68
port                                  6                       0
register to register                  349                     329
synchronizer                          2                       3
global route, edges over capacity     51 (76 at first)        7 (9 at first)
wire length                           745.6 mm                745.6 mm
clk insertion, SS                     187.2 to 252.4 ps       225.8 to 292.0 ps
clk insertion, FF                     117.0 to 164.3 ps       138.3 to 180.6 ps
clk skew, SS and FF                   65.2 and 47.3 ps        66.2 and 42.4 ps
every bank path, SS                   512 ps or more          409 ps or more
static IR drop                        0.834% (5.84 mV)        0.833% (5.83 mV)
placed cells, standard cell area      77,842, 13,826.5 um2    78,514, 13,820.8 um2
DRC, LVS                              0, pass                 0, pass
====================================  ======================  ======================

The worst setup path at SS now runs in the rotation cell, from
``u_array.g_cell[0].u_cell.s_q[17]`` to
``u_array.g_cell[0].u_cell.u_real_dot.high_product[2][16]``: a flop behind
the cell's input clock gate, then 23 stages of a multiplier's carry chain
(full adders, majority and AND-OR cells) in LVT, SLVT and one RVT cell, with
+63.6 ps. In R18 it ran in the generation cell, from
``u_gen.active_phase_one`` into ``u_gen.u_s_imag_dot.low_product[1][16]``,
through 26 stages of SLVT cells, with +133.9 ps. The threshold step spent
the slack down to the margins, so many paths now sit near the worst one.

Leakage at SS fell by 45%, and the standard cells' part of it by 72%.
Hold padding fell from 461 to 431 delay cells, but 68 of them now stand
in front of bank pins (R18: 23), because with the LVT tree no feed could
give the banks' inputs the 20 ps of hold that their branches aim for, so
the hold repair padded them. The tree is slower: the latest register is
clocked 39.6 ps later at SS, within the 350 ps limit, and the skew stays
within 80 ps. The bank paths lost up to 103 ps (L2's paths to the array,
now 409 ps), still over 400 ps. The IR drop, the wire length and the area
are as before.

Targets
-------

The leakage at SS is 1.50 mW against the target of 1.2 mW, after three
attempts (``r20_threshold_voltage.rst``): RVT by slack at the tree stage
(R20c, 1.72 mW in the tree stage's estimate), with SLVT to LVT and the
repairs reordered (R20f, standard cells at 910 uW by the state mean), and
with SLVT back to LVT after global routing (R20k, 1.47 mW with sign-off's
extraction). The banks' view gives them 1.03 mW at SS, which leaves under
0.17 mW for 78,514 cells: every cell of R18 in RVT would leak 0.153 mW, and
the clock tree alone, which cannot go to RVT within the insertion limit,
takes about 0.04 mW in LVT. R21 is 0.04 mW over R20k, because its bank
paths keep their LVT cells.

Global routing ends with 7 gcell edges one track over the adjusted
capacity, all with free tracks and none short of tracks, against the
target of none. They lie in the column west of the array where R18 had 51,
on M2, M3 and M5 at x 32 to 44 um and y 73 to 99 um, each with up to 3
chain hops, 2 clock nets and 10 other nets. Detailed routing left no violation,
and sign-off's routing check passed. The same placement with other cells
from the tree stage gave 2 (R20k), so the column stays at the edge of its
capacity.

.. image:: r21_hot_spot_r18.png
   :width: 219
   :alt: R18, global route usage of M3, M5 and M7 west of the array, 51 edges over

.. image:: r21_hot_spot.png
   :width: 219
   :alt: R21, the same window, 7 edges over

The maps show the global route's use of the vertical layers M3, M5 and M7
after repair, in x 20 to 62 um and y 55 to 100 um, from 70% (dark) to full
(yellow), with the edges over capacity in red and the window of R18's hot
spot outlined. They were drawn from the router's gcell usage, with R18's and
R21's tree stage databases routed again by the same script, which gave the
same reports as the runs.

What was not checked
--------------------

The bank figures rest on the SRAM's typical-only view and are estimates,
and so are the power and leakage of the banks. The leakage by flavour is
the libraries' state mean, which reads the standard cells about 25% higher
than the timer. The CI run that follows the landing is not part of this
record.

The picture is ``r21_route.jpg``.
