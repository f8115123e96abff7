Bank schedule
=============

The array works on one bank pair at a time, and every access to that pair
is placed by a fixed rule rather than by arbitration. Each pair has an even
bank (L0, L2, P0, F0), which holds the even words of every row, and an odd
bank (L1, L3, P1, F1). The even bank reads in even cycles and writes in odd
cycles, and the odd bank the reverse, with cycles counted at the crossbar's
output registers (``bank_phase`` in ``qrd_shuffle``). A row is read word by
word in order, so consecutive words fall on alternate banks and a pair
delivers one word a cycle while taking one word a cycle back. A bank is
therefore never asked to read and write in one cycle, which ``qrd_sram``
asserts.

Words of a row
--------------

Row ``r`` of a 16-row block sits in words ``32 r`` to ``32 r + 31`` of its
pair. Word ``w`` of a block is in bank ``w mod 2`` at address ``w / 2``, so a
row occupies addresses ``16 r`` to ``16 r + 15`` of both banks. The
finished-row store uses the same rule for its 504 words, with row ``i``
starting at word ``sum over k < i of ceil((64 - k) / 2)``, the reciprocals at
words 456 to 463, the host vector at 464 to 495 and the results at 496 to
503.

A bank read is presented to the crossbar in cycle ``t``, reaches the macro
in ``t + 1``, sits in the read register beside the bank in ``t + 3`` and
arrives in the user's return register in ``t + 4``. A write reaches the
macro in ``t + 1``.

The local step
--------------

Column ``j`` of the local step rotates rows ``j + 1`` to 15 against pivot
row ``j``. The pivot row stays in one of the two pivot buffers for the whole
column, and each rotated row is read from the slot's pair, streamed through
the cells and written back. Only the rotated row uses the pair, so at
``C`` cells the pair carries ``C / 4`` words a cycle each way and keeps the
rest of its slots for the y fetches and the pivot rows.

For each rotation we first fetch the word of the row that holds its entry in
column ``j``. An entry of exact zero skips the rotation; otherwise the entry
goes to the generation cell as a ROTATE, and the job (column, row, buffer)
goes to the array. The row reader then streams the row's words from word
``floor(j / 2)`` on into the array's entry queue, dropping the low entry of
the first word when ``j`` is odd, because it belongs to column ``j - 1``.

The pivot buffers never cost the cells a sweep:

* The next pivot row ``j + 1`` is captured from the cells. It is the first
  row rotated in column ``j`` and is final after that rotation, so its new
  words go into the other pivot buffer instead of the banks.
* The finished pivot ``j - 1`` is in that same buffer at that time. Each
  captured word replaces the old word at the same index, and the old word
  goes to the banks in the write slot that the captured word would have
  used. We call this the swap.
* The swap covers words ``floor(j / 2)`` to 31. The one word below that (the
  diagonal of an odd pivot row, or the zeroed word of an even row captured in
  an odd column) goes back by itself once the column's last rotation has
  left the array.
* At the end of the step, pivot 14 and row 15 are still in the buffers. They
  go back to the banks as the last rotation's packer writes them, one word a
  cycle.

A skipped first row of a column leaves its words in the banks, so it is
loaded into the free buffer instead, after the old pivot in that buffer has
been returned. The loaded words are fenced, so the array reads a word of a
row still being loaded only once it has arrived.

The merge and the finishing pass
--------------------------------

The merge rotates the peer rows in P against the local rows, which are now
loaded into the pivot buffers from the slot's pair while P carries the
rotated rows. So the two pairs never share a slot. A finished pivot goes
through the phase multiplier to the F pair, one word every two cycles, and
the buffer it leaves is refilled word by word behind that drain. With the
merge off, the finishing pass loads each local row in the same way and
drains it to F with the diagonal and phase factor that the local step left.
Those are kept in the step engine for one tone only, so with the merge off
the next tone's local step waits until the finishing pass has started.

Sharing a pair
--------------

Inside a step, the array's own users share the active pair in this order:
the row reader, then pivot loads, then y fetches. A pivot load gives way to
a fetch only while no fetched entry is waiting for a decision, because the
next decision is at least one row sweep away. Writes to the pair go into
one queue per bank, so a word for one bank never waits behind a word for the
other.

Port traffic uses only pairs that the array is not using. The input stream
writes a free local slot, which the array does not touch until its load has
ended. The upstream link writes P only while P is free, and the merge reads
P only once a whole block sits there. The downstream link reads P after the
merge or a local slot after the finishing pass.

The F pair is the only pair where requests still meet. Its users and their
order are listed below. A user that loses keeps its request and gets the
bank's next cycle of the same kind, so no word is lost or repeated, and only
the order between users changes. The back-substitution unit keeps three
read streams (finished-row words, host-vector words and each row's
reciprocal and right-hand side) and offers in each read slot a word of the
bank whose slot it is, so a slot that one stream cannot use goes to another
instead of being lost.

=================  ===================================  =============================
direction          users, first to last                 when they can meet
=================  ===================================  =============================
read               output stream, back-substitution     finished rows or results going
                                                        out while a vector is solved
write              finished rows, input stream          a host vector arriving while
                   (host vector), results               the store is being written
=================  ===================================  =============================

Queue sizes
-----------

The sizes come from the three-cell schedule, where the array takes three
entries of the rotated row and three of the pivot row every two cycles.

=========================  =======  =================================================
queue                      size     reason
=========================  =======  =================================================
row entry queue            16       A word takes five cycles from the reader's issue to
                                    the queue, in which the cells take about eight
                                    entries. One round of three, one word lost to a
                                    bank slip and a dropped entry make 13.
pivot entry queue          16       The same rule. The buffer read takes one cycle, so
                                    it never runs short.
packer                     4        A round of three plus the zero in column ``j - 1``
                                    of an odd column's first word.
bank write queue           4 each   The packer gives at most two words in two cycles,
                                    and each bank writes once in two cycles.
finished-row write queue   4        One word in two cycles from the phase multiplier,
                                    plus the padded last word of an odd row.
=========================  =======  =================================================

Rows of columns 2, 3, 6, 7, 10, 11, 14 and 15 have an odd number of words, so
the last word of one row and the first word of the next fall on the same
bank. The reader then waits one cycle, and the row entry queue covers it.
With these sizes the array was never short of row entries in a three-cell
local step, and short of pivot entries for 10 cycles at its start, while
pivot 0 is still arriving.

The recurrence
--------------

The next coefficients wait on the pivot magnitude of the rotation before.
The generation cell takes 15 cycles from that magnitude to the coefficients
in the array's input registers. The shortest row sweep is 34 cycles, in
column 14 at three cells (50 pairs in 17 rounds), so the recurrence is hidden
under the sweep of the current row at every cell count.

Cycles of the local step
------------------------

The local step is counted from its first bank read to its last bank write.
The floor is the number of rounds times two. The measured counts below are
from dense channel rows with no skipped rotation.

=====  =======  ========  ==========  ===============
cells  floor    measured  overhead    cycles x cells
=====  =======  ========  ==========  ===============
1      14,240   14,313    73          14,313
2      7,176    7,249     73          14,498
3      4,830    4,929     99          14,787
=====  =======  ========  ==========  ===============

About 35 cycles of the overhead come before the first round: pivot 0's first
word, its START, the FINISH that makes column 0 active, and the first
coefficients. The rest comes after the last round. There, pivot 13 (by the
swap), row 15 and pivot 14 all go back through one bank write a cycle, which
takes longer at three cells because the last row sweep is shortest. A
skipped rotation can lengthen these last rounds at three cells, by six cycles
when row 15 needs no rotation in column 14. The first tone after a reset is
four cycles shorter at three cells and two at one and two, because its step
starts in a better bank phase.
