R37 and R38: the revision's record run and CI
============================================

R37 ran ``make signoff REVISION=1 THREADS=8 SIGNOFF_OPTIONS="--record -j 8"``
in a clean clone of commit d149693 beside the workspace, with an empty build
folder. Make built the 1.0 GHz base first and then the revision from the
base's routed database. The base's ``7_eco.def`` has R34's digest
(8cdccda8...) and the revision's ``8_metal_eco.def`` R33's (339b35ba...), so
the layouts, pictures and tables of ``r31_spares.rst`` and
``r33_metal_eco.rst`` are those of this run. The clone stood beside the
locked copy, so sign-off's ``lock`` check ran and passed.

The verdict
-----------

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  frozen       13 of 13 items passed, 491 s
  PASS  lvs          7 of 7 items passed, 825 s
  PASS  slack        45 of 45 items passed, 2207 s
  PASS  equiv        6 of 6 items passed, 3007 s
  PASS  rtl          7 of 7 items passed, 3726 s
  PASS  bench        16 of 16 items passed, 4493 s
  PASS  gatesim      24 of 24 items passed, 5468 s
  PASS  routing      5 of 5 items passed, 5551 s
  PASS  drc          3 of 3 items passed, 5668 s
  PASS  mutants      2 of 2 items passed, 5885 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS qrd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv`` as the ``qrd_eco1`` rows.

Figures of the revision (sign-off's report)
-------------------------------------------

=========================================  ==============================
figure                                     R37
=========================================  ==============================
setup, func, SS, TT, FF                    +60.4, +314.4, +382.5 ps
hold, func and shift, SS, TT, FF           +18.9, +12.2, +5.8 ps
cells added, removed, resized, moved       0, 0, 0, 0
nets rerouted                              104
placed cells, cell area                    79,135, 13,978 um2
wire                                       745,968 um (base 745,556 um)
power at the workload, leakage at TT       58.86 mW, 1.092 mW
static IR drop                             0.834% (5.84 mV)
DRC, router violations                     0, 0
coverage, lines and branches               99.7%, 98.5%
mutants, all and control                   90%, 100%
synthesized cells of the patched RTL       70,312
=========================================  ==============================

CI
--

R38 ran ``.ci/run`` in a fresh clone of d149693 with an empty HOME, beside
R37's sign-off: 8 passed, 0 failed, in 33 min 38 s, so not on an idle
machine.
