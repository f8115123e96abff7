R2: choice of the rotation cell count
=====================================

The requirement accepts one to three rotation cells and sets the block at
about 50,000 cells, so the count was chosen from synthesis at each value. The
synthesis is the flow's own (slow corner, LVT and SLVT, registers kept),
with the parameter overridden, on the RTL of the sequencer's first complete
version. The local step is the testbench's sustained workload built at each
count (``tests/bench/run_cells.sh``).

=====  ===========  ==========  ==================  ====================
cells  synthesized  registers   local step, cycles  cycles times cells
=====  ===========  ==========  ==================  ====================
1      69,990       17,806      14,313              14,313
2      74,025       18,364      7,249               14,498
3      78,606       18,922      4,929               14,787
=====  ===========  ==========  ==================  ====================

Every count meets the goal of at most 14,800 cycle-cells, the three-cell
build by only 13. One cell comes nearest the planned size, so the block is
delivered with ROTATION_CELLS = 1. The size stays about 40% above the plan at
every count, because the cells are a small part of the block: a rotation cell
is about 4,300 cells, while the pivot buffers, the queues, the generation
cell and the solver do not change with the count. The locked ceiling is
100,000 cells, with synthesis allowed 1.5 times that.

The figures at two cells come from the flow's run R9, and those at one and
three from separate synthesis runs of the same RTL. The local step at each
count was measured before the testbench was final. The sign-off bench run
at the delivered count gives the figure of record.
