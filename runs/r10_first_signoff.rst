R10: first pass to GDS and the first whole sign-off run
=======================================================

The RTL as delivered (ROTATION_CELLS = 1) went from synthesis to GDS through
the clock tree, global and detailed routing, fill and the timing ECO, and the
whole sign-off command then ran on the ECO database (``7_eco.def`` and its
GDS) in both modes at SS, TT and FF. The run is the reference for RTL freeze
and the outline.

========================  ====================================================
stage                     result
========================  ====================================================
synthesis                 67,469 cells, 17,806 registers
floorplan                 die 189.00 x 207.36 um, core 184.68 x 203.04 um
                          (aspect 1.10), 48.3% at the floorplan
scan                      16 chains of 1,112 to 1,113 flops, 2 lockup latches
placement                 no setup violation at SS (ideal clocks)
clock tree                insertion 230 to 265 ps, skew 35 ps (tree builder)
global route              overflow 0, WNS +32.9 ps, hold 0.0 ps (flow)
detailed route            0 violations
final                     WNS -9.3 ps, TNS -17.6 ps, hold +2.9 ps (flow)
timing ECO                4 delay cells, WNS +3.0 ps, hold +4.1 ps (flow)
to GDS                    6 min 50 s, 4.8 GB peak (8 and 4 threads)
whole sign-off            43 min, 10.3 GB peak
========================  ====================================================

The sign-off verdict was FAIL, with 22 checks passed::

  PASS  slack        45 of 45 items passed
  PASS  clocks       13 of 13 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed   (58978 markers in 13 rules that stock blocks break too, not judged)
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  coverage     3 of 3 items passed   (lines 99.6%, branches 98.4%)
  FAIL  parasitics   0 of 3 items passed   26 of 84708 loaded nets have no or partial parasitics
  ERROR power        the parasitics do not fit the layout (net scan_out_buffer_scan_out\[11\] not found)
  FAIL  gatesim      0 of 20 items passed  m_axis word a31bc45d2056cbb7 outside a block (cycle 0)
  FAIL  rtl          5 of 6 items passed   82 of 18274 registers' next states differ from the RTL
  FAIL  mutants      1 of 2 items passed   76.667 % (at least 85), 23 of 30 caught
  ERROR record       runs/signoff.csv has no row for qrd

=======================  ==========  ==========
figure (sign-off)        value       limit
=======================  ==========  ==========
setup slack, func SS     +23.2 ps    0
hold slack, func FF      +2.7 ps     0
clock latency, SS        243.5 ps    350 ps
clock skew               44.5 ps     80 ps
port skew                26.5 ps
clock slew, TT           45.1 ps     60 ps
utilization              50.9%
DRC violations           0
router violations        0
=======================  ==========  ==========

Causes and fixes:

- Parasitics, power and IR drop. Every unannotated net touches one of the
  scan-out buffers that the stitch script creates, whose instance names
  carried the port's bus brackets (``scan_out_buffer_scan_out[11]``). The
  parasitics of their pins were not matched, and the power run could not
  find the net. The three scan outputs whose buffer had been replaced by
  repair were annotated. The buffers are now named without brackets.
- Gate simulation. The testbench checked m_axis from the first clock edge,
  before its own reset at 1 ns, so a netlist's random start state put a word
  on the port. The port checks now wait for the first reset.
- RTL comparison. Synthesis removed the constant low bits of the reciprocal
  scaling multipliers' pipeline registers in the solver and recoded the bits
  that follow, so 12 RTL registers had no partner and 82 differed. They are
  listed as retimed, and the placed netlist is proved equal to the RTL by the
  equivalence check. 1,295 multiplier registers of the rotation cell remain
  undecided and rest on sign-off's random runs.
- Mutants. Seven survivors need better tests (``signoff/pending``).
- Record. ``runs/signoff.csv`` is written by a run with ``--record``.

The clock tree's bank report at FF, before and after hold repair (review
finding DR-12), 75 inputs a bank including the clock pin::

  bank   failing after the tree  worst   after repair  worst     hold cells
  f0     0                        5.5    0             11.3 ps    1
  f1     0                        5.4    0             10.4 ps    1
  l0     0                        9.4    0             14.4 ps    1
  l1     0                        1.4    0             11.4 ps   12
  l2     0                        5.6    0             10.6 ps   14
  l3     0                        6.9    0             12.9 ps    1
  p0     20                      -5.4    0              5.5 ps   63
  p1     0                        6.0    0             10.3 ps    8

The project's clock check (``make check-clocks``) on sign-off's extraction
of this layout, at every sink of clk in func::

  corner    sinks  banks  earliest   latest    skew  banks from      to  result
  SS        17678      8     233.5    281.3    47.8       239.2   261.1  pass
  FF        17678      8     152.6    189.5    36.9       157.8   173.2  pass

The Vt check (``make check-vt``) counted 2,840 SLVT cells of 80,244 (3.5%),
and the shift simulation (``make scan-sim``) passed on all 16 chains.

The power figures and the IR drop were not measured in this run, because the
power check could not read the parasitics. The picture is ``r10_route.jpg``.
