Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it, and a second reading of the plan and
the requirements after the first full pass gave DR-28 to DR-32. Every
finding below was accepted and the specification carries its fix. The last
column names the test or run that covers the finding and what it showed.
Every bench test named in the table passes in the sign-off runs of the
current release. A run named in the table is the one that decided the fix
or showed its effect, and R15 is the layout of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - DR-01
     - Pivot 1.0 against y = 0.01: the exact cosine 0.99995 rounds to 2048/2048,
       which a signed Q0.11 word cannot hold, so it saturated and every column
       lost up to 16 LSB of its pivot.
     - high
     - c is unsigned Q1.11 and holds 1.0 exactly. s and the phase factors
       saturate at plus or minus (1 - 2^-11).
     - rotation cell and generation cell unit tests (directed small y, one LSB,
       identity); bench ``test=arith``
   * - DR-02
     - Engine A with no upstream peer forwarded nothing, so B waited on its
       link forever and filled both local slots.
     - high
     - With the merge off the local rows are sent downstream and kept as
       finished rows. With it on the residual is sent.
     - bench ``test=links`` (peer model in both roles, checked against the
       model)
   * - DR-03
     - Rounded c and s left 1 LSB in the eliminated entry, so the next merge
       found no exact zeros and ran 14,464 pairs instead of 7,344.
     - high
     - The cell writes an exact zero for the entry it eliminates.
     - rotation cell unit test; bench ``test=links`` with a residual peer
       block
   * - DR-04
     - A read answered through the synchronizers arrived two to four ring
       cycles late and collided with packets behind it. The hop hung during a
       compute reset.
     - high
     - The hop answers every request in place in one ring_clk. Writes to the
       compute domain are posted and a second one while the first is crossing
       is answered busy. Reads come from ring-domain copies. During a compute
       reset the answer carries an in-reset status.
     - bench ``test=ring``
   * - DR-05
     - Running each new pivot's phase rotation through the cells gave about
       7,640 cycles at two cells, and the goal was locked 11% looser than the
       requirement.
     - high
     - The pivot keeps its phase through a column and each finished row gets
       its phase factor once, on the way to the store. Two pivot buffers hide
       pivot changes. The goal is a product of at most 14,800 cycle-cells for
       dense channel rows (the specification, Throughput).
     - bench ``test=workload``: 14,313 cycles at one cell (goal 14,800).
       ``tests/bench`` at two and three cells: 7,249 and 4,929 cycles
       (14,498 and 14,787 cycle-cells), run R2
   * - DR-06
     - Pulsed credits were lost or doubled when one side of a link was reset,
       and a half-sent block was misframed.
     - high
     - The credit is a level. Every block starts with a header. A receiver
       leaving reset or seeing a header in mid-block discards the partial
       block, and a sender restarts from a header.
     - bench ``test=link_reset``
   * - DR-07
     - A compute reset in mid-load, or enabling the merge at tone 40 while the
       peer was at tone 0, paired every later tone with the wrong peer block.
     - high
     - Every block carries its tone number. The merge checks it, drops the
       older block on a mismatch and sets a status bit.
     - bench ``test=link_reset`` and ``test=links`` (merge enabled at tone 40)
   * - DR-08
     - A pin register on scan_en would shift pattern data into the scan enable
       itself, and a chained scan_mode register would switch the ring clock
       mid-shift.
     - medium
     - Clock, reset and test inputs take no pin register, and scan_en gets a
       buffer tree.
     - ``make scan-sim`` on the R15 netlist: 16 chains of 1,218 to 1,219
       flops, every chain shifts; ``scan_en`` has a buffer tree, whose slew
       sign-off's electrical check holds (R14a failed it, R15 passes)
   * - DR-09
     - A zero pivot gave a zero phase factor, which erased the row. Two equal
       rows left a pivot of 9 LSB whose reciprocal overflowed.
     - medium
     - A zero pivot takes the phase factor 1. The reciprocal of a diagonal is
       a mantissa and a shift. rsqrt(0) and a zero diagonal are defined and
       flagged.
     - bench ``test=arith`` (permutation block, zero column, duplicate rows,
       pivot 0.1) against the model and a floating-point QR
   * - DR-10
     - At three cells, odd write latencies made the array write a bank in the
       cycle it was being read, 153 to 2,061 times a tone.
     - high
     - Each bank of a pair has fixed read and write cycles, with small FIFOs on
       the array's side sized from a three-cell schedule.
     - ``tests/bench`` run at three cells with the bank assertion on: passes,
       no collision
   * - DR-11
     - The stage budget ignored the scan flop's delay, derates and skew, so 840
       ps was really about 760.
     - medium
     - The budget is 760 ps. A multiply takes two stages and the generation
       path is planned at 17 cycles or fewer against the limit of 20.
     - run R9 at placement: rotation cell +43.7 ps, generation cell +62.4 ps,
       SLVT 3.8%, recurrence 15 cycles. R15 sign-off: setup +104.4 ps at SS,
       SLVT 6.3%
   * - DR-12
     - The SRAM view asks 50 ps of hold at every corner, which a flop beside
       the pins cannot give at FF.
     - medium
     - Bank inputs come from crossbar registers 40 to 80 um away and only the
       read data is registered beside the pins.
     - run R10: after the tree 20 inputs of P0 miss by up to 5.4 ps at FF,
       none after repair, with 101 hold cells over the eight banks. R15 hold
       table: every bank input keeps 11.5 to 29.7 ps at FF, but the wire
       gives only 3 to 8 ps of the 50 and 720 delay cells stand in front of
       bank pins
   * - DR-13
     - A full flat run was planned at well under an hour, against about 100
       minutes seen for a similar block.
     - low
     - A full run is planned at 1.5 to 2 hours and about 20 GB, and CI stops at
       global placement.
     - run R15: to GDS in about 8 min and 5.8 GB, the whole ``make signoff``
       from a clean checkout in 54 min
   * - DR-14
     - With host vectors queued behind channel rows on one input stream, the
       finished-row store either deadlocked or solved a vector against the
       wrong tone.
     - high
     - The store is released once its configured number of vectors is solved
       and its rows and results are sent. Any other vector is dropped with an
       error result. The host ordering rule is stated.
     - bench ``test=store``
   * - DR-15
     - An answered ring packet kept a hop count of zero, so every later hop
       performed it again.
     - high
     - The answering hop marks the packet as a response, and responses are
       forwarded unchanged.
     - bench ``test=ring`` (bench hops on both sides)
   * - DR-16
     - With the configuration on the compute reset, a compute reset alone
       silently switched the merge off.
     - medium
     - The configuration lives in the ring domain. After a compute reset the
       engine takes nothing until its enable is set.
     - bench ``test=resets``
   * - DR-17
     - A clock gate enabled by "ready or not valid" kept its flops from their
       synchronous reset while tready was low.
     - medium
     - Every gate's enable includes its domain's synchronized reset.
     - ``make xsim`` with tready held low: no unknown control output. Bench
       ``test=resets`` passes
   * - DR-18
     - A registered ready input told the engine of a stall one cycle late, so
       a word was lost or repeated.
     - medium
     - A ready input drives the load enables of a skid buffer beside its pins.
     - bench ``test=backpressure``
   * - DR-19
     - A full-scale entry saturated on rotation with no input range stated and
       no flag.
     - medium
     - The interface states the input range, and any saturation sets a sticky
       status bit.
     - bench ``test=arith`` (full-scale block, status bit)
   * - DR-20
     - Chained as planned, three engines finish pivots in columns 0 to 15 and
       the chain is not one factorization of the 64 lines.
     - medium
     - None in the engine, which does what the requirements state. The
       integration notes give the behaviour under each configuration and leave
       the merge schedule to the chipset.
     - bench ``test=links`` shows the stated behaviour
   * - DR-21
     - Packed finished rows started mid-word, and without a write mask writing
       them cleared the previous row's last entry.
     - low
     - Each finished row starts on a word boundary (456 words).
     - bench ``test=workload`` checks every finished-row word
   * - DR-22
     - In shift the ring flops are clocked from clk through the multiplexer,
       chains cross between subtrees and fail hold, and the ring flops would
       spoil the func clock figures.
     - low
     - Crossing chains get a lockup latch at each change of domain. The func constraints
       hold scan_en and scan_mode at 0 and the clock limits are measured in
       func.
     - run R15 sign-off: hold in shift at FF +4.5 ps. ``make scan-sim``
       passes
   * - DR-23
     - An early or late tlast, or tuser on a single row, misframed tones or
       overwrote a slot.
     - medium
     - Every receiver counts words, takes tuser from the header, bounds its
       addresses and discards a malformed block up to its last word with a
       sticky error.
     - bench ``test=malformed`` and ``test=resets`` (reset at words 1, 256 and
       511)
   * - DR-24
     - Banks were allowed only N and FN, which put the north banks' control
       pins at the die edge, 41 um farther from the array.
     - low
     - N, FN, S and FS are allowed and each bank turns its control pins toward
       the middle.
     - ``make check-floorplan`` passes on R15 (orientations and control pin
       sides held). The bank path table of R15 shows every bank's address
       and enable paths with 559 ps or more of slack
   * - DR-25
     - The SRAM view's 10% derate is small against the kit's TT-to-SS ratio of
       1.36 to 1.58.
     - low
     - None needed: the read data is registered beside the pins and that stage
       keeps about 500 ps.
     - run R15 bank path table: read stage
       slack 640 to 665 ps at SS, estimates on the typical-only view
   * - DR-26
     - The locked ceiling of 100,000 cells lets synthesis reach 150,000.
     - low
     - None. The ceiling guards against a runaway synthesis. ROTATION_CELLS is
       chosen from the first synthesis's count.
     - run R2: 69,990, 74,025 and 78,606 cells at one, two and three
       cells. R15: 70,796 synthesized cells at one cell
   * - DR-27
     - Sign-off adds 3 mW to each SRAM's own Liberty power, so a bank counts up
       to about 5.8 mW in the IR-drop check.
     - low
     - None. The check is stricter than the requirement and the grid must meet
       3% with it.
     - run R15: 59.6 mW, of which the banks take 46.6 mW (5.8 mW each).
       Static IR drop 0.83% on VDD and 0.81% on VSS, within 3%
   * - DR-28
     - A peer block whose last came early was discarded while the credit stayed
       high. The sender had counted the block as sent and waited for a rise
       that never came, so its next block never left. A peer reset after 200
       words was already safe, because the credit stays high through a block
       and a sender leaving reset counts a high credit as a rise.
     - high
     - After a block discarded at a word with last, the receiver drives the
       credit low for four cycles and raises it again. A header in mid-block
       gives no pulse, because it starts the block that the credit paid for.
     - bench ``test=credit`` (pulse of exactly four cycles, the next block
       merged, fails on the RTL before the fix) and ``test=link_reset`` (peer
       reset after 200 words, credit held high)
   * - DR-29
     - A restarted header in mid-block could not be told from data, since two
       entries fill all 64 bits.
     - medium
     - Already handled. A header carries 0x8000 in bits 63:48, and no entry the
       engine sends is -32768, because the input stream replaces that value
       and every result saturates at +/-32767. A link receiver therefore
       recognises a header anywhere, and channel rows that contain header
       words reach the link as ordinary payload.
     - bench ``test=credit`` (header after 200 words, case 14 with header
       words in its channel rows forwarded word for word with no marker)
   * - DR-30
     - The reset synchronizer's asynchronous clear drove, through its output,
       the synchronous reset of every flop and clock-gate enable, so the pin's
       fall reached their D inputs at any point in a cycle and could leave a
       port word half cleared or a flop metastable.
     - high
     - Two plain flops after the clearable pair make the assertion
       synchronous. A domain is now in reset from the third edge after the pin
       falls to the fourth after it rises.
     - ``tests/unit`` ``reset_sync`` (52 phases, 936 errors on the old module,
       none on the new); bench ``test=resets`` (each pin dropped at five
       phases, ports normal on the first two edges and quiet from the fourth,
       fails on the RTL before the fix)
   * - DR-31
     - Tone numbers start again with every channel update, so after a lost peer
       block the stale local tone outlived a whole update and was merged with
       the next update's block of the same tone number.
     - high
     - Every header carries a 16-bit sequence number that the host increments
       for every tone. The merge pairs blocks by it and orders them by its
       signed difference modulo 2^16. Equal sequence numbers with different
       tone numbers drop both blocks.
     - bench ``test=sequence`` (tones 0 to 2 across a wrap of the number, then
       tone 0 again, fails with the order taken from tone numbers);
       ``model/check_model.py`` pairing self-check
   * - DR-32
     - A change of CONFIG applied to a tone already inside the engine. With
       both slots busy, a channel block whose header was taken waits for a
       slot, and a header taken behind a short block waits inside the stream
       receiver. A change of vectors_per_tone during that wait made the store
       wait for a vector that the host, counting from the header, never sends,
       and a change of the merge or forwarding bit made the tone wait for a
       peer block that never comes or send a block downstream.
     - high
     - merge_enable, forward_enable and vectors_per_tone are latched in the
       stream receiver's pin register with every word, in the cycle the
       tone's channel header is taken on s_axis, and carried with the header
       through the receiver's buffer, with the block to its slot and with the
       tone into the store.
     - bench ``test=config_wait`` (CONFIG written while a channel block waits
       for a slot), ``test=config_held`` (CONFIG written while a channel
       header waits behind a short block) and ``test=store`` (count changed
       with three tones inside)

Release 1.4: spare cells and metal revision 1
---------------------------------------------

The plan of release 1.4 (spare cells in both base layouts, and a metal-only
change that marks saturated tones and vectors in header bit 17, metal
revision 1) was reviewed twice against the requirements, the rule of the
interface document (Saturation flags) and the plan. The first review's
findings, DR-33 to DR-37, were fixed in the plan before work began. The
second review read the rule, the spare plan in ``flow/settings.tcl`` and the
placed base of run R31a, and gave DR-38 to DR-41. Bench runs named here are
those of the revision's testbench (``eco/tb.patch``) on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - DR-33
     - A net that the revision taps or cuts may run on M6 or M7 in the base,
       for example a pulse from the stream receiver on the south edge to
       STATUS beside the ring hop on the north edge. Destroying and routing
       the whole net again, as a timing ECO does, removes its M6 segment and
       fails the held layers although no held net was touched.
     - high
     - A changed net keeps its base wiring and gets only a new branch, tapped
       on its own M2 to M5 wire. A net that only loses pins loses only the
       stub to them, or its whole wire where it lies on M1 to M5 alone.
     - sign-off's ``frozen`` check on ``qrd_eco1`` (M6 to M9 and V5 to V8
       held); the list of changed nets with their base layers in the
       revision's run record
   * - DR-34
     - With every spare flop on ``clk``, a fix of CONFIG or the ring side
       must either bring a ring signal into a ``clk`` flop without a
       synchronizer or move a spare's clock pin onto the ring tree, a new
       sink that fails the frozen clock tree.
     - medium
     - Six spare flops stand beside the ring hop on the ring domain's clock
       after its multiplexer, on the ring run of the last chain.
     - ``make check-floorplan`` (spare flops by clock); ``make scan-sim``
       through the ring run
   * - DR-35
     - The first statement of the flag rule listed the reciprocal, which
       never raises an event, and left out the phase multiplier, which does
       (row 0 with (20000, 20000) and (30000, 30000) saturates the phase
       product's real part at 42,422). A host vector's own clamped field set
       STATUS bit 0 and reached no header.
     - medium
     - The rule names each source by unit and step, and a results header
       also takes its vector's own clamp.
     - cases 15 to 21 against the patched model; bench ``test=arith`` (flag
       step); ``model/check_model.py`` of the model patch (each source alone)
   * - DR-36
     - The first statement of the base floors used the grade's for both
       configurations, 200 ps on bank paths and 1,000 delay cells, where the
       block asks 400 ps and release 1.2 set 461. Islands beside the ports
       would also have stood in the channels between bank pairs, where the
       block keeps 9 ps over its 400 ps.
     - medium
     - Floors for each configuration, and no island in a bank channel or
       halo.
     - ``make bank-table`` and ``make hold-table`` of each base;
       ``make check-floorplan`` (no island in a channel)
   * - DR-37
     - The base testbench cannot fail on the revision only at the new
       fields: it checks the ID in every run, and it matches headers by the
       whole word, so the first flagged header leaves every later block of
       the run unmatched until the run's time limit.
     - low
     - The ID failure in every run and the loss of step at the first flagged
       header are expected, and each run's first failure is recorded.
     - the base testbench on the revision's netlist, in the revision's run
       record
   * - DR-38
     - The plan asked for islands denser beside the control units and for
       none in the bank channels, but the output stream port and the ring hop
       stand in the south and north channels. On R31a 123 of the 135 flops
       of ``u_stream_out`` had no spare flop within 30 um (nearest 34.5 um at
       the median, 41.6 um at worst).
     - medium
     - The spare plan gives what a channel unit can reach instead of
       "denser": a count of spare flops within the channel distance of each
       control unit's flops, held by the floorplan check.
     - ``make check-floorplan`` (spare flops within reach of each control
       unit) and its bad case
   * - DR-39
     - A design that takes a tone's flag from its slot when the finished-row
       header is formed puts one event into two headers: an error result
       held on m_axis across the end of tone n's merge lets tone n+2 load
       into the freed slot with a clamped field before tone n's header goes
       out.
     - medium
     - The store keeps a flag of its own, loaded through the merge or
       finishing pass and held after it (``store_saturated_q``), so the
       revision needs four flops in all.
     - bench ``test=arith``: an error result held 6,714 cycles on m_axis
       while tone 72 (clamped) loads into the slot that tone 70's merge
       freed, tone 70 clean and 72 flagged, then the same with the flagged
       tone first
   * - DR-40
     - A clamp in payload word 0 of a host vector comes in the same cycle as
       ``vector_begin``. If the clear won, the clamp would be lost and the
       results header would read 0 while STATUS bit 0 is set. No case had
       such a vector.
     - low
     - A set wins over the clear in the same cycle (specification, Metal
       revision 1).
     - bench ``test=arith``: case 22, whose vector 0 has -32768 in payload
       word 0 sent right after its header, flagged results
   * - DR-41
     - A dropped host vector with a clamped field, sent while an accepted
       vector is solved, would mark the accepted vector's results if the flag
       took every vector clamp.
     - low
     - Only a clamp in a vector that the port is taking sets the flag, and
       the rule says so.
     - bench ``test=arith``: a clamped vector for tone 123, not in the
       store, dropped while tone 76's vector 1 is solved, results 0x00 and
       error result 0x01
