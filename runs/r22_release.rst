R22: release run of release 1.2 with the release bars, SIGNOFF PASS
===================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a clean checkout of
commit ef99797, release 1.2, with an empty build folder. That commit adds
R21's figures (``runs/signoff.csv``) to R21's commit 6ad92fd, so the RTL,
the constraints and every command of the flow are R21's. The sign-off
command cannot record and apply the release bars in one run, which is why
R21 recorded and R22 applies them.

The layout came out the same as R21's: the ECO's DEF has the same SHA-256
digest (8d0d0e6d...), so ``r21_bank_paths.rst``, ``r21_hold_paths.rst``,
``r21_route.jpg`` and the congestion maps of ``r21_signoff.rst`` are those
of the release database.

The verdict
-----------

::

  PASS  slack        45 of 45 items passed, 1057 s
  PASS  drc          3 of 3 items passed, 1590 s
  PASS  clocks       13 of 13 items passed, 1983 s
  PASS  routing      5 of 5 items passed, 2139 s
  PASS  ir           2 of 2 items passed, 2259 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars nothing may be open, and ``signoff/pending`` was
empty. The ``record`` check compared the run's main figures with
``signoff.csv`` and found all 20 within their bounds. The own checks passed
as in R21::

  check-clocks     SS 225.8 to 292.0 ps, skew 66.2 ps; FF 138.3 to 180.6 ps, skew 42.4 ps  PASS
  check-vt         SLVT 2.9%, RVT 78.7%                                                  PASS
  scan-sim         16 chains of 1,218 to 1,219 flops                                     PASS
  xsim             870 clk and 84 ring_clk samples, no unknown control output            PASS
  check-floorplan  47.86% at the floorplan                                               PASS

``make handoff`` wrote the LEF, both netlists, the SS and FF SPEF and
Liberty and the SDC of both modes, and ``make signoff`` returned 0 after
53 minutes. The LEF equals R21's, R18's and release 1.0's byte for byte,
and the bank path and hold tables equal R21's line for line.

Figures
-------

Every figure equals R21's (``r21_signoff.rst``, which gives the whole table
against release 1.1): setup +63.6 ps at SS, hold +5.4 ps at FF in both
modes, 431 delay cells (31 on chain hops, 68 in front of bank pins), every
bank path at 409 ps or more, the IR drop at 0.833%, SLVT at 2.9% of the
cells, 0 DRC violations and LVS passing. Leakage at SS in the hand-off view
is 1.50 mW (release 1.1: 2.75 mW), and the power at the workload 58.54 mW
(59.79 mW).

What was missed, and what was not checked
-----------------------------------------

Two targets of the release stay missed, with every floor kept: the leakage
at SS (1.50 mW against 1.2 mW, which the banks' own 1.03 mW and an LVT
clock tree rule out) and a global route with no gcell edge over capacity
(7 edges one track over, all with free tracks). ``r21_signoff.rst`` gives
their attempts and limits. The CI run that follows the landing is not part
of this record.
