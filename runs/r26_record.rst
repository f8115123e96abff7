R26 and R28: release 1.3's record runs, SIGNOFF PASS
====================================================

``make signoff SIGNOFF_OPTIONS="--record -j 7"`` ran from a clean checkout
with an empty build folder for each configuration: R26 for the 1.0 GHz
block at commit 31f581d, R28 for the 1.2 GHz grade (``GRADE=1200``) at
commit 0ca16d9, which adds the copied pins and a note in the tools'
README. The later commit changes nothing that the 1.0 GHz configuration
builds, as R27 showed. The two ran side by side with the other runs of the
day, sign-off on 7 cores each and the flow on 8 threads, so their wall
times are no guide.

R26: the 1.0 GHz block
----------------------

The layout is release 1.2's. The synthesized netlist and every DEF from
placement to the ECO have R21's digests (ECO 8d0d0e6d), and the hand-off
LEF and both timing models, the bank table and the hold table equal R21's.

::

  PASS  slack        45 of 45 items passed, 2752 s
  PASS  drc          3 of 3 items passed, 3648 s
  PASS  ir           2 of 2 items passed, 3787 s
  PASS  clocks       13 of 13 items passed, 4082 s
  PASS  routing      5 of 5 items passed, 4141 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the same 18 figures for ``qrd`` as R21 did, so
``runs/signoff.csv`` did not change for it. The own checks passed with
R21's figures (insertion 225.8 to 292.0 ps and skew 66.2 ps at SS, SLVT
2.9%), ``make handoff`` wrote every view, and ``make signoff`` returned 0
after 86 minutes.

R28: the 1.2 GHz grade
----------------------

The layout is R27's: the ECO's DEF has the same digest (452eafec...), so
R27's flow figures stand for it.

::

  PASS  slack        45 of 45 items passed, 2134 s
  PASS  drc          3 of 3 items passed, 2948 s
  PASS  clocks       13 of 13 items passed, 3087 s
  PASS  routing      5 of 5 items passed, 3124 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS qrd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty, and ``record`` wrote 18 figures for
``qrd_1200`` beside the block's rows of ``runs/signoff.csv``. The own
checks, run by ``make signoff`` after the command::

  check-clocks     SS 228.6 to 297.1 ps, skew 68.5 ps; FF 134.1 to 181.8 ps, skew 47.7 ps  PASS
  check-vt         SLVT 5.2% of the standard cells, RVT 71.5%                            PASS
  scan-sim         16 chains of 1,218 to 1,219 flops, every chain shifts                 PASS
  xsim             870 clk and 84 ring_clk samples, no unknown control output            PASS
  bank-table       written                                                               PASS
  hold-table       written, 280 delay cells                                              PASS
  check-floorplan  48.23% at the floorplan, 49.79% placed, frozen outline                PASS

``make handoff`` wrote every view, and ``make signoff`` returned 0. The
grade's LEF equals R21's, and so release 1.0's to 1.2's, byte for byte.

Before and after
~~~~~~~~~~~~~~~~

Measured as in ``r21_signoff.rst``: cells and leakage by flavour from
``make check-vt`` (the libraries' state mean), leakage at SS and FF from
the hand-off Liberty views, at TT and the power at the workload from
sign-off, delay cells from the hold table. The grade's workload runs at
1.2 GHz. Standard cell area at placement is the placement's design area
less the banks, and after routing sign-off's; the percentages are of the
frozen core with the banks.

====================================  ==========================  ==========================
figure                                1.2 at 1.0 GHz (R21)        1.3 grade (R28)
====================================  ==========================  ==========================
synthesized cells                     70,796                      72,154
placed cells                          78,514                      80,711
standard cell area, placement         13,759 um2 (49.3%)          13,946 um2 (49.8%)
standard cell area, routed            13,821 um2 (49.8%)          14,065 um2 (50.5%)
LVT, RVT, SLVT cells                  14,464, 61,806, 2,244       18,740, 57,734, 4,237
leakage by state mean, L, R, SL       247, 147, 245 uW            318, 138, 449 uW
leakage at SS (Liberty view)          1.50 mW                     1.71 mW
leakage at FF (Liberty view)          1.07 mW                     1.08 mW
leakage at TT, at the workload        1.09 mW                     1.12 mW
power at the workload                 58.54 mW at 1.0 GHz         65.38 mW at 1.2 GHz
of which the banks                    46.59 mW                    50.89 mW
of which the clock tree               3.22 mW                     3.70 mW
of which the rest                     8.73 mW                     10.79 mW
static IR drop                        0.833% (5.83 mV)            0.911% (6.38 mV)
setup, func, SS, TT, FF               +63.6, +312.7,              +60.2, +188.6,
                                      +380.3 ps                   +238.4 ps
setup, shift, SS, FF                  +4,811, +4,886 ps           +4,799, +4,884 ps
hold, func, SS, TT, FF                +19.8, +12.6, +5.4 ps       +15.4, +13.2, +5.0 ps
hold, shift, SS, TT, FF               +19.8, +12.6, +5.4 ps       +15.3, +12.5, +5.0 ps
worst setup path                      ``s_q[17]`` to              ``column_q[2]`` to
                                      ``high_product[2][16]``     ``pivot_read_data_q[17]``
                                      in the rotation cell,       in the array, 13 stages
                                      23 stages
ends within 20 ps of the worst        221                         299
delay cells, all                      431                         280
on chain hops, at bank pins           31, 68                      27, 6
between registers, other              329, 3                      246, 1
global route, edges over capacity     7 (9 at first)              120 (189 at first)
wire length                           745.6 mm                    787.5 mm
clk insertion, SS                     225.8 to 292.0 ps           228.6 to 297.1 ps
clk insertion, FF                     138.3 to 180.6 ps           134.1 to 181.8 ps
clk skew, SS and FF                   66.2 and 42.4 ps            68.5 and 47.7 ps
every bank path, SS                   409 ps or more              211 ps or more
====================================  ==========================  ==========================

The worst setup path of the grade starts at
``u_array.g_job[0].column_q[2]``, a flop behind the job's clock gate, and
runs through 13 stages of AND-OR and OR cells that pick the pivot column's
entry from the row buffer into ``u_array.pivot_read_data_q[17]``. The 299
ends within 20 ps of it are 24 of ``u_array.pivot_read_data_q``, 17 of
``u_array.write_data_q``, the product registers of the rotation cell's,
the back-substitution's, the generation cell's and the phase rotation's dot
products, and 11 row buffer words. No one class limits the grade: the
threshold step gave every path's cells RVT down to the margins.

Bank paths at SS on sign-off's extraction (``make bank-table``):

====  ==========  ========  ============  ========  ===================  ========  ==========  ========
      read stage            to the array            address and enables            write data
bank  slack (ps)  wire (%)  slack (ps)    wire (%)  slack (ps)           wire (%)  slack (ps)  wire (%)
====  ==========  ========  ============  ========  ===================  ========  ==========  ========
L0    486         0         240           4         384                  2         407         5
L1    474         0         247           3         397                  2         407         4
L2    470         1         251           4         371                  3         402         4
L3    480         1         211           5         374                  2         422         5
P0    486         2         276           6         399                  2         441         3
P1    491         2         260           3         374                  2         421         3
F0    481         0         279           5         404                  2         456         2
F1    481         1         242           4         390                  2         435         3
====  ==========  ========  ============  ========  ===================  ========  ==========  ========

The grade's floor for these is 200 ps. The paths to the array keep 211 to
279 ps, the others 371 ps or more. At FF the worst hold path into each bank
keeps 20.7 to 38.9 ps (``make hold-table``).

Global routing ended with 120 gcell edges one track over the adjusted
capacity (189 at first), all with free tracks and none short of tracks.
The router's congestion report after repair lists 108 places, 106 of them
in x 28 to 60 um and y 60 to 120 um (62 in x 40 to 60 um and y 80 to
100 um), in the column west of the array where release 1.1 had its hot
spot, and 82 of them horizontal. Detailed routing left no violation, and
sign-off's routing check passed.

.. image:: r28_route.jpg
   :width: 320
   :alt: routed 1.2 GHz grade

What was not checked
~~~~~~~~~~~~~~~~~~~~

The bank figures rest on the SRAM's typical-only view and are estimates,
and so are the banks' power and leakage. The grade's margins rest on the
stage losses of R24, one layout. The congestion was not mended, because no
edge is short of tracks. The release runs and the CI run that follow are
recorded apart.
