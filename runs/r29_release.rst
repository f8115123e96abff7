R29 and R30: release runs of release 1.3, SIGNOFF PASS
======================================================

``make signoff SIGNOFF_OPTIONS="--release -j 7"`` ran from clean checkouts
of commit a68badc, release 1.3, with empty build folders: R29 for the
1.0 GHz block and R30 for the 1.2 GHz grade (``GRADE=1200``), side by side.
a68badc adds R28's figures (``runs/signoff.csv``) and documents to the
commits that R26 and R28 built, so the RTL, the constraints and every
command of both flows are theirs.

Both layouts came out as recorded. R29's ECO DEF has R21's and R26's
digest (8d0d0e6d...) and R30's has R28's (452eafec...), so the pictures,
bank tables and hold tables of ``r21_signoff.rst`` and ``r26_record.rst``
are those of the release databases. Both runs' bank and hold tables equal
their record runs' line for line, and both hand-off LEFs equal release
1.2's byte for byte.

The verdicts
------------

::

  R29, qrd
  PASS  slack        45 of 45 items passed, 1626 s
  PASS  drc          3 of 3 items passed, 2608 s
  PASS  ir           2 of 2 items passed, 2641 s
  PASS  clocks       13 of 13 items passed, 2741 s
  PASS  routing      5 of 5 items passed, 2927 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  R30, qrd_1200
  PASS  slack        45 of 45 items passed, 1647 s
  PASS  clocks       13 of 13 items passed, 2616 s
  PASS  ir           2 of 2 items passed, 2658 s
  PASS  routing      5 of 5 items passed, 2791 s
  PASS  drc          3 of 3 items passed, 2930 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars nothing may be open, and ``signoff/pending`` was
empty. Each ``record`` check compared its configuration's main figures
with that configuration's rows of ``signoff.csv`` and found all 20 within
their bounds. In both runs ``check-clocks``, ``check-vt``, ``scan-sim``,
``xsim``, ``bank-table``, ``hold-table`` and ``check-floorplan`` passed,
``make handoff`` wrote every view, and ``make signoff`` returned 0, after
66 minutes for R29 and 68 for R30 on 7 sign-off cores each.

Figures
-------

Every figure equals its record run's: R26's, which are R21's, for the
1.0 GHz block (``r21_signoff.rst``), and R28's for the grade
(``r26_record.rst``): setup +60.2 ps at SS, hold +5.0 ps at FF in both
modes, 280 delay cells, bank paths 211 ps or more.

CI
--

The figures that rest on the SRAM's typical-only view are estimates, as
in the record runs. CI (``.ci/run``) ran apart, in a fresh clone of a68badc
with an empty HOME on an otherwise idle machine: 7 steps passed in 13 min
56 s, the grade's flow through placement with its early run in 359 s and
its equivalence check in 33 s.

