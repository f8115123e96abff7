R18: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean checkout of
commit 3d210e4, with an empty build folder: synthesis of the RTL frozen at
aacbba1, the layout on the outline frozen at c965466 with the chains
stitched again along the tree and the banks on branches of their own
(``r17_hold_padding.rst``), the timing ECO, GDS, the whole sign-off
command, our own checks and the hand-off views. The layout is R17i's: the
ECO's DEF has the same SHA-256 digest (ee5278c8...). Up to placement it is
also 1.0's, since the placed DEF of R17e had R16's digest.

The verdict
-----------

::

  PASS  slack        45 of 45 items passed, 1223 s
  PASS  drc          3 of 3 items passed, 1621 s
  PASS  gatesim      24 of 24 items passed, 1674 s
  PASS  mutants      2 of 2 items passed, 1726 s
  PASS  clocks       13 of 13 items passed, 2210 s
  PASS  ir           2 of 2 items passed, 2245 s
  PASS  routing      5 of 5 items passed, 2409 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. ``record`` wrote 18 figures to
``runs/signoff.csv``. The own checks, run by ``make signoff`` after the
command::

  check-clocks     SS 187.2 to 252.4 ps, skew 65.2 ps; FF 117.0 to 164.3 ps, skew 47.3 ps  PASS
  check-vt         SLVT 12.4% of the standard cells                                      PASS
  scan-sim         16 chains of 1,218 to 1,219 flops, every chain shifts                 PASS
  xsim             870 clk and 84 ring_clk samples, no unknown control output            PASS
  bank-table       written, r18_bank_paths.rst                                           PASS
  hold-table       written, r18_hold_paths.rst                                           PASS
  check-floorplan  47.86% at the floorplan, 49.41% placed, aspect 1.10                   PASS

``make handoff`` then wrote every view, and ``make signoff`` returned 0
after 57 minutes. The scan simulation compared the chains of the final
netlist with ``scan_chains_cts.txt``, the report of the stitch after the
tree.

Before and after
----------------

Delay cells are counted by the hold table, by the class of the pins that
they pad, with the ECO's cells included. Clock buffers are the tree's
buffers and the banks' own. Power is sign-off's at the workload, with each
bank at its Liberty power plus 3 mW, and the leakage at SS is the one
written into the hand-off Liberty view.

================================  ====================  ====================
figure                            R15 (release 1.0)     R18
================================  ====================  ====================
delay cells, all                  10,540                461
on chain hops                     9,207                 81
in front of bank pins             720                   23
port                              50                    6
register to register              543                   349
synchronizer and several          20                    2
placed cells, fill aside          88,177                77,842
standard cell area                14,457.2 um2          13,826.5 um2
routed utilization                51.45%                49.85%
clock buffers                     1,516                 1,522
power at the workload             59.59 mW              59.79 mW
of which the banks                46.59 mW              46.59 mW
of which the clock tree           3.66 mW               3.78 mW
of which the rest                 9.34 mW               9.42 mW
leakage at SS (Liberty view)      2.50 mW               2.75 mW
SLVT share                        6.3%                  12.4%
setup, func, SS                   +104.4 ps             +133.9 ps
setup, shift, SS                  +4,803 ps             +4,848 ps
hold, func, FF                    +4.7 ps               +5.4 ps
hold, shift, FF                   +4.5 ps               +5.4 ps
hold, func and shift, SS          +15.4 ps              +18.6 ps
static IR drop                    0.834% (5.84 mV)      0.834% (5.84 mV)
clk insertion, SS                 199.2 to 246.3 ps     187.2 to 252.4 ps
clk skew, SS and FF               47.1 and 27.9 ps      65.2 and 47.3 ps
every bank path, SS               480 ps or more        512 ps or more
wire length                       708.0 mm              745.6 mm
DRC, LVS                          0, pass               0, pass
================================  ====================  ====================

Padding fell by 10,079 cells and the placed cells by 10,335, but the power
did not fall. A delay cell is small, and the longer scan wires (by the
flops' positions, the SI wire grew from about 51 to 69 mm, and it toggles
with the functional data),
the bank branches and the faster cells of the repairs after the tree, which
aim 100 ps past the clock, took up what they saved. Those repairs doubled
the SLVT share and raised the leakage at SS by 10%. The IR drop is set at
bank F0, whose own power dominates it, and moved by 0.002 mV.

The banks are clocked 11 to 22 ps ahead of their earliest crossbar register
at FF, and the worst hold slack at a bank input is 10.1 ps (L2). Every bank
path keeps 512 ps or more at SS: the bank's input paths lost what its clock
gained, 24 to 56 ps, but they keep at least 621 ps (R15: 559 ps), because
the delay cells that stood in them in R15 are gone.

What was not checked, and what changed for the worse
----------------------------------------------------

Global routing ends with 51 gcell edges one track over the router's
adjusted capacity, all with free tracks and none short of tracks (R15: one
such edge). They lie in one area west of the array (x 35 to 45 um, y 72 to
91 um). Detailed routing left no violation and sign-off's routing check
passed. The clock skew at SS rose from 47.1 to 65.2 ps, within the 80 ps
limit, because the banks are now the earliest sinks by design. The bank
figures rest on the SRAM's typical-only view and are estimates. The CI run
that follows the landing is not part of this record.

The picture is ``r18_route.jpg``.
