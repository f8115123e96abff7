R17: hold padding recovered at its causes
=========================================

Release 1.0 met hold with 10,540 delay cells, about one placed cell in
eight (``r15_hold_paths.rst``): 9,207 on scan chain hops, 720 in front of
bank pins, 543 in front of other register pins, 50 at ports and the rest
at synchronizers. R17 lays the frozen RTL out again on the frozen outline
with the padding removed at its causes. No RTL, port or function changed.
R17a to R17i are working-tree runs of the flow to the ECO's database, each
judged with part of the sign-off command (slack, electrical, IR or
parasitics alone), the clock check and the hold table. The whole sign-off of
the chosen layout is R18.

Chain hops
----------

The chains were stitched by location after the first placement, before the
tree existed, so a hop usually joined flops behind different clock gates.
The hold table's chain section, run on R15's routed database, classes each
hop by the clock relation of its two flops (func mode, FF, slack in ps)::

  class                  hops   padded  delay cells  median  worst
  same leaf              5305        0            0    17.2    6.3
  same gate, other leaf  1385        9            9    15.5    6.0
  ungated, other leaf     626      140          159    16.4    6.0
  other gates          12165     8058         9054    15.6    4.7
  scan_in port             16        4            6    16.5    6.6

A hop inside one leaf needs nothing. With both clocks equal, SDFHx1's clock
to QN (29 to 34 ps at FF) covers the SI pin's hold time (up to 8 ps at the
usual slews) and the 10 ps uncertainty with 13 ps or more to spare. A hop
onto another branch also sees the skew between the two leaves, and the 5%
derate on both unshared clock paths, which for two leaves under different
gates come to 100 ps or more at FF. On R15's tree before repair, hops whose
capture clock (late) came 20 to 30 ps after the launch clock (early) fell
under the repair's 5 ps margin in 4,344 of 10,368 cases, and every hop with
40 ps or more did.

The tree stage now stitches the chains again once the tree is built, leaf
by leaf along the tree (``flow/cts.tcl``, ``flow/scan.tcl``). It keeps the
16 chains of 1,218 to 1,219 flops, the ring domain's run in the middle of
one chain with its two lockup latches, the synchronizer stages and the scan
ports, and removes the 97 buffers and inverters that placement repair
had put on hops alone. A model of the hops from R15's tree (the launch's
early arrival less the capture's late arrival, with the common path's
pessimism removed) predicted 151 of 19,498 hops under 8 ps, against 7,907
for the order by location, for 69 mm of SI wire against 51 mm.

Bank inputs
-----------

The crossbar registers that launch into a bank sit behind that bank's
clock gates, and R15 clocked each bank from a buffer beside the nearest
register's leaf. The bank's clock then came 10 to 36 ps after its crossbar
registers' at FF, and six of the eight banks had 69 to 74 of their 75
inputs under hold before repair, by up to 33 ps. The tree stage now gives
each bank a branch of its own from one of the four tree nets above the
clock gate of its earliest crossbar register, and keeps the latest branch
that leaves 20 ps of hold at FF and stays within 65 ps of the latest
register at SS. On R15's tree, a buffer at the bank fed from the gate's own
input net gave -31 to -9 ps of hold, from the net above it -7 to +17 ps,
and from the one above that +13 to +43 ps.

Trials
------

R17a used one buffer at the bank, a hold target of 10 ps and the old setup
margin of 50 ps. The hold repair still put 120 delay cells in front of
bank pins, 86 of them at F1, whose inputs had kept 11.3 ps before the setup
repair that runs between the bank step and the hold repair. We did not
trace what that repair changed on F1's paths. Sign-off's slack check gave
+86.6 ps of setup at SS, under the 90 ps floor. The worst paths were set by
the tree: ``u_gen.active_phase[2]`` (clock at 235.6 ps at SS) into
``u_gen.u_s_imag_dot.low_product[1][16]`` (205.3 ps). This tree differed
from R15's because R17a also placed the first stitch's lockup latches by
the launching flop, which moved the placement a little.

R17b raised the bank target to 20 ps and made the repairs after the tree aim
100 ps past the clock (``tree_setup_margin``). The global-route stage then
found three hold ends failing by up to 13.4 ps and added 806 delay cells,
because its hold repair pads every end that it takes on. R17c keeps that
repair to the ends that miss (``-hold_missed_only``): 727 delay cells and
+123.6 ps of setup in sign-off. But the clock check failed, with 89.1 ps of
skew at SS. The registers alone spread over 72 ps (215.7 to 287.9 ps), with
a tail in ``u_array.g_buffer`` 40 ps above the median, against 47 ps on
R15's tree. R17d bounded that tree's skew at 20 ps instead of 40: 499 delay
cells, but the latest register came to 302 ps in the estimate and the ECO
left an end at 3.3 ps, so the bound stayed at 40.

R17e placed the first stitch's lockup latches as 1.0 did, so that placement
and tree are 1.0's to the byte (the placed DEF has the same digest). It gave
594 delay cells, 2 of them at bank pins, but the clock check failed again
with 88.0 ps: five banks hung on the level-1 net ``clknet_1_1__f_clk``, and
their wires delayed every register below it, so the latest register came at
262.9 ps against R15's 246.3 ps. R17f put the single buffer by the feed net
instead, which left the tree alone but drove the wire and the bank pin from
a small cell, and its hold repair put 297 cells at bank pins. R17g timed the
latest register again for each choice and hung the banks in rounds, and did
not settle in three rounds. R17h gives each bank a branch of two buffers: a
BUFx16f by the feed net drives the wire, and a last buffer by the bank drives
its pin. The latest register moved by 5 ps and the clock check passed with
69.1 ps, but the three sizes of the last buffer left steps of 25 ps, and
119 delay cells stood at bank pins. R17i offers eight sizes (BUFx4 to
BUFx16f, LVT and SLVT), which R18 keeps.

.. list-table::
   :header-rows: 1

   * - run
     - delay cells
     - chain
     - bank
     - port
     - reg. to reg.
     - setup, SS
     - hold, FF
     - clk skew, SS
   * - R15
     - 10,540
     - 9,207
     - 720
     - 50
     - 543
     - +104.4 (so)
     - +4.5 (so)
     - 47.1
   * - R17a
     - 714
     - 63
     - 120
     - 74
     - 456
     - +86.6 (so)
     - +4.8 (so)
     - 65.7
   * - R17c
     - 727
     - 74
     - 0
     - 111
     - 541
     - +123.6 (so)
     - +5.0 (so)
     - 89.1, fails
   * - R17e
     - 594
     - 90
     - 2
     - 17
     - 478
     - (flow +115.2)
     - +5.7 (table)
     - 88.0, fails
   * - R17h
     - 546
     - 85
     - 119
     - 6
     - 334
     - (flow +129.1)
     - +4.9 (table)
     - 69.1
   * - R17i
     - 461
     - 81
     - 23
     - 6
     - 349
     - (flow +121.0)
     - +5.4 (table)
     - 65.2

Delay cells count the flow's repair and the ECO together, by the class of
the pins that they pad (the hold table), so the classes add up to a little
less than the total where a cell pads several classes. (so) marks sign-off's
figure, (flow) the flow's own timing after the ECO, and (table) the hold
table on sign-off's extraction, which agreed with sign-off on R15 and R17c.

Ports and register to register
------------------------------

The port cells came to 6 on the final tree, but to 74 and 111 on the trees
of R17a and R17c. They follow where the port registers' leaves fall against
the mean arrival that the port budgets count from, which the tree builder
does not aim at. The 349 cells in front of other register pins
(R15: 543) pad paths between clock gates whose subtrees the tree builder
balanced coarsely. The worst groups on R17a were the sweep's queue entries
(111 cells), clocked about 40 ps after ``u_array.write_data_q`` that feeds
them, the link and stream input registers (128 cells), clocked up to 14 ps
after the mean arrival that the port budgets count from, and the link's
buffer entries (49 cells). A tighter skew bound for the tree (R17d) took
these down but cost insertion delay and setup, so they stay. Only a tree
that balances the gated subtrees more closely would remove them.

What was not checked
--------------------

R17a to R17i ran only parts of sign-off, the clock check and the hold table.
The flow's own shift scenes time no flop behind a clock gate, because the
kit's clock gate view passes no edge while ``scan_en`` is 1. The functional
scenes time the same SI pins, and sign-off times shift with the gate's arc
mended, so nothing was missed on these layouts, but the flow's shift hold
repair sees only the ungated flops.
