Denbigh-QRD specification
=========================

Denbigh-QRD is the QR-decomposition engine of one chip in a four-chip
VDSL2/G.fast vectoring chipset. For every tone it takes the 16 rows of the
64-column complex channel matrix that belong to its own lines and reduces
them to upper-trapezoidal form with complex Givens rotations. It then merges
a 16-row block from the upstream peer into them, keeps the 16 finished rows
and sends 16 rows on toward the root of the chipset's merge tree. A
back-substitution unit solves the finished rows against vectors from the
host. The block is one flat hard macro, ``qrd``, in ASAP7 at 1.0 GHz, with
about 70,000 cells and eight 256x64 single-port SRAMs.

What is seen at the ports and registers is specified in the interface
document, and the static schedule of bank accesses in the bank schedule.

Design overview
---------------

The engine has one compute clock domain and a small register-ring domain.
Rows travel between eight banks and a rotation array through a registered
crossbar, and the sequencer schedules every bank access in advance.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - sequencer
     - ``qrd_seq``
     - tone slots and tone numbers, step schedule, addresses, skip decisions, credits and status events
   * - generation cell
     - ``qrd_gen``
     - phase factor and magnitude of each pivot, c and s of each rotation, next pivot magnitude, reciprocal of each diagonal
   * - rotation array
     - ``qrd_rot_array``, ``qrd_rot_cell``
     - ROTATION_CELLS cells (1 to 3, 1 as delivered), each applying one element pair every two cycles, and two pivot-row buffers
   * - phase multiplier
     - ``qrd_phase_mul``
     - multiplies each finished row by conj(p) on its way to the finished-row store
   * - row-shuffle network
     - ``qrd_shuffle``
     - registered crossbar between the banks and the array, streams, links and back-substitution unit
   * - back-substitution
     - ``qrd_backsub``
     - one complex multiply-accumulate a cycle against the finished rows
   * - stream ports
     - ``qrd_stream_in``, ``qrd_stream_out``
     - AXI4-Stream input and output
   * - peer links
     - ``qrd_link_rx``, ``qrd_link_tx``
     - upstream and downstream links with level credits
   * - register ring
     - ``qrd_ring_hop``, ``qrd_regs``
     - one hop of the register ring (ring_clk) and the compute domain's registers
   * - wrappers
     - ``qrd_sram``, ``qrd_clock_gate``, ``qrd_sync``, ``qrd_reset_sync``, ``qrd_clock_mux``
     - the only places where kit cells and macros are instantiated

The data flow is simple to draw::

     s_axis    up_*                                   m_axis    dn_*
       |        |                                       ^        ^
   stream in  link rx                              stream out  link tx
       |        |                                       |        |
   +---v--------v---------------------------------------+--------+---+
   |            row-shuffle network (registered crossbar)             |
   +---+-------------^-------------------+---------^---------^--------+
       |             |                   |         |         |
       v             |                   v         |         v
   rotation array ---+--> phase      back-       eight banks (L0 to L3,
       ^                  multiplier substitution  P0, P1, F0, F1)
       | c, s
   generation cell            sequencer (schedule, addresses, status)

A pivot row stays in the array for a whole column, so each rotation streams
only the other row through the cells. While one pivot buffer serves the
current column, the other writes back the previous pivot row and loads the
next one in the banks' spare cycles, so a change of column costs the cells no
time.

Operation of one tone
---------------------

A tone passes through four steps, and two tones can be in flight, one in each
local slot.

1. Load. The host sends the tone's channel block on s_axis: a header word
   and 16 rows of 32 words. The rows land in the free local slot.
2. Local triangularization. For column j = 0 to 15, row j is the pivot and
   rows j+1 to 15 are each rotated against it, in that order, to zero their
   entry in column j.
3. Merge. When the merge is enabled, the peer block arrives on the upstream
   link into the P banks. Its sequence and tone numbers must equal the
   local tone's. For
   column j = 0 to 15, peer rows 0 to 15 are each rotated against local row
   j, in that order, until the peer rows are zero in columns 0 to 15. What is
   left of the peer rows is the residual.
4. Finish and back-substitution. Each local row is now finished. It is
   multiplied by conj(p) of its last column, given a real diagonal and written
   to the finished-row store with the reciprocal of its diagonal. The store
   sends the finished-row block on m_axis. Each host vector for the tone is
   then solved against the rows, and its 16 results go out on m_axis.

A rotation whose entry to be zeroed is exactly zero is skipped, and the cells
write an exact zero for every entry they eliminate. For example, a peer block
that is another engine's upper-trapezoidal local rows needs 136 rotations in
the merge (j + 1 in column j), and a residual needs none.

The finished-row store holds one tone. It is released when the configured
number of host vectors (``vectors_per_tone``, zero allowed) has been solved
and the tone's rows and results have been sent, and the next tone's finish
waits for that release. A host vector is solved only while the store holds
its tone unreleased, and any other host vector is dropped with an error
result. A local slot is free again once its rows have been finished and, with
the merge off and forwarding on, sent downstream.

Function per configuration
--------------------------

The merge and forwarding enables and the number of host vectors are latched
for each tone when its channel block's header is taken on s_axis, and travel
with the tone into the finished-row store, so a change of CONFIG applies from
the next tone taken and never to a tone already inside. The stream receiver
captures them with every word in its pin register and keeps them with the
word in its buffer, so a header that waits there behind a short block keeps
the values it was taken with.

=============  ===============  ===========================================  ====================================
merge_enable   forward_enable   finished rows                                block sent on dn_*
=============  ===============  ===========================================  ====================================
0              0                local rows after step 2                      none
0              1                local rows after step 2                      local rows after step 2
1              0                local rows after the merge                   none
1              1                local rows after the merge                   residual (peer rows after the merge)
=============  ===============  ===========================================  ====================================

The block sent with the merge off holds the local rows as they stand in the
slot, with each row's phase still in it and exact zeros below the diagonal.
The finished rows of the same tone are those rows with the phase removed. A
tone taken with the merge on waits for its peer block before the merge, and
one taken with the merge off never waits for a peer block. With merge_enable
at 0 the engine still takes a peer block while a tone taken with the merge
on waits for it (the interface document, Peer links).

The merge pivots only on columns 0 to 15. A residual is zero there, so an
engine that receives a residual skips every rotation of its merge and keeps
its own rows as they were. Engines chained in a line therefore do not give a
factorization of all 64 lines together. Which columns each level of the
chipset's merge tree finishes, and how the residual is reordered between
levels, is the chipset's schedule and lies outside the engine.

At the merge the sequence numbers are compared, because tone numbers start
again with every channel update and cannot say which block is older. With
d = (peer sequence - local sequence) modulo 2^16, d = 0 starts the merge if
the tone numbers agree as well. A d from 1 to 32767 means the local tone is
older: it is dropped without finished rows or a downstream block, and the
peer block waits for the next local tone. A d from 32768 to 65535 means the
peer block is older: it is dropped and the P banks are freed for the next
one. Equal sequence numbers with different tone numbers drop both. Every
mismatch sets the tone mismatch bit of STATUS. For example, if the peer
block of the last tone of an update is lost, the local copy of that tone
meets the first peer block of the next update, whose sequence number is one
higher, and is dropped at once.

Arithmetic
----------

Every value in the datapath is an integer, and the reference model in
``model/qrd_arith.py`` is the authority on every bit of it. The RTL matches
the model exactly and the testbench compares the two word for word.

Formats
~~~~~~~

============================  ===============================  =====================  ===========================
quantity                      format                           range of the integer   real value
============================  ===============================  =====================  ===========================
entry (I or Q)                signed 16 bits, 12 fraction      -32767 to 32767        integer / 4096
cosine c                      unsigned 12 bits, 11 fraction    0 to 2048              integer / 2048
sine s, phase p (each part)   signed 12 bits, 11 fraction      -2047 to 2047          integer / 2048
phase identity flag           1 bit                            0 or 1                 p = 1 exactly when set
pivot magnitude m             unsigned 15 bits, 12 fraction    0 to 32767             integer / 4096
energy V                      unsigned 32 bits, 24 fraction    0 to 3 x 2^30          integer / 2^24
rsqrt mantissa R              unsigned 15 bits, 14 fraction    0 to 32767             integer / 16384
half shift h                  unsigned 4 bits                  0 to 15
normalized entry w            signed 16 bits, 14 fraction      -16385 to 16385        integer / 16384
reciprocal of a diagonal      R, h and a zero flag                                    R x 2^(h - 18)
back-substitution sum         signed 40 bits, 24 fraction                             integer / 2^24
============================  ===============================  =====================  ===========================

An entry never holds -32768, so 0x8000 never appears in an entry field that
the engine sends. The stream receiver turns an input field of -32768 into
-32767 and reports a saturation. The link receivers rely on this to recognise
a header word anywhere.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Each output of a multiply or multiply-add is formed at full precision and
rounded once, half up. Dropping k bits from v gives ``(v + 2^(k-1)) >> k``
with an arithmetic shift, so -2.5 LSB becomes -2 and 2.5 becomes 3. The
result is then saturated symmetrically to its format's range.

Saturation of an entry, of a pivot magnitude or of a back-substitution value
is a saturation event (bit 0 of STATUS). The limits of the coefficients are
part of their format and raise no event, because a cosine of 1.0 and a phase
part at full scale are ordinary values. c is limited to 2048 and each part of
s and p to plus or minus 2047.

Phase factor and magnitude of a pivot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the start of every column, in the local step and in the merge alike, the
generation cell reads the pivot row's entry x in that column and forms:

- V = xr^2 + xi^2, then R and h = rsqrt(V) (see the next section)
- m = sqrt(V), saturated to 32767 (a saturation event)
- pr = round(xr R, 19 - h) and pi = round(xi R, 19 - h), each saturated to
  plus or minus 2047

A zero pivot (V = 0) gives m = 0 and sets the phase identity flag. So does a
pivot whose rounded real part is exactly 2048 and whose rounded imaginary
part is 0, so that rows with positive real pivots pass the phase multiplier
unchanged. Where the flag is set, pr and pi are not used. A zero pivot also
raises the zero event (bit 5 of STATUS). In the merge, the pivot entry is the
value that the cells left in the local row after step 2, so p and m are
computed again rather than carried over.

Rotation coefficients
~~~~~~~~~~~~~~~~~~~~~

For the pivot magnitude m, the column's phase p and the entry y to be
eliminated, the generation cell forms:

=================  ======================================================  ===================
value              computation                                             multiply
=================  ======================================================  ===================
V                  m^2 + yr^2 + yi^2, unsigned 32 bits                     three 16 by 16
R, h               rsqrt(V)                                                13 by 8
c                  min(round(m R, 19 - h), 2048)                           15 by 15
wr, wi             round(yr R, 16 - h), round(yi R, 16 - h)                16 by 15
sr, si             round(pr wr + pi wi, 14), round(pi wr - pr wi, 14)      12 by 16
sr, si (flag set)  round(wr, 3), round(-wi, 3)                             none
next m             sqrt(V), saturated to 32767                             15 by 15
=================  ======================================================  ===================

Both parts of s are saturated to plus or minus 2047. V is never 0 here,
because the rotation is skipped when y is 0, so h lies between 0 and 15 and
every shift above is at least 1. The bound on w holds because the magnitude
of y never exceeds n = sqrt(V).

The next m is the magnitude of the new pivot p n. The generation cell keeps m
itself, so the next rotation does not wait for the cells, and p stays the
same for the whole column.

Rotation of an element pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every column k from the current column j to 63, a cell replaces the pivot
row's entry x and the other row's entry y with x' = c x + s y and
y' = -conj(s) x + c y:

=========  =================================  ===========================
output     full-precision sum                 then
=========  =================================  ===========================
x'r        c xr + sr yr - si yi               round by 11, saturate
x'i        c xi + sr yi + si yr               round by 11, saturate
y'r        c yr - sr xr - si xi               round by 11, saturate
y'i        c yi + si xr - sr xi               round by 11, saturate
=========  =================================  ===========================

Each sum has three 12 by 16 products and fits 29 bits. The other row's entry
in column j is then written as exact zero, whatever its sum gives, so a later
merge finds it zero and skips it. The pivot row's entry in column j is
updated like any other column.

A rotation whose y in column j is exactly zero in both parts is skipped. The
rows are left as they are, the pivot magnitude does not change and no
coefficients are formed.

Finished rows
~~~~~~~~~~~~~

Finished row i is written to the store with its diagonal replaced by (m, 0),
where m is the pivot magnitude at the end of the row's last column, and every
entry e past the diagonal is multiplied by conj(p):

- the real part is round(pr er + pi ei, 11), saturated
- the imaginary part is round(pr ei - pi er, 11), saturated

Where the identity flag is set the entries pass unchanged. The entries before
the diagonal are exact zeros and are not stored.

Reciprocal of a diagonal
~~~~~~~~~~~~~~~~~~~~~~~~

The reciprocal of a diagonal m is rsqrt(m^2), kept as R and h, so that 1/m in
entry units is R x 2^(h - 18). It covers every diagonal from 1 LSB
(1/m = 4096) to 32767 LSB without overflow. For example a diagonal of 0.1
(409 LSB) has R = 20510 and h = 7, which stands for 10.01. A zero diagonal
gives R = 0 and h = 0 with the zero flag set, and raises the zero event.

Back-substitution
~~~~~~~~~~~~~~~~~

The unit solves rows i = 15 down to 0. For row i it forms the complex sum

  A = b_i x 2^12 - (sum over k > i of R[i][k] x_k)

exactly, one complex multiply-accumulate (four 16 by 16 products) a cycle, in
a 40-bit signed accumulator for each part. The x_k for k from 16 to 63 come
from the host vector, and those up to 15 are the unit's own earlier results.
Because the sum is exact, the order of its terms is free. Then, for each
part:

1. t = round(A, 12), saturated to an entry
2. x_i = round(t R, 18 - h), saturated to an entry, with the row's R and h

A row with a zero diagonal gives x_i = 0.

The unit issues one term every cycle from the first term of a solve to its
last, 888 terms in 888 cycles for the 63 - i terms of each row i. The
finished rows are read from the F pair as one run of words from row 15's
last word down to row 0's first, so consecutive reads alternate between the
two banks. The host vector would need as many reads again, more than the
pair's one read a cycle can give, so x_16 to x_63 are read once per solve
into a 24-word store inside the unit, and every row takes them from there.
Each row's reciprocal and right-hand side are read while the row before is
still issuing. Row i's last term needs x_(i+1), which is ready about ten
cycles after row i + 1's last term, and every row has at least 48 terms, so
no row waits for it.

A vector solved alone, with m_axis ready, gives the last word of its results
block at most 960 cycles after the transfer of its own last word on s_axis.
That is the 888 terms, about 20 cycles to fill the read queues before the
first term, the last row's scaling, the eight result words written back to
the store, and the results header and eight words on m_axis. The testbench
measures it in the workload (``FIGURE solve_cycles``).

Generation path
~~~~~~~~~~~~~~~

Every multiply above is 16 by 16 bits or smaller and takes two pipeline
stages, every stage holds at most one 32-bit add with saturation, and every
variable shift is a barrel shift. The recurrence runs from an updated pivot
magnitude to the next rotation's coefficients at the array's input registers.
The architecture allows it 20 cycles and the plan 17. The generation cell is
built to the stage plan below, which takes 15.

=====  ==================================================================
cycle  stage
=====  ==================================================================
1-2    V = m^2 + yr^2 + yi^2 (the products of y are formed ahead)
3      leading-zero count of V
4      normalization shift, table index and fraction
5      table read
6-7    slope x f
8      R = base - interpolation
9-10   m R, y R and (u >> 17) R
11     round, shift and saturate c, w and the next m (written back here)
12-13  p conj(w)
14     round and saturate s into the output registers
15     array input registers
=====  ==================================================================

The sweep of one row takes at least 34 cycles at three cells (two cycles for
each of 17 pairs in column 15), so the recurrence is hidden under it.

Reciprocal square root table
----------------------------

The reciprocal square root follows the compressed table with linear
interpolation of Fan and Alimohammad ("A Givens Rotation-Based QR
Decomposition for MIMO Systems", Section III). Instead of the function at
every input, our table holds a base value and a slope for each of 128
segments. The input is an unsigned 32-bit V, and the output is R and h with
1/sqrt(V) = R x 2^(h - 30).

1. If V is 0, the result is R = 0 and h = 0 with the zero flag set.
2. The normalization shift 2h is even and keeps ``u = V << 2h`` below 2^32
   with bit 31 or bit 30 set, so h = (32 - bitlength(V)) / 2, rounded down.
   This is a leading-zero count followed by a barrel shift.
3. The mantissa M = u[31:16] lies in [2^14, 2^16) and stands for
   a = M / 2^16 in [1/4, 1). The lower octave is divided more finely than
   the upper one, because the curve bends more there:

   ==========  ====================  ===================  ==================
   M[15]       index (7 bits)        fraction f (8 bits)  segment width in a
   ==========  ====================  ===================  ==================
   0           {0, M[13:8]}          M[7:0]               2^-8
   1           {1, M[14:9]}          M[8:1]               2^-7
   ==========  ====================  ===================  ==================

4. The table gives a 15-bit base and a 13-bit slope for the index, and
   R = base - ((slope f + 2^11) >> 12). R lies between 16384 and 32767 and
   approximates 2^14 / sqrt(a).

The square root of V, wherever the datapath needs it, is formed from the same
R as round((u >> 17) R, 13 + h), saturated to 32767. The operand u >> 17 has
15 bits, so the product is 15 by 15 bits.

The table is the combinational module ``rtl/qrd_rsqrt_rom.sv`` (index in,
base and slope out), which ``model/make_rsqrt_rom.py`` writes from the table
in the model. The script fits each segment's line for the least maximum error
against the exact function over both ends of every fraction step, then keeps
the base at or below 32767, so the first segment's base stands for
2.0 - 2^-14. Over 100,000 random 32-bit inputs and the edge values, R is
within 1.46 LSB of 2^14 / sqrt(u / 2^32) and 1.59 LSB of 2^14 / sqrt(a),
which is the most that the fit allows. That is a relative error below
1 x 10^-4, a fifth of an LSB of c.

Memories
--------

The eight banks are single-port 256x64 SRAMs (``fakeram_256x64``), each behind
``qrd_sram``. A word holds two complex entries, so a 64-entry row takes 32
words and a 16-row block 512 words, which is one bank pair.

=======  ====================================================================
banks    content
=======  ====================================================================
L0, L1   local slot A: one tone's 16 rows, 512 words
L2, L3   local slot B
P0, P1   the received peer block, which becomes the residual
F0, F1   the finished-row store: finished rows, reciprocals, one host vector
         and its results
=======  ====================================================================

A data word is {Q1, I1, Q0, I0} from bit 63 down: entry 0 (the even column)
in the low half with its real part in bits 15:0, and entry 1 in the high
half. In a row block, word w of row r is at pair address 32 r + w and holds
columns 2w and 2w+1. Consecutive words of a row alternate between the two
banks of a pair (even words in the first bank), so a pair moves a row at up
to two words a cycle.

The finished-row store uses 504 of its 512 words:

=============  ===========================================================
pair address   content
=============  ===========================================================
0 to 455       finished rows. Row i starts on a word boundary with column
               i and takes (65 - i) / 2 words, rounded down. The last word
               of an odd-length row has a zero upper entry.
456 to 463     reciprocals, two rows a word (row 2w in the low half)
464 to 495     the host vector being solved
496 to 503     its results
=============  ===========================================================

Starting every row on a word boundary costs 8 words over packing, and saves
partial-word writes, which the macro cannot do.

Each bank of a pair has fixed cycles: one reads on even cycles and writes on
odd ones, the other the reverse. The sequencer schedules every bank access
statically on that rule, and small FIFOs on the array's side absorb the
three-in-four rate of three cells and the rows with an odd number of words.
``qrd_sram`` asserts that no bank is ever asked to read and write in one
cycle. Port traffic only uses a pair that the array is not using in that
step, so the ports see the array only as back-pressure. The cycle-by-cycle
schedule, the FIFO depths and their derivation are in the bank schedule,
the depths under Queue sizes.

Throughput
----------

In column j of the local step, each of the 15 - j rotations updates the
64 - j element pairs from column j on. Over the 16 columns that gives

  sum over j of (15 - j)(64 - j) = 7,120 pairs.

A cell takes one pair every two cycles, and in the last round of a row some
cells can be idle, so a row of 64 - j pairs takes 2 ceil((64 - j) / N) cycles
at N cells. The floors of the local step are therefore 14,240 cycles at one
cell, 7,176 at two and 4,830 at three. Pivot changes cost no sweep time,
because the second pivot buffer loads the next pivot row, and the phase
factor costs none, because the phase multiplier applies it on the way to the
store.

The requirement of about 7,200 cycles at two cells, scaling inversely with
the count, is taken as a product of cycles and cells of at most 14,800 for
dense channel rows. That is the floor of 14,352 cycle-cells at two cells
with 448 to spare, or 14 cycles a column for pipeline fill and the pivot
handover. The testbench's sustained workload measures it from the local
step's first bank read to its last bank write, prints
``FIGURE local_cycles N`` and ``FIGURE rotation_cells N``, and the engine
also reports the figure in the LOCAL_CYCLES register.

At three cells a skipped rotation can lengthen the last rounds of the step.
The worst case shown has column 14 of the local rows zero, so that row 15
needs no rotation there. It takes 4,935 cycles at three cells (14,805
cycle-cells) against 4,929 for dense rows, and 14,271 at one cell against
14,313. The requirement is met either way.

A merge against another engine's upper-trapezoidal rows takes
sum over j of (j + 1)(64 - j) = 7,344 pairs, so a tone occupies the array for
about 14,600 cycles at two cells and 29,200 at one. A merge against a
residual takes none.

The requirement estimated the block at about 50,000 cells and accepts one to
three rotation cells. Synthesis measures about 70,000 cells at one rotation
cell, and that is the block's planned size. The rotation cells are a small
part of the block, and the pivot buffers, queues and the other units are the
same at every count:

=====  ===================  ==============  ===================
cells  synthesized cells    local step      cycles times cells
=====  ===================  ==============  ===================
1      69,990               14,313          14,313
2      74,025               7,249           14,498
3      78,606               4,929           14,787
=====  ===================  ==============  ===================

One cell comes nearest the estimate and keeps the most margin on the
throughput goal, so the block is delivered with ``ROTATION_CELLS`` = 1. The
cell counts come from synthesis at the slow corner with registers kept, and
the local step from the testbench's sustained workload at each count. The
table was measured on an earlier RTL; the frozen RTL synthesizes to 70,804
cells at one cell.

Clocks, resets and modes
------------------------

============  ==============  =================================  =====================================
clock         pin             func mode                          shift mode
============  ==============  =================================  =====================================
``clk``       south edge      1.0 GHz compute clock              100 MHz shift clock for every flop
``ring_clk``  north edge      100 MHz, asynchronous to ``clk``   unused, ``qrd_clock_mux`` puts the
                                                                 ring domain on ``clk``
============  ==============  =================================  =====================================

``rst_n`` and ``ring_rst_n`` each go through a ``qrd_reset_sync`` in their
own domain: two flops with an asynchronous clear, which release on the
clock, and then two plain flops, which also make the assertion synchronous.
Every other flop resets synchronously, so that it maps to a scan flop, and
its reset input therefore must never change in mid-cycle. A pin that falls
at any time reaches the domain's reset on the second clock edge after it,
through the two plain flops, and the domain's flops take their reset values
on the edge after that. While a domain is in reset,
none of its ports accepts or offers a transfer. The configuration registers
live in the ring domain, so a compute reset alone keeps them, and the
register ring keeps answering through a compute reset. What each reset alone
does in the middle of traffic is stated in the interface document (Resets).

The two modes are func (``scan_mode`` = 0, ``scan_en`` = 0) and shift
(``scan_mode`` = 1, ``scan_en`` = 1). Full scan uses 16 chains balanced to
within one flop, and only the reset synchronizers' flops stay off the chains.
The chains are stitched by location after the first placement and stitched
again along the clock tree once it is built (see Clock tree). Clock gating
is used throughout through ``qrd_clock_gate``, whose test enable is
``scan_en``. Every gate's enable
includes its domain's synchronized reset, so a synchronous reset reaches the
flops behind it. ``scan_mode`` is static: it changes only with both clocks
stopped, and both resets are applied after leaving shift. The scan
insertion puts a lockup latch at each change of clock domain along a chain,
so the chain that holds the ring domain's run has two, one into the run and
one out of it.
Clock, reset and test inputs take no pin register, and ``scan_en`` gets a
buffer tree.

Timing budget
-------------

Every stage is budgeted at SS, 0.63 V and 100 C with 5% OCV:

================================================  ========
item                                              ps
================================================  ========
clock period                                      1,000
setup uncertainty                                 -30
5% derate on a full-length data path              -45
5% derate on the unshared part of the clock path  -20
scan flop clock-to-output and setup (SDFHx1)      -105
local skew                                        -40
logic and wire left for one stage                 760
================================================  ========

So a 16-bit multiply with its rounding takes two stages, and a stage holds at
most one 32-bit add with saturation. A bank's clock-to-output is 218 ps before
the 10% derate of its typical-only view, so the read data is registered
beside each bank before it enters the crossbar. Each bank's address, data and
enables come from the crossbar's output registers 40 to 80 um away, because
the macro's view asks 50 ps of hold at every corner. The plan was for that
wire to supply most of the hold time, but at FF it gives only 3 to 8 ps of
the 50 (run R15, where 720 delay cells gave the rest). The bank is now
clocked ahead of those registers instead (see Clock tree), and on the
signed-off layout (run R21) the worst hold path into each bank keeps 23 to
41 ps of slack, with 68 delay cells in front of the bank pins.

On the signed-off layout (run R21) the worst setup path keeps 63.6 ps at SS,
where the threshold step spent the rest of the slack (see Threshold
voltage). It runs in the rotation cell, from ``u_array.g_cell[0].u_cell.s_q``
through 23 stages of a multiplier's carry chain into a product register of
``u_real_dot``, so the stage budget above holds with the chosen flavours.
The worst hold end at FF is a scan chain hop in the array's job control
with 5.4 ps, in both modes.

The stream ports have 400 ps of external delay and the links 350 ps, which
leaves 600 ps or more inside the block. Every stream and link data or valid
input drives a register at its pin, and every such output comes from one, so
each such port path is one wire and a flop. A ready input drives the load
enables of a two-entry skid buffer beside its pins. The ring has 5 ns of its
10 ns period on each side, and its inputs pass through the hop's decode into
the hop's output registers. Any multicycle or false path inside one clock
needs a proof or a testbench assertion, and the crossing between the two
clocks is a four-phase handshake over ``qrd_sync`` synchronizers.

The layout spends the slack that this budget leaves on slower, less leaky
cells, down to setup margins that the next section derives.

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

The same RTL is also laid out as a 1.2 GHz speed grade (``make
GRADE=1200``), on the same outline and with the same floorplan, pins, grid,
clock structure and chains. Only the period of ``clk`` in func mode
changes, to 833 ps, and with it the bounds that are one period of ``clk``
(the ``rst_n`` path and the ring crossings). Uncertainty, derates, port
budgets and the ring and shift clocks are the block's. The stage budget at
SS becomes:

================================================  ========
item                                              ps
================================================  ========
clock period                                      833
setup uncertainty                                 -30
5% derate on a full-length data path              -37
5% derate on the unshared part of the clock path  -20
scan flop clock-to-output and setup (SDFHx1)      -105
local skew                                        -40
logic and wire left for one stage                 601
================================================  ========

The pipeline and its cycle counts are those of the 1.0 GHz block, so each
stage has to do in about 600 ps what it did in 760 ps. A tone then takes
the same number of cycles in a sixth less time.

Synthesis picks the form of every product and sum from the clock and the
library, and no option chooses it. At 1.0 GHz the worst path on the signed
off layout (run R21) ends in 23 stages of a multiplier's carry chain, with
the full adders' carries rippling from one to the next. Given 833 ps,
synthesis builds the same multipliers with shorter rows of full adders and a
carry network of AND-OR cells at the end (the worst product path of run
R24 has 17 stages). The grade's netlist has 72,154 cells against 70,796,
1.9% more, and its standard cells fill 48.2% of the frozen core at the
floorplan against 47.9%.

On the grade's signed-off layout (run R28) the worst setup path keeps
+60.2 ps at SS. It starts at ``u_array.g_job[0].column_q[2]``, behind the
job's clock gate, and runs through 13 cells of the multiplexers that pick
the pivot column's entry from the row buffer into
``u_array.pivot_read_data_q[17]``. The 299 ends within 20 ps of it are the
array's pivot and write data registers and the product registers of the
dot products in the rotation cell, the back-substitution unit, the
generation cell and the phase rotation. The worst hold end at FF keeps
+5.0 ps in both modes.

Threshold voltage
-----------------

The kit has three flavours of every cell with the same footprint and pins.
At SS an LVT cell leaks about 6.8 times its RVT twin and an SLVT cell about
6.4 times its LVT twin (the mean of each cell's leakage states in the SS
libraries), while an RVT cell is about a quarter slower than LVT. The eight
banks' view gives them 1.03 mW of leakage at SS between them, which no
flavour changes. Synthesis and placement use LVT and SLVT, and the flavour
of every other cell is then chosen by slack once the clock tree is built:

- The clock tree is built of LVT buffers, which give 292 ps of insertion
  delay at SS (run R21). SLVT buffers gave 252 ps (run R18), and an
  estimate with RVT buffers on R18's tree gave 380 ps, over the 350 ps
  limit. The clock gates and the
  synchronizer stages keep the flavour that synthesis and the tree's
  repair gave them.
- After the tree's setup repair, each other cell takes its RVT twin where
  the worst path through it keeps the tree stage's setup margin, in steps
  of falling slack from 300 ps down to 0 ps. A cell of a step that then
  stands on a path under the margin goes back to its flavour and is not
  tried again. SLVT cells that could not take RVT then try LVT the same
  way. Bank paths (into the banks, from the banks to their read registers,
  and from those registers to the array) keep a margin of 450 ps, since
  the banks' view is typical only and the bank paths are asked to keep
  400 ps. After the tree's repairs, every RVT cell on a bank path under
  450 ps takes its LVT twin.
- Global routing repairs the paths that its wire estimate slowed, mostly
  with SLVT twins, and then gives each SLVT cell whose paths keep the
  route's margin its LVT twin back, and each RVT cell on a bank path under
  450 ps its LVT twin.
- The ECO, on extracted wire, mends the ends that detailed routing left
  under its own margin.

On run R21, 78.7% of the cells are RVT, 18.4% LVT and 2.9% SLVT, and the
block leaks 1.50 mW at SS (run R18: 2.75 mW), of which the banks 1.03 mW.

Each margin counts back from the 50 ps of setup that sign-off must keep at
SS, by what the next stage took from the ends that have under 150 ps of
slack. The figures come from run R20k, in which each stage's database was
timed again with the next stage's wire, end by end.

====================================  ===========  ==========================
step                                  margin       loss at the next step
                                                   (median, one end in 20)
====================================  ===========  ==========================
tree stage, estimated wire            90 ps        6.9 ps, 38 ps
global route, routed estimate         60 ps        5.4 ps, 41 ps
ECO, flow's extraction                55 ps        -13.6 ps, -4.4 ps (a gain)
sign-off, its extraction              50 ps
====================================  ===========  ==========================

Each margin sits a little more than the median loss above the next one, so
that the next stage's repair only has the tail to mend. At the worst, sign-off's
extraction read an end 0.4 ps worse than the flow's, which the ECO's 5 ps
cover. Release 1.1 aimed 100 ps at the tree stage and at global routing. A
new placement gives a new tree with other skews, but each stage from the
tree on times the tree it has, so the tree's variation between placements
needs no margin of its own.

The 1.2 GHz grade chooses its flavours by the same steps and margins,
save one. Its bank paths are asked to keep 200 ps at SS, so their margin
is 250 ps, 50 ps over that as the block's 450 ps is over 400 ps. The other
margins were checked against the grade's own stage losses, measured as
above on run R24, the grade's first layout, which used the block's margins
throughout:

====================================  ===========  ==========================
step                                  margin       loss at the next step
                                                   (median, one end in 20)
====================================  ===========  ==========================
tree stage, estimated wire            90 ps        12.0 ps, 34 ps
global route, routed estimate         60 ps        3.1 ps, 20 ps
ECO, flow's extraction                55 ps        -7.8 ps, -3.4 ps (a gain)
sign-off, its extraction              50 ps
====================================  ===========  ==========================

Each margin still sits more than the median loss above the next one, and
sign-off's extraction read no end more than 1.2 ps worse than the flow's,
so the grade keeps them. On run R28, 71.5% of the grade's cells are RVT,
23.2% LVT and 5.2% SLVT, and the block leaks 1.71 mW at SS, of which the
banks 1.03 mW (the 1.0 GHz block: 1.50 mW).

Floorplan
---------

The block is one flat level, ``qrd``. The outline is derived from the
synthesized netlist at RTL freeze by ``flow/floorplan.py``, which counts every
flop as the scan flop that replaces it, the taps and the banks over the core.
The frozen netlist has 70,804 cells, of which 19,507 are flops, with
13,042.8 um2 of standard cells as scan flops. The eight banks take
8 x 16.72 x 42.0 = 5,617.9 um2 and the taps about 252 um2, so at 48%
utilization the core needs

  (13,042.8 + 5,617.9 + 251.5) / 0.48 = 39,401 um2.

At an aspect ratio of 1.10 and snapped to an even number of rows, that is a
core of 189.0 x 207.9 um (39,293 um2, 48.1%), under the limit of 1.2. A
margin of 2.16 um on each side gives a die of 193.32 x 212.22 um
(41,026 um2). Scan flops, hold cells, clock buffers and repair then raise
the placed and routed utilization by a few points.

The banks ring the array, two on each side, so no bank is more than about
half the core away from the cells. Every bank keeps its long side vertical
(orientation N, FN, S or FS), because its pins and power stripes are on M4,
which is horizontal. On the west and east sides the pin edge faces the array.
On the north and south sides it faces the channel between the two banks.
Each bank is turned so that its clock, enable and address pins lie toward the
middle of the die::

                      north: ring_*, ring_clk, scan_*
        +-------------------------------------------------+
        |        [L2 S]    ring hop, regs    [L3 FS]      |
        | [P0 S]                                 [F0 FS]  |
  west: |              sequencer, generation              | east:
  up_*  |             rotation array, shuffle             | dn_*
        | [P1 FN]                                [F1 N]   |
        |        [L0 FN]  stream in and out  [L1 N]       |
        +-------------------------------------------------+
                  south: s_axis_*, m_axis_*, clk, rst_n

A west or east side holds two banks and a channel in 2 x 42 + 20 = 104 um of
its 207.9 um. A north or south side holds two banks and a channel in
2 x 16.72 + 20 = 53 um of its 189.0 um, and the banks reach 42 um into the
core. Each channel of about 20 um carries that edge's port registers, the
clock trunk, the bank wiring and the banks' hold cells.

The densest part of the core lies just west of the array, in the west half
of the array's row buffer. Bit k of all 32 words of a half sits in one
cluster, so each word's 64 registers spread over a column about 110 um
tall, placed at 67 to 72% against 49% for the core (run R18). The scan
chains cross that column once for each word, and on run R18 global routing
ended with 51 gcell edges over capacity there. Placement therefore gives
the row buffer's word registers two sites of room on each side, and the
chains are grouped by clock gate (see Clock tree). On run R21 global routing
still ends with 7 such edges, each one track over, in the same column.

The power grid has M1 and M2 rails, M5 and M6 straps with a macro grid over
each bank's M4 stripes, M7 straps, and M8 and M9 straps that carry the
chip's power, with the supply pins on M9. Signals use M1 to M7. The clock
enters at the middle of the south edge and runs on a trunk to the centre,
from where one tree bounded in skew reaches every register and the SRAM
clock pins. The limits are 350 ps of insertion and 80 ps of skew, measured in
func mode.

Spare cells
~~~~~~~~~~~

A fix after tape-out should need new metal only, so the base layout carries
spare gates and flops in small islands spread over the standard-cell area.
We sized them from the fixes that this block is likely to need. The metal
revision of release 1.4, which marks saturated tones in bit 17 of the
finished-row and results headers and changes the ID register, needs a flag
for each tone in flight and for the results, set by the saturation events
and cleared when its tone or vector starts, a multiplexer into each header
and a changed constant. That comes to about 6 to 12 flops and 40 to 80
two-input gates spread over the sequencer, the stream output, the registers
and the ring hop. The other fixes we plan for are smaller: a STATUS or
CONFIG bit (a flop and a few gates in the ring domain), a changed reset value
(a tie cell and a gate), or a gate added in a control path (a NAND, NOR or
AOI with an inverter).

Every island holds the same cells in two rows of abutting cells, with its
own tie cells:

===========  =====  ==================================================================
cell         count  typical use
===========  =====  ==================================================================
NAND2x1      2      enables and decodes
NOR2x1       2      enables and decodes
INVx1        2      polarity, and the select's complement for the AOI22
BUFx2        1      a long wire, or a few ps of hold
AOI21x1      1      a flag that is set and held (with an inverter)
OAI21x1      1      the same with the other polarity
AOI22x1      1      a two-input multiplexer, with an inverter on the select
XOR2x1       1      a compare or a parity bit
HB1xp67      1      hold padding on a new path between leaves of the tree
SDFHx1       2      a flag or a pipeline stage
TIELOx1      1      ties every spare input low, and gives a constant 0
TIEHIx1      1      a constant 1, for a reset value or an ID bit
===========  =====  ==================================================================

An island thus gives 12 gates, about 13 two-input equivalents, and 2 flops,
in 3.8 by 0.54 um. The gates take the kit's x1 drive, the smallest that
synthesis may use, and a BUFx2 for wires of 30 um or more.

The islands stand on a grid that splits the core into 7 by 7 equal steps of
27.0 by 29.7 um (``spare_pitch`` of 30 um at most), with a target in the
middle of each step. A target half a step between them is added wherever 8
or more flops of the control units (``u_seq``, ``u_regs``, ``u_ring_hop``,
``u_stream_in``, ``u_stream_out``, ``u_port_in``, ``u_link_rx`` and
``u_link_tx``) lie in the 13.5 by 14.9 um square around it. No island
stands on a bank or within 5 um of it (its 2 um halo and the 3 um read
strip), in the channel between the two banks of a side, or in a bank
register region. These hold the bank wiring, the read and crossbar
registers and the hold cells of the bank paths, which keep only 9 ps over
their 400 ps floor (run R21). A target in a closed area moves to the
nearest legal spot within 14.9 um (half the larger step), and islands stand
at least 7.5 um apart, a quarter of the pitch. On run R31b the grid gives
47 islands (the two targets in the north and south channels find no room)
and the control units' flops add 21.

Every standard cell must have a spare flop of ``clk`` within 30 um, measured
centre to centre along x and y. The farthest point of a step is 13.5 +
14.9 = 28.4 um from its target, so the grid meets that wherever its islands
stand on their targets. Cells inside a bank channel have no island nearer
than the channel's mouth, and for them the limit is 50 um. On run R31b the
farthest cells are 28.0 um and 47.5 um away. The sequencer, the stream
input, the input port and both link ports have 3 to 6 islands within 20 um
of the median of their flops, so a share of the example above, 10 to 20
gates and 2 or 3 flops in one unit, fits in two islands with wires under
20 um. The stream output's registers sit in the south channel, 36 um from
the nearest island, and a 40 um wire adds about 20 ps at SS (the platform's
32 ohm and 0.17 fF a um, driven by an x1 gate). The registers and the ring
hop sit in the north channel, but they are clocked at 100 MHz.

Because these three units stand where no island may, the floorplan check
holds every control unit to a reach rather than a density: at least six
spare flops of ``clk`` within the channel distance (50 um) of the median of
its flops (``spare_unit_flops``), half as many again as the four that metal
revision 1 uses. On run R31b the output stream port has 10, the registers and
the ring hop 12 each, and the other units 32 to 42. The 1.2 GHz grade's
fewer control islands leave the ring hop 6, the registers 7 and the output
stream port 8.

The ring domain gets an island of its own: six flops and a tie cell
(``spare_ring_flops``), at the legal spot nearest the median of the ring
hop's flops (25 um on run R31b, at the north channel's mouth), clocked by
the output of ``u_ring_clock_mux``. A fix of CONFIG, STATUS or the ring side
then finds flops in its own domain and needs neither a crossing nor a new
sink on the ring tree.

With 68 islands of 16 cells and the ring island of 7, the base holds 1,095
spare cells (1.4% of the placed cells) in 134 um2 (1.0% of the standard-cell
area): 136 flops on ``clk``, 6 on the ring clock, 136 each of NAND2, NOR2
and inverters, 68 each of the other gates, 69 TIELO and 68 TIEHI. The
control targets follow the placed flops, so the 1.2 GHz grade, whose
placement differs, gets 47 grid and 13 control islands (967 spare cells in
119 um2, run R32a), with its farthest cells 28.3 um and 47.8 um from a spare
flop and its ring island 33 um from the ring hop.

Each spare flop has its D pin tied low and ``scan_en`` on SE. The grid's
flops hang on the net of the ``clk`` port, ahead of every clock gate, so the
tree builder gives them ungated leaves, and a fix that uses one leaves the
tree's cells, places and sinks alone. The tree stage stitches them into the
16 chains like any other scan flop, the ring island's into the ring domain's
run in the last chain, so a used spare flop stays testable and no coverage is
lost. The chains grow from 1,218 and 1,219 flops to 1,227 and 1,228.

The gates and tie cells are LVT and dont_touch. The threshold step leaves
them in LVT, so a fix gets the fast flavour, which it could not change in
metal. The flops are left to the threshold step like every other flop, and
with no path through them they take RVT, as 94% of the block's flops do.
At SS, by the mean of each cell's leakage states, an island's gates leak
122 nW and its two RVT flops 7 nW, so the spares add about 9 uW (68 x 122
nW and 142 x 3.7 nW) against the 50 uW between the block's 1.50 mW and its
1.55 mW floor, and the 60 uW that the 1.2 GHz grade has. The timer, with
every tied input low, gives them 6.1 uW on run R31b, whose hand-off view
leaks 1.518 mW at SS.

A fix takes a gate's inputs off the island's tie net (``spare_N_low``) and
joins them to its own signals, so the only base wire that it cuts belongs to
the island. On run R31b the tie nets are routed on M1 to M3, with a short M4
jog in 41 of the 69, all within the M1 to M5 that a metal-only fix may
change.

Clock tree
----------

The tree of ``clk`` is built after placement from LVT buffers with no
inverters, bounded at 40 ps of skew and 70 ps of sink slew by the tree
builder, and the ring domain gets a small tree of its own. Release 1.1 built
it from SLVT buffers, which leak about six times as much (see Threshold
voltage). Two parts of the
clock structure are then our own, both meant to keep hold from needing
delay cells: each bank's clock branch, and the order of the scan chains.

Bank clocks. A bank's address, data and enables are launched by crossbar
registers behind that bank's clock gates, and the bank's view asks 50 ps of
hold. At FF the registers' clock to output and the wire give about 35 ps,
so a bank clocked with its registers misses hold on most of its 75 inputs.
Release 1.0 clocked each bank beside the nearest register's leaf, 10 to
36 ps after its crossbar registers, and needed 720 delay cells at the bank
pins. Now each bank has a branch of its own, fed from one of the four tree
nets above the clock gate of its earliest crossbar register (the gate's own
input net, its parent, and so on). A BUFx16f beside the feed net's pin
nearest the bank drives the wire, so the tree net gains only a pin, and a
last buffer beside the bank drives its clock pin. The flow tries every feed
with eight sizes of the last buffer and keeps the latest bank clock that
leaves the bank's inputs 20 ps of hold at FF and lies no more than 65 ps
before the latest register at SS, which keeps 15 ps of the 80 ps skew limit
for the routed tree. On run R21 the banks are clocked at 225.8 to 236.1 ps at
SS and 138.3 to 153.0 ps at FF. With the LVT tree no feed gave the banks'
inputs the 20 ps of hold that the branches aim for, so the hold repair
padded them, and 68 delay cells stand in front of bank pins (run R18, with
the SLVT tree: 23).

The price is setup on the bank's input paths, which lose what the clock
gains, while the read stage gains it. The address, enable and write data
paths would have lost 24 to 56 ps at SS by the clock alone, which is how
much earlier each bank is clocked than in R15. They keep at least
621 ps (R15: 559 ps), because the delay cells that padded them in R15,
78 to 122 ps of cells at FF on the worst path of each bank, are gone, which
gave back more than the clock took. On run R18 every bank path kept
512 ps or more (the bank path table of run R18), where 400 ps were allowed for
this change. On run R21, with the threshold step, every bank path keeps
409 ps or more (the bank path table of run R21).

Scan chains. The chains are stitched by location after the first
placement, before the tree exists, so most hops joined flops behind
different clock gates. A hop inside one leaf net keeps 13 ps or more at FF
without help, because SDFHx1's clock to QN (29 to 34 ps) covers the SI hold
time and the 10 ps uncertainty, but a hop onto a later branch also sees the
skew between the leaves and the derate on both unshared clock paths. On
release 1.0, 8,058 of the 12,165 hops between different gates were padded
with 9,054 delay cells, and none of the 5,305 hops inside one leaf. The tree
stage therefore stitches the chains again along the built tree, gate by
gate, keeping the lengths of the 16 chains (balanced to one flop), the ring domain's run
with its two lockup latches, the synchronizer stages and the scan ports.
The flops behind one clock gate are taken as one group, nearest first, and
an ungated leaf's flops likewise. Release 1.1 went leaf by leaf, but a word
of the array's row buffer has five or six leaves laid over one another
along a column about 110 um tall, so each leaf's run crossed that column
and overfilled its routing (run R18, see the Floorplan section).
On run R21, 16,814 of the 19,499 hops lie inside one leaf net and 2,254
more behind one gate, and 31 delay cells pad hops (run R18: 81).

As built (run R21), ``clk`` reaches its 19,377 sinks, the eight bank clock
pins among them, in 225.8 to 292.0 ps at SS (66.2 ps of skew) and 138.3 to
180.6 ps at FF (42.4 ps). The earliest sinks are the banks. The ring
domain's tree reaches its registers in 95.5 to 139.2 ps at SS. With the
SLVT tree of release 1.1 (run R18) the figures were 187.2 to 252.4 ps at SS
and 117.0 to 164.3 ps at FF.

Verification
------------

The reference model is Python 3 with numpy. ``model/qrd_arith.py`` holds the
bit-exact arithmetic as functions, and ``model/qrd_model.py`` runs a whole
tone: local step, merge, finished rows, reciprocals, blocks and
back-substitution. ``model/make_cases.py`` writes the test vectors in
``tests/cases``, which the testbench compares against word for word, and
the notes there (Test vectors) give their format.

Bit-exact agreement is the real check, and a floating-point check guards the
model itself. ``model/check_model.py`` runs every case through the model,
compares R^H R with the input's H^H H, and compares R with numpy's QR of the
stacked input rows after turning each row so that its diagonal is real and
positive. With the merge on, the input rows are the local and peer rows, and
the residual joins R on the output side of the first check. For a tone
without saturation, the largest error of R^H R must stay within 4 x 10^-3 of
the largest diagonal of H^H H. When every diagonal is also 0.05 or more, the
largest entry error of R must stay within 4 x 10^-3 of the largest column
norm of the input. Over the present cases the worst figures are 2.7 x 10^-3
and 2.1 x 10^-3. A -40 dB crosstalk tone lands within about 6 LSB of
numpy's R, most of which comes from the 11 fraction bits of c and s.

Metal revision 1
----------------

Metal revision 1 tells the host which tone or host vector saturated. STATUS
bit 0 is sticky for the whole engine, and with two tones in flight a ring
read cannot say which finished-row block or results block holds the
saturated entry. The revision sets bit 17 of a finished-row header when its
tone saturated and bit 17 of a results header when its vector did, and ID
bits 7:4 read 1 so that software knows the bit is meaningful. The rule is
given in the interface document (Saturation flags). Ports, pins, STATUS,
link blocks and every cycle count stay as they are, and the change is made
in metal on spare cells, so it adds four flops and about fifty two-input
gates.

Flags
~~~~~

Every saturation event already reaches STATUS through one of three
registered pulses. We attach each pulse to a tone by the state that the
sequencer and the input port hold in the same cycle:

==============================  =========================================  =========================================
pulse (base register)           raised by                                  belongs to
==============================  =========================================  =========================================
``u_stream_in.clamped_q``       an input field of -32768 in a data word    the block that ``u_port_in.stream_state_q``
                                                                           is taking: a channel block into slot
                                                                           ``stream_slot_q``, the host vector in
                                                                           the store, or a dropped block
``u_sweep.evt_saturation``      the generation cell, a rotation cell or    the tone in ``u_seq.step_slot_q``
                                the phase multiplier
``u_solve.evt_saturation``      the back-substitution                      the vector in the store
==============================  =========================================  =========================================

The revision adds four registers to ``qrd_seq``. Each resets synchronously
from ``rst_sync_n`` like the other control flops, so it maps to a spare scan
flop without a reset pin.

========================  ========================================================  ========================================
register                  set or loaded by                                          cleared by
========================  ========================================================  ========================================
``slot_saturated_q[s]``   a clamp in a channel block going into slot s, or a step   ``load_begin`` for slot s (a set in the
                          event while ``step_slot_q`` is s                          same cycle wins)
``store_saturated_q``     loaded from ``slot_saturated_q[step_slot_q]`` in every    loaded again by the next tone's merge or
                          cycle of a merge or finishing pass, held otherwise        finishing pass
``vector_saturated_q``    a clamp in the host vector going into the store, or a     ``vector_begin`` (a set in the same cycle
                          back-substitution event                                   wins)
========================  ========================================================  ========================================

The store needs a flag of its own because a slot is freed at the end of its
merge, and a new channel block can load into it before the finished-row
header goes out, for example while an error result is held on m_axis by
back-pressure. The store's flag follows the slot's for the whole merge or
finishing pass, so it also takes the events of that step, and then holds
until the store's next tone.

Only two registers of the base take a new value. ``header_q[17]`` of the
output stream's block reader, where both kinds of output header are formed,
loads ``out_command_saturated`` when a command starts:

  out_command_saturated = rows_sent_q ? results_ready_q & vector_saturated_q
                                      : rows_ready_q & store_saturated_q

A finished-row command starts only while its rows are not yet sent and a
results command only after, and an error result starts only when neither is
ready, so it always gets 0 and keeps flags 0x01. Bit 4 of the ring hop's
output register ``ring_out_data`` answers 1 for a read of ID, in the ring
domain, so no new crossing is needed.

Cost
~~~~

Synthesis of the patched RTL with the block's own script keeps every
register of the base under its name and adds the four above (19,511
registers against 19,507). The logic that serves only the changed D inputs
is 12 cells for the new registers, 3 cells instead of 1 in front of
``header_q[17]`` and 8 instead of 4 in front of ``ring_out_data[4]``, about
61 two-input gates when the library's wide AND-OR cells are counted by their
inputs. On two-input spare cells, with the flops' inverted outputs, we
estimate 41 to 57 gates. The spread is the decode of an ID read, which costs
about two gates where the base's own decode can be tapped and about sixteen
where it must be built from the ring inputs. The rest of the netlist changes
only as any new synthesis run does (70,320 cells against 70,804), and the
metal change follows none of that.

The layout takes the logic that the revision adds as a module of its own,
``eco/revision1_logic.sv``, written over the base's nets: the inverted
outputs of the base registers above, the next-state nets of the two
rewired registers, the header register's load term, the two synchronized
resets and the ring inputs. Mapped onto the spare types alone it is 53
cells: the 4 flags, 14 NOR2, 14 inverters, 7 NAND2, 6 AOI22, 5 AOI21 and 3
OAI21. The decode of an ID read is built from the ring inputs (17 of the
gates), because the base merged its own decode into the read data's logic.
Run R33 placed them on the spares of 19 islands and changed 104 nets, all
on M1 to M5.

Latency of the events
~~~~~~~~~~~~~~~~~~~~~

A clamp pulse comes in the cycle when its data word is first offered to the
input port. The block's header was taken at that edge or before it, so the
port already holds the block's kind and slot. Word 0's clamp comes in the
same cycle as ``load_begin``, which is why a set wins over the clear. The
clamps of a block that the port drops, or that ends malformed, reach no
header.

The generation cell raises its event with the operation's coefficients,
15 cycles after the operation, and the rotation cells and the phase
multiplier with their results. ``u_array.saturated`` and then
``u_sweep.evt_saturation`` add a cycle each. The last event of a merge or
finishing pass is the phase multiplier's on the last word of row 15, and of
a local step a rotation cell's on its last pair. Row 15 is odd and ends with
a padded word, so its done pulse comes three cycles after its last phase
result, and the step ends no earlier than a cycle after that.
``step_active_q`` falls a cycle after ``step_done``, so ``step_slot_q`` and
``step_kind_q`` still name the tone for at least three cycles after its last
event. In simulation, with the phase multiplier saturating on the last word
of row 15, the event came six cycles before ``step_done``. An assertion in
``qrd_seq`` fails on any step event outside a step, and one in
``qrd_port_in`` on a clamp outside a block.

The back-substitution's last event comes with row 0's result. The eight
result words then go back to the store before ``solve_done``, so
``vector_saturated_q`` is settled well before the results command starts.

Scope of the rule
~~~~~~~~~~~~~~~~~

The rule of the interface document needs no narrowing. Two flags for the
slots, one for the store and one for the vector cover every case, because
one step runs at a time and the store takes one vector at a time. One point
is weaker than the first statement of the change: events of tones lost to a
compute reset are not shown by STATUS either, because the reset clears
STATUS. The host sees them only in a STATUS read made before the reset.

Hazards
~~~~~~~

=====================================  ==================================================================
case                                   what the flags do
=====================================  ==================================================================
two tones in flight                    One tone loads or runs its local step while the other merges. The
                                       clamps go by ``stream_slot_q`` and the step events by
                                       ``step_slot_q``, so neither tone sees the other's events.
a tone dropped at the merge check      Its slot is freed with the flag set. The flag never reaches a
                                       header, and the slot's next ``load_begin`` clears it. The events
                                       show in STATUS bit 0 beside bit 1.
compute reset in mid-tone              Every flag resets with the compute domain, as do the slots, the
                                       store and STATUS.
back-pressure on m_axis                The header's bit is fixed when its command starts. A held
                                       finished-row block keeps the store, and the other slot's events
                                       go to its own flag.
an error result before a finished-row  The finished-row header waits, the slot is freed and may load a
header                                 new tone, and ``store_saturated_q`` keeps the tone's flag.
error result                           ``out_command_saturated`` is 0 whenever an error result can start,
                                       so it keeps flags 0x01. A clamp in a dropped vector reaches STATUS
                                       only.
``vectors_per_tone`` 0                 Every vector is dropped, so no results header carries bit 17. The
                                       finished-row header is flagged as usual.
a clamp in word 0 of a block           It comes with ``load_begin`` or ``vector_begin``, and the set wins.
=====================================  ==================================================================

Only a case with an error result held on m_axis across the end of a merge,
while the next tone runs its local step, tells ``store_saturated_q`` from a
flag that follows the running step, so the testbench of the revision needs
one. None of the base testbench's runs has it.
