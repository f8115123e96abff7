R19: release run of release 1.1 with the release bars, SIGNOFF PASS
===================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a clean checkout of
commit 568725c, release 1.1, with an empty build folder. That commit adds
R18's figures (``runs/signoff.csv``), R18's record and tables and one
corrected comment in ``flow/cts.tcl`` to R18's commit 3d210e4, so the RTL,
the constraints and every command of the flow are R18's. The sign-off
command cannot record and apply the release bars in one run, which is why
R18 recorded and R19 applies them.

The layout came out the same as R18's: the ECO's DEF has the same SHA-256
digest (ee5278c8...), and R19's bank path and hold tables equal R18's line
for line, so ``r18_bank_paths.rst``, ``r18_hold_paths.rst`` and
``r18_route.jpg`` are those of the release database.

The verdict
-----------

::

  PASS  slack        45 of 45 items passed, 1076 s
  PASS  drc          3 of 3 items passed, 1584 s
  PASS  gatesim      24 of 24 items passed, 1673 s
  PASS  mutants      2 of 2 items passed, 1796 s
  PASS  clocks       13 of 13 items passed, 2008 s
  PASS  routing      5 of 5 items passed, 2164 s
  PASS  ir           2 of 2 items passed, 2240 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars nothing may be open, and ``signoff/pending`` was
empty. The ``record`` check compared the run's main figures with
``signoff.csv`` and found all 20 within 2%. The own checks passed as in
R18::

  check-clocks     SS 187.2 to 252.4 ps, skew 65.2 ps; FF 117.0 to 164.3 ps, skew 47.3 ps  PASS
  check-vt         SLVT 12.4%                                                            PASS
  scan-sim         16 chains of 1,218 to 1,219 flops                                     PASS
  xsim             870 clk and 84 ring_clk samples, no unknown control output            PASS
  check-floorplan  47.86% at the floorplan                                               PASS

``make handoff`` wrote the LEF, both netlists, the SS and FF SPEF and
Liberty and the SDC of both modes, and ``make signoff`` returned 0 after
53 minutes. The LEF equals R18's byte for byte, and R18's equals release
1.0's.

Before and after
----------------

Every figure equals R18's (``r18_signoff.rst``, which gives the whole
table):

================================  ====================  ====================
figure                            R15 (release 1.0)     R19 (release 1.1)
================================  ====================  ====================
delay cells, all                  10,540                461
on chain hops                     9,207                 81
in front of bank pins             720                   23
port                              50                    6
register to register              543                   349
placed cells, fill aside          88,177                77,842
standard cell area                14,457.2 um2          13,826.5 um2
routed utilization                51.45%                49.85%
clock buffers                     1,516                 1,522
power at the workload             59.59 mW              59.79 mW
of which the banks                46.59 mW              46.59 mW
of which the clock tree           3.66 mW               3.78 mW
of which the rest                 9.34 mW               9.42 mW
leakage at SS (Liberty view)      2.50 mW               2.75 mW
setup, func and shift, SS         +104.4, +4,803 ps     +133.9, +4,848 ps
hold, func and shift, FF          +4.7, +4.5 ps         +5.4, +5.4 ps
================================  ====================  ====================

Both targets of the release are met: 81 delay cells on chain hops (at most
2,000) and 23 in front of bank pins (at most 100), with every bank path
keeping 512 ps or more of setup at SS (at least 400). Every floor of
release 1.0 is kept: setup +133.9 ps (at least +90), hold +5.4 ps in both
modes (at least +4), insertion and skew within 350 and 80 ps at every clk
sink at both corners, SLVT 12.4% (at most 25%), 0 DRC violations, LVS
passing, and the die and core as frozen. The IR drop is 0.834% (5.84 mV),
as in R15 to three figures (R15: 0.8340%, R19: 0.8343%, 5.838 and 5.840 mV),
set at bank F0 by the bank's own power.

What changed for the worse, and what was not checked
----------------------------------------------------

Global routing ends with 51 gcell edges one track over the router's
adjusted capacity, all with free tracks and none short of tracks, where R15
had one such edge. Detailed routing and sign-off's routing check are clean.
The power rose by 0.2 mW and the leakage at SS by 10%, and the clock skew at
SS by 18 ps, for the reasons given in ``r18_signoff.rst``. The CI run that
follows the landing is not part of this record.
