R43 to R46: the repaired RTL, laid out again and signed off
===========================================================

Release 1.4's RTL had six faults at the stream, link and configuration
ports, found by checking the top-level function against the interface
document and the specification. Four of them lost, doubled or reordered data
or stopped the engine for good on legal input. The six faults:

1. Blocks on ``dn_*`` were started, restarted and freed out of the order of
   their tones: a block restarted after a fall of ``dn_credit`` could follow
   a later tone's, and one block could go out twice while the next was lost.
2. A tone taken with the merge on and still waiting for its peer block was
   stranded when CONFIG turned the merge off, since ``up_credit`` fell.
3. When the enable fell inside a channel block, the stream receiver stopped
   taking its words in the middle of the block.
4. merge_enable, forward_enable and vectors_per_tone written while a block
   waited for a slot acted on that block, not from the next header on.
5. ``up_ready`` could rise less than three cycles after ``up_credit`` rose,
   after a credit low for one cycle.
6. A -32768 in the payload word that ends a block early by tlast was not
   reported in STATUS bit 0, since that word was passed on as the malformed
   end and not as data.

Each fault has a bench test, joined to the existing run on the same subject
(the sign-off bench takes at most twelve runs). Each fails on the RTL of
aab61dd and passes on the repair:

.. list-table::
   :header-rows: 1

   * - run
     - first failure on the RTL of aab61dd
     - repaired RTL
   * - ``link_reset+forward_order``
     - ``dn header 80003c0305000003 where forwarded block of tone 2 (case 6) (80003c0205000002) is next``
     - pass
   * - ``links+merge_hold``
     - ``timed out after 40001 cycles waiting for the peer block of tone 1, taken with the merge on, after CONFIG switched the merge off``
     - pass
   * - ``resets+enable_drain``
     - ``timed out after 2001 cycles waiting for the rest of tone 1's channel block after the enable fell at payload word 31``
     - pass
   * - ``store+config_wait``
     - ``dn header 80003c0305000003 while no block is expected``
     - pass
   * - ``credit+credit_rise``
     - ``up_ready high 1 cycles after up_credit rose``
     - pass
   * - ``malformed+clamp_tlast``
     - ``STATUS 00000104 after a host vector of 6 payload words cut by tlast, with -32768 in field 0 of that word, expected sticky bits 05``
     - pass

The later parts of each test, run alone on the old RTL, fail too
(forward_order's doubled block and its residual sent first, enable_drain
with a block waiting for a slot, clamp_tlast's channel blocks, config_wait's
merge change and vector count from 0 to 1), except config_wait's vector
count from 1 to 0, which cannot be reached there because writing the merge
off also drops the credit and the test stops first. The figures of the
twelve runs did not move: solve 945 cycles, local step 14,313, tone interval
29,093.

A new layout, not an ECO
------------------------

Every configuration was laid out again from the repaired RTL, and metal
revision 1 was made again on the new 1.0 GHz base by its own stage. The
RTL and testbench are no longer frozen, so nothing holds the base's cells in
place. The repair adds 20 registers (a queue of three forwarded blocks and
its count, the latched CONFIG fields in the stream receiver and the port,
the open-block bit and the credit's wait bit) and changes the next-state
logic of the sequencer's slots, the stream receiver's ready and the link
sender's start. Mapped onto spares, each of those cones would be wired by
hand, far from the flow's own timing repair, and the revision would then be
a second ECO on top of the first. A new layout times the changed control
paths with the rest, and the spare plan stays whole for a later fix.

R43: the working copy
---------------------

The first layout of the repaired RTL (the working copy, build folder of its
own) stopped in the clock tree stage::

  FLOW FAIL: scan_out[0] is not driven by its scan_out buffer

Placement's repair had put one inverter between the flop that ends chain 0
and its scan_out buffer (``rebuffer1205``) and the other between the buffer
and the port (``rebuffer1882``). The stage walked back from the port, met
the scan_out buffer with one inversion behind it and gave up. Commit
3a3917e lets it go on back through buffers and inverters that drive nothing
else to the first point with an even count. The layout then routed with no
gcell edge short of tracks and 0 violations, and sign-off's timing group on
it passed: setup +63.4 ps at SS, hold +5.8 ps at FF.

R44 to R46: record runs from a clean checkout
---------------------------------------------

A clean clone of commit 61533e4 under the workspace, beside the locked
limits and with an empty build folder, built the 1.0 GHz base (10 min at 8
threads) and then the 1.2 GHz base. It was moved forward to 41cc151 (the
bench's tests) before ``make signoff THREADS=8 SIGNOFF_OPTIONS="--record -j
7"`` started R44 for ``qrd``, and to 484bc2a (the revision's testbench
patch, and the new tests in the grade's and the revision's design files)
before R45 built the revision and started its sign-off. R46 for
``qrd_1200`` started once R44 had ended, from commit 484bc2a. None of these
moves changed an input of a layout stage, and make redid none. While R45
and R46 ran, the clone moved to 29d41e0 (the floorplan check, below).

R44, qrd::

  PASS  design       14 of 14 items passed, 121 s
  PASS  coverage     3 of 3 items passed, 1790 s
  PASS  slack        45 of 45 items passed, 2081 s
  PASS  equiv        6 of 6 items passed, 2275 s
  PASS  bench        16 of 16 items passed, 2388 s
  PASS  ir           2 of 2 items passed, 3287 s
  PASS  gatesim      24 of 24 items passed, 3424 s
  PASS  drc          3 of 3 items passed, 3468 s
  PASS  mutants      2 of 2 items passed, 3716 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``check-clocks``, ``check-vt``, ``scan-sim``, ``xsim``, ``bank-table`` and
``hold-table`` passed, and ``make handoff`` wrote every view. Then
``check-floorplan`` failed, and with it ``make signoff`` (exit 2)::

  FAIL spare flop spare_0_sdfh_0 is not enabled by scan_en
  ...  (128 of the 134 spare flops)
  floorplan check FAILED

Placement's repair now drives the spare flops' scan enable through pairs of
inverters (``rebuffer5023`` into ``rebuffer5021``, an INVx5, onto
``spare_12_sdfh_0/SE`` and its neighbours), and the check walked back to
the port through buffers only. Sign-off's ``structure`` and ``scan-sim``
both passed on the same layout, and every chain shifted. Commit 29d41e0
lets the check walk through inverters as well and asks for an even count at
the port; its bad case puts one inverter in front of a spare flop's enable,
which the check refuses (``make check-floorplan-bad``: 38 failures, as
expected). ``make check-floorplan`` then passed on R44's placed DEF, which
is unchanged.

=======================================  ======================  ======================
figure                                   1.4, R34                1.5, R44
=======================================  ======================  ======================
setup at SS (sign-off)                   +60.5 ps                +63.4 ps
hold at FF, both modes (sign-off)        +5.8 ps                 +5.8 ps
synthesized cells, registers             70,796                  71,210, 19,527
placed cells, spares                     79,135, 1,095           79,947, 1,031
spare islands                            68 and the ring's       64 and the ring's
cell area                                13,978 um2              14,031 um2
leakage of the SS view                   1.518 mW                1.516 mW
every bank path at SS                    426 ps or more          408 ps or more
hold delay cells, on chain hops          230, 17                 354, 23
gcell edges over capacity (at first)     3 (12)                  106 (161), none short
wire length                              743,962 um              775,333 um
clock insertion and skew at SS           230.8 to 295.9, 65.1    242.9 to 312.7, 69.8
static IR drop                           0.834%                  0.834%
DRC, mutants, line coverage              0, 27 of 30, 99.6%      0, 27 of 30, 99.6%
=======================================  ======================  ======================

The spare islands are placed on free sites found by query after global
placement, and this placement left room for 64 islands, four fewer than
1.4's, within the plan's spacing and distance (27.9 um from the farthest
cell outside the bank channels, 47.7 um inside).

.. image:: r44_route.jpg
   :width: 400
   :alt: routed 1.0 GHz base of release 1.5, run R44

R45, qrd_eco1, metal revision 1 made again on R44's base (layout stage 6
min at 6 threads)::

  PASS  frozen       13 of 13 items passed, 294 s
  PASS  slack        45 of 45 items passed, 1726 s
  PASS  bench        16 of 16 items passed, 3618 s
  PASS  equiv        6 of 6 items passed, 4281 s
  PASS  drc          3 of 3 items passed, 4991 s
  PASS  gatesim      24 of 24 items passed, 5065 s
  PASS  mutants      2 of 2 items passed, 5270 s
  PASS  rtl          7 of 7 items passed, 5413 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS qrd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff REVISION=1`` returned 0 after 94 minutes: every own check
passed (``check-clocks``, ``check-vt``, ``scan-sim``, ``xsim``,
``bank-table``, ``hold-table``, ``check-floorplan`` on the base, and
``equiv``, where the equivalence checker proves the revision's netlist
equal to the patched RTL, exit 0), and ``make handoff`` wrote every view.
The revision's abstract equals R44's byte for byte (``cmp``), which
``flow/abstract_lef.py`` of 5aacb83 gives now that the supply pins come
last.

=====================================  ======================  ======================
figure                                 1.4, R37                1.5, R45
=====================================  ======================  ======================
setup at SS, hold at FF (sign-off)     +60.4 ps, +5.8 ps       +62.4 ps, +5.8 ps
cells added, removed, moved, resized   0, 0, 0, 0              0, 0, 0, 0
nets rerouted                          104                     101
spares used                            53                      53 (4 flops, 14 NOR2, 14
                                                               inverters, 7 NAND2, 6 AOI22,
                                                               5 AOI21, 3 OAI21)
own paths, flow's extraction (R33)     +242.5 ps, +50.0 ps     +162.6 ps, +40.6 ps
leakage of the SS view                 1.518 mW                1.516 mW
mutants, line coverage                 27 of 30, 99.7%         27 of 30, 99.7%
=====================================  ======================  ======================

The base testbench was not run on R45's netlist. Release 1.4's record of
that run (its first failure in each run, in ``eco/README.rst``) is of the
earlier base and bench.

R46, qrd_1200::

  PASS  equiv        6 of 6 items passed, 2064 s
  PASS  slack        45 of 45 items passed, 2318 s
  PASS  bench        16 of 16 items passed, 2779 s
  PASS  gatesim      24 of 24 items passed, 3358 s
  PASS  ir           2 of 2 items passed, 3507 s
  PASS  drc          3 of 3 items passed, 3547 s
  PASS  mutants      2 of 2 items passed, 3693 s
  SIGNOFF PASS qrd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff GRADE=1200`` returned 0 with every own check passing
(``check-clocks``, ``check-vt``, ``scan-sim``, ``xsim``, ``bank-table``,
``hold-table``, and ``check-floorplan``, which by then was 29d41e0's), and
``make handoff`` wrote every view. The grade's abstract equals R44's byte
for byte, so the three configurations share one abstract. It was not
compared with release 1.4's, whose build is gone.

=======================================  ======================  ======================
figure                                   1.4, R35                1.5, R46
=======================================  ======================  ======================
setup at SS, hold at FF (sign-off)       +62.2 ps, +6.1 ps       +62.4 ps, +6.2 ps
synthesized cells                        72,154                  71,220
placed cells, spares                     81,391, 967             81,156, 1,047
every bank path at SS                    230 ps or more          214 ps or more
hold delay cells                         298                     297
leakage of the SS view                   1.692 mW                1.736 mW
static IR drop                           0.912%                  0.913%
gcell edges over capacity (at first)     204 (344)               415 (553), none short
DRC, mutants                             0, 27 of 30             0, 27 of 30
=======================================  ======================  ======================

.. image:: r46_route.jpg
   :width: 400
   :alt: routed 1.2 GHz base of release 1.5, run R46

What was not run
----------------

The base testbench was not run on the revision's new netlist. The
``--release`` runs and CI on the new bench are R47 to R50
(``r47_release.rst``).
