R39 to R41: release runs of release 1.4
======================================

One clean clone of the release commit 9b4d91f, beside the locked copy and
with an empty build folder, built the 1.0 GHz base (8 min 51 s at 8
threads), then the revision from it and the 1.2 GHz base, and ran ``make
signoff SIGNOFF_OPTIONS="--release -j 7"`` for each: R39 for ``qrd`` and
R40 for ``qrd_eco1`` side by side, and R41 for ``qrd_1200`` from the moment
R39's sign-off command had ended and more than 22 GB of memory stood free.
Use of memory on the machine peaked at 40.3 GB, during the grade's build
beside the first two sign-off runs.

A first try from commit 8ef8af4 stopped in the grade's build: three makes
checked the base's stage stamps at the same moment and moved one another's
file (``mv: cannot stat 'build/qrd/stamps/synth.new'``). The other two were
stopped by hand, the stamp is now written under a name of its own shell's
(commit 9b4d91f), and the release ran from that commit.

Every DEF has its record run's digest: the base 8cdccda8... (R34), the
revision 339b35ba... (R33, R37) and the grade 6adba5f8... (R35).
The pictures of those runs are therefore those of the release layouts:
the routed base with its islands (``r34_route.jpg``, below), the islands
over the placed base (``r31_islands.png``) and the revision's nets
(``r33_close.jpg``).

.. image:: r34_route.jpg
   :width: 400
   :alt: routed 1.0 GHz base with its spare islands, the layout of R39

The verdicts
------------

::

  R39, qrd
  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 1575 s
  PASS  gatesim      24 of 24 items passed, 3507 s
  PASS  drc          3 of 3 items passed, 3850 s
  PASS  mutants      2 of 2 items passed, 4231 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  R40, qrd_eco1
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       13 of 13 items passed, 460 s
  PASS  equiv        6 of 6 items passed, 3327 s
  PASS  bench        16 of 16 items passed, 4114 s
  PASS  gatesim      24 of 24 items passed, 6286 s
  PASS  drc          3 of 3 items passed, 6308 s
  PASS  mutants      2 of 2 items passed, 6674 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  R41, qrd_1200
  PASS  lock         3 of 3 items passed, 1 s
  PASS  bench        16 of 16 items passed, 1622 s
  PASS  gatesim      24 of 24 items passed, 3869 s
  PASS  drc          3 of 3 items passed, 4180 s
  PASS  mutants      2 of 2 items passed, 4680 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS qrd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In R39 and R40 ``make signoff`` returned 0 after 82 and 126 minutes:
``check-clocks``, ``check-vt``, ``scan-sim``, ``xsim``, ``bank-table``,
``hold-table`` and ``check-floorplan`` passed on each, and in R40 also
``equiv`` (the equivalence checker proves the revision's netlist equal to
the patched RTL, exit 0). ``make handoff`` wrote every view of each. Their
figures equal their record runs' (``record`` 20 of 20 items each): setup
+60.5 and +60.4 ps at SS, hold +5.8 ps at FF in both modes, worst hold end
5.8 ps, 0 DRC, IR drop 0.834%, coverage 99.6% and 99.7% of lines, 27 of 30
mutants and 20 of 20 in control logic, and for the revision 0 cells added,
removed, resized or moved and 104 nets rerouted.

R41's ``make signoff GRADE=1200`` returned 0 after 91 minutes, with every
own check passing (``check-clocks``, ``check-vt``, ``scan-sim``, ``xsim``,
``bank-table``, ``hold-table``, ``check-floorplan``) and every hand-off view
written. Its figures equal R35's (``record`` 20 of 20 items): setup +62.2 ps
at SS, hold +6.1 ps at FF in both modes, 0 DRC, IR drop 0.912%, 27 of 30
mutants and 20 of 20 in control logic. The leakage of its SS Liberty view
is 1.692 mW.

Hand-off abstracts
------------------

R41's abstract equals R39's byte for byte, so both bases keep one
abstract, the one that R34 and R35 found equal to release 1.3's.

R40's abstract holds R39's lines, equal once sorted, but lists VDD and VSS
ahead of the signal pins, so the two files are not equal byte for byte, as
in R37 (``r37_record.rst``). ``flow/abstract_lef.py`` of commit 5aacb83,
run on R40's blocked abstract and straps, gives a file equal byte for byte
to R39's abstract, and on R39's and R41's files it gives their abstracts
unchanged. The leakage of the SS Liberty views is 1.517637 mW for the base
and 1.517660 mW for the revision.

CI on an idle machine
---------------------

R42 ran ``.ci/run`` in a fresh clone of commit 6625943 with an empty HOME
once R41 had ended, with nothing else on the machine: 8 passed, 0 failed,
in 32 min 41 s. The sign-off lane set the time: the base's function group
took 745 s and then the revision's testbench 1,215 s. The flow lane (model,
unit benches, both flows and both equivalence checks) ended after 999 s.
So CI does not fit its 20 minutes as long as the two sign-off steps run one
after the other.

