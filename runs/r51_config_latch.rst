R51 to R54: CONFIG latched at the stream pins, laid out again and signed off
============================================================================

Release 1.5's RTL (7b8e85c) left two faults at the configuration and link
ports, found by checking the top-level function against the interface
document:

1. A channel header that was taken on s_axis and then waited inside the
   stream receiver took a CONFIG written after it. The receiver latched
   merge_enable, forward_enable and vectors_per_tone when its parser popped
   the header from the four-word buffer, and the parser pops only when its
   event register is free. Behind a short block whose header waits in the
   event register (a cut host vector held while the store's vector is
   solved, or one to be dropped while two error results wait for m_axis),
   the next tone's header sat in the buffer for up to about 1,350 cycles.
   Forwarding could then be turned on for a tone taken with it off, and a
   changed merge bit or vector count could stop the engine.
2. ``up_credit`` rose for one cycle with the merge off, after a tone taken
   with the merge on and its peer block were both dropped at the tone check.
   The sequencer registered whether such a tone still waited, so in the
   cycle after the drop P and the slot were free while the registered wait
   still read 1.

The fix (commit 46a01e1) captures the three CONFIG fields in the stream
receiver's pin register with every word, keeps them with the word in the
buffer, and lets the parser latch the header's own copy. The sequencer's
wait is now taken from the same cycle's state. With the fields latched at
the pins, a header taken with the merge on already waits for its peer block
while it is still in the receiver, so the receiver counts such headers from
the pin register on and the sequencer keeps the credit for them. That adds
28 registers (5 in the pin register, 20 in the buffer, a 3-bit count) and
removes one.

The bench tests
---------------

Each fault has a bench test, joined to the run on its subject so that
sign-off keeps twelve runs. Both were run alone on a copy of 7b8e85c's RTL
and on 46a01e1, in the simulator and in Verilator, with the same first
failure in both:

.. list-table::
   :header-rows: 1

   * - test
     - first failure on the RTL of 7b8e85c
     - RTL of 46a01e1
   * - ``config_held``
     - ``dn header 8000003105000002 while no block is expected``
     - pass
   * - ``credit_drop``
     - ``up_credit rose again at cycle 17887, 1 after its fall at cycle
       17886, with the merge off and no tone waiting for a peer block``
     - pass

``config_held`` has four parts, and each fails on the old RTL in its own
way: forwarding turned on under a held tone (the block above), the merge
turned off under a held tone (``up_credit fell 88 cycles after CONFIG
switched the merge off``, then its rows and results unmerged), the vector
count raised under a held tone (TONES_DONE reads 3), and the merge turned
on under a header held behind a vector that is to be dropped (the tone
never finishes). The joined runs ``store+config_wait+config_held`` and
``credit+credit_rise+credit_drop`` fail on the old RTL at the same lines,
and the tests that were there before (``store``, ``config_wait``,
``credit``, ``credit_rise``) pass on it. The twelve runs pass on 46a01e1
with the figures of release 1.5: solve 945 cycles, local step 14,313, tone
interval 29,093.

Not covered: a header held behind a truncated channel block while both
slots are busy, and vector count changes other than 1 to 2.
``credit_drop`` watches ``up_credit`` for about 2,000 cycles after the drop.

A new layout, not an ECO
------------------------

Every configuration was laid out again from the changed RTL, and metal
revision 1 was made again on the new 1.0 GHz base by its own stage. The
change widens every word of the receiver's buffer, whose entries sit
behind clock gates of their own, and adds a count beside the parser. On
spares it would take 28 flops, each on an ungated leaf with a hold
multiplexer, wired by hand into the buffer's read multiplexer, and the
revision would become a second ECO on top of the first. A new layout times
the changed paths with the rest and keeps the spare plan whole.

R51: the working copy
---------------------

The working copy built all three layouts from 46a01e1 with the flow
unchanged (the base in 9 minutes at 8 threads). The flow's own timing after
the closing stage gave +67.2 ps of setup and +6.2 ps of hold for the base,
and +55.6 ps and +6.2 ps for the grade. ``signoff run --only
slack,electrical`` passed on both: setup +71.5 ps and hold +5.1 ps for the
base, +60.3 ps and +5.2 ps for the grade. Global route ended with 114 gcell
edges over the adjusted capacity (166 at first) for the base and 163 (231)
for the grade, none short of tracks.

``make bank-table`` on the base then gave bank F0's paths to the array
370 ps, under the 400 ps that release 1.2 set::

  F0    to the array         ``u_bank_f0.read_data_q[13]$_DFFE_PP_/QN``       ``scan_lockup_0/D``

The stitch now runs the chain into the ring run's lockup latch from one of
F0's read registers, and the latch is open while ``clk`` is low, so the hop
is timed to the falling edge. It is a chain hop that only shift mode uses,
like the chain tail's path to scan_out that the group already left out.
Commit ab79cb6 ends the group at flip-flop data pins, and F0's worst path
to the array is then 476 ps, into the crossbar's return register. The
table's bad case still fails.

R52 to R54: record runs from a clean checkout
---------------------------------------------

A clean clone of commit 270c663 under the workspace, beside the locked
limits and with an empty build folder, built the 1.0 GHz base (9 minutes
at 8 threads) and the 1.2 GHz base. Both DEFs equal the working copy's
(SHA-256). The clone was moved forward to be7dc3f (the bench's tests, and
the bank table's end points of ab79cb6) before ``make signoff
SIGNOFF_OPTIONS=--record`` started R52 for ``qrd`` and, a minute later,
R53 for ``qrd_eco1`` (``REVISION=1``), side by side. The move changed no
input of a layout stage. R54 for ``qrd_1200`` (``GRADE=1200``) was first
started beside them, but the machine's free memory fell to 5.6 GB with the
three sign-off commands at 9.6, 9.2 and 6.7 GB, so it was stopped after 11
minutes and started again once R52's sign-off command had ended.

R52, qrd::

  PASS  design       14 of 14 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 835 s
  PASS  coverage     3 of 3 items passed, 2428 s
  PASS  bench        16 of 16 items passed, 2760 s
  PASS  slack        45 of 45 items passed, 3146 s
  PASS  ir           2 of 2 items passed, 3304 s
  PASS  gatesim      24 of 24 items passed, 3488 s
  PASS  drc          3 of 3 items passed, 3614 s
  PASS  mutants      2 of 2 items passed, 3884 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` printed no failed step: ``check-clocks``, ``check-vt``,
``scan-sim``, ``xsim``, ``bank-table``, ``hold-table`` and
``check-floorplan`` passed, and ``make handoff`` wrote every view.

=======================================  ======================  ======================
figure                                   1.5, R44                1.6, R52
=======================================  ======================  ======================
setup at SS (sign-off)                   +63.4 ps                +71.5 ps
hold at FF, both modes (sign-off)        +5.8 ps                 +5.1 ps
synthesized cells, registers             71,210, 19,527          70,417, 19,554
placed cells, spares                     79,947, 1,031           80,141, 1,079
spare islands                            64 and the ring's       67 and the ring's
cell area                                14,031 um2              14,097 um2
leakage of the SS view                   1.516 mW                1.485 mW
power at the workload                    58.87 mW                59.07 mW
every bank path at SS                    408 ps or more          448 ps or more
hold delay cells, on chain hops          354, 23                 264, 32
gcell edges over capacity (at first)     106 (161)               114 (166), none short
wire length                              775,333 um              788,472 um
clock insertion and skew at SS           242.9 to 312.7, 69.8    227.0 to 295.1, 68.2
static IR drop                           0.834%                  0.833%
chains                                   1,228 to 1,229          1,230 to 1,231
DRC, mutants, line coverage              0, 27 of 30, 99.6%      0, 27 of 30, 99.6%
=======================================  ======================  ======================

The worst hold end, +5.1 ps at FF in both modes, is a chain hop from a
spare flop into the array's pivot queue (``spare_6_sdfh_1/QN`` to
``u_array.u_pivot_fifo.g_entry[9].value_q[18]/SI``), within the +4 ps
floor of release 1.2. The base DEF's SHA-256 is
``af8037d7c7a9694f0f03e9ef1bcf3915666333de70a2a3de30eca1e40e87b982``.

.. image:: r52_route.jpg
   :width: 400
   :alt: routed 1.0 GHz base of release 1.6, run R52

R53, qrd_eco1, metal revision 1 made again on R52's base::

  PASS  frozen       13 of 13 items passed, 244 s
  PASS  equiv        6 of 6 items passed, 1398 s
  PASS  slack        45 of 45 items passed, 2861 s
  PASS  bench        16 of 16 items passed, 3692 s
  PASS  rtl          7 of 7 items passed, 4450 s
  PASS  gatesim      24 of 24 items passed, 5887 s
  PASS  drc          3 of 3 items passed, 6026 s
  PASS  mutants      2 of 2 items passed, 6269 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS qrd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, and the equivalence checker proves the revision's
netlist equal to the patched RTL (``EQUIVALENT (exit 0)``). The revision's
abstract equals R52's byte for byte (``cmp``).

=====================================  ======================  ======================
figure                                 1.5, R45                1.6, R53
=====================================  ======================  ======================
setup at SS, hold at FF (sign-off)     +62.4 ps, +5.8 ps       +71.4 ps, +5.1 ps
cells added, removed, moved, resized   0, 0, 0, 0              0, 0, 0, 0
nets rerouted                          101                     100
spares used                            53                      53 (4 flops, 14 NOR2, 14
                                                               inverters, 7 NAND2, 6 AOI22,
                                                               5 AOI21, 3 OAI21)
own paths, flow's extraction           +162.6 ps, +40.6 ps     +142.2 ps, +52.3 ps
leakage of the SS view                 1.516 mW                1.485 mW
mutants, line coverage                 27 of 30, 99.7%         27 of 30, 99.7%
=====================================  ======================  ======================

The revision's DEF has SHA-256
``10e631ce803d75bb3d21f952687f5334de4ec1b0039d5b05b8bc222a7d7eded6``.

R54, qrd_1200, started again once R52's sign-off command had ended::

  PASS  bench        16 of 16 items passed, 1170 s
  PASS  coverage     3 of 3 items passed, 2175 s
  PASS  equiv        6 of 6 items passed, 3372 s
  PASS  slack        45 of 45 items passed, 3505 s
  PASS  ir           2 of 2 items passed, 4273 s
  PASS  gatesim      24 of 24 items passed, 4278 s
  PASS  drc          3 of 3 items passed, 4512 s
  PASS  mutants      2 of 2 items passed, 4833 s
  SIGNOFF PASS qrd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and the grade's abstract equals R52's byte for byte.

=======================================  ======================  ======================
figure                                   1.5, R46                1.6, R54
=======================================  ======================  ======================
setup at SS, hold at FF (sign-off)       +62.4 ps, +6.2 ps       +60.3 ps, +5.2 ps
synthesized cells                        71,220                  71,283
placed cells, spares                     81,156, 1,047           81,269, 1,095
every bank path at SS                    214 ps or more          207 ps or more
hold delay cells                         297                     310
leakage of the SS view                   1.736 mW                1.688 mW
clock insertion and skew at SS           219.0 to 292.9, 73.9    221.8 to 292.1, 70.2
static IR drop                           0.913%                  0.945%
gcell edges over capacity (at first)     415 (553), none short   163 (231), none short
DRC, mutants                             0, 27 of 30             0, 27 of 30
=======================================  ======================  ======================

Every floor that release 1.4 set for the grade holds (200 ps on bank paths,
1,000 delay cells, 1.77 mW). The grade's DEF has SHA-256
``e8af6ad48ea02134cd51c888e7f0fba528248cbe57e7b6e48f5b0c2f26b36956``.

.. image:: r54_route.jpg
   :width: 400
   :alt: routed 1.2 GHz base of release 1.6, run R54

CI
--

R55, ``.ci/run`` in a fresh clone of fd0dc5c with an empty HOME, failed
its grade flow step after 70 s. The floorplan check's bad case crowds spare
island 22 next to island 20, after dropping the islands within 50 um of
the output stream unit. On the grade's new placement island 22 lies 47 um
from that unit, so it was dropped first and the check stopped with an
IndexError instead of refusing the case::

  move(names, components[island_cells(anchor)[0]]["x"] + 3.0 - components[names[0]]["x"],
  IndexError: list index out of range

Commit a7c4a12 crowds island 24, which stands clear of both drops in both
layouts, and ``make check-floorplan-bad`` refuses the broken case again on
the base (38 failures) and the grade (37), with every expected message.
R55 was stopped and R56 started from a7c4a12.

R56, ``.ci/run`` in a fresh clone of a7c4a12 with an empty HOME, while
R54's sign-off and own checks ran beside it for its first 33 minutes::

  --- model passed in 3 s
  --- unit passed in 27 s
  --- flow passed in 263 s
  --- equiv passed in 22 s
  --- grade-flow passed in 247 s
  --- grade-equiv passed in 30 s
  --- signoff-function passed in 1075 s
  --- revision-bench passed in 1451 s
  all steps in 2526 s
  8 passed, 0 failed

That is 42 min 6 s on a shared machine, against the 20 minutes asked. CI
was not run again on an idle machine.

What was not run
----------------

No ``--release`` run was made of release 1.6. The base testbench was not
run on the revision's netlist. The bench tests leave out the cases listed
under The bench tests.
