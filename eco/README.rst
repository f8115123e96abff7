Metal revision 1
================

Metal revision 1 marks saturated tones and host vectors in bit 17 of the
finished-row and results headers, and reads 0x5152_D011 from the ID register
(the interface document, Saturation flags). It is made in metal alone, on the
spare cells of the 1.0 GHz block's signed-off base, so the locked RTL,
testbench and model stay as they are and this folder holds the change:

==========================  ===================================================
file                        content
==========================  ===================================================
``rtl.patch``               the RTL of the revision: four flags in ``qrd_seq``,
                            header bit 17 and ID bit 4
``model.patch``             the reference model's flags and ID, and its own
                            check of the rule
``cases.patch``             the vector generator, with cases 15 to 22
``tb.patch``                the revision's testbench
``revision1_logic.sv``      the logic that the revision adds, written over the
                            base's nets, which the layout maps onto spares
``revision1_logic.sdc``     its clock, for that mapping
``revision1_taps.txt``      where each port of that logic meets the base
==========================  ===================================================

``make eco-src REVISION=1`` copies ``rtl/``, ``tb/``, ``model/`` and
``tests/`` into ``build/qrd_eco1/src``, applies the patches in the order rtl,
model, cases, tb, writes the vectors from the patched model and runs its
check. ``make signoff REVISION=1`` builds the revision's layout from the base
(``flow/README.rst``, Metal revision) and judges it with
``signoff/qrd_eco1.toml``.

Testbench
---------

The revision's testbench is the locked one with ``eco/tb.patch``, and its
vectors are written by ``model/make_cases.py`` with ``eco/cases.patch``,
running on the model of ``eco/model.patch``. The patches are applied to a
copy in the order rtl, model, cases, tb, and the cases are generated in the
copy, so every header in them carries bit 17 as the model sets it. Sign-off
runs the bench from the repository's root, so every run of
``design_eco1.json`` gives the copy's vectors with ``+cases``, and the bench
reads ``tests/cases`` without it.

Every run checks bit 17 of every finished-row and results header it sees. A
header is matched with bit 17 left out and the bit is then compared on its
own, so a wrong flag is reported with its block (for example ``header bit 17
of finished rows of tone 5 (case 19) is 1, expected 0``) and the bench keeps
step with the engine. An error result must carry exactly 0x01. The ID must
equal ``tests/cases/id.hex`` (0x5152_D011, written from the model) in every
digit but the lowest, which still gives the rotation cell count. A missing or
base ``id.hex`` fails the run.

Each test also counts the headers it matched, clean and flagged, and fails
when a count ends under the test's floor, so a run that joins several tests
keeps each test's own floor. Every test needs a clean finished-row header, and
every test but ring, forward_order, merge_hold and credit_rise, which send no
host vector, a clean results header. The credit test needs a
flagged finished-row header, because case 14 has input fields of -32768. The
arith test needs the flagged headers of its flag step, from a table of its own
in the bench. These floors do not come from the case files, so vectors
written by a model without the flags fail too.

Cases
~~~~~

Cases 15 to 22 are unit rows, each changed so that it saturates in one
place. Cases 19 and 20 have peer blocks of their own and the others a zero
peer block. The generator checks each case's events against the model by step
and unit, and refuses to write a case that does not match. The docstring of
``flag_cases()`` in ``make_cases.py`` gives the numbers behind each input.

=====  ====================  ==========================================  ================================
case   name                  tone saturates in                           host vectors
=====  ====================  ==========================================  ================================
15     input_clamp           stream receiver (one field of -32768)       clean, then a clamp of its own
16     pivot_magnitude       generation cell, at a column start and      clean, clean
                             after a rotation, local step and merge
17     rotation_cell         rotation cell, local step                   clean, clean
18     phase_multiplier      phase multiplier, finishing pass (merge     clean, clean
                             off) or merge (merge on)
19     merge_rotation        rotation cell in the merge only             clean, then a clamp of its own
20     merge_generation      generation cell in the merge only           clean, clean
21     solve_saturation      nowhere                                     x_15 saturates, then clean
22     vector_word0_clamp    nowhere                                     a clamp of its own in payload
                                                                         word 0 (b_0), then clean
=====  ====================  ==========================================  ================================

Cases 11, 13 and 14 of the base set now carry flags as well: case 11's
results with the merge off, and case 13's and 14's finished rows and some
results.

The arith run sends every case from 06 to 22 alone and back to back with the
merge off, as before. Its new flag step then sends ten tones back to back
with the merge on, saturating ones between clean ones (cases 19, 20, 07, 17,
21, 15, 00, 16, 18, 12 as tones 5 to 14 under sequence numbers 0x0105 up),
so tone 5's header is the interface document's example,
0x8000_0105_0302_0005. Next come tones 41 (case 15) and 42 (case 17), which
meet the newer peer block of tone 43 and are dropped, so their events must
show in STATUS alone and not in the clean tones 43 and 44 that take their
slots. Last, case 15's clamped vector goes to a tone that the store does not
hold, and its error result must keep flags 0x01 while STATUS reads bits 0
and 4. The step expects 6 of 12 finished-row headers and 3 of 24 results
headers flagged, and 1 error result.

Arith then checks the flags against the store's timing, with the merge on
and one vector a tone. Tones 70 and 71 fill both slots, and a vector for tone
121, which the store does not hold, gets an error result that the host leaves
on m_axis. Tone 72 (case 15) then loads into the slot that tone 70's merge
freed, and its input field of -32768 is clamped while tone 70's finished-row
header waits. The interface allows this traffic, because the host's ordering
rule only holds back tone n + 3 until tone n's vectors, and m_axis_tready may
be low for any number of cycles. The host releases m_axis 4,000 cycles after
tone 72's last word. Tone 70 (case 7) must be clean and tone 72 flagged.
Tones 73 (case 19, saturating in its merge), 74 and 75 (case 7) repeat this
the other way round. A design that read a tone's flag from its slot when the
header is formed would flag tone 70 and clear tone 73. The bench fails the
step as a timing error unless the error result was on offer before tone 70
finished and still held its finished rows after tone 72 was loaded. In the
run the result was held for 6,714 cycles, and tone 72 was loaded 2,714 cycles
after the error result was first offered.

Next comes tone 76 (case 22) with the merge off and two vectors. Its first
vector holds -32768 in b_0, which is payload word 0, and the bench fails the
step unless that word followed the header in the next cycle. The solve stays
in range, so the flag of its results comes from the clamp alone. A design
whose clear at the start of a vector won over the clamp of word 0 would send
0. The clean second vector is then sent with a clamped vector for tone 123
right behind it, which is dropped while the second vector is solved. The
second vector's results must be clean and the error result must carry 0x01,
with STATUS reading bits 0 and 4. A design that set the vector's flag on any
clamp of a host vector would flag the solved vector.

The step has its own table of flags by construction (2 of 6 finished-row
headers, 1 of 8 results headers, 3 error results) and checks the case files
against the rule for each header it relies on, so vectors without flags fail
it as well.

Two other runs check that a dropped event reaches no header. Malformed sends
case 15's channel block cut by tlast at payload word 200, after its clamp at
word 116, then two clean tones that fill both slots, one of them the
discarded block's. STATUS must read bits 0 and 2 and both headers must be
clean. Resets sends case 15 with the merge off, lets its flagged finished
rows out, and resets the compute domain in the solve of its clamped vector.
STATUS must then show neither event, and the clean tone and vector after the
reset must carry no flag.

Sources that no input reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit and step that the interface's rule names is reached, except
these, for which the model makes no input:

- the phase multiplier in the local step, because it only acts on finished
  rows
- the generation cell and the rotation cells in the finishing pass, which
  forms only reciprocals, and the reciprocal never saturates
- a rotation cell that saturates only on the entry it then writes as exact
  zero, because that sum is a rounding residue near zero

A peer block field of -32768 is left out as well. The model's own checks
refuse one in ``peer.hex``, since a peer engine never sends it. A trial case
with such a field in a rotated peer row passed on the revision's RTL, but it
is not in the set.

Runs
~~~~

Both simulators run every plusargs entry of the design file. The sign-off
bench is built as sign-off builds it (Verilator), and the four-state run uses
the kit's cell models as ``make xsim`` does. The two gave the same cycle
counts, header counts and messages in every run.

On the revision's RTL every run passes in both:

==========================  ===========  ========  ========================  ========================
run                         cycles       seconds   finished rows             results
                                                   (clean, flagged)          (clean, flagged)
==========================  ===========  ========  ========================  ========================
workload                    165,335      2.9       6, 0                      12, 0
links                       128,653      2.1       6, 0                      12, 0
link_reset                  37,981       0.8       7, 0                      6, 0
resets                      92,500       1.1       9, 1                      8, 0
ring                        49,080       0.6       1, 0                      0, 0
store                       124,013      1.5       11, 0                     12, 0 (2 error results)
arith                       626,263      7.5       37, 21                    84, 26 (4 error results)
backpressure seed 1         121,424      2.7       4, 0                      8, 0
backpressure seed 2         107,237      1.9       4, 0                      8, 0
malformed                   72,894       0.8       11, 0                     11, 0
credit                      30,472       0.4       2, 1                      2, 2
sequence                    71,794       0.8       4, 0                      4, 0
==========================  ===========  ========  ========================  ========================

Seconds are those of the sign-off bench, run four at a time, 23.3 s for all
twelve runs against 19.6 s for the base bench on the base RTL. Arith grew
from 354,677 cycles, resets from 84,811 and malformed from 51,398, and the
other runs kept the base bench's cycle counts. The workload's figures are unchanged (local_cycles 14,313,
tone_interval_cycles 29,093, solve_cycles 945). The workload and arith runs
also pass in the four-state simulator with ``ROTATION_CELLS`` at 2 and 3.

On the base RTL the revision's bench fails every run at the ID
(``ID reads 5152d001, expected 5152d010 plus 1 to 3 rotation cells``). Arith
then reports each header whose bit 17 is missing, from ``header bit 17 of
results 0 of tone 11 (case 11) is 0, expected 1`` on, and ends with its flag
counts short. Credit reports the three headers of case 14 and fails its floor
of one flagged finished-row header. Ring also fails its later ID reads, and
the other runs find nothing else.

The base bench on the revision's RTL, with the base vectors, fails every run
at the same first check, ``ID reads 5152d011, expected 0x5152_D000 plus 1 to
3 rotation cells`` (cycle 158). What follows:

==========================  ===========================================================================
run                         after the ID
==========================  ===========================================================================
arith                       ``m_axis block 80003c0b0402000b where results 0 of tone 11 (case 11)
                            (80003c0b0400000b) was expected`` at cycle 69,994. The bench loses step
                            and the run times out at cycle 108,605 waiting for the tone's outputs.
credit                      ``m_axis block 80008001030200e4 where finished rows of tone 228 (case 14)
                            (80008001030000e4) was expected`` at cycle 27,541. The flagged header is
                            not counted as finished rows, and the run times out at cycle 131,586.
ring                        the later ID reads expect 0x5152_D001 (four more failures)
every other run             nothing more, with the cycle count of the base RTL
==========================  ===========================================================================

The new checks were also seen to fail on bad inputs, each in a scratch copy
on the revision's RTL unless noted:

- bit 17 cleared in the header of case 19's ``on_finished.hex``: arith fails
  with ``header bit 17 of finished rows of tone 5 (case 19) is 1, expected 0``
  and ``the flag cases gave 5 finished-row headers with bit 17 at 1,
  expected 6``
- bit 17 set in the first header of case 00's ``on_results.hex``: workload
  fails with ``header bit 17 of results 0 of tone 0 (case 0) is 0, expected
  1``
- vectors from a model whose flags are always 0, on the base RTL: arith and
  credit fail on their floors (``0 finished-row headers with bit 17 at 1,
  expected at least 6``), beside the ID
- ``tests/cases/id.hex`` removed: ``tests/cases/id.hex holds
  0000000000000000, not the ID of a metal revision``
- bit 17 flipped in the finished-row headers of cases 06, 07, 15 and 19 and
  in both results headers of case 22: arith fails on each held-error tone,
  from ``header bit 17 of finished rows of tone 70 (case 7) is 0, expected
  1`` and ``header bit 17 of finished rows of tone 72 (case 15) is 1,
  expected 0`` to ``header bit 17 of results 1 of tone 76 (case 22) is 0,
  expected 1``, on the rule's own check (``header bit 17 of the finished
  rows of case 15 with the merge on is 0 in the case files, the rule gives
  1``) and on its table (``the flag steps against the store's timing gave 0
  finished-row headers with bit 17 at 1, expected 2``). With the same files,
  malformed fails on tones 17 and 18 and resets on tones 50 and 51.
- the expected STATUS bit 0 cleared after the dropped clamped vector:
  ``STATUS 00000011 after a clamped vector dropped during a solve, expected
  sticky bits 10``. Cleared after the cut channel block in malformed, and
  set after the compute reset in resets, the runs fail the same way.
- each timing condition of the new steps inverted: ``bench timing: m_axis
  offers 8000000004010079 before tone 70 finished, not the error result``,
  ``the error result did not hold tone 70's finished rows``, ``payload word 0
  of the vector followed its header by 1 cycles``, ``the dropped vector ended
  after the results of the solved one began`` and ``the clamped vector of
  tone 50 was solved before the reset``

Not run here: the bench on the synthesized and ECO'd netlists, coverage and
mutants, and the sign-off command itself. No RTL mutant of the flags was
simulated, so what a wrong design would do in the new steps is argued from
the rule above, not seen. The bench sees only that tone 72 was loaded while
the error result held m_axis, not whether its local step also ran in that
time. Apart from the held error result, no run combines a flagged tone with
random back-pressure.
