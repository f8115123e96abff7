R23 to R27: the 1.2 GHz grade's first layouts
=============================================

The frozen RTL was laid out at 833 ps as a second configuration of ``qrd``
(``make GRADE=1200``, ``signoff/qrd_1200.toml``). These runs set up the
grade, checked that the 1.0 GHz configuration still builds release 1.2's
layout, and chose the grade's settings. All but R27a ran in the working
tree at commit 6cb28f5 and after, with 8 threads.

R23: the 1.0 GHz block with the grade's parameters
--------------------------------------------------

The compute period now comes from one variable in ``constraints/func.sdc``
(1000 ps, or 833 ps under ``QRD_GRADE=1200``), the reset and ring-crossing
max delays follow it, ``flow/load.tcl`` reads a grade's settings file, and
the tree stage finds the chain tails in a new way (below). The 1.0 GHz
configuration was then built from synthesis to the ECO. The synthesized
netlist and the placed, tree stage, routed, final and ECO DEFs have the
same SHA-256 digests as run R21's (ECO 8d0d0e6d), so release 1.2's layout
is unchanged.

R24: the grade with the block's settings
----------------------------------------

Synthesis was given the 833 ps clock and nothing else. Its estimate met the
clock with 3 ps to spare, with 72,162 cells against 70,804 at 1.0 GHz
(sign-off counts 72,154 and 70,796) and 0.9% more area. Its latest path
ran from ``u_array.pack_q[0]`` into the enable of a row buffer word's clock
gate (``u_array.g_buffer[1].g_word[9].u_gate``), where at 1.0 GHz it was a
product of the generation cell's energy dot product. Global placement left
-10.4 ps under ideal clocks (R21: +37.3 ps), and placement's repair ended at
+76.1 ps, with the worst ends in the rotation cell's
``u_imag_dot.high_product`` and the back-substitution's dot products
(+78.3 ps). The utilisation was 48.2% at the floorplan and 49.8% placed
(R21: 47.9% and 49.3%), with 10.1% SLVT cells.

The tree stage stopped twice (R24a, R24b)::

  FLOW FAIL: scan_out[8] is not driven by its scan_out buffer
  FLOW FAIL: scan_out[15] is not driven by its scan_out buffer

Placement's setup repair, which sees the scan outputs' 200 ps budget
against the shorter period, had put a pair of inverters between one
``scan_out`` buffer and its port and replaced another buffer with its own.
The restitch found a chain's tail by the buffer's name. It now walks back
from the port through buffers and inverter pairs to the last one, and both
runs after it went through.

With propagated clocks and before any repair, the tree stage read +15.6 ps
at SS and -53.1 ps of hold. The threshold step then left 16,543 LVT,
56,729 RVT and 6,706 SLVT cells, and 1,019 cells on bank paths went back to
LVT because those paths keep 450 ps at the block's margin. Global routing
ended with 101 gcell edges over the adjusted capacity (107 at first), all
with free tracks and none short of tracks. The ECO ended at +54.3 ps setup
and +2.0 ps hold on the flow's extraction.

The whole sign-off on R24's ECO DEF passed every check but ``record``,
which had no rows for ``qrd_1200`` yet::

  PASS  slack        45 of 45 items passed, 1397 s
  PASS  drc          3 of 3 items passed, 1872 s
  PASS  ir           2 of 2 items passed, 2549 s
  SIGNOFF FAIL qrd_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup was +61.8 ps at SS, hold +5.8 ps at FF in both modes, and every bank
path kept 308 ps or more. The worst setup path ran from
``u_gen.start_value_q[20]`` into ``u_gen.u_energy_dot.low_product[2][21]``
through 17 stages: rows of full adders, an AND-OR carry network and a last
full adder. 417 ends lay within 20 ps of it (R21: 221), nearly all product
and sum registers of the dot products and the array's write and pivot data
registers, because the threshold step spends the slack of every path down
to the margin. The hold table failed on its first report::

  hold-table FAIL: cannot read .../hold_paths/func/endpoints.json: Expecting value: line 1 column 2 (char 1)

At 833 ps the timer finds no common period of ``clk`` and ``ring_clk`` and
prints STA-1010 into the first report of the session. The tables now echo
and leave out such warning lines ahead of a report, and still fail on any
other line. Run again, the hold table gave 413 delay cells, the worst chain
hop 5.8 ps and the banks' inputs 9.8 to 22.2 ps at FF. R24 has no hand-off
views: ``make handoff``, the last step of ``make signoff``, found the
grade's settings file changed for R25 and built the layout again from the
tree stage, and then refused to copy sign-off's extraction to a DEF that
sign-off had not read.

Margins
~~~~~~~

R24 used the block's setup margins, so it could measure the grade's losses
between the stages the way run R20k did for release 1.2: each stage's
database timed again with the next stage's wire, over the ends with under
150 ps of slack.

====================================  ==================================
step                                  change of slack at the next step
====================================  ==================================
tree stage to global route            median -12.0 ps, one end in 20 -34 ps
global route to detailed route        median -3.1 ps, one end in 20 -20 ps
ECO's extraction to sign-off's        median +7.8 ps, worst end -1.2 ps
====================================  ==================================

Each margin (90, 60 and 55 ps over sign-off's 50 ps) stays above the next
by more than the median loss, so the grade keeps them. The specification's
Threshold voltage section gives the table.

R25: the grade's bank margin
----------------------------

The grade's floor on bank paths is 200 ps at SS, so R25 gives them a margin
of 250 ps (``flow/grade_1200.tcl``) in place of the block's 450 ps. Synthesis,
placement and the tree are R24's, and the layout differs from the threshold
step on. After the tree's repairs 75 cells on bank paths went back to LVT
(R24: 1,019), and after global routing 191 (R24: 760), so that the ECO's
database has 1,050 more RVT cells than R24's. The ECO ended at +55.5 ps
setup and +6.0 ps hold on the flow's extraction.

The whole sign-off again passed every check but ``record``::

  PASS  slack        45 of 45 items passed, 1743 s
  PASS  drc          3 of 3 items passed, 1872 s
  PASS  ir           2 of 2 items passed, 2621 s
  PASS  routing      5 of 5 items passed, 2907 s
  SIGNOFF FAIL qrd_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

====================================  ======================  ======================
figure                                R24                     R25
====================================  ======================  ======================
setup, func, SS                       +61.8 ps                +61.5 ps
hold, func and shift, FF              +5.8 ps                 +6.0 ps
LVT, RVT, SLVT cells                  20,015, 56,120, 4,254   19,229, 57,170, 4,147
leakage at TT, at the workload        1.126 mW                1.122 mW
power at the workload                 65.86 mW                65.75 mW
every bank path, SS                   308 ps or more          232 ps or more
placed cells                          80,389                  80,546
====================================  ======================  ======================

The bank paths to the array now keep 232 to 258 ps, over the 200 ps floor.
The leakage fell by less than 1%, because the bank paths hold a few
thousand cells of the 80,000. Every own check passed, and ``make handoff``
wrote the views. But R25's abstract differed from release 1.2's::

  build/qrd_1200/handoff/qrd.lef /var/cache/qrd-r21/qrd/handoff/qrd.lef differ: byte 453, line 26
  <         RECT  193.236 100.704 193.32 100.728 ;
  >         RECT  193.236 51.936 193.32 51.96 ;

The pins keep to their edges and stretches, but the pin placer orders them
by the netlist's wires, and the grade's netlist is another. A record run of
R25's settings from a clean checkout (R27a) was stopped when this was
found, 13 minutes in.

.. image:: r25_route.jpg
   :width: 320
   :alt: routed 1.2 GHz grade, run R25, pins from its own pin placement

R27: the block's pins
---------------------

With ``GRADE`` set, make now builds the block's own floorplan first and
``flow/floorplan.py`` copies every signal pin of its DEF (layer, box and
status) into the grade's floorplan, which creates them in place of the pin
placer. The grade's PINS section then equals the block's, and its abstract
equals release 1.2's byte for byte. The 1.0 GHz configuration, rebuilt with
the new floorplan scripts, again gave R21's DEFs to the ECO.

The moved pins changed the grade's placement. The tree stage read +64.2 ps
and +5.8 ps hold, global routing ended with 120 gcell edges over the
adjusted capacity (189 at first), all with free tracks and none short of
tracks, and the ECO ended at +55.0 ps setup and +6.0 ps hold on the flow's
extraction. Its sign-off is run R28 (``r26_record.rst``).
