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

Own checks and hand-off views
-----------------------------

After sign-off, ``make signoff`` ran the own checks on the revision's
database and all passed: ``check-clocks`` (SS 230.8 to 295.9 ps, skew
65.1 ps; FF 138.8 to 181.9 ps, skew 43.1 ps; 19,513 sinks), ``check-vt``
(SLVT 2.9% of 79,135 cells), ``scan-sim`` (16 chains of 1,227 to 1,228
flops, every chain shifts, no scan flop off a chain), ``xsim`` (no unknown
control output on the patched RTL, 870 ``clk`` and 84 ``ring_clk``
samples), ``bank-table`` (every bank path at least 426 ps at SS),
``hold-table`` (worst hold end 5.8 ps, a chain hop; 25 ECO and 205 flow
delay cells, as in the base), ``equiv`` (the equivalence checker proves the
revision's netlist equal to the patched RTL, exit 0) and ``check-floorplan``
(69 spare islands, 1,095 spare cells, 136 spare flops on ``clk`` and 6 on
the ring clock, every cell within 28.0 um of a spare flop outside the bank
channels and 47.5 um inside). The sign-off command, the own checks and the
hand-off views took 122 minutes in all, with CI beside them for 34.

``make handoff`` wrote the revision's views to ``build/qrd_eco1/handoff``:
abstract LEF, SS and FF Liberty views, netlists with and without supplies,
SPEF at SS and FF, and the SDC of each mode. The leakage of the SS view is
1.518 mW (1.517660 mW), that of the FF view 1.067 mW.

The revision's abstract is not equal to the base's byte for byte: it holds
the same lines (equal once sorted), but lists the VDD and VSS pins ahead of
the signal pins, where the base's lists them last. The revision's database
is read back from its DEF, whose PINS section has the supplies first, and
the abstract writer keeps the database's order. Commit 5aacb83 makes
``flow/abstract_lef.py`` put the supply pins after the signal pins. Run on
R37's blocked abstract and straps, it gives a file equal byte for byte to
the base's abstract of R39, and on R39's own files it gives R39's abstract
unchanged.
