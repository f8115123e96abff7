R34 to R36: record runs of release 1.4
======================================

``make signoff SIGNOFF_OPTIONS="--record -j 5"`` ran from clean checkouts
with empty build folders: R34 for the 1.0 GHz base and R35 for the 1.2 GHz
base (``GRADE=1200``) from commit 0ed3129, side by side, and R36 for metal
revision 1 (``REVISION=1``) from commit d457f25, which builds the base in
the same checkout first. d457f25 differs from 0ed3129 only in the
revision's testbench patch, its design file and documents, so the bases are
the same. The checkouts stood outside the workspace, so sign-off's ``lock``
check had no locked copy beside them and was not applicable, and ``signoff
lock`` in the workspace passed on the same files.

Commits 0ed3129, d457f25 and 47a0b43, named here and in R33b, stood in a
checkout whose history was not kept. Their files are in this history as
commits a3b2fa1 to d149693. R37 (``r37_record.rst``) built the 1.0 GHz base
and the revision again from a clean clone of d149693, and their DEFs have
R34's and R33's digests, so the figures here are those of the committed
files.

Every layout came out as recorded. The DEFs have the digests of R31b
(8cdccda8...), R32a (6adba5f8...) and R33 (339b35ba...), so the pictures,
bank tables and hold tables of ``r31_spares.rst`` and ``r33_metal_eco.rst``
are those of the record databases.

The verdicts
------------

::

  R34, qrd
  PASS  slack        45 of 45 items passed, 2863 s
  PASS  rtl          7 of 7 items passed, 3304 s
  PASS  routing      5 of 5 items passed, 4566 s
  PASS  ir           2 of 2 items passed, 4623 s
  PASS  mutants      2 of 2 items passed, 5137 s
  SIGNOFF PASS qrd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  R35, qrd_1200
  PASS  gatesim      24 of 24 items passed, 4737 s
  PASS  drc          3 of 3 items passed, 4886 s
  PASS  mutants      2 of 2 items passed, 5099 s
  SIGNOFF PASS qrd_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

In both, ``check-clocks``, ``check-vt``, ``scan-sim``, ``xsim``,
``bank-table``, ``hold-table`` and ``check-floorplan`` passed, ``make
handoff`` wrote every view, both LEFs equal release 1.3's byte for byte,
and ``make signoff`` returned 0, after 105 and 106 minutes with all three
runs on the machine.

Figures
-------

=========================================  ===================  ===================
figure                                     R34 (1.0 GHz)        R35 (1.2 GHz)
=========================================  ===================  ===================
setup, func, SS, TT, FF                    +60.5, +314.6,       +62.2, +204.7,
                                           +382.6 ps            +252.3 ps
hold, func and shift, SS, TT, FF           +18.9, +12.2,        +19.2, +11.4,
                                           +5.8 ps              +6.1 ps
power at the workload, of it the banks     58.86, 46.59 mW      65.80, 50.89 mW
leakage at SS, hand-off Liberty view       1.518 mW             1.692 mW
static IR drop                             0.834% (5.84 mV)     0.912% (6.39 mV)
delay cells (ECO, flow's repair)           230 (25, 205)        298 (19, 279)
coverage, lines and branches               99.6%, 98.4%         99.6%, 98.4%
mutants, all and control                   27 of 30, 20 of 20   27 of 30, 20 of 20
placed cells, cell area                    79,135, 13,978 um2   81,391, 14,152 um2
utilisation at the floorplan, placed,      47.9%, 49.7%, 50.2%  48.2%, 50.2%, 50.7%
routed
spare flops within 50 um of each control   10 to 42             6 to 40
unit
=========================================  ===================  ===================

R36a and R36: the revision's record run
---------------------------------------

R36a built the base and the revision in its checkout (the revision's DEF
has R33's digest) and started sign-off beside R34 and R35. After ``lvs``
the kernel ended the sign-off command for want of memory (9.5 GB resident,
with the other two runs and their checks on the 48 GB machine), and the own
checks that went on were stopped by hand. ``check-clocks`` (SS 230.8 to
295.9 ps, skew 65.1 ps), ``check-vt`` (SLVT 2.9%), ``scan-sim`` (16 chains of
1,227 to 1,228 flops, every chain shifts) and ``xsim`` (no unknown control
output on the patched RTL) had passed on the revision by then.

R36 ran ``make signoff REVISION=1 SIGNOFF_OPTIONS="--record -j 6"`` again in
the same checkout, whose layout stages were up to date. When this record was
written, 78 minutes into its sign-off, these checks had passed and none had
failed::

  PASS  size         2 of 2 items passed, 79 s
  PASS  structure    7 of 7 items passed, 120 s
  PASS  design       14 of 14 items passed, 217 s
  PASS  frozen       13 of 13 items passed, 376 s
  PASS  lvs          7 of 7 items passed, 533 s
  PASS  equiv        6 of 6 items passed, 3118 s
  PASS  grid         7 of 7 items passed, 3276 s
  PASS  placement    4 of 4 items passed, 3303 s
  PASS  crossings    7 of 7 items passed, 3360 s
  PASS  bench        16 of 16 items passed, 3982 s
  PASS  macros       7 of 7 items passed, 4002 s
  PASS  parasitics   3 of 3 items passed, 4006 s
  PASS  electrical   13 of 13 items passed, 4006 s
  PASS  slack        45 of 45 items passed, 4008 s
  PASS  corners      11 of 11 items passed, 4008 s
  PASS  coverage     3 of 3 items passed, 4047 s
  PASS  power        4 of 4 items passed, 4239 s
  PASS  rtl          7 of 7 items passed, 4386 s

``gatesim``, ``ir``, ``routing``, ``drc``, ``mutants``, the timing groups
after ``slack`` and the own checks had not run, and the run ended with the
session. Its verdict, the revision's rows of ``runs/signoff.csv`` and the
release runs are left to the next run of this record.

CI
--

``.ci/run`` in a fresh clone of commit 47a0b43 with an empty HOME gave 8
passed, 0 failed, in 27 min 42 s, beside R36's sign-off, so not on an idle
machine. The new step, the revision's ``eco-src`` and ``signoff run
signoff/qrd_eco1.toml --only lock,design,bench``, took 17 min 43 s there,
after the base's function group (10 min). The other lanes took their usual
times (flow 5.8 min, grade flow 6.4 min, equivalence 35 and 38 s).
