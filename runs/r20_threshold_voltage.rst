R20a to R20m: threshold voltage by slack, and the global-route hot spot
=======================================================================

Release 1.1 (run R18) used two of the kit's three flavours. Every cell that
was not SLVT was LVT, and the repairs after the tree, which aimed 100 ps
past the clock, had doubled the SLVT share to 12.4%. Its hand-off view gave
2.75 mW of leakage at SS. Timed again on R18's database with sign-off's SS
extraction, that splits as follows:

=======================  ==========  ====================
part                     leakage     at SS, by the timer
=======================  ==========  ====================
eight banks              1.031 mW    their typical view
LVT cells (68,213)       0.917 mW
SLVT cells (9,629)       0.799 mW    of which the clock tree 0.246 mW
whole block              2.746 mW
=======================  ==========  ====================

At SS an LVT cell leaks about 6.8 times its RVT twin and an SLVT cell about
6.4 times its LVT twin, by the mean of each cell's leakage states in the SS
libraries (INVx2: 0.71, 4.83 and 30.7 nW; SDFHx1: 1.86, 12.7 and 80.8 nW).
With every cell of R18 in RVT, the standard cells would leak 0.153 mW and
the block 1.184 mW. The banks alone take 1.031 mW of the 1.2 mW target,
and an RVT clock tree is too slow (below), so the target cannot be met on
this design whatever the flavours: with the tree in LVT (0.04 mW) and every
other cell in RVT the block would leak about 1.22 mW.

Threshold step
--------------

``flow/vt.tcl`` and the tree stage give each cell the slowest flavour that
its paths allow, once the tree is built and timed. Swapping R18's tree
buffers on its tree stage database gave 296 ps of latest insertion at SS
with LVT buffers and 379 ps with RVT ones, against the 350 ps limit, so the
tree is built of LVT buffers (``cts.tcl``).

R20a swapped every cell whose worst slack cleared the 90 ps margin by a
step (300, 200, 150 ps and so on), then gave back every cell of the step on
each path under the margin, path by path. At the 30 ps step it still found
paths under the margin after 20 rounds and stopped, because each round gave
back only the worst path of each end, and the next path of the same end
then came up. R20b gave back instead every cell of the step whose own
worst slack fell under the margin, but it swapped each cell as soon as it
was chosen, so each slack query that followed timed the block again, and it
was stopped after four minutes in the first step. From R20c the cells of a
step are chosen first and swapped together. R20c's tree stage took the
standard cells to 59,124 RVT, 13,066 LVT and 6,182 SLVT (1.763 mW in the
estimate, banks included, and 1.722 mW after the repairs that followed),
but global routing had 148 edges over capacity and detailed routing left
two violations at one flop pin.

R20d added the second step, SLVT to LVT, but the setup repair after the
steps gave SLVT back to 1,826 cells (3,528 to 5,354). R20e moved that repair
ahead of the steps and repaired again after them, and the second repair
resized 29,914 cells, 13,094 of them to another flavour, and took SLVT from
2,621 back to 5,271 cells. From
R20f the tree's setup repair runs before the steps, and after them only a
repair one cell at a time where a path is still under the margin (none was
on R20f). With the LVT tree no feed gave a bank's inputs the 20 ps of hold
at FF that the branches aim for: -5.3 to 18.3 ps on R20d with an LVT first
buffer, and -9.7 to 12.9 ps on R20e with the SLVT one of release 1.1, which
stays. The hold repair pads the rest (see the closing run's record).

Global routing's repair still gave about 2,400 cells SLVT twins (R20f). On
R20k a third step after that repair gives every SLVT cell whose paths keep
the route's 60 ps margin its LVT twin, which took SLVT from 4,984 cells to
1,446. The twins share footprint and pins, so no wire changes.

R20k's standard cells by stage (the tree stage's own leakage estimate at
SS, banks included):

=====================================  ======  ======  ======  ==========
after                                  LVT     SLVT    RVT     leakage
=====================================  ======  ======  ======  ==========
placement and the tree's repair        71,983  5,759   0       2.410 mW
step to RVT                            10,270  4,918   62,554  1.653 mW
step from SLVT to LVT                  12,496  2,692   62,554  1.534 mW
global route's repair                  11,093  4,984   62,502  1.681 mW
step from SLVT to LVT after it         14,631  1,446   62,502  1.462 mW
ECO (``make check-vt``)                14,609  1,479   62,493
=====================================  ======  ======  ======  ==========

Margins
-------

Each stage's database of R20k was timed again with the next stage's wire,
and the setup slack of every end under 150 ps was compared end by end:

=====================================  =====  ========  =============  =====
from, to                               ends   median    one in twenty  worst
=====================================  =====  ========  =============  =====
tree stage estimate, global route      2,189  -6.9 ps   -37.6 ps       -52.5 ps
global route, routed (flow's RCX)      1,781  -5.4 ps   -40.6 ps       -62.0 ps
flow's extraction, sign-off's          2,240  +13.6 ps  +4.4 ps        -0.4 ps
=====================================  =====  ========  =============  =====

So the tree stage aims 90 ps, global routing 60 ps and the ECO 55 ps on the
flow's extraction, each a little more than the median loss above the next,
and the tail is left to the next stage's repair. On R20k global routing
ended at +60.6 ps, detailed routing at +16.6 ps on the flow's extraction,
and the ECO found 50 ends under 55 ps and mended them by resizing 49 cells
(39 to a faster flavour), with 183 nets routed again and no violation left:
+56.6 ps. Release 1.1's single 100 ps margin had been set from the worst
path alone, which lost only 7 ps from global to detailed routing on R18,
when few ends were near it.

Sign-off of R20k, and two misses
--------------------------------

``make signoff`` on R20k's layout passed every check of the sign-off
command but ``record``, which compares with release 1.1's figures and
failed as it should where they moved (power 58.56 mW against 59.79, setup
+62.6 ps against +133.9). The clock check passed (226.1 to 292.7 ps and
66.6 ps of skew at SS, 138.6 to 181.1 ps and 42.5 ps at FF), as did the
Vt check, the scan shift simulation and the four-state run. The hold table
counted 422 delay cells (68 at bank inputs, 29 on chain hops, 322 register
to register, 3 at synchronizers). The leakage at SS, timed with sign-off's
extraction, was 1.466 mW, of which the banks 1.031 mW. Two floors were
missed:

- The bank path table gave the paths from the read registers to the array
  215 to 395 ps at SS, against 400 ps. The threshold step kept its 450 ps
  bank margin only on the paths into the banks and from the banks to their
  read registers, and global routing's repair then put RVT inverters on
  these paths (L3: a read register and six cells, all RVT, with 120 to
  130 ps of slew). The step now counts the paths from the read registers
  as bank paths too, and after the tree's repairs and after global
  routing's every RVT cell on a bank path under 450 ps takes its LVT twin
  (9 and 180 cells on R20m). R20l stopped at the tree stage on a command
  that the layout tool does not have, and R20m, mended, kept every bank
  path at 411 ps or more on the flow's own extraction.
- Sign-off found a scan_in path at 3.2 ps of hold in shift at FF, and a
  link input at 3.9 ps, against 4 ps. Port budgets count from the register
  whose clock arrives at the mean, which sign-off picks at each corner,
  while the flow reads each mode's constraints once for both corners. The
  flow's register was clocked 4.2 ps after sign-off's at FF, and the flow
  timed the same scan_in path at 7.3 ps. The ECO now mends ends fed from
  an input port up to 12 ps, 6 ps over its margin for the others: 7 delay
  cells in place of 2 on R20k's final database, and 10 on R20m.

R20m's global routing ended with 7 edges over capacity (9 at the first
route), where R20k's ended with 2, with the same placement: the tree
stage's and the repairs' cells changed, and the column sits at the edge of
its capacity.

Global-route hot spot
---------------------

R18 ended global routing with 51 gcell edges one track over the adjusted
capacity, all in the column west of the array at x 35 to 45 um and y 72 to
91 um. R18's global route, run again on its tree stage database, gave the
same reports to the byte. On those 51 edges the nets that carry a chain hop
went from 14 crossings on R15 to 74 on R18, against 57 and 46 for the clock
tree and 314 and 295 for the rest, and the banks' new branches cross none of
them. The column is the west half of the array's row buffer: bit k of all
32 words of a half sits in one cluster, so each word's 64 registers spread
over a column about 110 um tall, packed to 67 to 72% against 49% for the
core, and each word has its own clock gate with five or six leaves laid
over one another. The stitch along the tree went leaf by leaf, so each
leaf's run of a chain crossed the column: chain wire inside the window grew
from 237 um (R15) to 1,155 um (R18).

Four fixes were tried at global route, with the layer capacities unchanged:

=====================================================  ============  ============
change (run)                                           first route   after repair
=====================================================  ============  ============
R18                                                    76            51
chains grouped by clock gate (R20f)                    43            35
and two sites of padding on the word registers (R20g)  4             2
and three sites (R20h)                                 1             3
two sites and routability-driven placement (R20i)      22            17
routability-driven placement alone (R20j)              22            13
=====================================================  ============  ============

Grouping by gate takes a gate's flops as one group, so each word crosses the
column about once: 34 to 36 chain hops cross the window's horizontal cuts
on R20g against 41 to 48 on R18, and the chain wire inside the window fell
to 748 um (60.8 mm in the block, against 69.3 mm). Grouping at the net above
the gates instead put 4,306 hold cells into the tree stage, and was not
kept. The padding spreads the column. Routability-driven placement made it
worse. It can only see the chains of the first stitch, which are short, and
not the ones that the tree stage lays. R20g's two remaining
edges lie on M3 at x 43.9 um, y 69.0 and 79.2 um, each one track over, with
free tracks. Each carries 17 nets against 16 tracks: 7 data nets, 3 chain
hops of the row buffer, 1 or 2 clock nets, and on one of them a branch of
scan_en.
R20k to R20m and the closing run keep R20g's placement. The target of no
edge over capacity is missed (see the closing run's record).

The congestion maps of the area before (R18) and after (the closing run,
R21, the same layout as R20m) are in ``r21_signoff.rst``.

Shift timing in the flow
------------------------

The stages from the tree on now read the same run-time copies of the
sequential libraries as the hold table, without the condition on the clock
gate's open-gate arc. They found nothing new: on R20k's ECO database the
flow's shift scene at FF timed 39,395 register pins with a worst hold of
6.0 ps with the copies and with the kit's libraries alike, and on R18's tree
stage database the clock reached a gated register at FF in shift
(88.9 to 104.4 ps at a row buffer gate's output) and every one of the
19,499 SI pins was timed with the kit's libraries. The condition stops the
edge in OpenSTA, which the hold table runs, but not in the layout tool's
timer. Release 1.1's record said the flow's shift scenes timed no gated
flop; that was wrong for the flow's own timer.

Not checked
-----------

The margins rest on R20k alone. The split of R18's leakage comes from the
timer with sign-off's SS extraction and the kit's Liberty files, and the
bank figures from the banks' typical-only view, so both are estimates. The
hot spot maps and the counts of nets on the edges come from the router's
gcell usage, dumped and drawn by scripts that are not part of the project.
