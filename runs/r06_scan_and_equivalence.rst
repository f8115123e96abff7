R3 to R6: scan stitching, crossings and the first equivalence proof
===================================================================

Sign-off previews of the structure and crossing checks on the placed netlist
of R2 found two faults in the scan stitching, and the first equivalence run
ended without an answer.

The lockup latch and its output net had the same name (``scan_lockup_0``),
which Verilog forbids, so the netlist reader refused the netlist. The net is
now ``scan_lockup_N_q``.

The chain that holds the ring domain's flops ended on a ring flop, so
``scan_out[8]``, which the constraints time on ``clk``, was fed from the ring
clock, and the crossing check failed. The ring flops now sit in the middle of
the last chain with a lockup latch at both clock changes.

The equivalence check of the placed netlist against the RTL ended
inconclusive after 15 minutes with 798 reference registers unknown. Naming
both resets in the job and letting an unknown RTL value take either value
(the same rule as sign-off's RTL comparison) gave a proof in 60 s. Note that
this makes the claim weaker where the RTL leaves a value unknown.

=====================  ====================  ====================
figure                 R2                    R6
=====================  ====================  ====================
structure preview      netlist refused       7 of 7 pass
crossings preview      fail (scan_out[8])    7 of 7 pass
equivalence            inconclusive, 15 min  equivalent, 60 s
synthesized cells      73,771                73,922
placed setup WNS       0 violations          +37.7 ps, TNS 0
=====================  ====================  ====================

``signoff run --early`` on the R6 DEF passed every item it judges (lock,
placement and taps, exceptions, constrained, sdc) in 10 minutes::

  SIGNOFF PARTIAL  lock 2/2, placement 2/2, exceptions 3/3, constrained 19/19, sdc 21/21
  timed_endpoints=75036 exceptions=12
