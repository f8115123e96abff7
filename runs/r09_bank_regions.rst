R7 to R9: bank registers placed as the plan draws them
======================================================

In R6 the placer put five banks' read-data registers 54 to 67 um (median)
from their ``rd_out`` pins, and the crossbar registers of L0, L1, F0 and F1
only 11 to 31 um from the bank inputs. The plan wants the read data
registered beside the pins and the crossbar registers 40 to 80 um away, so
that the wire supplies most of the 50 ps of hold that the SRAM's view asks at
every corner (review finding DR-12).

Two placement regions are now made for each bank in the floorplan stage: a
narrow one along the pin edge for the read registers, and a band about 40 um
away for the crossbar registers. Members are found by name
(``u_bank_<b>.read*``, ``u_shuffle.bank_<b>_*``), and the scan swap keeps
them in their regions.

=====  =========================  ===========================  ==============  ========
run    regions                    read regs to own pins        crossbar regs   WNS
                                  (median per bank)            to bank pins
=====  =========================  ===========================  ==============  ========
R6     none                       9 to 67 um                   4 to 90 um      +37.7 ps
R7     5 um, and 15 um at 30 um   8 to 30 um                   31 to 74 um     0 viol.
R8     3 um, and 5 um at 30 um    8 to 23 um                   30 to 64 um     0 viol.
R9     3 um, and 5 um at 40 um    8 to 18 um                   41 to 72 um     +43.7 ps
=====  =========================  ===========================  ==============  ========

R7's wide regions stayed mostly empty in the picture, because the placer kept
other cells out of them, so R8 narrowed them. R9 is the floorplan in use.

R9 at SS with placement parasitics: 74,025 synthesized cells, 80,119 placed,
49.2% utilization, SLVT 3.8%, setup WNS +43.7 ps with TNS 0. Worst stage of
each unit (review finding DR-11)::

  rotation cell     +43.7 ps  u_array.g_cell[1].u_cell.s_q[1] -> u_imag_dot.low_product[1][21]
  solver            +58.6 ps
  generation cell   +62.4 ps  (recurrence first stage from active_magnitude: +73 ps in R6)
  sweep             +103 ps
  crossbar          +132 ps
  sequencer         +168 ps

The floorplan check passed (aspect 1.099, 47.6% at the floorplan, chains of
1,147 to 1,148 flops). The picture is ``r09_place.jpg``.
