R13: make signoff from a clean checkout with the fixes of R12
=============================================================

The fixes of R12 (the store run takes the vector-count check, the bench
judges ports only after the first release, the STATUS write window and the
forwarded block's pace in the interface and the bench, the utilization of
the frozen outline listed as open) were committed, and ``make signoff
SIGNOFF_OPTIONS=--record`` ran again from a clean checkout of commit
97bdc5a. The RTL and the flow are those of R12, so the layout came out the
same: +48.7 ps setup and +4.0 ps hold by the flow's own extraction after the
ECO, and no route violation.

The verdict
-----------

The sign-off command said OPEN, with the RTL comparison the only item not
passed, and it on the pending list::

  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  OPEN  rtl          0 of 1 items passed
          error run: nothing behind [[retimed]] changed in the random cycles
          (u_solve.u_backsub.result_solution[0], ... and 30 more)
  SIGNOFF OPEN qrd (not signed off): 27 passed; open: rtl

``make signoff`` then ran the own checks and wrote the hand-off views. The
floorplan check reported its one listed miss as open, so every own check
passed or was open, and the make target returned 0.

Figures
-------

=============================  ============  ============  =====================
figure                         R12           R13           limit
=============================  ============  ============  =====================
setup slack, SS                +54.1 ps      +54.1 ps      0
hold slack, FF                 +3.8 ps       +3.8 ps       0
gate simulation runs passing   0 of 26       24 of 24
mutants caught                 24 of 30      26 of 30      26 of 30
control mutants caught         20 of 20      20 of 20      14 of 20
coverage, lines and branches   99.6, 98.4%   99.6, 98.4%   90%
bench runs                     13            12            12
power                          59.1 mW       59.1 mW
IR drop                        1.00%         1.00%         3%
whole sign-off command         77 min        76 min
=============================  ============  ============  =====================

The figures that ``--record`` wrote to ``signoff.csv`` are those of R12 to
the last digit, because the RTL and the flow did not change between the two.

The own checks::

  check-clocks     SS 248.3 to 297.0 ps, skew 48.7 ps; FF 153.1 to 191.8 ps, skew 38.7 ps  PASS
  check-vt         SLVT 5.3% (4,704 of 88,510)                                             PASS
  scan-sim         16 chains of 1,220 to 1,221 flops, every chain shifts, 8 flops without
                   scan (the reset synchronizers)                                          PASS
  xsim             870 clk and 84 ring_clk samples, no unknown control output              PASS
  check-floorplan  utilisation 50.1% at the floorplan, listed                              OPEN

The picture is ``r12_route.jpg``, since the layout is that of R12. The bank
path table of this database is ``r13_bank_paths.rst``, generated
by ``make bank-table``. The hand-off views (LEF, SS and FF Liberty, netlist,
SPEF, SDC) were written, each Liberty view in a session of its own.

Open after this run
-------------------

Two items stand in ``signoff/pending``:

- ``qrd:rtl``. The random runs of the RTL comparison move nothing behind the
  solver's retimed scaling registers, so the check cannot judge them. R11
  passed with the same list, and a simulation of the RTL from random states
  moved those registers as often with the new reset synchronizer as with
  the old one, so the cause is not traced. The equivalence of the placed
  netlist with the RTL (``make equiv``, in CI) and sign-off's equivalence of
  the synthesized with the final netlist cover them and pass.
- ``utilisation``. 50.1% at the floorplan against the 48% at which the
  outline was sized and frozen with the R10 netlist. The RTL changes since
  the freeze added 3,049 cells, most of them the solver's 24-word vector
  store, which one multiply-accumulate a cycle needs because the F pair
  cannot deliver the host vector again for every row. The outline stays
  frozen, and the block closes on it with margin.

CI ran on commit 97bdc5a in a fresh clone with an empty HOME while this run
was going: 5 passed, 0 failed, in 29 minutes, over the 20-minute aim because
the two runs shared the machine.
