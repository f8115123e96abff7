R47 to R50: release runs of release 1.5, and CI on its bench
============================================================

One clean clone of commit 7b8e85c, which holds the rows of R44 to R46 in
``runs/signoff.csv``, beside the locked limits and with an empty build
folder, built the 1.0 GHz base (``make build/qrd/7_eco.gds THREADS=8``, 7
minutes) and ran ``make signoff THREADS=8 SIGNOFF_OPTIONS="--release -j
7"`` for each configuration: R47 for ``qrd`` and R48 for ``qrd_eco1``
(``REVISION=1``) side by side, and R49 for ``qrd_1200`` (``GRADE=1200``)
once R47's sign-off command had ended and more than 22 GB of memory stood
free. The grade's build started after the base's had ended, so no two
makes checked the base's stage stamps during its synthesis.

Every layout is that of its record run as far as the figures and the
pictures tell: ``record`` passes 20 of 20 items in each run, and the
pictures that ``make picture STAGE=7_eco`` draws of R47's and R49's DEFs
equal ``r44_route.jpg`` and ``r46_route.jpg`` byte for byte (``cmp``).
The record runs left no DEF digest, so the DEFs themselves were not
compared. This run's digests, for later runs to compare against:

======================  ==================================================================
DEF                     SHA-256
======================  ==================================================================
qrd, 7_eco              e3c176bb5dea6fd3ff056de0290661b6596b0206967118a37bad90bd9bc6b999
qrd_eco1, 8_metal_eco   24a4d18cf3bd87d262aa6b79e8d8f74fb191ae857eaa2eb75ca1cfd6a152070b
qrd_1200, 7_eco         3613a537784ce4a4ce5ebb3551c755a15c32b3fd5c928bf5d22fecd95d479df7
======================  ==================================================================

.. image:: r44_route.jpg
   :width: 400
   :alt: routed 1.0 GHz base of release 1.5, the layout of R44 and R47

The verdicts
------------

::

  R47, qrd
  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 938 s
  PASS  equiv        6 of 6 items passed, 2145 s
  PASS  slack        45 of 45 items passed, 2621 s
  PASS  gatesim      24 of 24 items passed, 3105 s
  PASS  drc          3 of 3 items passed, 3488 s
  PASS  mutants      2 of 2 items passed, 3759 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  R48, qrd_eco1
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       13 of 13 items passed, 287 s
  PASS  slack        45 of 45 items passed, 1776 s
  PASS  equiv        6 of 6 items passed, 3682 s
  PASS  bench        16 of 16 items passed, 3960 s
  PASS  gatesim      24 of 24 items passed, 4711 s
  PASS  drc          3 of 3 items passed, 4781 s
  PASS  mutants      2 of 2 items passed, 4992 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  R49, qrd_1200
  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 1157 s
  PASS  slack        45 of 45 items passed, 2262 s
  PASS  bench        16 of 16 items passed, 2478 s
  PASS  gatesim      24 of 24 items passed, 3111 s
  PASS  drc          3 of 3 items passed, 3292 s
  PASS  mutants      2 of 2 items passed, 3511 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In each of the three, ``make signoff`` printed no failed step:
``check-clocks``, ``check-vt``, ``scan-sim``, ``xsim``, ``bank-table``,
``hold-table`` and ``check-floorplan`` passed, in R48 also ``equiv`` (the
equivalence checker proves the revision's netlist equal to the patched RTL,
exit 0), and ``make handoff`` wrote every view. The runs took 69 minutes
(R47), 95 minutes with the revision's 2-minute layout stage (R48) and 71
minutes with the grade's 6-minute build (R49). Their figures are those of
R44 to R46 (``record``): setup +63.4, +62.4 and +62.4 ps at SS, hold +5.8,
+5.8 and +6.2 ps at FF in both modes, worst hold end 5.8, 5.8 and 6.2 ps,
and for the revision 0 cells added, removed, moved or resized and 101 nets
rerouted. The revision's and the grade's abstracts equal the base's byte
for byte (``cmp build/qrd_eco1/handoff/qrd.lef build/qrd/handoff/qrd.lef``
and the same for ``qrd_1200``).

R50: CI
-------

``.ci/run`` in a fresh clone of commit 6dd55be (this release's bench and
CI's new check of FLOW_HOME), with an empty HOME, on a machine idle but for
two picture drawings in its first minute::

  --- model passed in 3 s
  --- unit passed in 26 s
  --- flow passed in 264 s
  --- equiv passed in 22 s
  --- grade-flow passed in 310 s
  --- grade-equiv passed in 30 s
  --- signoff-function passed in 864 s
  --- revision-bench passed in 1022 s
  all steps in 1886 s
  8 passed, 0 failed

That is 31 min 26 s, against the 20 minutes asked: the sign-off lane runs
the base's function group (14 min 24 s) and then the revision's testbench
(17 min 2 s), while the flow lane ends after 10 min 55 s.

Two earlier tries gave no verdict on the design. R50a, from 7b8e85c, was
stopped by the machine's shutdown. R50b, from 7b8e85c with the environment
stripped to PATH and HOME, failed the four flow steps at once: with
FLOW_HOME unset the library paths began with ``/platforms``. ``.ci/run`` now
checks FLOW_HOME with the tools and stops before any step (commit 6dd55be;
seen to fail with FLOW_HOME unset: ``missing kit: FLOW_HOME (unset) has no
platforms/asap7``, ``0 passed, 1 failed``).

What was not run
----------------

The base testbench was not run on the revision's netlist of release 1.5.
The machine's use of memory was not logged during these runs.
