R1: first synthesis and placement of the whole RTL
==================================================

The first build of the complete RTL (ROTATION_CELLS = 2) went through
synthesis, the floorplan, scan and placement at 1.0 GHz. Timing is at SS with
placement parasitics, ideal clocks, 5% derates and 30 ps of uncertainty.

======================  ==========================
figure                  value
======================  ==========================
synthesized cells       74,228 (18,949 registers)
placed standard cells   79,630
area with banks         19,636 um2
utilization             49.0% placed
setup WNS / TNS         +66.7 ps / 0
SLVT share              4.2% of cells
synthesis               48 s, 1.4 GB
placement stage         37 s, 1.3 GB
======================  ==========================

The size is about 1.5 times the planned 50,000 cells, so the core came out at
190.08 x 208.98 um instead of the planned 160 x 177 um (13,100 um2 of cells
with flops at their scan-twin area, against the plan's 8,000 um2). The
rotation array alone holds 36,000 cells and 7,700 registers, most of them the
two 32-word pivot buffers and the array's queues.

The netlist showed that synthesis built the reset synchronizer's scan bypass
(``scan_mode ? rst_n : stage``) as an OA222 with a consensus term, which left
a timed arc from ``rst_n`` to every synchronous reset with scan_mode at 0::

  rst_n -> OA222 _085119_ -> u_gen.active_magnitude[7]/D   (bounded by 1 ns max_delay)

The bypass is now built from two fixed kit cells (INV and AO22), as in the
ring clock multiplexer, so case analysis on scan_mode removes the arc.
