Denbigh-QRD interface
=====================

The engine talks to the host over two AXI4-Stream ports, to its chipset
peers over two 64-bit links with level credits, and to the configuration
master over one hop of a daisy-chained register ring. The streams and links
are synchronous to ``clk`` and the ring to ``ring_clk``. Every block on a
stream or link starts with a header word that gives its kind, its sequence
number and its tone number, so a receiver never has to count blocks to know
what it holds. The
arithmetic behind the data is in the specification (Arithmetic), and the
notes on the test vectors in ``tests/cases/`` (Test vectors) describe the
vectors made from the reference model.

Ports
-----

Budgets are the external input and output delays of func mode, counted from
the clock edge at the port registers. Every data and valid input of a stream
or link goes straight to a register beside its pin, and every such output
comes from one. A ready input only steers the load enables of a two-entry
skid buffer beside its pins. The ring's inputs pass through the hop's decode
into its output registers.

================  ===  =====  ===========  =====  ========  ===================================================
port              dir  width  clock        edge   budget    function
================  ===  =====  ===========  =====  ========  ===================================================
clk               in   1                   south            1.0 GHz compute clock, 100 MHz shift clock
rst_n             in   1      async        south            compute reset, active low
s_axis_tdata      in   64     clk          south  400 ps    input stream data
s_axis_tvalid     in   1      clk          south  400 ps
s_axis_tready     out  1      clk          south  400 ps
s_axis_tlast      in   1      clk          south  400 ps    last word of a block
s_axis_tuser      in   1      clk          south  400 ps    0 channel rows, 1 host vector (read with the header)
m_axis_tdata      out  64     clk          south  400 ps    output stream data
m_axis_tvalid     out  1      clk          south  400 ps
m_axis_tready     in   1      clk          south  400 ps
m_axis_tlast      out  1      clk          south  400 ps    last word of a block
m_axis_tuser      out  1      clk          south  400 ps    0 finished rows, 1 results
up_data           in   64     clk          west   350 ps    upstream link data
up_valid          in   1      clk          west   350 ps
up_ready          out  1      clk          west   350 ps
up_last           in   1      clk          west   350 ps    last word of a block
up_credit         out  1      clk          west   350 ps    level: a block can be taken
dn_data           out  64     clk          east   350 ps    downstream link data
dn_valid          out  1      clk          east   350 ps
dn_ready          in   1      clk          east   350 ps
dn_last           out  1      clk          east   350 ps    last word of a block
dn_credit         in   1      clk          east   350 ps    level from the downstream receiver
ring_clk          in   1                   north            100 MHz ring clock, asynchronous to clk
ring_rst_n        in   1      async        north            ring reset, active low
ring_in_valid     in   1      ring_clk     north  5 ns      a packet arrives
ring_in_data      in   48     ring_clk     north  5 ns      packet
ring_out_valid    out  1      ring_clk     north  5 ns      a packet leaves
ring_out_data     out  48     ring_clk     north  5 ns      packet
scan_mode         in   1      static       north            0 in func, 1 in shift
scan_en           in   1      static       north            0 in func, 1 in shift
scan_in           in   16     clk (shift)  north            scan chain inputs
scan_out          out  16     clk (shift)  north            scan chain outputs
================  ===  =====  ===========  =====  ========  ===================================================

Each port is driven in the sign-off setup by a BUFx4_ASAP7_75t_L and loaded
with 4 fF. The scan ports are timed in both modes. The top module has one
parameter, ``ROTATION_CELLS`` (1 to 3, 1 as delivered), which changes
throughput and nothing at the ports. The low digit of the ID register
gives its value, and the next digit the metal revision (0 in the base layout,
1 after the metal-only change described under Saturation flags).

Words and blocks
----------------

A header word has this layout:

========  ===================================================================
bits      field
========  ===================================================================
63:48     marker, exactly 0x8000
47:32     sequence number of the tone (below)
31:24     kind (table below)
23:16     flags. On output, bit 16 marks an error result. In metal revision
          1, bit 17 marks a finished-row or results block whose tone or
          vector saturated (see Saturation flags). The other bits are 0, and
          in revision 0 so is bit 17. On input the byte is ignored.
15:0      tone number
========  ===================================================================

A data word carries two complex entries, {Q1, I1, Q0, I0} from bit 63 down.
Entry 0 is in bits 31:0 with its real part in bits 15:0, and entry 1 in bits
63:32. Each part is a 16-bit two's complement number with 12 fraction bits
(4096 is 1.0). The engine never sends -32768 in an entry field, because the
input stream replaces it (see below) and every result saturates at
+/-32767. So the marker never appears in bits 63:48 of a payload word on a
link, and a link receiver recognises a header by its marker alone. On
m_axis one payload word can carry the marker, a reciprocal word whose odd
row has a zero diagonal (0x8000_0000 in bits 63:32), but its bits 31:24 are
0x00 or 0x80, never a kind from the table below. A host that looks for the
next block after a cut one therefore takes a word as a header only when it
has both the marker and a valid kind.

Tone numbers name the tone and start again with every channel update, so
they cannot tell an old block from a new one. The sequence number does. The
host gives every channel block a sequence number that goes up by one, modulo
2^16, from one tone to the next, and gives a tone the same number on every
engine of the chipset. The engine keeps it with the tone and writes it into
the tone's forwarded link block, finished-row block and results blocks. The
field is ignored in a host vector's header and is 0 in an error result.

======  ================  ===========  =============  ====================================================
kind    block             port         payload words  payload
======  ================  ===========  =============  ====================================================
0x01    channel rows      s_axis, 0    512            16 rows of 32 words. Word w of row r is payload word
                                                      32 r + w and holds columns 2w and 2w+1.
0x02    host vector       s_axis, 1    32             b_0 to b_15, then x_16 to x_63, two entries a word
0x03    finished rows     m_axis, 0    464            456 words of finished rows, then 8 reciprocal words
0x04    results           m_axis, 1    8              x_0 to x_15, two entries a word
0x05    link rows         links        512            16 rows of 32 words, as for channel rows
======  ================  ===========  =============  ====================================================

The port column gives the tuser value on the streams. A block is its header
followed by its payload words, with tlast (or ``up_last``, ``dn_last``) on
the last payload word and on no other word.

Finished-row block
~~~~~~~~~~~~~~~~~~

Finished row i starts on a word boundary with column i, so its first
payload word holds columns i and i+1, and it takes (65 - i) / 2 words,
rounded down. Row i starts at payload word

  sum over r < i of (65 - r) / 2, rounded down,

that is 0, 32, 64, 95, 126, 156, 186, 215, 244, 272, 300, 327, 354, 380, 406
and 431 for rows 0 to 15. The last word of a row with an odd number of
entries has 0 in its upper entry. The diagonal entry is real and not
negative, with 0 in its imaginary part. Payload words 456 to 463 hold the
reciprocals of the diagonals, row 2w in bits 31:0 of word 456 + w and row
2w + 1 in bits 63:32. Each 32-bit field is:

========  ============================================================
bits      field
========  ============================================================
31        zero flag: the diagonal is 0 (mantissa and shift are then 0)
30:21     0
20:16     shift h, 0 to 15
15:0      mantissa R, 0 to 32767
========  ============================================================

The reciprocal of a diagonal d (in LSB) is R x 2^(h - 18) in entry units, so
a diagonal of 1.0 (4096) gives R = 32767, h = 3.

Results and error results
~~~~~~~~~~~~~~~~~~~~~~~~~

A results block carries the tone number and sequence number of the tone
that the store holds, and x_0 to x_15. When a host vector is dropped, the
engine sends an error result instead: a results header with the dropped
vector's tone number, sequence number 0 and flags 0x01, followed by 8 words
of 0, with tuser 1. In revision 0 only an error result has a nonzero flags
byte. In revision 1 a results block can also carry flags 0x02, and an error
result still carries exactly 0x01.

Saturation flags
~~~~~~~~~~~~~~~~

STATUS bit 0 says that something saturated, but not in which tone. Two tones
are in flight at any time, and a ring read of STATUS takes longer than the gap
between one tone's finished-row block and the next tone's local step, so the
host cannot use STATUS to find the block that holds a saturated entry. Metal
revision 1 (ID bits 7:4 read 1) therefore marks each finished-row and results
block in bit 17 of its header. In revision 0 the bit is always 0.

A finished-row header has bit 17 set exactly when at least one of these
saturation events belongs to its tone:

- the stream receiver replaced an input field of -32768 in a payload word of
  the tone's channel block
- a pivot magnitude saturated in the generation cell, at the start of a
  column or after a rotation, during the tone's local step or its merge
- an entry saturated in a rotation cell during the tone's local step or its
  merge, including an entry that is then written as exact zero
- an entry of a finished row saturated in the phase multiplier, during the
  tone's merge or its finishing pass

The reciprocal of a diagonal never saturates and raises no event. The link
receiver does not clamp, so a field of -32768 in a peer block raises no event
of its own, but a rotation of the merge that it enters can.

A results header has bit 17 set exactly when the solve of that host vector
saturated (t or x_i of any row) or the stream receiver replaced a field of
-32768 in the vector's own payload. The tone's flag is not repeated in its
results. Every other header keeps its flags:

================  ==============================  ==========================
block             bit 17                          flags byte
================  ==============================  ==========================
finished rows     the tone's events above          0x00 or 0x02
results           the vector's solve and clamp     0x00 or 0x02
error result      never                            0x01
link rows         never                            0x00
================  ==============================  ==========================

Every event that sets STATUS bit 0 then sets bit 17 in exactly one header,
unless its tone or vector never gets a header. STATUS bit 0 alone shows the
events of:

- a tone dropped at the merge check (a tone mismatch, STATUS bit 1)
- a channel block or host vector discarded as malformed (STATUS bit 2)
- a host vector dropped with an error result (STATUS bit 4), which is every
  vector while ``vectors_per_tone`` is 0
- tones and vectors lost to a compute reset. The reset clears STATUS too, so
  these events are seen only by a STATUS read made before it.

The flags are not sticky and a STATUS clear does not touch them. The flag of
a block is fixed when the block's header is formed, which is after the last
step of its tone or the end of its solve, so back-pressure on m_axis delays
the header but never changes its flags.

For example, take tones 5 and 6 (sequence numbers 0x0105 and 0x0106) with
the merge on and two vectors a tone. Tone 5 is in local slot A and its
channel block is clean, but its peer block holds a column whose norm over the
merged rows is above 7.8, so a rotation cell saturates in tone 5's merge.
Tone 6 loads into slot B while tone 5 merges, and its local step runs while
tone 5's rows go out. No solve saturates, but the second vector of tone 6
holds a field of -32768. m_axis then carries:

=====================  =====================  ===================================
block                  header                 bit 17
=====================  =====================  ===================================
finished rows, tone 5  0x8000_0105_0302_0005  1, rotation cell in tone 5's merge
results, tone 5        0x8000_0105_0400_0005  0
results, tone 5        0x8000_0105_0400_0005  0
finished rows, tone 6  0x8000_0106_0300_0006  0, the merge event was tone 5's
results, tone 6        0x8000_0106_0400_0006  0
results, tone 6        0x8000_0106_0402_0006  1, the vector's own clamped field
=====================  =====================  ===================================

STATUS bit 0 was set twice, and a host that clears it after reading tone 5's
blocks still sees it set again later. Had a third vector of tone 6 been sent
with the same clamped field, it would have been dropped as one too many and
answered with the error result 0x8000_0000_0401_0006, and its clamp would
have shown in STATUS alone.

Input stream
------------

A word moves on s_axis in a cycle where ``s_axis_tvalid`` and
``s_axis_tready`` are both high at the rising edge of ``clk``. The first word
after a reset, and the first word after any word with tlast, is taken as a
header. ``s_axis_tuser`` is read with the header word only and must agree
with its kind (0 for 0x01, 1 for 0x02). The engine can take one word every
cycle, and ``s_axis_tready`` comes from a register.

``s_axis_tready`` is low while the compute domain is in reset and, between
blocks, while the compute domain sees the enable bit of CONFIG at 0, as it
does until the enable has first reached it. Otherwise it falls only when the
engine cannot take the next word:

- a channel block waits, from its header on, until a local slot is free
- a host vector for the tone in the finished-row store waits until the store
  can take it, because the store holds one vector at a time
- a host vector that is to be dropped waits while two error results wait for
  m_axis

The receiver has a four-word buffer in front of the unit that waits, so
``s_axis_tready`` can stay high for a few more words after a block starts
to wait. A short block (a header and one payload word with tlast, for
example) can therefore be followed by the next block's header and first
word before ``s_axis_tready`` falls.

With the enable at 0, the rest of a block that has already started is taken
at one word every other cycle, because the receiver sees a word's tlast only
in the cycle after it took the word.

A host vector that cannot be solved is consumed and answered with an error
result (see the host's ordering rule below).

Entries of channel rows and host vectors must lie between -32767 and 32767.
The receiver replaces a field of -32768 in a payload word by -32767 and
reports a saturation (STATUS bit 0). The host is expected to scale a tone so
that no column's norm over the merged rows (16 local and 16 peer rows)
exceeds 7.8 (31,950 LSB). Then no entry, pivot or finished row saturates,
because rotations keep column norms except for rounding and the 11-bit
coefficients, which can add about 1.5% over the 31 rotations that one row
can take part in. Results of the back-substitution can saturate for any
input, for example over a small diagonal, and then also set STATUS bit 0.

Output stream
-------------

m_axis follows the same transfer rule. ``m_axis_tvalid`` and the word stay
fixed from the cycle they are offered until the cycle they are taken, and
``m_axis_tready`` may be low for any number of cycles. The blocks of one tone
go out in this order: the finished-row block, then one results block for
each accepted host vector, in the order the vectors arrived. Blocks never
interleave. ``m_axis_tuser`` stays constant through a block.

The host must drain m_axis whatever it is doing on s_axis. A back-pressured
m_axis holds the finished-row store, which holds the next tone's finish, and
after two tones also s_axis.

Peer links
----------

A link moves one word in each cycle where valid and ready are both high at
the rising edge of ``clk``. A block is a header of kind 0x05 and 512 payload
words, with last on the 512th payload word. The data layout is that of
channel rows. Entries of a peer block must lie between -32767 and 32767, as
every engine's do. While ``dn_ready`` is high from a block's header on, its
512 payload words leave in 512 consecutive cycles, so ``dn_valid`` can be
low only in the few cycles between the header and payload word 0.

The credit is a level. The receiver drives ``up_credit`` high while it is out
of reset, the engine is enabled, its block buffer is free, and either
merge_enable is 1 or a tone taken with the merge on still waits for its peer
block. The buffer stays free while a block is arriving, until a good block's
last word has been taken, and becomes free again once the engine has used
the block (merged it and sent the residual, or dropped it). The sender starts
exactly one block, from its header, for each rise of ``dn_credit`` while it
has a block to send, and a rise that comes while it has none is kept until
it has one. A credit that is already high when the sender leaves reset, or
when its enable first reaches it, counts as a rise. ``up_ready`` rises three
cycles after ``up_credit`` rises at the earliest, so a sender that was cut
off in mid-block has seen the rise before the receiver takes a word.

A sender counts a block as sent once its last word has gone, whether the
receiver kept it or not. So when the receiver discards a block at a word
with last (a last early or late, a last after a bad header, or a header word
with last), it drives ``up_credit`` low for four cycles, starting within
eight cycles of that word's transfer, and then raises it again. That rise is
the credit for the sender's next block. For example,
a block whose last comes with payload word 300 is discarded, the credit
falls for four cycles, and the sender's next block follows the rise. A block
cut short by a header in mid-block gets no such pulse, because the header
starts the block that the credit was given for.

Blocks leave ``dn_*`` in the order their tones were taken on s_axis. When
the credit falls and rises while a block is going out, the sender starts
that same block again from its header, and no later block goes before it.
A receiver that sees a header in mid-block ends the partial block as
malformed, discards it, and takes the header as the start of a new block.

A compute reset of the receiving engine therefore loses and doubles no block
in transit. Its credit is low in reset, it leaves reset with no partial
block, and the sender restarts the block that was going out once the credit
rises again. A peer block that the engine had already taken is lost with
its tones, as stated under Resets.

A compute reset of the sending engine discards the tones it holds, the block
going out among them. The receiver keeps its credit high, discards the
partial block when the sender's next header arrives and takes that header as
a new block. The local tone that waited for the lost block is then dropped
at the merge check, as under Malformed blocks.

Words that arrive outside a block (no header before them) are dropped
without an event. A block that has started on a link is always finished by
its sender unless a reset or a credit fall and rise interrupts it.

Register ring
-------------

The ring passes 48-bit packets from hop to hop, one packet per ``ring_clk``
cycle, with no back-pressure. A packet is taken at a rising edge E of
``ring_clk`` where ``ring_in_valid`` is high, straight into the hop's output
registers. It leaves on ``ring_out_*`` from edge E to edge E+1, so the next
hop samples it at E+1, and a hop adds exactly one cycle to the ring whatever
the packet is. ``ring_out_data`` is meaningful only while ``ring_out_valid``
is high.

========  ===========================================================
bits      field
========  ===========================================================
47        response: 0 in a request, 1 in a response
46:45     status in a response: 0 ok, 1 busy, 2 compute domain in reset,
          3 bad address. 0 in a request.
44        operation: 0 read, 1 write
43:40     hop count
39:32     register address
31:0      data: write data in a request, the answer in a response
========  ===========================================================

A request with a hop count of 0 is for this hop. The hop answers it in place:
the packet leaves in its usual slot as a response with the same operation
and address, a hop count of 0, a status and the answer. A request with a
nonzero hop count leaves with the count decreased by one, and a response
leaves unchanged, so every request is performed by exactly one hop. The
master therefore sends a request with the count set to the number of hops
before the target, and recognises its answer by the response bit.

The data of a response is the register's value for a read, and the request's
data for a write. A request to an address that is not in the map is answered
with status 3 and no effect, with data 0 for a read and the request's data
for a write. A write to a read-only register is answered with status 3, the
request's data, and no effect.

Register map
~~~~~~~~~~~~

=======  ============  ======  ========================  ==============================================
address  name          domain  access                    content
=======  ============  ======  ========================  ==============================================
0x00     ID            ring    read                      0x5152_D000 plus 16 times the metal
                                                         revision plus ROTATION_CELLS
                                                         (0x5152_D001 in revision 0,
                                                         0x5152_D011 in revision 1)
0x01     CONFIG        ring    read, write               [0] enable, [1] merge_enable,
                                                         [2] forward_enable, [6:4] vectors_per_tone
                                                         (0 to 7). Other bits read 0. Reset value 0.
0x02     STATUS        clk     read, write 1 to clear    [5:0] sticky events (below), [8] busy,
                                                         [9] compute domain in reset, other bits 0
0x03     TONES_DONE    clk     read                      [15:0] tones released from the finished-row store
                                                         since the compute reset
0x04     LAST_TONE     clk     read                      [15:0] tone number of the last tone released
0x05     LOCAL_CYCLES  clk     read                      [15:0] cycles of the last local step, from its
                                                         first bank read to its last bank write
=======  ============  ======  ========================  ==============================================

====  ==========================  ===============================================================
bit   STATUS event (sticky)       set by
====  ==========================  ===============================================================
0     saturation                  any saturated entry, pivot magnitude or result, and an input
                                  field of -32768
1     tone mismatch               a merge found different sequence or tone numbers and dropped a block
2     malformed stream block      a block on s_axis with a bad header or a tlast early or late
3     malformed link block        a block on ``up_*`` with a bad header, a last early or late, or a
                                  header in mid-block
4     host vector dropped         an error result was sent
5     zero pivot or diagonal      a column started with a zero pivot, or a finished row has a
                                  zero diagonal
====  ==========================  ===============================================================

The events of a block on s_axis or ``up_*`` are set when its words pass from
the receiver into the engine, so those of a block that waits for a slot or
for the store are set after the wait, and bits 2 and 3 can be set at the word
that ends a discard.

Bit 8 is high while a tone or a peer block is anywhere in the engine (a local
slot, the P banks or the finished-row store). It falls when the store
releases its last tone, while up to two words of that tone's last block can
still wait on m_axis. Bit 9 is the ring side's view of the compute reset. A
write to STATUS clears every sticky bit whose data bit is 1. An event in the
same cycle as the clear of its bit wins, so the bit stays set.

The ring domain holds CONFIG and copies of the clk registers. A four-phase
handshake over two-flop synchronizers runs continuously. Each round carries
CONFIG and any posted STATUS clear to the compute domain, and brings back a
copy of STATUS, TONES_DONE, LAST_TONE and LOCAL_CYCLES. A round takes about
six ring_clk cycles, which gives these bounds:

- a CONFIG write reaches the compute domain within 8 ring_clk cycles of its
  response
- a STATUS clear is performed within 8 ring_clk cycles of its response
- a second STATUS write gets the outcome in the table below
- a read of a clk register returns a copy that is no more than 10 ring_clk
  cycles old

The table counts rising edges of ``ring_clk`` from the edge at which the hop
took the first STATUS write, so a second write right behind the first is at
edge 1. The round that carries the first write starts 1 to 6 edges after it,
depending on where the running round stood, so the outcome in between is
not fixed.

==========  ==============================================================
edge        second STATUS write
==========  ==============================================================
1 to 4      answered busy (status 1) and not performed
5 to 10     either, depending on where the handshake round stood
11 and on   answered ok and performed
==========  ==============================================================

In simulation the last busy edge is 9. Edge 10 allows for a synchronizer
that takes one edge more in silicon. A synchronizer can only be later, never
earlier, so edges 1 to 4 are busy in every case.

The compute domain latches merge_enable, forward_enable and vectors_per_tone
for each tone when it takes the tone's channel header on s_axis, also for a
header that then waits inside the engine or a block that waits for a slot. The enable bit acts at block boundaries. While it is
0, the engine takes no new block on s_axis or on the upstream link, host
vectors and peer blocks included, keeps ``up_credit`` low once no block is
arriving, and goes on finishing and sending the tones it holds, except that a
tone waiting for its peer block or for its vectors stays until the enable
returns. A block whose header has been taken is taken to its last word, and a
channel block that waits for a slot loads when a slot frees, even with the
enable at 0.

Ordering and conflicts
----------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a port and the rotation array on one bank pair
     - Never in the same cycle. The static schedule gives port traffic only
       pairs that the array does not use in that step, and otherwise holds the
       port back with its ready or credit. The only visible effect is
       back-pressure.
   * - two tones finishing while the finished-row store holds an earlier one
     - The later finish waits until the store is released, and its slot stays
       busy. The store is released when ``vectors_per_tone`` vectors (as
       latched for its tone) have been solved and its finished rows and
       results have all been sent.
   * - a host vector and the finished-row store
     - The vector is solved when its tone number equals that of the tone the
       store holds unreleased and fewer than ``vectors_per_tone`` of that
       tone's vectors have been taken. Otherwise it is consumed and dropped,
       an error result is sent and STATUS bit 4 is set. This also holds for a
       vector that arrives before its tone has reached the store, for example
       the first block after a reset, and for any vector with
       ``vectors_per_tone`` at 0.
   * - saturation events of the two tones in flight (revision 1)
     - Each event goes to the flag of the block that raised it: a clamp to
       the channel block or host vector being received, an event of the
       generation cell, a rotation cell or the phase multiplier to the tone
       whose step is running (one step runs at a time), and an event of the
       back-substitution to the vector being solved. One tone's events never
       reach the other tone's header.
   * - the host's ordering rule
     - The host sends tone n's vectors after the header of tone n's
       finished-row block has left on m_axis, and before the channel rows of
       tone n + 3. Vectors sent in that window are never dropped. If the
       channel rows of tone n + 3 come first, they wait for a slot that only
       tone n's release can free, so s_axis stalls for good until a reset.
       Tones leave m_axis in the order their channel blocks were taken, so a
       later tone's finished-row header shows that an earlier tone without
       one was dropped.
   * - finished rows against results on m_axis
     - A tone's finished-row block always comes before its results, and its
       results come in the order of their vectors. The next tone's
       finished-row block follows the last results of the one before.
   * - an error result against other blocks on m_axis
     - It follows the end of the dropped vector's block and never splits
       another block. Its place among the finished-row and results blocks of
       other tones is free, so a testbench matches it by its flags and tone
       number.
   * - a channel block with both local slots busy
     - Held on s_axis by ``s_axis_tready`` until a slot is free. Nothing is
       dropped.
   * - sequence numbers at the merge
     - With d = (peer sequence number - local sequence number) modulo 2^16:
       d = 0 with equal tone numbers merges. d from 1 to 32767 drops the
       local tone (no finished rows, no downstream block, not counted in
       TONES_DONE) and keeps the peer block for the next local tone. d from
       32768 to 65535 drops the peer block and frees the P banks. d = 0 with
       different tone numbers drops both. A mismatch sets STATUS bit 1. Tone
       numbers alone never order two blocks, because they start again with
       every channel update.
   * - a peer block with the merge off
     - While merge_enable is 0, ``up_credit`` is given only while a tone
       taken with the merge on still waits for its peer block, so that tone
       receives its block and finishes. Otherwise no block arrives. A block
       whose header the engine had taken when the credit fell is completed
       and stays in the P banks until a tone with the merge on meets it at
       the tone check. One whose header had not yet passed the link receiver
       is withdrawn. The sender starts it again from its header at the next
       rise of the credit, and the part that had arrived is discarded as a
       malformed block (STATUS bit 3).
   * - CONFIG written while the engine is busy
     - Performed at once in the ring domain and answered ok. merge_enable,
       forward_enable and vectors_per_tone apply from the next channel header
       taken. The enable bit applies at the next block boundary.
   * - two CONFIG writes close together
     - Both are performed and the later one wins. A round carries the value
       CONFIG has when the round starts.
   * - a STATUS write while an earlier one is crossing
     - Answered busy (status 1) and not performed, within the window given
       under Register ring. The master repeats it.
   * - a STATUS clear and a new event of the same bit
     - The event wins and the bit stays set.
   * - any ring access while the compute domain is in reset
     - Reads of ID and CONFIG and writes of CONFIG are answered ok as usual.
       A write to STATUS is answered in reset (status 2) and not performed.
       Reads of STATUS, TONES_DONE, LAST_TONE and LOCAL_CYCLES are answered
       in reset with the ring-side copy, and STATUS bit 9 reads 1.
   * - requests for other hops while this hop answers
     - Every packet leaves in the slot after the one it arrived in, whatever
       this hop does, so packets never collide. Back-to-back requests for this hop are
       each answered in place.

Resets
------

Each reset pin goes through a synchronizer of its own domain, which both
asserts and releases the domain's reset on a clock edge, so that no flop sees
the pin change in mid-cycle. A domain is in reset from the third rising edge
of its clock after the pin falls until the fourth rising edge after the pin
rises. Either edge can be one later when the pin changes close to an edge,
and the clock must run for the reset to act. No port accepts or offers a
transfer while the logic behind it is in reset: ``s_axis_tready``,
``m_axis_tvalid``, ``up_ready``, ``up_credit``, ``dn_valid`` and
``ring_out_valid`` are low from the edge that starts the reset until at
least the edge that ends it. A transfer in the cycles between the pin's fall
and the start of the reset is completed at the port and then lost with the
rest of the domain's state.

A compute reset alone (``rst_n``) clears everything in the clk domain. Any
tone in flight is dropped, both local slots, the P banks and the finished-row
store are freed, and STATUS, TONES_DONE, LAST_TONE and LOCAL_CYCLES return to
0. In the middle of traffic this means:

- s_axis: the word in progress is lost. The first word taken after the reset
  is a header, so the host must start the interrupted block again from its
  header. Words of the old block that are still sent are discarded up to
  their tlast and set STATUS bit 2.
- m_axis: a block in progress is cut without its tlast, and nothing of it is
  sent again. The next block starts with a header, which the host recognises
  by its marker.
- upstream link: ``up_credit`` falls and a partial block is discarded. No
  tone is left waiting for its peer block, so the credit rises again once
  the engine is enabled with merge_enable at 1, and the sender restarts the
  block.
- downstream link: a block in progress is cut and its tone is gone. The
  receiver discards the partial block when the next header arrives and sets
  its own malformed link bit.
- the ring: CONFIG is kept, and requests go on being answered as described
  above. The compute domain gets CONFIG from the first handshake round,
  within 8 ring_clk cycles after ``rst_n`` rises, and takes no transfer
  before it sees the enable bit. Reads may return values from before the
  reset for up to 10 ring_clk cycles after it.

A ring reset alone (``ring_rst_n``) clears CONFIG and the ring-side copies.
Packets that arrive during it are lost, neither answered nor forwarded, and
``ring_out_valid`` is low. The hop takes packets again from the fifth rising
edge of ``ring_clk`` after ``ring_rst_n`` rises (the sixth when the release
falls close to an edge), so a packet sent before that may be lost. The
compute domain keeps its last CONFIG until the first round after the ring
reset brings the cleared value. Its enable then falls, with the outcome
given for the enable under Register ring. A STATUS clear that was crossing
when the ring reset asserted may or may not be performed.

With both resets asserted together the engine starts from its reset state.
In every case the first access after a reset can come in the first cycle
after the release, and is either taken or held off by its ready or credit as
stated above, never half taken.

Malformed blocks
----------------

Every receiver counts words, takes the kind and tuser from the header and
bounds its addresses. A malformed block never changes a slot in use, and the
tone pairing is kept, because the sequence numbers then drop the tone whose
partner was lost at the next merge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - block on s_axis
     - outcome
   * - first word not a header (marker wrong, kind not 0x01 or 0x02, or kind
       and tuser disagreeing)
     - Discarded up to and including its tlast word. STATUS bit 2.
   * - a header word with tlast
     - Discarded. STATUS bit 2.
   * - tlast before the last payload word
     - Discarded up to that word. A channel block leaves its slot free, a
       host vector is not counted and gets no result. STATUS bit 2.
   * - no tlast on the last payload word
     - Discarded up to the word that has tlast, however late. STATUS bit 2.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - block on ``up_*``
     - outcome
   * - header with a kind other than 0x05
     - Discarded up to the next header or last. STATUS bit 3.
   * - a header in mid-block
     - The partial block is discarded and the header starts a new block.
       STATUS bit 3.
   * - last before the 512th payload word, or none on it
     - Discarded up to the word that has last, or the next header. STATUS
       bit 3.
   * - a header word with last
     - Discarded. STATUS bit 3.

A link block discarded at a word with last is followed by the four-cycle
credit pulse described under Peer links, so the sender goes on with its next
block and does not send the lost one again. The local tone that waited for
it then meets the next peer block, finds its sequence number newer and is
dropped as described above.
