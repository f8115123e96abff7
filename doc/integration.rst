Denbigh-QRD integration notes
=============================

Denbigh-QRD is delivered as one flat hard macro, ``qrd``, for the
QR-decomposition stage of a four-chip VDSL2/G.fast vectoring chipset. It is
built in ASAP7 for 1.0 GHz, measures 193.32 x 212.22 um and holds about
70,000 standard cells around eight ``fakeram_256x64`` SRAM banks. Each chip
carries one engine. An engine triangularizes its own 16 lines' rows of the
64-column channel matrix for each tone, can merge a 16-row block from an
upstream peer, keeps 16 finished rows and can forward 16 rows downstream.

These notes say what the chip around the macro has to provide and what it
can rely on. The port protocols and the register map are in the
Denbigh-QRD interface, the arithmetic and floorplan in the Denbigh-QRD
specification, and the bank schedule in its own document.

The same RTL is also delivered as a 1.2 GHz grade with the same abstract
(see The 1.2 GHz grade), and the 1.0 GHz block as metal revision 1 (see
Spare cells and metal revision 1). Both grades carry spare cells. The README
names the release and its runs.

Figures measured on the 1.0 GHz block's layout come from run R21, its layout
before the spare cells, and the grade's from run R28. The layouts with spare
cells keep the outline, pins, LEF, grid, clock structure and chains' ports
of those two, and their own figures are in the README and in the record of
runs R31 and R32. Figures given for release 1.1 are those of run R18, and for
release 1.0 those of run R15. Sizes that come straight from the flow's
settings, such as layers, strap widths and budgets, are not run figures.

Hand-off views
--------------

``make signoff`` first streams the ECO's layout to GDS, then runs the
sign-off command and our own checks, and last runs ``make handoff``, which
writes the other views into ``build/qrd/handoff/``. Every view comes from
the database after the timing ECO (``7_eco``), the one that sign-off judged.
The views are built from a checkout and never committed.

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 12 34

   * - view
     - file
     - made by
     - corner
     - made from
   * - layout
     - ``build/qrd/7_eco.gds`` (beside ``handoff/``, not in it)
     - ``make build/qrd/7_eco.gds``, the first step of ``make signoff``
       (``flow/gds.py``, KLayout)
     -
     - ``7_eco.def`` with the kit's cell layouts merged in. The banks stay
       empty cells.
   * - abstract
     - ``qrd.lef``
     - ``make handoff``, abstract session of ``flow/handoff.tcl``
     -
     - the ECO database: outline, signal pins on their edges and layers,
       ``VDD`` and ``VSS`` pins on M9, obstructions on M1 to M7 with the
       pins cut out and on the M8 straps (see Routing over the block)
   * - netlist
     - ``qrd.v``
     - ``make handoff``, abstract session
     -
     - the ECO database with the scan chains stitched, fillers left out
   * - netlist with supplies
     - ``qrd_pg.v``
     - ``make handoff``, abstract session
     -
     - as ``qrd.v``, with every ``VDD`` and ``VSS`` connection
   * - parasitics
     - ``qrd_SS.spef``, ``qrd_FF.spef``
     - ``make handoff``, copied
     - SS, FF
     - sign-off's own extraction of ``7_eco.def``. It is copied only after
       the DEF's SHA-256 digest is found in sign-off's ``report.json``, so
       it always belongs to the same layout.
   * - timing model
     - ``qrd_SS.lib``
     - ``make handoff``, session ``SS``
     - SS, 0.63 V, 100 C
     - the ECO database, ``qrd_SS.spef``, the kit's SS libraries with the
       banks' typical view, and ``model.sdc``
   * - timing model
     - ``qrd_FF.lib``
     - ``make handoff``, session ``FF``
     - FF, 0.77 V, 0 C
     - the same with ``qrd_FF.spef`` and the kit's FF libraries
   * - constraints, func
     - ``qrd_func.sdc``
     - ``make handoff``, session ``func``
     -
     - ``constraints/func.sdc`` as the timer read it on the ECO database
   * - constraints, shift
     - ``qrd_shift.sdc``
     - ``make handoff``, session ``shift``
     -
     - ``constraints/shift.sdc`` as the timer read it on the ECO database

The timing models describe func mode. Every data port has setup and hold arcs
or a clock-to-output arc against ``clk`` or ``ring_clk``, and each clock pin
carries the tree's insertion delay as its minimum and maximum clock-tree-path
arcs, which the chip's clock tree can balance against. They are written from
``model.sdc``, which is ``constraints/func.sdc`` without its driving cells,
because a model would otherwise count the clock port's driver into every arc.
Each corner's model is written in a session that has only that corner's
libraries, because with both loaded the fast model would take the slow
clock-to-output. The layout tool's model gives the sum of the cells' areas
and no leakage, so ``flow/handoff.tcl`` writes the outline's area
(41,026.37 um2) and the corner's leakage of the whole block, as the timer
reports it with the corner's SPEF, into each model.

``qrd_func.sdc`` and ``qrd_shift.sdc`` time the block alone, for example
again with its SPEF. Their port delays are counted from a register clock pin
inside the block (see Port budgets). The chip times the block through the
models instead.

The banks are empty cells in the GDS, and sign-off took them as black boxes.
The chip merges its own layout of ``fakeram_256x64`` (16.72 x 42.0 um, pins
and supply stripes on M4) before its DRC and LVS.

Spare cells and metal revision 1
--------------------------------

Both grades carry spare cells, so that a fix after tape-out can be made in
metal. They stand in 68 islands of 16 cells over the
standard-cell area of the 1.0 GHz block (60 in the grade's), each with 2
NAND2, 2 NOR2, 2 inverters, a buffer, AOI21, OAI21, AOI22, XOR2, a delay
cell, 2 scan flops and its own tie cells, and 6 flops on the ring domain's
clock stand beside the ring hop. The specification's Floorplan section gives
the plan. The islands keep out of the banks' halos and the channels between
bank pairs, and change nothing at the ports or in the abstract: both LEFs
equal release 1.2's byte for byte. The spare flops are on the scan chains,
which grow from 1,218 and 1,219 flops to 1,227 and 1,228, and the chip's
test program must shift that many.

.. image:: ../runs/r31_islands.png
   :width: 400
   :alt: spare islands over the placed block, run R31b

The picture is the placed block of run R31b: banks green, the areas closed to
islands dark red, the islands of ``clk`` yellow and the ring island magenta.

Metal revision 1 is the first such fix, on the 1.0 GHz block. Its own views
come from ``make handoff REVISION=1`` in ``build/qrd_eco1/handoff/`` under
the same file names as the base's; its timing models' libraries are named
``qrd_eco1_SS`` and ``qrd_eco1_FF`` and describe a cell named ``qrd``. Its
LEF holds the base's lines with the supply pins after the signal pins, so
the two files are equal byte for byte. The leakage of its SS view is
1.518 mW, the base's (run R37). What the chip sees:

- The ID register reads 0x5152_D011, where the base reads 0x5152_D001.
  Bits 7:4 give the metal revision, so software can tell whether header bit
  17 means anything.
- Bit 17 of a finished-row header is 1 when the tone saturated, and bit 17
  of a results header when that host vector's solve saturated or one of its
  own fields of -32768 was clamped (the interface document, Saturation
  flags). Error results keep flags 0x01, and link blocks flags 0x00.
- Ports, pins, STATUS, link blocks, every cycle count and the throughput are
  those of the base. The LEF holds the base's lines (above).

The revision changes wires and vias on M1 to M5 alone. Every cell, fill
included, stands where the base put it, and M6 to M9 and the vias from V5 up
are the base's (sign-off's ``frozen`` check), so the masks that differ from
the base are M1 to M5 and V1 to V4. Front-end masks and M6 to M9 are
shared.

The 1.2 GHz grade
-----------------

The same RTL is also delivered as a 1.2 GHz grade, ``qrd`` with ``clk`` at
833 ps in func mode. It has the same outline, pins, power grid, bank places
and clock structure as the 1.0 GHz block, and its LEF equals release 1.2's
byte for byte, so a chip can place either grade in the same spot. Only the
cells inside, their timing and their power differ. ``make signoff
GRADE=1200`` builds it into ``build/qrd_1200``, and ``make handoff
GRADE=1200`` writes its views into ``build/qrd_1200/handoff/`` under the
same file names as the block's. The timing models' libraries are named
``qrd_1200_SS`` and ``qrd_1200_FF`` (the block's are ``qrd_SS`` and
``qrd_FF``), and both describe a cell named ``qrd``. ``qrd_func.sdc``
of the grade creates ``clk`` at 833 ps and bounds the ``rst_n`` path and
the ring crossings by 833 ps.

The port budgets are the same in ns at both grades, so at 833 ps the
block keeps 167 ps less for its part of every ``clk`` port path. The
figures below come from run R28 for the grade and R21 for the 1.0 GHz
block, both on sign-off's extraction. Power is at the testbench's sustained
workload, which the grade runs at 1.2 GHz, so it draws more for the same
work per cycle.

==========================================================  ================  ================
figure (func mode)                                          1.0 GHz (R21)     1.2 GHz (R28)
==========================================================  ================  ================
``clk`` period in func mode                                 1,000 ps          833 ps
power at the workload                                       58.5 mW           65.4 mW
of which the eight banks                                    46.6 mW           50.9 mW
of which the clock tree                                     3.2 mW            3.7 mW
leakage at SS (model)                                       1.50 mW           1.71 mW
leakage at FF (model)                                       1.07 mW           1.08 mW
leakage at TT (workload)                                    1.09 mW           1.12 mW
static IR drop on ``VDD``                                   0.83%             0.91%
``clk`` insertion delay at SS, earliest and latest sink     225.8, 292.0 ps   228.6, 297.1 ps
``clk`` skew at SS                                          66.2 ps           68.5 ps
``clk`` insertion delay at FF, earliest and latest sink     138.3, 180.6 ps   134.1, 181.8 ps
``clk`` skew at FF                                          42.4 ps           47.7 ps
``clk`` mean arrival at the registers, SS and FF            249.0, 150.1 ps   252.1, 151.6 ps
``ring_clk`` insertion delay at SS, earliest and latest     95.5, 139.2 ps    93.7, 136.0 ps
``ring_clk`` insertion delay at FF, earliest and latest     57.1, 82.6 ps     56.0, 80.1 ps
==========================================================  ================  ================

The arcs of the grade's timing models, read as for the block's table under
Port budgets:

===============  =====================  ============  ===============  =======  =======
interface        pin                    clock         arc              SS       FF
===============  =====================  ============  ===============  =======  =======
input stream     ``s_axis_tdata[0]``    ``clk``       setup            -56.0    -54.2
input stream     ``s_axis_tdata[0]``    ``clk``       hold             140.0    101.6
input stream     ``s_axis_tready``      ``clk``       clock to output  349.2    199.1
output stream    ``m_axis_tready``      ``clk``       setup            56.0     9.0
output stream    ``m_axis_tready``      ``clk``       hold             133.2    91.7
output stream    ``m_axis_tdata[0]``    ``clk``       clock to output  380.2    212.5
upstream link    ``up_data[0]``         ``clk``       setup            -45.5    -49.0
upstream link    ``up_data[0]``         ``clk``       hold             138.9    98.6
upstream link    ``up_credit``          ``clk``       clock to output  430.8    238.9
downstream link  ``dn_ready``           ``clk``       setup            59.0     12.4
downstream link  ``dn_ready``           ``clk``       hold             143.3    95.4
downstream link  ``dn_data[0]``         ``clk``       clock to output  411.4    228.8
register ring    ``ring_in_data[0]``    ``ring_clk``  setup            227.0    95.9
register ring    ``ring_in_data[0]``    ``ring_clk``  hold             31.8     31.2
register ring    ``ring_out_data[0]``   ``ring_clk``  clock to output  243.8    124.0
===============  =====================  ============  ===============  =======  =======

Outline and pins
----------------

The die is 193.32 x 212.22 um (41,026 um2) and the core sits 2.16 um inside
it on every side (189.0 x 207.9 um). The outline was fixed at RTL freeze.
Positions below are in um from the macro's lower-left corner.

Every signal pin is a 0.024 x 0.084 um rectangle that touches the die edge,
on M5 along the south and north edges and on M4 along the west and east
edges, on a 0.096 um pitch. Pins keep clear of the stretches that the banks
and their halos cover, and each edge has its pins in the channel between its
two banks and beyond the banks. ``clk`` and ``ring_clk`` are fixed at
x = 96.684, the middle of the south and north edges, and the pin placer
places every other pin. The positions here are those of run R21's routed
database. The pin placer places them again in every run, from the netlist
and the floorplan alone, and R15, R18 and R21 gave the same positions to the
last digit. The abstract of run R21 is identical byte for byte to those of
release 1.0 (run R15) and release 1.1 (run R18), every pin and obstruction
included, so a chip floorplan made for either release needs no change. The
abstract of the release is the reference for exact positions.

======================================================  =====  =====  =====  ==================================================
port                                                    dir    edge   layer  span along the edge (um)
======================================================  =====  =====  =====  ==================================================
``s_axis_tdata[63:0]``                                  in     south  M5     67.500 to 126.732, in five groups
``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid``   in     south  M5     126.828, 127.020, 127.116
``s_axis_tready``                                       out    south  M5     126.924
``m_axis_tdata[63:0]``                                  out    south  M5     93.996 to 100.716, both sides of ``clk``
``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``   out    south  M5     100.812, 101.484, 101.676
``m_axis_tready``                                       in     south  M5     101.580
``clk``                                                 in     south  M5     96.684, fixed
``rst_n``                                               in     south  M5     104.556
``up_data[63:0]``                                       in     west   M4     48.204 to 51.852 (39 bits), 98.028 to 100.332 (25)
``up_last``, ``up_valid``                               in     west   M4     48.108, 100.428
``up_ready``, ``up_credit``                             out    west   M4     48.012, 51.948
``dn_data[63:0]``                                       out    east   M4     48.876 to 51.852 (32 bits), 98.028 to 101.004 (32)
``dn_last``, ``dn_valid``                               out    east   M4     101.100, 101.292
``dn_credit``, ``dn_ready``                             in     east   M4     51.948, 101.196
``ring_clk``                                            in     north  M5     96.684, fixed
``ring_rst_n``                                          in     north  M5     126.828
``ring_in_data[47:0]``                                  in     north  M5     97.932 to 104.556
``ring_in_valid``                                       in     north  M5     102.732
``ring_out_data[47:0]``                                 out    north  M5     97.164 to 130.764
``ring_out_valid``                                      out    north  M5     127.404
``scan_en``, ``scan_mode``                              in     north  M5     91.020, 102.828
``scan_in[15:0]``                                       in     north  M5     0.780 to 0.972 (3 bits), 190.092 to 192.492 (13)
``scan_out[15:0]``                                      out    north  M5     130.956 to 133.164
``VDD``, ``VSS``                                        inout  core   M9     see Power grid
======================================================  =====  =====  =====  ==================================================

The pin placer orders the pins to shorten their wires. The bits of a bus are
therefore not in index order, and some buses are split. The tables below give
each edge's pins in order, and a run of bits such as ``[37:35, 33:32]`` stands
for bits 37, 36, 35, 33 and 32 in that order. Positions are pin centres along
the edge.

South edge, M5, west to east:

==================  ========================================
um                  pins in order
==================  ========================================
67.500 to 67.884    ``s_axis_tdata[37:35, 33:32]``
88.716 to 89.388    ``s_axis_tdata[40, 20:23, 43:44, 47]``
90.444 to 92.364    ``s_axis_tdata[39, 42:41, 38, 34, 45:46]``
93.996 to 96.588    ``m_axis_tdata[60, 38, 19, 3, 34, 37, 35, 50:51, 39, 59, 41:40, 43, 48, 17, 56, 23, 36, 33, 18, 30, 47, 55, 44, 31, 49]``
96.684              ``clk``
96.780 to 100.716   ``m_axis_tdata[46, 21:20, 42, 57, 27, 45, 32, 58, 22, 12, 28, 52, 62, 2, 5, 8, 13, 24, 16, 63, 0, 9, 4, 29, 1, 15, 7, 61, 14, 6, 53:54, 25, 10, 26, 11]``
100.812             ``m_axis_tuser``
100.908 to 101.388  ``s_axis_tdata[15:18, 0, 19]``
101.484             ``m_axis_tlast``
101.580             ``m_axis_tready``
101.676             ``m_axis_tvalid``
101.772 to 104.460  ``s_axis_tdata[1, 24, 28, 2, 25, 53:51, 3, 31, 50, 4, 49:48, 30:29, 27:26, 14:10]``
104.556             ``rst_n``
125.388 to 126.732  ``s_axis_tdata[54:59, 5, 60:63, 6:9]``
126.828             ``s_axis_tlast``
126.924             ``s_axis_tready``
127.020             ``s_axis_tuser``
127.116             ``s_axis_tvalid``
==================  ========================================

West edge, M4, south to north:

==================  ========================================
um                  pins in order
==================  ========================================
48.012              ``up_ready``
48.108              ``up_last``
48.204 to 51.852    ``up_data[7:6, 47, 45:44, 3, 39:30, 2, 29:24, 10, 0, 23:22, 11, 21, 14:13, 20, 1, 19:18, 12, 15:17]``
51.948              ``up_credit``
98.028 to 100.332   ``up_data[40:43, 46, 48:49, 4, 50:51, 54, 56, 52, 55, 57, 53, 58:59, 5, 60:63, 8:9]``
100.428             ``up_valid``
==================  ========================================

East edge, M4, south to north:

==================  ========================================
um                  pins in order
==================  ========================================
48.876 to 51.852    ``dn_data[38:30, 2, 29:20, 1, 19:10, 0]``
51.948              ``dn_credit``
98.028 to 101.004   ``dn_data[39, 3, 40:47, 49, 4, 50:51, 48, 52:59, 5, 60:63, 6:9]``
101.100             ``dn_last``
101.196             ``dn_ready``
101.292             ``dn_valid``
==================  ========================================

North edge, M5, west to east:

==================  ========================================
um                  pins in order
==================  ========================================
0.780 to 0.972      ``scan_in[9:7]``
91.020              ``scan_en``
96.684              ``ring_clk``
97.164 to 97.740    ``ring_out_data[16, 18:17, 30, 24, 22, 20]``
97.932 to 100.236   ``ring_in_data[18, 16, 24, 30, 17, 22, 20, 23, 19, 28, 44, 21, 27:25]``
100.332             ``ring_out_data[12]``
100.428 to 100.620  ``ring_in_data[10, 13, 11]``
100.716 to 100.812  ``ring_out_data[13, 0]``
100.908 to 101.004  ``ring_in_data[12, 41]``
101.100 to 101.196  ``ring_out_data[11:10]``
101.292 to 102.636  ``ring_in_data[47, 29, 42, 40, 31, 43, 14:15, 7, 0]``
102.732             ``ring_in_valid``
102.828             ``scan_mode``
102.924 to 104.556  ``ring_in_data[39, 32:34, 36:35, 45, 9, 6, 46, 37:38, 2:1, 8, 5:3]``
125.388 to 126.732  ``ring_out_data[27, 41, 43, 1, 19, 47, 3:2, 40, 4, 23, 7, 5, 25, 29]``
126.828             ``ring_rst_n``
126.924 to 127.308  ``ring_out_data[21, 32, 46, 26, 6]``
127.404             ``ring_out_valid``
127.500 to 130.764  ``ring_out_data[42, 14, 9, 33:34, 15, 8, 28, 31, 39, 35, 44, 37:36, 38, 45]``
130.956 to 133.164  ``scan_out[1:9, 14:15, 0, 10:13]``
190.092 to 190.284  ``scan_in[6:4]``
191.628 to 192.492  ``scan_in[3:1, 15:10, 0]``
==================  ========================================

Clocks
------

``clk`` is the 1.0 GHz compute clock and enters at the middle of the south
edge. The streams and both peer links are synchronous to it. From the pin a
trunk runs to the centre of the die, and from there one tree of LVT buffers,
with no inverters, reaches every register. The tree is built to at most
350 ps of insertion delay and 80 ps of skew at every ``clk`` sink, measured
in func mode.

Each bank is clocked from a branch of its own. The branch leaves the tree
above the clock gate of the bank's earliest crossbar register, where a
BUFx16f drives the wire to a last buffer beside the bank. It clocks the bank
ahead of the crossbar registers that drive its address, data and enables.
The lead covers the part of the bank's input hold time that those registers
and their wires leave short. The eight bank clock pins are therefore the
earliest ``clk`` sinks, which is why the skew at SS rose from 47.1 ps on
run R15 to 65.2 ps on run R18. On run R21 it is 66.2 ps. The Clock tree
section of the Denbigh-QRD specification says how each branch is chosen.

``ring_clk`` is the 100 MHz clock of the register ring. It enters at the
middle of the north edge and is asynchronous to ``clk``. Its domain is small
(the ring hop and the ring side of the registers), and words cross between
the two domains only through two-flop synchronizers under a four-phase
handshake, so the chip needs no phase relation between the two clocks.

The port budgets are counted from the clock's mean arrival at the block's
registers. The chip's tree should therefore deliver ``clk`` to the macro pin
earlier than to the neighbouring registers by about the block's mean
insertion delay, which the table gives at each corner. The models'
clock-tree-path arcs carry the same delays for a clock tree tool.

In shift mode ``clk`` is the 100 MHz shift clock of every flop. The ring
domain takes its clock from ``qrd_clock_mux``, two fixed kit cells (an
inverter and an AO22) that pass ``ring_clk`` while ``scan_mode`` is 0 and
``clk`` while it is 1. The ring domain's flops are then clocked from ``clk``
through the multiplexer and their own subtree, and ``ring_clk`` may be
stopped. The multiplexer needs no glitch-free switching, because
``scan_mode`` changes only with both clocks stopped. In func the constraints hold
``scan_mode`` at 0, which removes the ``clk`` arc of the multiplexer.

The figures below are from run R21. The insertion delays and skew of ``clk``
come from ``make check-clocks`` on the signed-off DEF with sign-off's
extraction, its mean arrival from sign-off's report, and the figures of
``ring_clk`` from the clock latency report of the two hand-off model
sessions.

The LVT tree is later than release 1.1's SLVT tree. The mean arrival of
``clk`` moved from 215.2 to 249.0 ps at SS and from 137.5 to 150.1 ps at FF
(runs R18 and R21). A chip tree balanced for release 1.1 must therefore
deliver ``clk`` to the macro pin about 34 ps earlier at SS and 13 ps earlier
at FF.

==========================================================  =======  =======  ======
figure (run R21, func mode)                                 SS       FF       limit
==========================================================  =======  =======  ======
``clk`` insertion delay, earliest sink (a bank)             225.8    138.3
``clk`` insertion delay, latest sink                        292.0    180.6    350 ps
``clk`` skew over every sink                                66.2     42.4     80 ps
``clk`` mean arrival at the registers (budgets' reference)  249.0    150.1
``ring_clk`` insertion delay, earliest sink                 95.5     57.1
``ring_clk`` insertion delay, latest sink                   139.2    82.6
==========================================================  =======  =======  ======

Resets
------

Each of ``rst_n`` and ``ring_rst_n`` goes through a ``qrd_reset_sync`` in its
own domain, which both asserts and releases the domain's reset on a clock
edge. Either pin can therefore be driven from any source at any time, but the
domain's clock must run while the pin is low. The domain is in reset from the
third rising edge of its clock after the pin falls until the fourth rising
edge after it rises, and either edge can be one later when the pin changes
close to an edge. A pin only has to reach its synchronizer within one period
of its clock (1 ns for ``rst_n``, 10 ns for ``ring_rst_n``), and it has no
hold check.

No port accepts or offers a transfer while the logic behind it is in reset.
``s_axis_tready``, ``m_axis_tvalid``, ``up_ready``, ``up_credit``,
``dn_valid`` and ``ring_out_valid`` are low from the edge that starts the
reset until at least the edge that ends it. The first access after a reset
can come in the first cycle after the release, and it is either taken or held
off by its ready or credit, never half taken.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - what it does
     - what the chip sees
   * - ``rst_n`` alone
     - Clears the clk domain. Any tone in flight is dropped, both local
       slots, the P banks and the finished-row store are freed, and STATUS,
       TONES_DONE, LAST_TONE and LOCAL_CYCLES return to 0. CONFIG lives in
       the ring domain and is kept, and the ring goes on answering.
     - The host sends the interrupted s_axis block again from its header. A
       block on m_axis is cut without its tlast. ``up_credit`` falls, and
       rises again once the engine is enabled with merge_enable at 1, so
       the upstream sender restarts its block. A downstream block in
       progress is cut and its tone is lost. The engine takes no transfer
       until the enable has crossed from the ring domain again, within 8
       ``ring_clk`` cycles after ``rst_n`` rises.
   * - ``ring_rst_n`` alone
     - Clears CONFIG and the ring side's copies of the clk registers. The
       clk domain and the tones in it are kept.
     - Packets that arrive during the reset are lost, and the hop takes
       packets again from the fifth ``ring_clk`` edge after the release (the
       sixth near an edge). When the cleared CONFIG reaches the clk domain
       its enable falls, with the outcome given for the enable in the
       interface document (Register ring). A STATUS clear that was crossing
       may or may not be performed.
   * - both
     - The engine starts from its reset state.
     - CONFIG must be written before the engine takes any block.

After shift mode every flop on the chains holds shifted data, so both resets
must be applied before the engine is used:

1. Stop both clocks, then set ``scan_en`` and ``scan_mode`` to 0.
2. Drive ``rst_n`` and ``ring_rst_n`` low, start both clocks and keep each
   pin low for at least four rising edges of its own clock.
3. Release the pins. Each domain leaves reset on the fourth rising edge of
   its clock after its pin rises.
4. Write CONFIG over the ring from the fifth ``ring_clk`` edge after
   ``ring_rst_n`` rises. The engine takes blocks once the enable has reached
   the clk domain.

Port budgets
------------

The budgets are the external input and output delays of func mode, set in
``constraints/func.sdc``. They are counted from the clock's mean arrival at
the block's registers. The SDC takes as its reference the register clock pin
nearest that mean at every corner. A budget therefore starts at the clock edge
as the port registers see it, within the tree's skew. Every data and valid
input of a stream or link goes straight to a register beside its pin, and
every such output comes from one. A ready input only steers the load enables
of a two-entry skid buffer beside its pins. The ring's inputs pass through
the hop's decode into its output registers. A stream input therefore leaves
the block 1,000 - 400 - 30 = 570 ps for its wire and pin register at SS,
after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 10 10

   * - interface
     - inputs
     - outputs
     - clock
     - budget
   * - input stream
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - ``s_axis_tready``
     - ``clk``
     - 400 ps
   * - output stream
     - ``m_axis_tready``
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - ``clk``
     - 400 ps
   * - upstream link
     - ``up_data``, ``up_valid``, ``up_last``
     - ``up_ready``, ``up_credit``
     - ``clk``
     - 350 ps
   * - downstream link
     - ``dn_ready``, ``dn_credit``
     - ``dn_data``, ``dn_valid``, ``dn_last``
     - ``clk``
     - 350 ps
   * - register ring
     - ``ring_in_valid``, ``ring_in_data``
     - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 5 ns
   * - scan ports in func
     - ``scan_in``
     - ``scan_out``
     - ``clk``
     - 200 ps

The budget is the maximum delay outside the block. Every minimum delay is
0, and the models' hold arcs give what the chip's side must meet.
The reset pins have the bounds given under Resets, and ``scan_mode`` and
``scan_en`` are held at 0 in func. In sign-off each input is driven by a
``BUFx4_ASAP7_75t_L`` and each output loads 4 fF, with 30 ps of setup and
10 ps of hold uncertainty and 5% of on-chip variation. Shift mode gives every
port 2 ns in and out against the 10 ns shift clock.

The table gives the arcs of the two timing models for one input and one
output of each interface, from run R21. Values are read at the first input
transition of each table and, for outputs, at 4 fF, or at the table's first
load where that is above 4 fF (``s_axis_tready``, ``up_credit`` and
``dn_data[0]``). Setup and hold are the larger of the rise and fall
constraints. The clock-to-output delay comes from the late arc (the timing
group without an ``sdf_cond``), its slower edge at SS and its faster edge at
FF. The models replace those of release 1.1, whose clock-to-output arcs at
SS were 13 to 99 ps shorter (run R18), so the chip's timing must be run
again with them.

===============  =====================  ============  ===============  =======  =======
interface        pin                    clock         arc              SS       FF
===============  =====================  ============  ===============  =======  =======
input stream     ``s_axis_tdata[0]``    ``clk``       setup            -56.6    -56.1
input stream     ``s_axis_tdata[0]``    ``clk``       hold             141.9    104.8
input stream     ``s_axis_tready``      ``clk``       clock to output  352.8    198.9
output stream    ``m_axis_tready``      ``clk``       setup            128.6    33.6
output stream    ``m_axis_tready``      ``clk``       hold             80.0     70.5
output stream    ``m_axis_tdata[0]``    ``clk``       clock to output  378.8    210.6
upstream link    ``up_data[0]``         ``clk``       setup            -39.7    -51.1
upstream link    ``up_data[0]``         ``clk``       hold             137.3    104.2
upstream link    ``up_credit``          ``clk``       clock to output  444.2    241.4
downstream link  ``dn_ready``           ``clk``       setup            159.5    57.4
downstream link  ``dn_ready``           ``clk``       hold             117.5    90.7
downstream link  ``dn_data[0]``         ``clk``       clock to output  379.7    209.1
register ring    ``ring_in_data[0]``    ``ring_clk``  setup            298.1    133.1
register ring    ``ring_in_data[0]``    ``ring_clk``  hold             19.5     25.7
register ring    ``ring_out_data[0]``   ``ring_clk``  clock to output  242.4    123.5
===============  =====================  ============  ===============  =======  =======

Power grid
----------

The grid is made by ``flow/pdn.tcl``. Offsets are from the core's lower-left
corner, and spacing is the gap between the ``VDD`` and ``VSS`` straps of a
pair. All sizes are in um.

======  ==========  =====  =======  =====  ======  ==============================
layer   direction   width  spacing  pitch  offset  use
======  ==========  =====  =======  =====  ======  ==============================
M1, M2  horizontal  0.018           0.54   0       rails along the cell rows
M5      vertical    0.12   0.072    5.4    0.3     straps over the core
M5      vertical    0.12   0.072    2.16   1.0     over each bank and its halo, crossing the bank's M4 stripes
M6      horizontal  0.288  0.096    5.4    0.513   straps
M7      vertical    0.544  0.096    10.8   1.0     straps
M8      horizontal  1.6    1.0      21.6   2.0     straps, not pins
M9      vertical    1.6    1.0      21.6   2.0     straps, which are the supply pins
======  ==========  =====  =======  =====  ======  ==============================

The M6 to M7 and M8 to M9 vias use a wider cut pitch (0.078 and 0.114 um),
because the default arrays break the cut spacing rules. Wires over 1 um wide
need 1 um of space on M8 and M9, which sets their spacing.

The chip's grid joins the block at its M9 pins. There are nine pairs, each 1.6
um wide and running from y = 2.151 to 210.069, with ``VSS`` centred at x =
4.16 + 21.6 k and ``VDD`` at x = 6.76 + 21.6 k for k = 0 to 8 (the last pair
at 176.96 and 179.56). A chip M9 strap that crosses the block must lie exactly
on a pin of its own net. The chip's M9 pitch there is therefore 21.6 um or a
multiple of it, and the macro is placed so that the chip's straps fall on
those positions. The block's own M8 straps run across the core at y = 4.16 +
21.6 k (``VSS``) and 6.76 + 21.6 k (``VDD``) for k = 0 to 9, so the chip's M8
straps stop at the outline. Each bank's M4 stripes reach the grid through the
M5 straps above it, and the chip's SRAM layout must keep its supply stripes on
M4.

The static IR-drop limit of 3% per rail is the block's own share of the
chip's budget. The drops of the two levels add, so the chip's grid above the
M9 pins must keep its own drop within the rest. Sign-off computes the drop at
the activity of the testbench's sustained workload, with each bank counted at
its own Liberty power plus 3 mW. The bank power rests on the SRAM's
typical-only view, and these figures are estimates.

The leakage at SS and FF is the figure that each timing model carries
(``cell_leakage_power``), and the leakage at TT is that of sign-off's power
run on the workload. The kit's SRAM view gives the eight banks 1.031 mW of
leakage at SS between them. That view is typical only and the flow uses it
at every corner, so the banks' share of each leakage figure is an estimate.
The table gives release 1.1's leakage (run R18) in parentheses. With most
cells RVT and a tree of LVT buffers, the leakage at SS fell by almost half.

=================================  =========================  =====
figure (run R21, func mode)        value                      limit
=================================  =========================  =====
power at the workload              58.5 mW
of which the eight banks           46.6 mW
of which the clock tree            3.2 mW
leakage at SS (model)              1.50 mW (R18: 2.75 mW)
leakage at FF (model)              1.07 mW (R18: 1.16 mW)
leakage at TT (workload)           1.09 mW (R18: 1.28 mW)
static IR drop on ``VDD``          0.83% (5.83 mV)            3%
static IR drop on ``VSS``          0.81% (5.66 mV)            3%
=================================  =========================  =====

Keep-outs and routing layers
----------------------------

The banks ring the array, two on each side, each with its long side upright
and its clock, enable and address pins turned toward the middle of the die.
Their places are fixed by ``flow/floorplan.py`` from the frozen outline:

====  =================  =====  ================  ===========
bank  instance           side   origin (um)       orientation
====  =================  =====  ================  ===========
L0    ``u_bank_l0``      south  69.930, 2.160     FN
L1    ``u_bank_l1``      south  106.650, 2.160    N
L2    ``u_bank_l2``      north  69.930, 167.976   S
L3    ``u_bank_l3``      north  106.650, 167.976  FS
P0    ``u_bank_p0``      west   2.160, 116.136    S
P1    ``u_bank_p1``      west   2.160, 54.000     FN
F0    ``u_bank_f0``      east   174.420, 116.136  FS
F1    ``u_bank_f1``      east   174.420, 54.000   N
====  =================  =====  ================  ===========

The macro itself is ``u_macro`` inside each instance. Inside the outline the
flow keeps these areas:

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - area
     - size
     - content
   * - core margin
     - 2.16 um
     - nothing but the pins and the grid between the outline and the rows,
       on every side
   * - bank halo
     - 2.0 um
     - round each bank, with the rows cut, no taps and a placement blockage
   * - bank channel
     - 20 um
     - between the two banks of each side. It holds that edge's port
       registers, the clock trunk, the bank wiring and the banks' hold cells.
   * - read registers
     - 3 um strip
     - just outside each bank's halo along its pin edge, for the registers
       that take the bank's read data
   * - crossbar registers
     - 5 um band, 40 um from the bank
     - toward the array, for the crossbar registers that drive the bank's
       address, data and enables. Their wires were planned to give most of
       the bank's input hold time, but at FF they give 3 to 8 ps of the 50
       (runs R15, R18 and R21). The bank's hold now comes from its clock
       branch (see Clocks), and run R21 has 68 delay cells at bank pins
       (run R18: 23, run R15: 720).

The register areas are inclusive, and other cells may share them. They matter
to the chip only for an ECO inside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - use
     - layers
     - set by
   * - signal routing
     - M2 to M7
     - ``min_signal_layer``, ``max_signal_layer`` in ``flow/settings.tcl``
   * - clock routing
     - M4 to M7
     - ``min_clock_layer``, ``max_clock_layer``
   * - cell pins and rails
     - M1, M2
     - the kit's cells and ``flow/pdn.tcl``
   * - signal pins
     - M4 (west, east), M5 (south, north)
     - ``pin_layer_horizontal``, ``pin_layer_vertical``
   * - power straps
     - M5 to M9, pins on M9
     - ``flow/pdn.tcl``

Sign-off's routing check holds the block's signals to M7 and below.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The layer plan leaves M8 and M9 over the block to the chip's power, and the
block routes no signal there. The abstract says so as follows:

- M1 to M7 are obstructed over the whole outline, except a notch round each
  signal pin that keeps 72 nm clear of it, so the chip reaches the pins from
  outside the outline.
- M8 is obstructed by the block's own strap shapes (ten ``VDD`` and ``VSS``
  pairs across the core), not over the whole outline.
- M9 holds the ``VDD`` and ``VSS`` pins and no obstruction.

``flow/abstract_lef.py`` writes these obstructions into the layout tool's
abstract, which had blocked every layer over the whole die. A chip router
could therefore place wires on M8 between the block's straps and on M9
between its pins. The chip should put only its power there, as the layer
plan says, and its M9 straps over the block must lie on the block's pins
(see Power grid).

Chaining engines
----------------

An engine's downstream link (``dn_*``, east edge) connects to the next
engine's upstream link (``up_*``, west edge). The chipset decides how many
engines are chained and in which order. The engine's own behaviour depends
only on its two configuration bits, which are latched for each tone with
``vectors_per_tone`` when its channel header is taken. A change of CONFIG
never reaches a tone already inside. The four cases are:

.. list-table::
   :header-rows: 1

   * - merge_enable
     - forward_enable
     - kept as finished rows
     - sent downstream
   * - 0
     - 0
     - local rows after triangularization
     - nothing
   * - 0
     - 1
     - local rows after triangularization
     - the same local rows
   * - 1
     - 0
     - local rows after the merge
     - nothing
   * - 1
     - 1
     - local rows after the merge
     - the residual, the peer's rows after the merge

The first engine of a chain runs with the merge off and forwarding on, the
last with forwarding off. With the merge on, an engine waits for the peer
block of the same sequence and tone numbers before it merges. The host must
give every tone's channel blocks the same 16-bit sequence number on all four
chips and increase it by one from tone to tone, because tone numbers start
again with every channel update and cannot order blocks. On a mismatch the
older block is dropped and the tone mismatch bit of STATUS is set.

The merge rotates the peer's 16 rows against the local pivot rows over
columns 0 to 15 only. A residual forwarded from one engine is already zero in
those columns, so the next engine's merge skips every rotation and keeps its
own rows unchanged. The design review records this as finding DR-20: chained
as planned, three engines finish pivots in columns 0 to 15, and the chain is
not one factorization of the 64 lines. Nothing was changed in the engine,
which does what the requirements state. Which columns each level of the
chipset's merge tree finishes, and how the residual is reordered between
levels, is a question for the chipset's schedule and lies outside the block.
The testbench's links run shows the behaviour under each configuration.

Credits
-------

The credit wire of a link is a level. The receiver holds ``up_credit`` high
while it is out of reset, the engine is enabled, its block buffer is free,
and either merge_enable is 1 or a tone taken with the merge on still waits
for its peer block. The sender starts exactly one block, header first, for
each rise of ``dn_credit`` while it has a block to send, and keeps a rise
that comes while it has none. A credit that is already high when the sender
leaves reset, or when its enable first reaches it, counts as a rise. Blocks
leave in the order of their tones, and a sender that sees the credit fall
and rise in mid-block starts that block again from the header. A receiver
that sees a header in mid-block discards the partial block. A compute reset
of the receiving engine therefore loses and doubles no block in transit,
though a peer block that it had taken is lost with its tones. A compute
reset of the sending engine loses the tones it holds, the block going out
among them, and the receiving engine's tone that waited for that block is
dropped at the merge check. A block that the receiver discards at a word
with last is followed by a four-cycle low pulse of the credit, so the
sender goes on with its next block.

Host ordering
-------------

The host sends tone n's host vectors after the header of tone n's
finished-row block has left on m_axis, and before the channel rows of tone
n + 3. A host vector outside that window, or for a tone that the
finished-row store does not hold, is consumed, answered by an error result
and flagged. The number of host vectors the store waits for before it
releases a tone is the ``vectors_per_tone`` field of CONFIG, zero included.
The host must drain m_axis whatever it is doing on s_axis, because a
back-pressured m_axis holds the finished-row store and, after two tones,
s_axis as well.

Inputs must be scaled so that no column's norm over the merged rows (16
local and 16 peer rows) exceeds 7.8 (31,950 LSB). A saturation anywhere sets
a sticky status bit.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - function
   * - ``scan_mode``
     - in
     - 0 in func, 1 in shift. Static, changed only with both clocks stopped.
   * - ``scan_en``
     - in
     - 0 in func, 1 in shift. Selects SI at every scan flop and is the test
       enable of every clock gate.
   * - ``scan_in[15:0]``
     - in
     - chain inputs, timed on ``clk`` in shift
   * - ``scan_out[15:0]``
     - out
     - chain outputs, each driven by a buffer from the chain's last flop

Shift is the only test mode. Every flop but the eight of the two reset
synchronizers is a scan flop on one of 16 chains, which differ in length by
at most one flop. The chains are stitched twice. The first stitch, after the
first placement, orders them by location. Once the clock tree is built they
are stitched again along the tree, taking the flops behind one clock gate as
one group, so that most hops join two flops on the same leaf net or under
the same gate and need no hold cells. Release 1.1 stitched leaf by leaf,
which crossed the row buffer's crowded columns once for every leaf. The
second stitch keeps the number and balance of the chains, the scan ports
and the ring domain's run with its two lockup latches, and its chains are
the ones in the netlist. In shift mode the constraints give every port 2 ns in and out
against the 10 ns ``clk``, the tester holds every other pin steady, and the
reset pins reach the flops directly through the synchronizers' bypass.

The ring domain's flops form one run in the middle of one chain, and every
chain starts and ends on ``clk`` flops. A lockup latch stands at each
change of clock along that chain, where it passes from the compute clock's
flops to the ring domain's and where it passes back. The latch is inserted
as a ``DLLx1_ASAP7_75t_L`` beside the launching flop, clocked from that
flop's leaf net and open while its clock is low, so the next flop's hold is
met whatever the skew between the two subtrees in shift. Timing repair may
resize it and the threshold step may change its flavour. On run R21 the two
latches came out as a DLLx1 (into the ring domain) and a DLLx2 (out of it),
both of the RVT set. On run R18 they were two DLLx3, of the SLVT set (into
the ring domain) and of the LVT set (out of it), and on run R15 a DLLx1 of
the SLVT set and a DLLx2.

The RTL ties ``scan_out`` to 0, because the chains exist only after
stitching, and the stitch replaces each tie cell with a buffer from the last
flop of its chain. An RTL simulation therefore sees ``scan_out`` at 0, and
only the netlist shifts. An equivalence check of the RTL against the netlist
must leave ``scan_out`` out, as ``make equiv`` does.

Both stitches give the scan ports to the chains in order of position along
the north edge, and ``scan_in[i]`` does not in general feed ``scan_out[i]``.
The pairs below are those of run R21 and follow from its pin order. That
order is release 1.0's, so runs R15 and R18 had the same pairs. The second
stitch can still put the ring domain's run on another chain and move single
flops between chains. On run R18 the run was on the chain from
``scan_in[6]``, and four chains of run R21 differ from R18's by one flop.
The chain report that the clock tree stage writes for run R21
(``build/qrd/scan_chains_cts.txt``) lists every chain with its flops
in order and is the reference for test. ``build/qrd/scan_chains.txt`` still
holds the first stitch's chains, which the netlist no longer has.

================  =================  ===============  =============================================
scan_in           scan_out           flops (R21)      note
================  =================  ===============  =============================================
``scan_in[9]``    ``scan_out[1]``    1,218
``scan_in[8]``    ``scan_out[2]``    1,218
``scan_in[7]``    ``scan_out[3]``    1,218
``scan_in[6]``    ``scan_out[4]``    1,218
``scan_in[5]``    ``scan_out[5]``    1,219            the ring domain's run and both lockup latches
``scan_in[4]``    ``scan_out[6]``    1,219
``scan_in[3]``    ``scan_out[7]``    1,219
``scan_in[2]``    ``scan_out[8]``    1,218
``scan_in[1]``    ``scan_out[9]``    1,219
``scan_in[15]``   ``scan_out[14]``   1,219
``scan_in[14]``   ``scan_out[15]``   1,219
``scan_in[13]``   ``scan_out[0]``    1,219
``scan_in[12]``   ``scan_out[10]``   1,219
``scan_in[11]``   ``scan_out[11]``   1,219
``scan_in[10]``   ``scan_out[12]``   1,219
``scan_in[0]``    ``scan_out[13]``   1,219
================  =================  ===============  =============================================

Estimates from the SRAM view
----------------------------

The SRAM macro ships only a typical view of its timing and power, and the
flow uses it at both corners. Every figure that rests on it is an estimate:

- Bank timing. The sign-off constraints give the bank arcs 10% of derate, twice
  the 5% of the rest, at SS and FF alike. The bank paths of the bank-path
  table (``make bank-table``) and every bank arc inside the two timing
  models rest on the typical view.
- Hold at the bank inputs. The view asks 50 ps of hold at every corner. At
  FF the block meets it with the typical view by clocking each bank ahead of
  its crossbar registers (see Clocks), with 68 delay cells at bank pins, and
  every bank input keeps at least 23.1 ps of hold slack (run R21). The
  fast-corner hold table (``make hold-table``) lists the worst path into
  each bank. The chip must check hold at the bank inputs again with its
  SRAM's own fast view, and a miss there needs an ECO inside the block.
- Bank power. Sign-off counts each bank at its Liberty power plus 3 mW, so
  the power at the workload and the IR drop under Power grid are estimates,
  and so is the banks' share of every leakage figure there.
- Layout. The banks are empty cells in the GDS, and DRC and LVS took them as
  black boxes.
